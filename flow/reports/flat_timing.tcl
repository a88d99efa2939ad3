source flow/config/asap7.tcl
source flow/reports/common.tcl

set corner [input CORNER]
set mode [input SIGNOFF_MODE]
set check [expr {$corner eq $slow_corner ? "max" : "min"}]
set check_name [expr {$check eq "max" ? "setup" : "hold"}]
puts "flat timing of mlse_lane: $check_name at $corner, $mode mode"

# DESIGN
read_corner_liberty $corner
read_flat_design [input TILE_NETLIST] [input LANE_NETLIST]
set tiles [tile_instances]
read_flat_parasitics $tiles [input TILE_SPEF] [input LANE_SPEF]

# CONSTRAINTS
# The lane's own constraints drive the tiles' flops as well, with clocks
# propagated through both trees.
set ::clock_tree_built 1
read_constraints [input LANE_SDC]
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_constraints $::env(EXTRA_SDC)
}

proc region {pin} {
  if {[regexp {^gen_tile\[([0-9]+)\]\.u_tile/} [get_full_name $pin] -> index]} {
    return $index
  }
  return top
}

# Clock pins of registers that see no rising edge (the flow uses no flop on
# the falling edge).
proc unclocked_registers {} {
  set unclocked {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property $pin arrival_max_rise] < -1e20} {
      lappend unclocked $pin
    }
  }
  return $unclocked
}

# Pins counted at the top and in each tile.
proc level_counts {pins} {
  set top 0
  set tiles {}
  for {set index 0} {$index < 16} {incr index} {
    set tile($index) 0
  }
  foreach pin $pins {
    set where [region $pin]
    if {$where eq "top"} {
      incr top
    } else {
      incr tile($where)
    }
  }
  for {set index 0} {$index < 16} {incr index} {
    lappend tiles $tile($index)
  }
  set counts [lsort -unique -integer $tiles]
  if {[llength $counts] == 1} {
    return "top $top, each tile $counts"
  }
  return "top $top, tiles [join $tiles /]"
}

# SHIFT MODE
# The constraints hold scan_en at 1. This OpenSTA then disables the clock
# gate's only rising CLK to GCLK arc, an arc without a condition, because the
# conditional falling arc beside it evaluates to 1, and every register behind
# a gate loses its rising edge. ENA at 1 does the same. The gates' own SE pins
# get a rising case on top of scan_en, which the simulator does not take for
# a 1, so the rising arc comes back. Every other pin keeps scan_en at 1, and
# no data path reaches the gates' SE pins.
if {$mode eq "shift"} {
  sta::find_timing
  set registers [all_registers -edge_triggered -clock_pins]
  set unclocked [unclocked_registers]
  puts "shift mode, scan_en at 1 alone: [llength $unclocked] of [llength $registers] registers without a clock arrival ([level_counts $unclocked])"

  set gate_pins {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend gate_pins [get_pins -of_objects $gate -filter "direction == input && name == SE"]
  }
  set gate_pins [join $gate_pins]
  if {[llength $gate_pins] == 0} {
    fail "shift mode: no clock gate SE pin found"
  }
  # The timer warns at each of these pins that scan_en's 1 differs from the case.
  suppress_msg 1521
  set_case_analysis rising $gate_pins
  puts "shift mode: rising case on the SE pins of [llength $gate_pins] clock gates ([level_counts $gate_pins])"
}

# ANNOTATION
check_annotation

# WORST PATHS
# With extra fields, the expanded clock path through a tile pin crashed
# OpenSTA, so the report has the default columns.
set digits 1
report_checks -path_delay $check -format full_clock_expanded -digits $digits
report_checks -path_delay $check -format end -group_path_count 20 -sort_by_slack -digits $digits

# CLOCKED REGISTERS
# A constant can stop a clock edge at a clock gate, and the paths of the
# registers behind it then go untimed, so every register must see a rising
# edge at its clock pin.
set registers [all_registers -edge_triggered -clock_pins]
set unclocked {}
foreach pin [unclocked_registers] {
  lappend unclocked [get_full_name $pin]
}
puts "\nregisters: [llength $registers], [llength $unclocked] without a clock arrival"
if {[llength $unclocked] > 0} {
  puts "  [join [lrange $unclocked 0 9] "\n  "]"
  fail "[llength $unclocked] registers without a clock arrival in the $mode mode"
}

# SCAN HOPS
# In the shift mode the scan input of every scan flop must be a timed
# endpoint of this session's check. A hop without slack has lost its launch
# or capture clock, is held by a constant, or an exception covers it.
if {$mode eq "shift"} {
  set hops 0
  set untimed {}
  set worst_hop ""
  foreach cell [all_registers -edge_triggered -cells] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_name $pin] ne "SI"} {
        continue
      }
      incr hops
      set slack [get_property $pin slack_$check]
      if {$slack > 1e20} {
        lappend untimed [get_full_name $pin]
      } elseif {$worst_hop eq "" || $slack < [lindex $worst_hop 1]} {
        set worst_hop [list [get_full_name $pin] $slack]
      }
    }
  }
  puts [format "\nscan hops: %d scan inputs, %d timed for %s at %s, %d untimed" \
          $hops [expr {$hops - [llength $untimed]}] $check_name $corner [llength $untimed]]
  if {$worst_hop ne ""} {
    puts [format "  worst hop %s %.1f ps" {*}$worst_hop]
  }
  if {$hops == 0} {
    fail "scan hops: no scan input found"
  }
  if {[llength $untimed] > 0} {
    puts "  [join [lrange $untimed 0 9] "\n  "]"
    fail "scan hops: [llength $untimed] of $hops scan inputs untimed for $check_name at $corner"
  }
}

