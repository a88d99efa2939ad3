source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL)_floorplan.tcl
source flow/corners.tcl

# SLEW REPAIR ON THE ROUTED TOP
# On the fifth top run's routed layout 37 nets had a load over 280 ps at SS,
# each a spine net that the router took round on M2 (net1939: 89 um from its
# driver to tile 4, 6.1 kOhm and 69 fF extracted, 444 ps at the pin), at a
# time when the grt stage repaired slew only before its timing repairs. It
# now repairs slew after them too, and this stage mends what the routed
# layout still shows: each such net gets one relay halfway from its driver to
# its farthest slow load, which drives every load nearer to it than to the
# driver, and a weak driver of such a net is upsized. A slow net whose loads
# all lie within drv_min_distance of a driver that is no inverter or buffer
# gets a buffer beside the driver instead. Only the relays and the changed
# cells are placed, and only their nets lose their wires and are routed again
# (ROUTES). With nothing to mend, the routed layout is kept.
set drv_slew_target 280.0        ;# ps at SS: 12.5 % under the limit, for the new routes
set drv_buffer BUFx12f_ASAP7_75t_L
set drv_min_distance 20.0        ;# um: a nearer load is the driver's to mend, not a relay's
set drv_near_buffer BUFx4_ASAP7_75t_L ;# beside a slow net's driver that is no inverter or buffer
set drv_clock_slew_target 50.0   ;# ps at SS on clock nets, listed against the project's 60 ps at TT
set drv_valid_copy_slack 15.0    ;# ps of setup at SS on the routed layout that a valid copy keeps
set drv_valid_copy_buffers 3     ;# delay buffers at most that this stage adds ahead of one copy

exec env EXTRACT_DB=build/$design/6_route.odb EXTRACT_SPEF=build/$design/6_route.spef \
  openroad -exit -no_init -threads 4 flow/extract.tcl >@ stdout 2>@ stderr

read_db build/$design/6_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner build/$design/6_route.spef
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# SLOW LOADS
# Every load pin, the tiles' included, over the target at SS, by net.
set slow {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $drv_slew_target} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "SIGNAL"} {
    error "slow load [get_full_name $pin] on [$db_net getName] of type [$db_net getSigType]"
  }
  dict set slow [$db_net getName] net $net
  dict set slow [$db_net getName] loads [get_full_name $pin] $slew
}
puts "nets with a load over $drv_slew_target ps at SS: [dict size $slow]"

# Clock nets: every load over the clock target at SS, where these nets' wire
# delay makes the slew nearly the same as at TT (99.4 at TT against 104.2 at
# SS at the west input gate's far split in the fifth top run). They are
# listed for the clock stage.
set slow_clock {}
foreach net [get_nets -hierarchical *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "CLOCK"} {
    continue
  }
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $drv_clock_slew_target} {
      dict set slow_clock [$db_net getName] net $net
      dict set slow_clock [$db_net getName] loads [get_full_name $pin] $slew
    }
  }
}
puts "clock nets with a load over $drv_clock_slew_target ps at SS: [dict size $slow_clock]"

proc location {object} {
  global dbu
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  }
  lassign [$object getAvgXY] ok x y
  if {!$ok} {
    error "no location for [[$object getInst] getName]/[[$object getMTerm] getName]"
  }
  return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# EDITS
# Cells that are resized or moved (the weak drivers and the clock buffer
# below) are legalised with the relays; their nets lose their wires.
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set cut_nets {}
set changed {}

# WEAK DRIVERS
# A slow net driven by a one- or two-finger inverter or buffer gets the
# three- or four-finger cell of the same flavour first: in the first trial of
# this stage the relays left eight INVx1 outputs near the west tiles at 292
# to 299 ps, since each still drove 37 um of wire and a tile pin.
set upsized 0
dict for {name entry} $slow {
  foreach pin [get_pins -of_objects [dict get $entry net]] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|BUF)x[12]_ASAP7_75t_(L|SL|R)$} $master -> kind flavour]} {
      set stronger [expr {$kind eq "INV" ? "INVx3" : "BUFx4"}]_ASAP7_75t_$flavour
      $inst swapMaster [[ord::get_db] findMaster $stronger]
      lappend changed $inst
      puts "net $name: driver [$inst getName] $master -> $stronger"
      incr upsized
    }
  }
}
puts "drivers upsized: $upsized"

