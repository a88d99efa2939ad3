source flow/config/asap7.tcl
source flow/reports/common.tcl

set corner [input CORNER]
set table_file [input LATENCY_TABLE]
set lane_sdc [input LANE_SDC]
set tile_sdc [input TILE_SDC]
set tile_netlist [input TILE_NETLIST]
set lane_netlist [input LANE_NETLIST]
set tile_spef [input TILE_SPEF]
set lane_spef [input LANE_SPEF]
puts "clock latency of mlse_lane at $corner"

# DESIGN
read_corner_liberty $corner
read_flat_design $tile_netlist $lane_netlist
set tiles [tile_instances]
read_flat_parasitics $tiles $tile_spef $lane_spef
set ::clock_tree_built 1
read_constraints $lane_sdc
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

proc is_repeater {instance} {
  return [regexp {^(BUF|INV|HB)[0-9x]} [get_property $instance ref_name]]
}

proc instance_pin {instance name} {
  return [get_pins -of_objects $instance -filter "name == $name"]
}

# Rows of words as left-aligned columns.
proc columns {rows} {
  set widths {}
  foreach row $rows {
    set column 0
    foreach word $row {
      set width [string length $word]
      if {$column >= [llength $widths]} {
        lappend widths $width
      } elseif {$width > [lindex $widths $column]} {
        lset widths $column $width
      }
      incr column
    }
  }
  set lines {}
  foreach row $rows {
    set line ""
    set column 0
    foreach word $row {
      append line [format "%-*s  " [lindex $widths $column] $word]
      incr column
    }
    lappend lines [string trimright $line]
  }
  return $lines
}

# Registers on the paths of the ports that the loaded constraints time: inputs
# with an input delay and outputs with an output delay, traced through every
# arc that the mode enables, so that the set follows the constraints and the
# logic and never the buffering. A dict of register instance to ports.
proc port_registers {} {
  set registers {}
  foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set outputs [all_outputs]
  set timed_outputs {}
  foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count [llength $outputs] -endpoint_path_count 1] {
    if {[$end is_output_delay]} {
      lappend timed_outputs [get_full_name [$end pin]]
    }
  }
  set found {}
  foreach port [all_inputs] {
    set pin [sta::get_port_pin $port]
    # An input delay gives a port both a late and an early arrival.
    if {[sta::is_clock_src $pin] || [get_property $pin arrival_max_rise] < -1e20
        || [get_property $pin arrival_min_rise] > 1e20} {
      continue
    }
    foreach load [get_fanout -from $port -flat -endpoints_only -trace_arcs timing] {
      if {[$load is_top_level_port]} {
        continue
      }
      set register [get_full_name [get_cells -of_objects $load]]
      if {[dict exists $registers $register]} {
        dict lappend found $register [get_full_name $port]
      }
    }
  }
  foreach port $outputs {
    if {[get_full_name $port] ni $timed_outputs} {
      continue
    }
    foreach start [get_fanin -to $port -flat -startpoints_only -trace_arcs timing] {
      if {[$start is_top_level_port]} {
        continue
      }
      set register [get_full_name [get_cells -of_objects $start]]
      if {[dict exists $registers $register]} {
        dict lappend found $register [get_full_name $port]
      }
    }
  }
  return $found
}

