source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL)_floorplan.tcl

foreach lib $lib_files($slow_corner) {
  read_liberty $lib
}
if {$design eq "mlse_lane"} {
  foreach lib $macro_libs($slow_corner) {
    read_liberty $lib
  }
}
read_db build/$design/3_pdn.odb
read_sdc $sdc_file
source $rc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use

# PORT BUFFERS
# Cells added from here on get their supply pins from the grid's connection
# rules, which the database keeps.
# With the xp cells allowed, the smallest buffer is a hold cell, so the
# port buffers are named.
buffer_ports -buffer_cell [lindex $buffer_cell 0]
global_connect

# NORTH STRIP
# The buffers of the north ports stand in the north strip below their pins,
# so that the wires across the north tiles are driven by them rather than by
# the ports. Neighbouring pins take neighbouring rows, which leaves room for
# the repair to upsize each buffer in place. They are held, and the strip is
# closed to other cells, for global placement: in the first 1.1 trial the
# placer drew snapshot registers into the strip, 120 um from the rest of
# their clock branch, whose leaves then arrived 213 ps after those of the
# registers that feed them. Cells are legalized into the strip afterwards.
if {$design eq "mlse_lane"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set strip_bottom 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
    }
  }
  set strip_rows {}
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $strip_bottom} {
      lappend strip_rows [list [[$row getBBox] yMin] $row]
    }
  }
  set strip_rows [lsort -integer -index 0 $strip_rows]
  set north_buffers {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$bterm getSigType] ne "SIGNAL" || [$box yMax] < [$die yMax] || [$bterm getName] eq "fabric_clk"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      lappend north_buffers [list [expr {([$box xMin] + [$box xMax]) / 2}] [$iterm getInst]]
    }
  }
  set site [ord::microns_to_dbu $site_width]
  set index 0
  set strip_count [expr {min(5, [llength $strip_rows] - 1)}]
  foreach item [lsort -integer -index 0 $north_buffers] {
    lassign $item x inst
    set row [lindex $strip_rows [expr {$index % $strip_count + 1}] 1]
    set x [expr {($x - [[$inst getMaster] getWidth] / 2) / $site * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    incr index
  }
  puts "north port buffers in the strip: [llength $north_buffers]"
  set strip_blockage [odb::dbBlockage_create $block [$die xMin] $strip_bottom [$die xMax] [$die yMax]]
}

# GLOBAL PLACEMENT
global_placement -density $place_density {*}$place_options
write_db build/$design/4_gpl.odb

# SCAN CHAINS
source flow/scan_stitch.tcl

# REPAIR
estimate_parasitics -placement
repair_design

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -density $place_density {*}$place_options
if {$design eq "mlse_lane"} {
  odb::dbBlockage_destroy $strip_blockage

  # The incremental placement does not keep the blockage, and the legalizer
  # puts the cells that it leaves over the north tiles into the strip's
  # rows, the nearest: in the first 1.1 runs 29 registers ended in the
  # strip, whose clock leaves then read up to 236.6 ps of slew at TT. Every
  # cell over the north tiles' columns above the spine, other than the port
  # buffers, goes to the spine's top row for the legalizer. Cells in the
  # west and east strips stay in their strip: the first form of this step
  # moved every cell above the spine, the strips' northern halves too (1253
  # cells), and its global route was still removing overflow at its 27th
  # extra iteration. A strip cell in the north strip's rows goes to the
  # strip's row below them.
  set spine_top [$die yMax]
  set tiles_west [$die xMax]
  set tiles_east [$die xMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set tiles_west [expr {min($tiles_west, [[$inst getBBox] xMin])}]
      set tiles_east [expr {max($tiles_east, [[$inst getBBox] xMax])}]
      if {[[$inst getBBox] yMin] > [$die yMax] / 2} {
        set spine_top [expr {min($spine_top, [[$inst getBBox] yMin])}]
      }
    }
  }
  set halo [ord::microns_to_dbu $tile_halo]
  set row [ord::microns_to_dbu $row_height]
  set spine_row_y [expr {$spine_top - $halo - $row}]
  set strip_row_y [expr {$strip_bottom - $row}]
  set held [lmap item $north_buffers { lindex $item 1 }]
  set moved 0
  set moved_strips 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "PLACED" || [$box yMin] < $spine_top || $inst in $held} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x > $tiles_west - $halo && $x < $tiles_east + $halo} {
      $inst setLocation [$box xMin] $spine_row_y
      incr moved
    } elseif {[$box yMax] > $strip_bottom} {
      $inst setLocation [$box xMin] $strip_row_y
      incr moved_strips
    }
  }
  puts "cells moved from over the north tiles to the spine's top row: $moved"
  puts "cells moved from the north strip's rows into the west and east strips: $moved_strips"
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
optimize_mirroring

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

# FUNCTIONAL MODE
# The flow leaves scan_en free. With it held low the report shows the
# functional paths alone.
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 3
report_tns -digits 3
unset_case_analysis [get_ports scan_en]

# TILE SUPPLY DROP
# An estimate at the tool's default activity, fed along the M5 pins, against
# the tile's share of the drop budget.
if {$design eq "mlse_tile"} {
  report_power
  analyze_power_grid -net VDD -source_type STRAPS
  analyze_power_grid -net VSS -source_type STRAPS
}

write_db build/$design/4_place.odb
