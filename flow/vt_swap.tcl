source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL)_floorplan.tcl
source flow/corners.tcl

set source $::env(ECO_SOURCE)
read_db build/$design/$source.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file
set block [ord::get_db_block]

# ROUTED PARASITICS
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $rcx_rules
write_spef build/$design/$source.spef
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner build/$design/$source.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SWAPS
# One combinational cell a path and round, the first LVT one from the start.
# The 1.1 tile's first sign-off run read five paths up to 33.5 ps short at SS
# after routing, where its global route had kept 6.7 ps over the repair's
# 10 ps margin, so the tile swaps too.
set swap_margin 5
set swaps {}
for {set round 0} {$round < 100} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes $slow_corner -group_path_count 100 \
    -endpoint_path_count 1 -slack_max $swap_margin -sort_by_slack]
  set changed 0
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [$inst getMaster]
      if {[$master isSequential] || [string match ICG* [$master getName]] || [string match clk* [$inst getName]]} {
        continue
      }
      if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin]} {
        continue
      }
      set faster [[ord::get_db] findMaster $twin]
      if {$faster eq "NULL"} {
        continue
      }
      $inst swapMaster $faster
      lappend swaps [$inst getName] $twin
      incr changed
      break
    }
  }
  puts "swap round $round: [llength $ends] endpoints within $swap_margin ps, $changed cells to SLVT"
  if {$changed == 0} {
    break
  }
}

# SLOW LOADS
# The driver of a signal net with a load over slew_swap_target at SS on
# this extraction moves from LVT to its SLVT twin, which keeps the wires:
# on the adaptation and clock slew run's second tile a NAND2xp33 drove six
# loads, two of them hold buffers, at 321.7 ps against the 320 ps limit.
set slew_swap_target 310.0
set slow_drivers {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_swap_target} {
    continue
  }
  set net [get_nets -of_objects $pin]
  if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {![dict exists $slow_drivers [$inst getName]]} {
      dict set slow_drivers [$inst getName] [list $inst [get_full_name $pin] $slew]
    }
  }
}
dict for {name entry} $slow_drivers {
  lassign $entry inst load slew
  set master [$inst getMaster]
  if {[$master isSequential] || [string match ICG* [$master getName]] || [string match clk* $name] ||
      ![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin] || [[ord::get_db] findMaster $twin] eq "NULL"} {
    puts [format "slow load %s (%.1f ps): driver %s %s left" $load $slew $name [$master getName]]
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $twin]
  lappend swaps $name $twin
  puts [format "slow load %s (%.1f ps): driver %s to %s" $load $slew $name $twin]
}
puts "drivers of slow loads: [dict size $slow_drivers]"

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

set file [open build/$design/vt_swaps.txt w]
puts $file $swaps
close $file
