source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL)_floorplan.tcl

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $lib_files($slow_corner) {
  read_liberty $lib
}
if {$design eq "mlse_lane"} {
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach lib $macro_libs($slow_corner) {
    read_liberty $lib
  }
}
read_verilog build/$design/synth.v
link_design $design
read_sdc $sdc_file
set block [ord::get_db_block]

# OUTLINE
# The top's outline follows from the tile's size: two rows of eight tiles
# with the channels between them, the spine between the rows and a strip at
# each end.
if {$design eq "mlse_lane"} {
  set tile_master [[ord::get_db] findMaster mlse_tile]
  set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
  set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
  set array_width [expr {8 * $tile_width + 7 * $channel_width}]
  set die_width [expr {$site_width * ceil(($west_strip_width + $array_width + $east_strip_width) / $site_width)}]
  set core_height [expr {$row_height * ceil((2 * $tile_height + $spine_height) / $row_height)}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  set die_area [list 0 0 $die_width $die_height]
  set core_area [list 0 $core_margin $die_width [expr {$core_margin + $core_height}]]
}
lassign $die_area - - die_width die_height
initialize_floorplan -site $site -die_area $die_area -core_area $core_area

# TRACKS
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
if {$design eq "mlse_lane"} {
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
  make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
}

# TILE RING
# Tiles 0 to 7 run west to east on the north row. Tiles 8 to 15 come back
# east to west on the south row, turned R180 so that their pin edges face the
# spine and each tile's east edge still faces tile i+1.
if {$design eq "mlse_lane"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mlse_tile"} {
      continue
    }
    regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index
    if {$index < 8} {
      set column $index
      set y [expr {$core_margin + $tile_height + $spine_height}]
      set orientation R0
    } else {
      set column [expr {15 - $index}]
      set y $core_margin
      set orientation R180
    }
    set x [expr {$west_strip_width + $column * ($tile_width + $channel_width)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIXED
  }
}

# ROWS AND TAPS
# At the top, tapcell cuts the rows around the tiles and drops those narrower
# than a strip, so the channels hold no cells.
if {$design eq "mlse_tile"} {
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master
} else {
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $tile_halo -halo_width_y $tile_halo -row_min_width $row_min_width
}

# PINS
source flow/pins.tcl

# SCAN FLOPS
source flow/scan_swap.tcl

# VALID COPIES
# Each tile's copy of the registered valid is fixed in the spine next to the
# tile's pipe_en pin. It is found from the pin through any inverter or buffer.
proc driving_register {iterm} {
  set inst [[[$iterm getNet] getFirstOutput] getInst]
  while {![[$inst getMaster] isSequential]} {
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set inst [[[$input getNet] getFirstOutput] getInst]
        break
      }
    }
  }
  return $inst
}

# Returns the free place for a cell of the given width nearest to x in the row nearest to y.
proc free_spot {x y width} {
  set block [ord::get_db_block]
  global site_width
  set site [ord::microns_to_dbu $site_width]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  set box [$best getBBox]
  set busy {}
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$inst isPlaced] && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      lappend busy [list [$other xMin] [$other xMax]]
    }
  }
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
      set free [expr {$candidate >= [$box xMin] && $candidate + $width <= [$box xMax]}]
      foreach interval $busy {
        if {[lindex $interval 0] < $candidate + $width && [lindex $interval 1] > $candidate} {
          set free 0
        }
      }
      if {$free} {
        return [list $candidate [$box yMin] [$best getOrient]]
      }
    }
  }
  error "no free site near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

if {$design eq "mlse_lane"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mlse_tile"} {
      continue
    }
    set pin [$inst findITerm pipe_en]
    set flop [driving_register $pin]
    set pin_box [$pin getBBox]
    set tile_box [$inst getBBox]
    set width [[$flop getMaster] getWidth]
    set site [ord::microns_to_dbu $site_width]
    set x [expr {(([$pin_box xMin] + [$pin_box xMax] - $width) / 2 / $site) * $site}]
    if {[$inst getOrient] eq "R0"} {
      set y [expr {[$tile_box yMin] - [ord::microns_to_dbu $row_height]}]
    } else {
      set y [expr {[$tile_box yMax] + [ord::microns_to_dbu $row_height]}]
    }
    lassign [free_spot $x $y $width] x y orientation
    $flop setOrient $orientation
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    puts "valid copy [$flop getName] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) for [$inst getName]"
  }
}

report_design_area
write_db build/$design/2_floorplan.odb