# SLEW
# Every leaf pin of both levels against its Liberty limit (the kit's 320 ps)
# or a tighter one from the constraints. Sign-off reads each tile through its
# Liberty view, which gives the tile's input pins no limit, so a slow tile
# input shows only here, at the cells behind the pin.
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set slew_report [sta::redirect_string_end]
set slow_pins {}
set unread {}
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
    lappend slow_pins [list $pin $slew $limit]
  } elseif {[string trim $line] ne "" && ![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} [string trim $line]]} {
    lappend unread $line
  }
}
if {[llength $unread] > 0} {
  puts "[join $unread "\n"]"
  fail "max slew report: [llength $unread] lines not read"
}
puts "\npins over their slew limit at $corner: [llength $slow_pins]"
foreach entry [lrange [lsort -real -decreasing -index 1 $slow_pins] 0 19] {
  puts [format "  %-60s %7.1f ps (limit %.1f)" {*}$entry]
}
if {[llength $slow_pins] > 0} {
  set worst [lindex [lsort -real -decreasing -index 1 $slow_pins] 0]
  fail [format "max slew at %s: %d pins over their limit, worst %s %.1f ps (limit %.1f)" \
          $corner [llength $slow_pins] {*}$worst]
}

# PATHS ACROSS TILE BOUNDARIES
# Tile-to-tile paths leave one tile and enter another through the top's
# wiring, top-to-tile paths enter a tile from a top register or port, and
# tile-to-top paths leave a tile for a top register or port.
set tile_inputs {}
set tile_outputs {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    if {[get_name $pin] in {lane_clk scan_en}} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend tile_inputs $pin
    } else {
      lappend tile_outputs $pin
    }
  }
}

# The path ends of one search are gone after the next, so each search is
# summed up, and its worst paths are printed, before the next one starts.
foreach kind {tile_to_tile top_to_tile tile_to_top} {
  set crossing($kind) {}
  set worst_path($kind) ""
}
proc sort_crossings {path_ends into_tiles} {
  global crossing worst_path
  foreach path_end $path_ends {
    set from [region [[[$path_end path] start_path] pin]]
    set to [region [$path_end pin]]
    if {$into_tiles && $from eq "top"} {
      set kind top_to_tile
    } elseif {$into_tiles && $from ne $to} {
      set kind tile_to_tile
    } elseif {!$into_tiles && $to eq "top"} {
      set kind tile_to_top
    } else {
      continue
    }
    lappend crossing($kind) [sta::time_sta_ui [$path_end slack]]
    if {$worst_path($kind) eq ""} {
      sta::redirect_string_begin
      sta::report_path_end $path_end
      set worst_path($kind) [sta::redirect_string_end]
    }
  }
}
sta::set_report_path_format full_clock_expanded
sort_crossings [find_timing_paths -path_delay $check -through $tile_inputs \
                  -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] 1
sort_crossings [find_timing_paths -path_delay $check -through $tile_outputs \
                  -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] 0

# In the shift mode every chain enters and leaves its one tile through the
# top, so no path runs from tile to tile.
set expected_crossings {top_to_tile tile_to_top}
if {$mode ne "shift"} {
  lappend expected_crossings tile_to_tile
}
puts ""
puts [format "%-14s %9s %9s %10s %12s" crossing endpoints negative "worst ps" "TNS ps"]
foreach kind {tile_to_tile top_to_tile tile_to_top} {
  set name [string map {_ -} $kind]
  set negative 0
  set tns 0.0
  foreach slack $crossing($kind) {
    if {$slack < 0} {
      incr negative
      set tns [expr {$tns + $slack}]
    }
  }
  set worst [expr {[llength $crossing($kind)] > 0 ? [format %.1f [tcl::mathfunc::min {*}$crossing($kind)]] : "none"}]
  puts [format "%-14s %9d %9d %10s %12.1f" $name [llength $crossing($kind)] $negative $worst $tns]
  if {[llength $crossing($kind)] == 0 && $kind in $expected_crossings} {
    fail "$name paths: none found, so the tile boundary was not traced"
  }
}
foreach kind {tile_to_tile top_to_tile tile_to_top} {
  if {$worst_path($kind) ne ""} {
    puts "\nworst [string map {_ -} $kind] path"
    puts $worst_path($kind)
  }
}

# RESULT
set worst [worst_slack -$check]
set tns [total_negative_slack -$check]
puts ""
puts [format "worst %s slack %.1f ps, TNS %.1f ps (%s, %s mode)" $check_name $worst $tns $corner $mode]
if {$worst < 0} {
  fail [format "%s at %s in the %s mode: worst slack %.1f ps, TNS %.1f ps" $check_name $corner $mode $worst $tns]
}
finish "flat $check_name at $corner, $mode mode"
