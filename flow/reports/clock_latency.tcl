source flow/config/asap7.tcl
source flow/reports/common.tcl

set corner [input CORNER]
set prefix [input REPORT_PREFIX]
puts "clock latency of mlse_lane at $corner"

# DESIGN
read_corner_liberty $corner
read_flat_design [input TILE_NETLIST] [input LANE_NETLIST]
set tiles [tile_instances]
read_flat_parasitics $tiles [input TILE_SPEF] [input LANE_SPEF]
set ::clock_tree_built 1
read_constraints [input LANE_SDC]
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_constraints $::env(EXTRA_SDC)
}
check_annotation

# The report gives the trees' own delays, so the OCV derates of the timing
# checks are removed and early and late arrivals are the same.
unset_timing_derate

# Arrivals are read as pin properties, which crashed OpenSTA when no search
# had run before, so one is started here.
sta::worst_slack_cmd max

# LIMITS
set insertion_limit 590.0       ;# lane_clk pin to any flop, at SS
set skew_limit 100.0            ;# lane_clk, at SS
set slew_limit 60.0             ;# every clock pin, at TT
set port_register_limit 50.0    ;# from the level's mean arrival, every corner

proc region {name} {
  if {[regexp {^gen_tile\[([0-9]+)\]\.u_tile/} $name -> index]} {
    return $index
  }
  return top
}

proc ps {value} {
  return [format %.1f $value]
}

# SINKS
# Every edge-triggered register on its rising clock edge. Clock gates are
# no sinks.
set rising [all_registers -edge_triggered -rise_clock [all_clocks] -clock_pins]
set all_sinks [all_registers -edge_triggered -clock_pins]
if {[llength $rising] != [llength $all_sinks]} {
  fail "[expr {[llength $all_sinks] - [llength $rising]}] registers not on a rising clock edge, which the report does not cover"
}
set registers {}
set unclocked {}
foreach pin $rising {
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {[llength $clocks] != 1} {
    fail "[get_full_name $pin] is clocked by {$clocks}"
    continue
  }
  set name [get_full_name $pin]
  set clock [lindex $clocks 0]
  set level [region $name]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival < -1e20} {
    lappend unclocked $name
    continue
  }
  set sink($name) [list $clock $level $arrival [get_property $pin slew_max]]
  lappend sinks($clock,$level) $name
  dict set registers [get_full_name [get_cells -of_objects $pin]] $name
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] registers without a clock arrival: [join [lrange $unclocked 0 4] {, }]"
}
foreach clock {lane_clk fabric_clk} {
  if {![info exists sinks($clock,top)]} {
    fail "no top flop on $clock"
  }
}
foreach tile $tiles {
  set index [region [get_full_name $tile]/]
  if {![info exists sinks(lane_clk,$index)]} {
    fail "no flop on lane_clk in [get_full_name $tile]"
  }
}

proc statistics {names} {
  global sink
  set times {}
  foreach name $names {
    lappend times [lindex $sink($name) 2]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  return [list [llength $times] $low $mean $high]
}

# TILE CLOCK PINS
# The arrival at a tile's lane_clk pin is taken at the first cells inside the
# tile, since a hierarchical pin has no timing node of its own.
foreach tile $tiles {
  set index [region [get_full_name $tile]/]
  set pin [get_pins -of_objects $tile -filter {name == lane_clk}]
  set times {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && [$other is_load] && [region [get_full_name $other]] eq $index} {
      lappend times [get_property $other arrival_max_rise]
    }
  }
  $connected finish
  if {[llength $times] == 0} {
    fail "[get_full_name $pin] reaches no cell inside the tile"
    continue
  }
  set tile_pin($index) [tcl::mathfunc::min {*}$times]
}

# PORT REGISTERS
# Registers whose data input is reached from a port, or whose output reaches a
# port, through buffers and inverters alone. Clock, reset and scan enable
# ports carry no data.
set no_data_ports {lane_clk fabric_clk lane_rst_n fabric_rst_n scan_en}

proc is_repeater {instance} {
  return [regexp {^(BUF|INV|HB)[0-9x]} [get_property $instance ref_name]]
}

proc repeater_pin {instance name} {
  return [get_pins -of_objects $instance -filter "name == $name"]
}