# SINKS
# Every edge-triggered register on its rising clock edge. Clock gates are
# no sinks.
set rising [all_registers -edge_triggered -rise_clock [all_clocks] -clock_pins]
set all_sinks [all_registers -edge_triggered -clock_pins]
if {[llength $rising] != [llength $all_sinks]} {
  fail "[expr {[llength $all_sinks] - [llength $rising]}] registers not on a rising clock edge, which the report does not cover"
}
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
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival < -1e20} {
    lappend unclocked $name
    continue
  }
  set clock [lindex $clocks 0]
  set level [region $name]
  set register [get_full_name [get_cells -of_objects $pin]]
  set sink($register) [list $clock $level $arrival [get_property $pin slew_max] $name]
  lappend sinks($clock,$level) $register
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
foreach key [array names sinks] {
  set times {}
  foreach register $sinks($key) {
    lappend times [lindex $sink($register) 2]
  }
  set level_count($key) [llength $times]
  set level_low($key) [tcl::mathfunc::min {*}$times]
  set level_high($key) [tcl::mathfunc::max {*}$times]
  set level_mean($key) [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

# TILE CLOCK PINS
# A hierarchical pin has no timing node, so a tile's clock pin is read at the
# input of the one cell that it drives inside the tile. The tile's own wire
# from the pin to that cell is taken off below.
set first_cells {}
foreach tile $tiles {
  set index [region [get_full_name $tile]/]
  set pin [get_pins -of_objects $tile -filter {name == lane_clk}]
  set inside {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && [$other is_load] && [region [get_full_name $other]] eq $index} {
      lappend inside $other
    }
  }
  $connected finish
  if {[llength $inside] != 1} {
    fail "[get_full_name $pin] reaches [llength $inside] cells inside the tile, where the report expects one clock buffer"
    continue
  }
  set first [lindex $inside 0]
  lappend first_cells [string range [get_full_name $first] [string length [get_full_name $tile]/] end]
  set buffer_arrival($index) [get_property $first arrival_max_rise]
  set buffer_slew($index) [get_property $first slew_max]
}
set first_cells [lsort -unique $first_cells]
if {[llength $first_cells] != 1} {
  fail "the tiles' clock pins reach different first cells: $first_cells"
  finish "clock latency at $corner"
}
set first_cell [lindex $first_cells 0]

# PORT REGISTERS OF THE TOP
# Tile registers that a top port reaches belong to the tile's level, whose own
# constraints name its port registers.
dict for {register ports} [port_registers] {
  if {[info exists sink($register)] && [lindex $sink($register) 1] eq "top"} {
    set port_of($register) [lsort -unique $ports]
  }
}

# CLOCK SLEW
# Every pin from the clock ports through buffers, inverters and clock gates
# to the register clock pins, at both levels.
set slew 0.0
set slew_pin ""
set queue {}
foreach port {lane_clk fabric_clk} {
  lappend queue [list [sta::get_port_pin [get_ports $port]] $port]
}
set tree_pins 0
set slow_clock_pins {}
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry driver clock
  set connected [$driver connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {![$pin is_leaf]} {
      continue
    }
    incr tree_pins
    set value [get_property $pin slew_max]
    if {$value > $slew_limit} {
      lappend slow_clock_pins [list [get_full_name $pin] $clock $value]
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
      lappend queue [list [instance_pin $instance Y] $clock]
    } elseif {[string match ICG* [get_property $instance ref_name]] && [get_name $pin] eq "CLK"} {
      lappend queue [list [instance_pin $instance GCLK] $clock]
    }
  }
  $connected finish
}

# THE TILE ALONE
# The tile in a session of its own, with its own constraints and parasitics,
# gives the transition that it was signed off with (its constraints' driving
# cell on the clock pin), its wire from the clock pin to the first buffer and
# its port registers. Clearing the flat design keeps the Liberty.
sta::clear_sta
captured read_verilog $tile_netlist
captured link_design mlse_tile
set text [captured read_spef $tile_spef]
if {[llength [warnings_in $text]] > 0} {
  puts [join [lrange [warnings_in $text] 0 19] "\n"]
  fail "tile alone: [llength [warnings_in $text]] warnings in $tile_spef"
}
read_constraints $tile_sdc
unset_timing_derate
sta::worst_slack_cmd max

set tile_clock_pin [sta::get_port_pin [get_ports lane_clk]]
set tile_first [get_pins $first_cell]
set model_pin_slew [get_property $tile_clock_pin slew_max]
set model_buffer_slew [get_property $tile_first slew_max]

# The timing edge from the pin holds the driving cell's delay too, so the
# wire is read as its Elmore delay, which no driver changes.
set pin_wire [sta::time_sta_ui [sta::find_elmore $tile_clock_pin $tile_first rise max]]
puts [format "tile alone, %s: transition %.1f ps at the clock pin, %.1f ps at %s; %.1f ps of wire between them" \
        $tile_sdc $model_pin_slew $model_buffer_slew $first_cell $pin_wire]

set tile_ports [port_registers]
foreach index [array names buffer_arrival] {
  set tile_pin($index) [expr {$buffer_arrival($index) - $pin_wire}]
  dict for {register ports} $tile_ports {
    set flat "gen_tile\[$index\].u_tile/$register"
    if {[info exists sink($flat)]} {
      set port_of($flat) [lsort -unique $ports]
    }
  }
}

