set block [ord::get_db_block]

proc port_bits {base} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp [format {^%s(\\?\[[0-9]+\\?\])?$} $base] [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc interleave {first second} {
  set names {}
  foreach a $first b $second {
    lappend names {*}[concat $a $b]
  }
  return $names
}

proc on_track {layer position} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set target [ord::microns_to_dbu $position]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [ord::dbu_to_microns $best]
}

proc track_pitch {layer} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  return [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
}

# Pins go on one edge from a first position at a fixed step, which may be negative.
proc place_pin_row {names layer edge first step} {
  global die_width die_height pin_length
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set position $first
  foreach name $names {
    switch $edge {
      bottom {
        set location [list $position [expr {$pin_length / 2}]]
        set size [list $width $pin_length]
      }
      top {
        set location [list $position [expr {$die_height - $pin_length / 2}]]
        set size [list $width $pin_length]
      }
      left {
        set location [list [expr {$pin_length / 2}] $position]
        set size [list $pin_length $width]
      }
      right {
        set location [list [expr {$die_width - $pin_length / 2}] $position]
        set size [list $pin_length $width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
}

# Spreads pins evenly between two positions on a whole number of tracks.
proc spread_pin_row {names layer edge from to} {
  set pitch [track_pitch $layer]
  set count [llength $names]
  set tracks [expr {max(1, int(abs($to - $from) / $pitch / $count))}]
  set step [expr {($to > $from ? 1 : -1) * $tracks * $pitch}]
  place_pin_row $names $layer $edge [on_track $layer [expr {$from + $step / 2}]] $step
}

if {$design eq "mlse_tile"} {

  # SPINE EDGE
  set clock_x [on_track $spine_pin_layer [expr {$die_width / 2}]]
  set clock_gap [expr {4 * [track_pitch $spine_pin_layer]}]
  place_pin_row lane_clk $spine_pin_layer bottom $clock_x 0
  set west_pins [concat [port_bits pipe_en] [lreverse [port_bits x_in]] [lreverse [port_bits stat_tap]] [port_bits scan_in]]
  spread_pin_row $west_pins $spine_pin_layer bottom [expr {$clock_x - $clock_gap}] 0.5
  set east_pins [concat [port_bits scan_en] [port_bits tap_in] [port_bits alpha_in] [port_bits stat_alpha] \
    [port_bits stat_err] [port_bits dec_out] [port_bits scan_out]]
  spread_pin_row $east_pins $spine_pin_layer bottom [expr {$clock_x + $clock_gap}] [expr {$die_width - 0.5}]

  # NEIGHBOUR EDGES
  set west_pins [interleave [port_bits ovl_left] [port_bits eq_now]]
  set east_pins [interleave [port_bits eq_prev] [port_bits ovl_right]]
  set band [expr {([llength $west_pins] - 1) * $side_pin_pitch}]
  set first [on_track $side_pin_layer [expr {($die_height - $band) / 2}]]
  place_pin_row $west_pins $side_pin_layer left $first $side_pin_pitch
  place_pin_row $east_pins $side_pin_layer right $first $side_pin_pitch

} else {

  # WEST EDGE
  # Samples for the far tiles enter next to the spine and those for the near
  # tiles further out, which evens out the paths to the tiles' x_in pins.
  set spine_y [on_track $side_pin_layer [expr {$die_height / 2}]]
  set adc_bits [port_bits adc_data]
  place_pin_row [concat [port_bits adc_valid] [port_bits lane_clk] [port_bits lane_rst_n]] \
    $side_pin_layer left [expr {$spine_y - $side_pin_pitch}] $side_pin_pitch
  place_pin_row [lreverse [lrange $adc_bits 0 223]] $side_pin_layer left \
    [expr {$spine_y + 3 * $side_pin_pitch}] $side_pin_pitch
  place_pin_row [lrange $adc_bits 224 end] $side_pin_layer left \
    [expr {$spine_y - 3 * $side_pin_pitch}] [expr {-$side_pin_pitch}]

  # EAST EDGE
  set dec_bits [port_bits dec_data]
  place_pin_row [port_bits dec_valid] $side_pin_layer right $spine_y 0
  place_pin_row [lrange $dec_bits 0 63] $side_pin_layer right \
    [expr {$spine_y + 2 * $side_pin_pitch}] $side_pin_pitch
  place_pin_row [lreverse [lrange $dec_bits 64 end]] $side_pin_layer right \
    [expr {$spine_y - 2 * $side_pin_pitch}] [expr {-$side_pin_pitch}]

  # NORTH EDGE
  set centre_x [on_track $cap_pin_layer [expr {$die_width / 2}]]
  place_pin_row [port_bits fabric_clk] $cap_pin_layer top $centre_x 0
  set inputs [concat [port_bits fabric_rst_n] [port_bits ahb_hsel] [port_bits ahb_htrans] [port_bits ahb_hsize] \
    [port_bits ahb_hwrite] [port_bits ahb_hready] [port_bits ahb_haddr] [port_bits ahb_hwdata]]
  place_pin_row $inputs $cap_pin_layer top [expr {$centre_x - 2 * $cap_pin_pitch}] [expr {-$cap_pin_pitch}]
  set outputs [concat [port_bits ahb_hreadyout] [port_bits ahb_hresp] [port_bits ahb_hrdata]]
  place_pin_row $outputs $cap_pin_layer top [expr {$centre_x + 2 * $cap_pin_pitch}] $cap_pin_pitch

  # SOUTH EDGE
  # Chain k enters and leaves below the column of tile k, west of the column's
  # centre for the north tile and east of it for the south tile.
  set scan_inputs [port_bits scan_in]
  set scan_outputs [port_bits scan_out]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mlse_tile"} {
      continue
    }
    regexp {([0-9]+)[^0-9]*$} [$inst getName] -> chain
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set x [on_track $cap_pin_layer [expr {$x + ($chain < 8 ? -4 : 2) * $cap_pin_pitch}]]
    place_pin_row [list [lindex $scan_inputs $chain] [lindex $scan_outputs $chain]] $cap_pin_layer bottom $x $cap_pin_pitch
  }
  place_pin_row [list [lindex $scan_inputs 16] [port_bits scan_en] [lindex $scan_outputs 16]] \
    $cap_pin_layer bottom [expr {$centre_x - $cap_pin_pitch}] $cap_pin_pitch
}

# CHECK
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin place: $unplaced"
}
