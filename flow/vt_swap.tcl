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
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

set file [open build/$design/vt_swaps.txt w]
puts $file $swaps
close $file