# PORT REGISTER OFFSETS
# Each port register against the mean of every flop of its clock at its
# level, which the port budgets count from.
foreach key [array names sinks] {
  set port_count($key) 0
  set port_worst($key) 0.0
  set port_worst_pin($key) -
}
foreach register [array names port_of] {
  lassign $sink($register) clock level arrival - pin
  set key $clock,$level
  set offset [expr {$arrival - $level_mean($key)}]
  incr port_count($key)
  if {abs($offset) > abs($port_worst($key))} {
    set port_worst($key) $offset
    set port_worst_pin($key) $pin
  }
}

# TABLE
set lines {}
lappend lines "clock latency of mlse_lane at $corner, lane_clk and fabric_clk propagated without derates"
lappend lines "ps after the clock's edge at the input of the driving cell that $lane_sdc puts on the clock's block pin"
lappend lines "tile_tree yes: the figure holds the tile's own clock tree; no: it stops at the tile's clock pin or holds no tile flop"
lappend lines [format "tile clock pin: arrival at %s less the tile's %.1f ps of wire from the pin; transition at %s" $first_cell $pin_wire $first_cell]
lappend lines "model: transition of the tile alone with the driving cell of $tile_sdc, at its clock pin and at $first_cell; over_model: delivered less model at $first_cell"
lappend lines "port registers: on the paths of ports with an input or output delay, of $lane_sdc at the top and $tile_sdc in each tile"
lappend lines "offset: from the mean of every flop of the clock at its level (the top, or one tile)"
lappend lines "judged: insertion and skew at SS, clock slew at TT, port registers at every corner"
foreach file [list $tile_netlist $lane_netlist $tile_spef $lane_spef] {
  lappend lines "input: $file md5 [lindex [exec md5sum $file] 0]"
}

set rows {{kind corner clock pin tile_tree arrival transition model_at_pin model_at_buffer over_model}}
foreach index [lsort -integer [array names tile_pin]] {
  lappend rows [list tile_pin $corner lane_clk "gen_tile\[$index\].u_tile/lane_clk" no [ps $tile_pin($index)] \
                  [ps $buffer_slew($index)] [ps $model_pin_slew] [ps $model_buffer_slew] \
                  [ps [expr {$buffer_slew($index) - $model_buffer_slew}]]]
}
lappend lines "" {*}[columns $rows]

set rows {{kind corner clock tile tile_tree flops pin_arrival earliest mean latest port_registers port_offset}}
foreach index [lsort -integer [array names tile_pin]] {
  set key lane_clk,$index
  lappend rows [list tile $corner lane_clk "gen_tile\[$index\].u_tile" yes $level_count($key) [ps $tile_pin($index)] \
                  [ps $level_low($key)] [ps $level_mean($key)] [ps $level_high($key)] $port_count($key) [ps $port_worst($key)]]
}
lappend lines "" {*}[columns $rows]

foreach clock {lane_clk fabric_clk} {
  set rows {{kind corner clock flop tile_tree arrival transition offset port_register}}
  foreach register [lsort -dictionary $sinks($clock,top)] {
    lassign $sink($register) - - arrival transition pin
    lappend rows [list top_flop $corner $clock $pin no [ps $arrival] [ps $transition] \
                    [ps [expr {$arrival - $level_mean($clock,top)}]] [expr {[info exists port_of($register)] ? "yes" : "no"}]]
  }
  lappend lines "" {*}[columns $rows]
}

# SUMMARY
proc extreme {clock side} {
  global sink sinks
  set best ""
  set at -
  foreach key [array names sinks $clock,*] {
    foreach register $sinks($key) {
      set arrival [lindex $sink($register) 2]
      if {$best eq "" || ($side eq "max" ? $arrival > $best : $arrival < $best)} {
        set best $arrival
        set at [lindex $sink($register) 4]
      }
    }
  }
  return [list $best $at]
}