# Follows a driver pin forward, staying inside one level.
proc registers_after {driver level} {
  global registers
  set found {}
  set queue [list $driver]
  for {set step 0} {$step < 1000 && [llength $queue] > 0} {incr step} {
    set queue [lassign $queue pin]
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set load [$connected next]
      if {![$load is_leaf] || ![$load is_load] || [region [get_full_name $load]] ne $level} {
        continue
      }
      set instance [get_cells -of_objects $load]
      if {[is_repeater $instance]} {
        lappend queue [repeater_pin $instance Y]
      } elseif {[get_name $load] in {D SI} && [dict exists $registers [get_full_name $instance]]} {
        lappend found [dict get $registers [get_full_name $instance]]
      }
    }
    $connected finish
  }
  return $found
}

# Follows a load pin back to its driver, staying inside one level.
proc register_before {load level} {
  global registers
  for {set step 0} {$step < 1000} {incr step} {
    set driver ""
    set connected [$load connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {[$pin is_leaf] && [$pin is_driver] && [region [get_full_name $pin]] eq $level} {
        set driver $pin
      }
    }
    $connected finish
    if {$driver eq "" || [$driver is_top_level_port]} {
      return ""
    }
    set instance [get_cells -of_objects $driver]
    if {[dict exists $registers [get_full_name $instance]]} {
      return [dict get $registers [get_full_name $instance]]
    }
    if {![is_repeater $instance]} {
      return ""
    }
    set load [repeater_pin $instance A]
  }
  return ""
}

set port_registers {}
foreach port [get_ports *] {
  if {[regsub {\[[0-9]+\]$} [get_name $port] {}] in $no_data_ports} {
    continue
  }
  set pin [sta::get_port_pin $port]
  if {[get_property $port direction] eq "input"} {
    set found [registers_after $pin top]
  } else {
    set found [list [register_before $pin top]]
  }
  foreach name $found {
    if {$name ne ""} {
      dict lappend port_registers $name [get_full_name $port]
    }
  }
}
foreach tile $tiles {
  set index [region [get_full_name $tile]/]
  foreach pin [get_pins -of_objects $tile] {
    if {[get_name $pin] in $no_data_ports} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set found [registers_after $pin $index]
    } else {
      set found [list [register_before $pin $index]]
    }
    foreach name $found {
      if {$name ne ""} {
        dict lappend port_registers $name [get_full_name $pin]
      }
    }
  }
}

# TABLE
file mkdir [file dirname $prefix]
set csv [open $prefix.csv w]
puts $csv "kind,clock,level,pin,arrival_ps,from_level_pin_ps,offset_from_level_mean_ps,slew_ps,ports"
foreach index [lsort -integer [array names tile_pin]] {
  puts $csv "tile_pin,lane_clk,$index,gen_tile\[$index\].u_tile/lane_clk,[ps $tile_pin($index)],0.0,,,"
}
foreach key [lsort -dictionary [array names sinks]] {
  lassign [split $key ,] clock level
  lassign [statistics $sinks($key)] count low mean high
  set level_mean($key) $mean
  set pin_arrival [expr {$level eq "top" ? 0.0 : $tile_pin($level)}]
  foreach name [lsort -dictionary $sinks($key)] {
    lassign $sink($name) - - arrival slew
    set ports [expr {[dict exists $port_registers $name] ? [join [dict get $port_registers $name] " "] : ""}]
    puts $csv [join [list flop $clock $level $name [ps $arrival] [ps [expr {$arrival - $pin_arrival}]] \
                      [ps [expr {$arrival - $mean}]] [ps $slew] $ports] ,]
  }
}
close $csv

# SUMMARY
set summary {}
lappend summary "Clock arrival at $corner in ps after the clock edge at its block pin, which the driving cell of the constraints drives."
lappend summary "Clocks are propagated, without derates."
lappend summary "A tile's pin arrival is taken at its first clock cell."
lappend summary ""
lappend summary [format "%-20s %-10s %6s %8s %8s %8s %8s %8s %8s" level clock flops "tile pin" min mean max skew "in tile"]
foreach clock {lane_clk fabric_clk} {
  set levels {}
  foreach key [array names sinks $clock,*] {
    lappend levels [lindex [split $key ,] 1]
  }
  foreach level [lsort -dictionary $levels] {
    lassign [statistics $sinks($clock,$level)] count low mean high
    set label [expr {$level eq "top" ? "top" : "gen_tile\[$level\].u_tile"}]
    set pin_text -
    set inside -
    if {$level ne "top" && [info exists tile_pin($level)]} {
      set pin_text [ps $tile_pin($level)]
      set inside [ps [expr {$high - $tile_pin($level)}]]
    }
    lappend summary [format "%-20s %-10s %6d %8s %8.1f %8.1f %8.1f %8.1f %8s" $label $clock $count $pin_text $low $mean $high \
                       [expr {$high - $low}] $inside]
  }
}
set lane_sinks {}
foreach key [array names sinks lane_clk,*] {
  lappend lane_sinks {*}$sinks($key)
}
lassign [statistics $lane_sinks] count low mean high
set insertion $high
set skew [expr {$high - $low}]
lappend summary [format "%-20s %-10s %6d %8s %8.1f %8.1f %8.1f %8.1f" "all levels" lane_clk $count - $low $mean $high $skew]
if {[array size tile_pin] > 0} {
  set pin_times {}
  foreach index [array names tile_pin] {
    lappend pin_times $tile_pin($index)
  }
  lappend summary [format "tile pin arrivals %.1f to %.1f ps, spread %.1f ps" [tcl::mathfunc::min {*}$pin_times] \
                     [tcl::mathfunc::max {*}$pin_times] [expr {[tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]}]]
}

