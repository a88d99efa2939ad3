set failures 0
set rows {}

proc row {figure level value limit passed} {
  global failures rows
  if {$passed eq ""} {
    set result figure
  } elseif {$passed} {
    set result met
  } else {
    set result MISS
    incr failures
  }
  lappend rows [list $figure $level $value $limit $result]
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

proc open_db {file} {
  if {![file exists $file]} {
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

proc um {block dbu} {
  return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

# SLVT SHARE
# Counted in each level's netlist, the top without its tiles.
set slvt_limit 32.0
foreach {level netlist} [list mlse_tile [setting TILE_NETLIST] mlse_lane [setting LANE_NETLIST]] {
  if {![file exists $netlist]} {
    row "SLVT share" $level "$netlist missing" "$slvt_limit %" 0
    continue
  }
  if {[catch {exec tclsh flow/vt_share.tcl $netlist} counts]} {
    row "SLVT share" $level "not counted: $counts" "$slvt_limit %" 0
    continue
  }
  if {![regexp -line {^SLVT\s+([0-9]+)\s+([0-9.]+) %$} $counts -> slvt share]
      || ![regexp -line {^total\s+([0-9]+)$} $counts -> total]} {
    row "SLVT share" $level "not understood: $counts" "$slvt_limit %" 0
    continue
  }
  row "SLVT share" $level [format "%.1f %% (%d of %d cells)" $share $slvt $total] "$slvt_limit %" \
    [expr {$share <= $slvt_limit}]
}

# TILE UTILIZATION
# Logic cells over the core, without taps, fill and decaps. The plan starts
# the tile at 58 %, which the floorplan database shows, and the final figure
# includes the clock tree and every repair.
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

set start_target 58.0
set start_tolerance 2.0
set tile_floorplan [setting TILE_FLOORPLAN_ODB]
set block [open_db $tile_floorplan]
if {$block eq ""} {
  row "core utilization at the floorplan" mlse_tile "$tile_floorplan missing" "58 +- 2 %" 0
} else {
  set start [utilization $block]
  row "core utilization at the floorplan" mlse_tile [format "%.1f %%" $start] "58 +- 2 %" \
    [expr {abs($start - $start_target) <= $start_tolerance}]
}
set tile_odb [setting TILE_ODB]
set block [open_db $tile_odb]
if {$block eq ""} {
  row "core utilization" mlse_tile "$tile_odb missing" - 0
} else {
  set core [$block getCoreArea]
  row "core utilization" mlse_tile [format "%.1f %% of %.1f x %.1f um" [utilization $block] \
    [um $block [$core dx]] [um $block [$core dy]]] - ""
}

# CHANNELS
# Tiles that share a row are neighbours in the order of their west edges,
# and the channel is the gap between one's east edge and the next one's west
# edge. An overlap shows as a negative width.
set channel_limit 12.0
set lane_odb [setting LANE_ODB]
set block [open_db $lane_odb]
set channels {}
if {$block eq ""} {
  row "widest channel between tiles" mlse_lane "$lane_odb missing" "$channel_limit um" 0
} else {
  array set tile_row {}
  set tile_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mlse_tile"} {
      continue
    }
    set box [$inst getBBox]
    lappend tile_row([$box yMin]) [list [$box xMin] [$box xMax] [string map {\\ {}} [$inst getName]]]
    incr tile_count
  }
  foreach y [lsort -integer [array names tile_row]] {
    set previous {}
    foreach tile [lsort -integer -index 0 $tile_row($y)] {
      if {[llength $previous] > 0} {
        set width [um $block [expr {[lindex $tile 0] - [lindex $previous 1]}]]
        lappend channels [list $width [lindex $previous 2] [lindex $tile 2]]
      }
      set previous $tile
    }
  }
  if {$tile_count != 16 || [llength $channels] != 14} {
    row "tiles in rows" mlse_lane "$tile_count tiles in [array size tile_row] rows, [llength $channels] channels" \
      "16 tiles, 14 channels" 0
  }
  if {[llength $channels] > 0} {
    set widths {}
    foreach channel $channels {
      lappend widths [lindex $channel 0]
    }
    set widest [tcl::mathfunc::max {*}$widths]
    set narrowest [tcl::mathfunc::min {*}$widths]
    row "widest channel between tiles" mlse_lane [format "%.3f um" $widest] "$channel_limit um" \
      [expr {$widest <= $channel_limit}]
    row "narrowest channel between tiles" mlse_lane [format "%.3f um" $narrowest] "0 um, no overlap" \
      [expr {$narrowest >= 0.0}]
  }
}

# TABLE
puts [format "%-34s %-10s %-40s %-20s %s" figure level value limit result]
foreach line $rows {
  puts [format "%-34s %-10s %-40s %-20s %s" {*}$line]
}
if {[llength $channels] > 0} {
  puts ""
  puts [format "%-24s %-24s %10s" west east "width um"]
  foreach channel $channels {
    lassign $channel width west east
    puts [format "%-24s %-24s %10.3f%s" $west $east $width [expr {$width > $channel_limit || $width < 0 ? "  MISS" : ""}]]
  }
}
if {$failures > 0} {
  puts "FAIL layout figures: $failures misses"
  exit 1
}
puts "PASS layout figures"