set summary {{kind corner clock figure tile_tree value limit result at}}
proc figure {clock name tile_tree value {limit -} {judged 0} {at -}} {
  global summary corner
  set result -
  if {$judged} {
    set result [expr {$value <= $limit ? "met" : "MISS"}]
    if {$result eq "MISS"} {
      set where [expr {$at eq "-" ? "" : " at $at"}]
      fail [format "%s %s at %s: %.1f ps%s (%g at most)" $clock $name $corner $value $where $limit]
    }
  }
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    set value [ps $value]
  }
  if {$limit ne "-"} {
    set limit [format %g $limit]
  }
  lappend summary [list summary $corner $clock $name $tile_tree $value $limit $result $at]
}

set at_slow [expr {$corner eq $slow_corner}]
lassign [extreme lane_clk max] latest latest_pin
lassign [extreme lane_clk min] earliest earliest_pin
figure lane_clk insertion yes $latest $insertion_limit $at_slow $latest_pin
figure lane_clk earliest_flop yes $earliest - 0 $earliest_pin
figure lane_clk skew yes [expr {$latest - $earliest}] $skew_limit $at_slow
set pin_times {}
set worst_over ""
foreach index [array names tile_pin] {
  lappend pin_times $tile_pin($index)
  set over [expr {$buffer_slew($index) - $model_buffer_slew}]
  if {$worst_over eq "" || $over > $worst_over} {
    set worst_over $over
    set worst_over_pin "gen_tile\[$index\].u_tile/lane_clk"
  }
}
figure lane_clk tile_pin_spread no [expr {[tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]}]
figure lane_clk tile_pin_transition_over_model no $worst_over - 0 $worst_over_pin
figure lane_clk top_flop_mean no $level_mean(lane_clk,top)

# Port registers of the top, then of the sixteen tiles together.
proc port_figures {clock} {
  global port_count port_worst port_worst_pin port_register_limit
  if {$port_count($clock,top) == 0} {
    fail "no port register of the top on $clock"
  }
  figure $clock top_port_registers no $port_count($clock,top)
  figure $clock top_port_register_offset no [expr {abs($port_worst($clock,top))}] $port_register_limit 1 \
    $port_worst_pin($clock,top)
}
port_figures lane_clk
set tile_count 0
set tile_worst 0.0
set tile_worst_pin -
foreach index [array names tile_pin] {
  set key lane_clk,$index
  if {$port_count($key) == 0} {
    fail "no port register in gen_tile\[$index\].u_tile"
  }
  incr tile_count $port_count($key)
  if {abs($port_worst($key)) > abs($tile_worst)} {
    set tile_worst $port_worst($key)
    set tile_worst_pin $port_worst_pin($key)
  }
}
figure lane_clk tile_port_registers yes $tile_count
figure lane_clk tile_port_register_offset yes [expr {abs($tile_worst)}] $port_register_limit 1 $tile_worst_pin

lassign [extreme fabric_clk max] latest latest_pin
lassign [extreme fabric_clk min] earliest earliest_pin
figure fabric_clk insertion no $latest - 0 $latest_pin
figure fabric_clk earliest_flop no $earliest - 0 $earliest_pin
figure fabric_clk skew no [expr {$latest - $earliest}]
figure fabric_clk top_flop_mean no $level_mean(fabric_clk,top)
port_figures fabric_clk

figure both clock_slew yes $slew $slew_limit [expr {$corner eq "TT"}] $slew_pin
figure both clock_pins yes $tree_pins
figure both clock_pins_over_slew_limit yes [llength $slow_clock_pins]
lappend lines "" {*}[columns $summary]

if {[llength $slow_clock_pins] > 0} {
  set rows {{kind corner clock pin tile_tree transition limit}}
  foreach entry [lsort -real -decreasing -index 2 $slow_clock_pins] {
    lassign $entry pin clock value
    lappend rows [list slow_clock_pin $corner $clock $pin [expr {[region $pin] eq "top" ? "no" : "yes"}] [ps $value] [format %g $slew_limit]]
  }
  lappend lines "" {*}[columns $rows]
}

file mkdir [file dirname $table_file]
set file [open $table_file w]
puts $file [join $lines "\n"]
close $file
puts [join [columns $summary] "\n"]
if {$corner eq "TT" && [llength $slow_clock_pins] > 0} {
  puts [format "%d of %d clock pins over %g ps, each in the table" [llength $slow_clock_pins] $tree_pins $slew_limit]
}
puts "table: $table_file"
finish "clock latency at $corner"