# RELAYS
# The relay stands halfway along the path from the driver to the farthest
# slow load: the straight line's middle, or, where that falls on a tile, the
# middle of either right-angled path (the west strip's clock leaves lie round
# a tile's corner from their drivers in the spine). Where all three fall on a
# tile, the net keeps its wires and is named in the log.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                           [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}
proc on_macro {point} {
  global macro_boxes
  lassign $point x y
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc halfway_points {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set half [expr {(abs($dx) + abs($dy)) / 2.0}]
  set sx [expr {$dx < 0 ? -1 : 1}]
  set sy [expr {$dy < 0 ? -1 : 1}]
  set points [list [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]]
  if {$half <= abs($dx)} {
    lappend points [list [expr {$x0 + $sx * $half}] $y0]
  } else {
    lappend points [list $x1 [expr {$y0 + $sy * ($half - abs($dx))}]]
  }
  if {$half <= abs($dy)} {
    lappend points [list $x0 [expr {$y0 + $sy * $half}]]
  } else {
    lappend points [list [expr {$x0 + $sx * ($half - abs($dy))}] $y1]
  }
  return $points
}

proc add_relay {name entry cell} {
  global drv_min_distance drv_near_buffer cut_nets changed
  set net [dict get $entry net]
  set driver ""
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
      set from [location [sta::sta_to_db_pin $pin]]
    } elseif {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  set from_port 0
  if {$driver eq ""} {
    set from_port 1
    set driver [get_ports -of_objects $net]
    if {[llength $driver] != 1} {
      error "net $name has no driver"
    }
    set from [location [sta::sta_to_db_port $driver]]
  }
  set far ""
  set far_distance 0.0
  dict for {load slew} [dict get $entry loads] {
    set d [distance $from [location [sta::sta_to_db_pin [get_pins $load]]]]
    if {$d > $far_distance} {
      set far $load
      set far_distance $d
    }
  }
  if {$far_distance < $drv_min_distance} {
    # Near loads are the driver's to mend. An inverter or buffer was upsized
    # above; any other driver, such as a flop's output, gets a buffer beside
    # it that drives every load. On the adaptation and clock slew run's routed
    # layout the QN of an SDFHx1 in the fabric drove three loads within
    # 15.3 um over a route up to M7, and the farthest read 382.2 ps at SS.
    if {$from_port || [sta::sta_to_db_inst [get_cells -of_objects $driver]] in $changed} {
      puts [format "net %s: slowest loads within %.1f um of %s, its driver upsized or a port, no buffer" \
              $name $far_distance [get_full_name $driver]]
      return 0
    }
    set buffer [insert_buffer -buffer_cell $drv_near_buffer -net $net -load_pins $loads -location $from \
      -buffer_name drv_near_ -net_name drv_near_net_]
    puts [format "net %s: slowest loads within %.1f um of %s, buffer %s %s beside it drives all %d loads" \
            $name $far_distance [get_full_name $driver] [get_full_name $buffer] $drv_near_buffer [llength $loads]]
    dict set cut_nets $name 1
    return 1
  }
  set to [location [sta::sta_to_db_pin [get_pins $far]]]
  set at ""
  foreach point [halfway_points $from $to] {
    if {![on_macro $point]} {
      set at $point
      break
    }
  }
  if {$at eq ""} {
    puts [format "net %s: every halfway point to %s lies on a tile, no relay" $name $far]
    return 0
  }
  set moved {}
  foreach pin $loads {
    set l [location [sta::sta_to_db_pin $pin]]
    if {[distance $l $at] < [distance $l $from]} {
      lappend moved $pin
    }
  }
  set buffer [insert_buffer -buffer_cell $cell -net $net -load_pins $moved -location $at \
    -buffer_name drv_relay_ -net_name drv_relay_net_]
  set slews {}
  dict for {load slew} [dict get $entry loads] {
    lappend slews [format "%s %.1f" $load $slew]
  }
  puts [format "net %s: relay %s %s at (%.1f, %.1f), %.1f um from %s, drives %d of %d loads; slow: %s" \
          $name [get_full_name $buffer] $cell {*}$at [distance $from $at] [get_full_name $driver] [llength $moved] \
          [llength $loads] [join $slews ", "]]
  dict set cut_nets $name 1
  return 1
}

set relay 0
dict for {name entry} $slow {
  incr relay [add_relay $name $entry $drv_buffer]
}
puts "relays on signal nets: $relay"
# The clock nets are only listed: a relay on a trunk or quarter branch would
# move the tiles' clock pins that the tree balances, and one on a leaf net
# the registers behind it, which this stage does not time.
dict for {name entry} $slow_clock {
  set slews {}
  dict for {load slew} [dict get $entry loads] {
    lappend slews [format "%s %.1f" $load $slew]
  }
  puts "clock net $name, left to the clock stage: [join $slews {, }]"
}

# LATE VALID COPIES
# The clock stage clocks a tile's copy of the ADC valid later where its
# input budget binds on the placement estimate. On a trial's global route the
# east quarter's flops still came about 74 ps before the west quarter's, and
# the copy of tile 7 missed setup by 19.8 ps with two delay buffers ahead of
# it. A copy whose setup slack on the routed layout is under
# drv_valid_copy_slack gets delay buffers ahead of its clock pin, one for
# each clock balance delay that it lacks, at most drv_valid_copy_buffers.
# Their nets are routed with the rest below. The paths from the copies into
# the tiles kept over 330 ps of setup on that global route.
set late_copies 0
set copies [get_pins -hierarchical {u_input.gen_tile_valid*valid_copy_reg/D}]
if {[llength $copies] != 16} {
  error "found [llength $copies] valid copies, not 16"
}
foreach pin $copies {
  set slack [get_property $pin slack_max]
  if {$slack eq ""} {
    error "[get_full_name $pin] has no setup slack"
  }
  if {$slack >= $drv_valid_copy_slack} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set inst [sta::sta_to_db_inst $cell]
  set count [expr {min($drv_valid_copy_buffers, int(ceil(($drv_valid_copy_slack - $slack) / $clock_balance_delay)))}]
  set at [list [expr {[[$inst getBBox] xMin] / $dbu}] [expr {[[$inst getBBox] yMin] / $dbu}]]
  set suffix [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
  for {set index 1} {$index <= $count} {incr index} {
    insert_buffer -buffer_cell $clock_balance_buffer \
      -load_pins [get_pins -of_objects $cell -filter "name == CLK"] -location $at \
      -buffer_name drv_clklate_${index}_$suffix -net_name drv_clklate_net_${index}_$suffix
    set net [[$inst findITerm CLK] getNet]
    $net setSigType CLOCK
    dict set cut_nets [$net getName] 1
  }
  puts [format "valid copy %s: setup slack %.1f ps at SS, %d delay buffers ahead of its clock" [$inst getName] $slack $count]
  incr late_copies
}
puts "valid copies clocked later here: $late_copies"

# PLACEMENT OF THE RELAYS
# Every other placed cell is locked while the relays are legalised.
set locked {}
set new {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [concat $new $changed] {
  lassign [$inst getLocation] x y
  puts [format "%s placed at (%.1f, %.1f)" [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set cut_nets [$net getName] 1
    }
  }
}

# ROUTES
# Only the nets that the edits cut or moved lose their wires and get new
# global routes. Every other net keeps its wires, and the router routes the
# unwired nets around them (flow/eco_route.tcl).
puts "nets with new global routes: [dict size $cut_nets]"
if {[dict size $cut_nets] == 0 && [llength $changed] == 0} {
  # NOTHING TO MEND
  # The routed layout is kept as it is, and the route stage's markers go to
  # the routing repair.
  global_route -end_incremental
  file copy -force build/$design/logs/route_drc.rpt build/$design/logs/drv_drc.rpt
  check_antennas -report_file build/$design/logs/drv_antennas.rpt
  puts "no relay and no resized cell: the routed layout is kept"
  write_db build/$design/6_drv.odb
} else {
  set unwired 0
  foreach name [dict keys $cut_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  puts "nets whose wires were removed: $unwired"
  global_connect
  global_route -end_incremental -congestion_report_file build/$design/logs/drv_congestion.rpt
  write_db build/$design/6_drv_placed.odb
  source flow/eco_route.tcl
  set extra [route_changed_nets build/$design/6_drv_placed.odb build/$design/6_drv.odb \
               build/$design/logs/drv_drc.rpt build/$design/logs/drv_antennas.rpt]
  puts "nets routed again after DRT-1231: [llength $extra] [join $extra { }]"
}

# RESULT
# Extracted in a session of its own after the database is written, since
# extraction drops the router's patches, and read over the SPEF of the routed
# layout that the stage started from (extract_parasitics leaves parasitics
# that read_spef has loaded in place). The tiles' pins are held to the kit's
# limit here.
exec env EXTRACT_DB=build/$design/6_drv.odb EXTRACT_SPEF=build/$design/6_drv.spef \
  openroad -exit -no_init -threads 4 flow/extract.tcl >@ stdout 2>@ stderr
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner build/$design/6_drv.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators
set_max_transition 320 [current_design]
report_check_types -max_slew -violators
set_max_transition $drv_slew_target [current_design]
report_check_types -max_slew -violators
set worst_clock 0.0
set worst_clock_pin ""
set slow_clock_pins 0
foreach net [get_nets -hierarchical *] {
  if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
    continue
  }
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    if {$slew > $drv_clock_slew_target} {
      incr slow_clock_pins
    }
    if {$slew > $worst_clock} {
      set worst_clock $slew
      set worst_clock_pin [get_full_name $pin]
    }
  }
}
puts [format "clock loads over %.0f ps at SS: %d; slowest %s %.1f ps" $drv_clock_slew_target $slow_clock_pins $worst_clock_pin $worst_clock]
