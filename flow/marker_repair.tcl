source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL)_floorplan.tcl

# MARKERS THAT THE ROUTE STAGE LEAVES
# A marker that the route stage's second route could not clear lies where no
# route of its nets alone can clear it.
# - Two abutting cells (the design-fault tile kept one M1 spacing marker
#   between the outputs of a MAJIxp5 and a NAND5xp2 whose pin shapes meet at
#   the common edge): one of the two moves by one site away from the other,
#   and the nets on the moved cell are routed again around every other net's
#   wires.
# - A signal wire against a supply net's via stack (the adaptation and clock
#   slew run's tile kept a short and two spacing markers on M3, each between
#   a signal wire and the M3 landing of an M2-to-M5 via stack where an M5
#   strap crosses an M2 rail, in its densest region): that one stack goes,
#   from its V2 cuts to its V4 cuts. Its rail keeps the stacks under every
#   other strap of its net, 1.2 um apart, and the signal wires stay as
#   routed. Moving the nearest cell of the signal net by a site, with the
#   cells that abut it, and routing its nets again left two of the three
#   markers on the same rails' stacks after 20 iterations (same run).
# A stack goes only where its rail keeps two others at least.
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
set stacks_removed 0
proc try_moves {block inst steps} {
  set box [$inst getBBox]
  set core [$block getCoreArea]
  foreach step $steps {
    set x [expr {[$box xMin] + $step}]
    if {$x < [$core xMin] || [$box xMax] + $step > [$core xMax]} {
      continue
    }
    if {[box_free $block $x [$box yMin] [expr {[$box xMax] + $step}] [$box yMax] $inst]} {
      $inst setLocation $x [$box yMin]
      return $step
    }
  }
  return 0
}

# The supply net's via stack at a marker: every via and M3 or M4 shape of the
# net whose centre lies within the M5 strap's width and 40 nm of the rail's
# centre, found from the stack's shape that touches the marker.
proc box_layer {box} {
  if {[$box isVia]} {
    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
    return [$via getName]
  }
  return [[$box getTechLayer] getName]
}

proc remove_stack {block net x0 y0 x1 y1 type layer} {
  set X0 [ord::microns_to_dbu $x0]
  set X1 [ord::microns_to_dbu $x1]
  set Y0 [ord::microns_to_dbu $y0]
  set Y1 [ord::microns_to_dbu $y1]
  set boxes {}
  foreach swire [$net getSWires] {
    lappend boxes {*}[$swire getWires]
  }
  set anchor ""
  foreach box $boxes {
    if {[string match VIA23* [box_layer $box]] && [$box xMin] <= $X1 && [$box xMax] >= $X0 &&
        [$box yMin] <= $Y1 + 10 && [$box yMax] >= $Y0 - 10} {
      set anchor $box
      break
    }
  }
  if {$anchor eq ""} {
    puts "marker $type on $layer at $x0 $y0: no via stack of [$net getName] at it, none removed"
    return 0
  }
  set cx [expr {([$anchor xMin] + [$anchor xMax]) / 2}]
  set cy [expr {([$anchor yMin] + [$anchor yMax]) / 2}]
  set strap ""
  foreach box $boxes {
    if {![$box isVia] && [box_layer $box] eq "M5" && [$box xMin] <= $cx && [$box xMax] >= $cx &&
        [$box yMin] <= $cy && [$box yMax] >= $cy} {
      set strap $box
    }
  }
  if {$strap eq ""} {
    error "marker $type on $layer at $x0 $y0: the via stack of [$net getName] has no M5 strap above it"
  }
  set stack {}
  set others 0
  foreach box $boxes {
    set name [box_layer $box]
    set bx [expr {([$box xMin] + [$box xMax]) / 2}]
    set by [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match VIA23* $name] && abs($by - $cy) <= 40 && abs($bx - $cx) > [$strap getDX]} {
      incr others
    }
    if {([$box isVia] && [regexp {^VIA(23|34|45)} $name] || $name in {M3 M4}) &&
        $bx >= [$strap xMin] && $bx <= [$strap xMax] && abs($by - $cy) <= 40} {
      lappend stack $box
    }
  }
  if {$others < 2} {
    puts "marker $type on $layer at $x0 $y0: the rail keeps $others other stacks of [$net getName], none removed"
    return 0
  }
  set names {}
  foreach box $stack {
    lappend names [box_layer $box]
    odb::dbSBox_destroy $box
  }
  puts [format "marker %s on %s at %s %s: via stack of %s at %.3f %.3f removed (%s), its rail keeps %d other stacks" \
    $type $layer $x0 $y0 [$net getName] [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] [join [lsort $names] { }] $others]
  return 1
}

