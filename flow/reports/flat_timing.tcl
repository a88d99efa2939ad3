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

# SHIFT MODE
# OpenSTA passes no rising edge through an ICGx1 whose SE is held at 1, which
# would leave every gated register untimed. Here scan_en is left free
# instead, so both legs of each scan mux and every gate's clock are timed at
# the shift period. This times more paths than the mode has, never fewer.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  puts "shift mode: scan_en left free, since a clock gate held open stops the clock in OpenSTA"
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
# edge at its clock pin (the flow uses no flop on the falling edge).
set registers [all_registers -edge_triggered -clock_pins]
set unclocked {}
foreach pin $registers {
  if {[get_property $pin arrival_max_rise] < -1e20} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "\nregisters: [llength $registers], [llength $unclocked] without a clock arrival"
if {[llength $unclocked] > 0} {
  puts "  [join [lrange $unclocked 0 9] "\n  "]"
  fail "[llength $unclocked] registers without a clock arrival in the $mode mode"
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

proc region {pin} {
  if {[regexp {^gen_tile\[([0-9]+)\]\.u_tile/} [get_full_name $pin] -> index]} {
    return $index
  }
  return top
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