# CLOCK SLEW
# Every pin from the clock ports through buffers, inverters and clock gates
# to the register clock pins.
set slew 0.0
set slew_pin ""
set queue {}
foreach port {lane_clk fabric_clk} {
  lappend queue [sta::get_port_pin [get_ports $port]]
}
set tree_pins 0
set slow_clock_pins {}
while {[llength $queue] > 0} {
  set queue [lassign $queue driver]
  set connected [$driver connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {![$pin is_leaf]} {
      continue
    }
    incr tree_pins
    set value [get_property $pin slew_max]
    if {$value > $slew_limit} {
      lappend slow_clock_pins [list [get_full_name $pin] $value]
    }
    if {$value > $slew} {
      set slew $value
      set slew_pin [get_full_name $pin]
    }
    if {![$pin is_load] || [$pin is_top_level_port]} {
      continue
    }
    set instance [get_cells -of_objects $pin]
    if {[is_repeater $instance]} {
      lappend queue [repeater_pin $instance Y]
    } elseif {[string match ICG* [get_property $instance ref_name]] && [get_name $pin] eq "CLK"} {
      lappend queue [repeater_pin $instance GCLK]
    }
  }
  $connected finish
}
lappend summary [format "clock slew at most %.1f ps over %d clock pins, at %s" $slew $tree_pins $slew_pin]

# PORT REGISTER OFFSETS
set misses {}
set worst 0.0
foreach name [dict keys $port_registers] {
  lassign $sink($name) clock level arrival
  set offset [expr {$arrival - $level_mean($clock,$level)}]
  set worst [expr {max($worst, abs($offset))}]
  if {abs($offset) > $port_register_limit} {
    lappend misses [format "%s (%s) %+.1f ps from its level's mean" $name [lindex [dict get $port_registers $name] 0] $offset]
  }
}
lappend summary [format "port registers: %d, largest offset from the level's mean %.1f ps" [dict size $port_registers] $worst]

# CHECKS
lappend summary ""
proc judge {passed text} {
  upvar summary summary
  if {$passed} {
    lappend summary "met $text"
  } else {
    lappend summary "MISS $text"
    fail $text
  }
}
if {[dict size $port_registers] == 0} {
  judge 0 "port registers: none found"
}
if {$corner eq $slow_corner} {
  judge [expr {$insertion <= $insertion_limit}] [format "lane_clk insertion %.1f ps (%.0f at most)" $insertion $insertion_limit]
  judge [expr {$skew <= $skew_limit}] [format "lane_clk skew %.1f ps (%.0f at most)" $skew $skew_limit]
}
if {$corner eq "TT"} {
  judge [expr {$slew <= $slew_limit}] [format "clock slew %.1f ps at %s (%.0f at most), %d clock pins over" \
                                         $slew $slew_pin $slew_limit [llength $slow_clock_pins]]
  foreach entry [lrange [lsort -real -decreasing -index 1 $slow_clock_pins] 0 19] {
    lappend summary [format "  %s %.1f ps" {*}$entry]
  }
  if {[llength $slow_clock_pins] > 20} {
    lappend summary "  and [expr {[llength $slow_clock_pins] - 20}] more"
  }
}
judge [expr {[llength $misses] == 0}] [format "port registers within %.0f ps of their level's mean: %d outside" \
                                         $port_register_limit [llength $misses]]
foreach miss [lrange $misses 0 19] {
  lappend summary "  $miss"
}
if {[llength $misses] > 20} {
  lappend summary "  and [expr {[llength $misses] - 20}] more in $prefix.csv"
}

set file [open $prefix.txt w]
puts $file [join $summary "\n"]
close $file
puts [join $summary "\n"]
finish "clock latency at $corner"
