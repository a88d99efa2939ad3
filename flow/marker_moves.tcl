source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL)_floorplan.tcl

# SPACING MARKERS BETWEEN ABUTTING CELLS
# The design-fault tile kept one M1 spacing marker through the route stage
# and its second route of the two nets: the outputs of two abutting cells
# (MAJIxp5 and NAND5xp2) whose pin shapes meet at the common edge. No route
# of those nets alone can clear it, so one of the two cells moves by one
# site away from the other where that site is free, and the nets on the
# moved cell are routed again around every other net's wires.
read_db build/$design/6_route.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

proc box_free {block x0 y0 x1 y1 skip} {
  foreach inst [$block getInsts] {
    if {$inst eq $skip || [[$inst getMaster] getType] in {CORE_SPACER}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 0
    }
  }
  return 1
}

set file [open build/$design/logs/route_drc.rpt]
set report [read $file]
close $file
set pattern {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)}
set moved {}
foreach {- type sources x0 y0 x1 y1 layer} [regexp -all -inline $pattern $report] {
  set near {}
  set margin 0.2
  foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
      error "marker names net $name, which is not in the design"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      if {[ord::dbu_to_microns [$box xMin]] <= $x1 + $margin && [ord::dbu_to_microns [$box xMax]] >= $x0 - $margin &&
          [ord::dbu_to_microns [$box yMin]] <= $y1 + $margin && [ord::dbu_to_microns [$box yMax]] >= $y0 - $margin} {
        lappend near $inst
      }
    }
  }
  set near [lsort -unique $near]
  if {[llength $near] != 2} {
    puts "marker $type on $layer at $x0 $y0: [llength $near] cells at it, none moved"
    continue
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $near] west east
  set done 0
  foreach {inst step} [list $east $site $west [expr {-$site}]] {
    set box [$inst getBBox]
    set x [expr {[$box xMin] + $step}]
    set target_x0 [expr {$step > 0 ? [$box xMax] : $x}]
    set target_x1 [expr {$step > 0 ? [$box xMax] + $step : [$box xMin]}]
    if {[box_free $block $target_x0 [$box yMin] $target_x1 [$box yMax] $inst]} {
      $inst setLocation $x [$box yMin]
      lappend moved $inst
      puts [format "marker %s on %s at %.3f %.3f: %s moved by %.3f um" $type $layer $x0 $y0 [$inst getName] \
        [ord::dbu_to_microns $step]]
      set done 1
      break
    }
  }
  if {!$done} {
    puts "marker $type on $layer at $x0 $y0: no free site beside [$west getName] or [$east getName]"
  }
}
if {[llength $moved] == 0} {
  error "no cell moved for the router's markers"
}

# NETS TO ROUTE
global_route -start_incremental
set touched {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets on moved cells routed again: [dict size $touched]"
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file build/$design/logs/marker_congestion.rpt
write_db build/$design/6_route_moved_placed.odb

source flow/eco_route.tcl
set extra [route_changed_nets build/$design/6_route_moved_placed.odb build/$design/6_route_moved.odb \
             build/$design/logs/marker_route_drc.rpt build/$design/logs/marker_route_antennas.rpt]
puts "nets routed again after DRT-1231: [llength $extra] [join $extra { }]"