foreach {- type sources x0 y0 x1 y1 layer} [regexp -all -inline $pattern $report] {
  set signal_nets {}
  set supply 0
  foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
      error "marker names net $name, which is not in the design"
    }
    if {[$net isSpecial]} {
      set supply 1
      set supply_net $net
    } else {
      lappend signal_nets $net
    }
  }
  if {[llength $signal_nets] == 0} {
    puts "marker $type on $layer at $x0 $y0: no signal net, none moved"
    continue
  }
  set mx [expr {($x0 + $x1) / 2.0}]
  set my [expr {($y0 + $y1) / 2.0}]

  if {$supply} {
    if {[remove_stack $block $supply_net $x0 $y0 $x1 $y1 $type $layer]} {
      incr stacks_removed
    }
    continue
  }

  set near {}
  set margin 0.2
  foreach net $signal_nets {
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
    if {[try_moves $block $inst [list $step]] != 0} {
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
if {[llength $moved] == 0 && $stacks_removed == 0} {
  error "neither a cell moved nor a via stack went for the router's markers"
}
puts "via stacks removed: $stacks_removed, cells moved: [llength $moved]"

# CHECK WITHOUT A NEW ROUTE
# With no cell moved, no net is routed again. The router's own check then
# runs on the database before and after the removals, each in a session of
# its own, since its design model is read once a session. That check also
# finds some hundreds of markers in wires that the route stage left clean
# (531 on the adaptation and clock slew run's tile), so the report that the
# eco stage counts holds the route stage's markers that it still finds after
# the removals and every marker that it finds after them and not before.
proc check_markers {odb report} {
  global design min_routing_layer max_routing_layer min_clock_layer
  set script build/$design/logs/marker_check_[file rootname [file tail $odb]].tcl
  set file [open $script w]
  puts $file [list read_db $odb]
  puts $file [list set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                -clock $min_clock_layer-$max_routing_layer]
  puts $file [list drt::check_drc -output_file $report]
  close $file
  exec openroad -exit -no_init -threads [ord::thread_count] $script >@ stdout 2>@ stderr
  if {![file exists $report]} {
    error "the router's check of $odb wrote no report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set markers {}
  foreach marker [regexp -all -inline {violation type: [^\n]+\n\s*srcs: [^\n]*\n\s*bbox = [^\n]+} $text] {
    lappend markers [string trim [regsub -all {\s+} $marker " "]]
  }
  if {[regexp -all -line {^violation type:} $text] != [llength $markers]} {
    error "unparsed marker in $report"
  }
  return $markers
}

if {[llength $moved] == 0} {
  write_db build/$design/6_route_moved.odb
  set before [check_markers build/$design/6_route.odb build/$design/logs/marker_check_before.rpt]
  set after [check_markers build/$design/6_route_moved.odb build/$design/logs/marker_check_after.rpt]
  set left {}
  foreach marker [regexp -all -inline {violation type: [^\n]+\n\s*srcs: [^\n]*\n\s*bbox = [^\n]+} $report] {
    set marker [string trim [regsub -all {\s+} $marker " "]]
    if {$marker in $after} {
      lappend left $marker
    }
  }
  foreach marker $after {
    if {$marker ni $before && $marker ni $left} {
      lappend left $marker
    }
  }
  puts "router's check: [llength $before] markers before the removals, [llength $after] after"
  set file [open build/$design/logs/marker_route_drc.rpt w]
  foreach marker $left {
    puts $file [regsub {^(violation type: .*?) srcs: (.*?) bbox = } $marker "\\1\n\tsrcs: \\2\n\tbbox = "]
  }
  close $file
  puts "route stage's markers or new markers left: [llength $left]"
  foreach marker $left {
    puts "  $marker"
  }
  exit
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
