source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL)_floorplan.tcl
source flow/corners.tcl

read_db build/$design/4_place.odb
read_sdc $sdc_file
source $rc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

# CLOCK WIRES
# The platform's clock estimate is 51 ohm/um. The tree's long wires go on
# the upper layers, so they are estimated as such.
set_wire_rc -clock -layer $clock_estimate_layer

# CLOCK TREE
if {$design eq "mlse_tile"} {
  source flow/clock_balance.tcl
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -balance_levels -repair_clock_nets
  # No clock buffer drives more than eight buffers (flow/clock_fanout.tcl).
  source flow/clock_fanout.tcl
  split_wide_clock_buffers 8 $clock_root_buffer
  set_propagated_clock [all_clocks]
  balance_branches [clock_gates] $clock_balance_buffer $clock_balance_delay $clock_balance_rounds
} else {
  source flow/clock_trunk.tcl
}
# The constraints are read again with the tree built, so that port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc_file

estimate_parasitics -placement
detailed_placement
global_connect
write_db build/$design/5_tree.odb

# TREE REPORTS
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_min_period
foreach corner [list $slow_corner $fast_corner] {
  report_clock_latency -scenes $corner -digits 1 > build/$design/logs/cts_latency_$corner.txt
}

# TIMING REPAIR
# A margin on hold covers the few ps that flat timing reads worse inside a
# tile than the tile's own run does.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# The ADC registers' inputs have a minimum delay of 0 against the mean
# arrival, so each takes three or four hold buffers. With the signal-presence
# logic the top's 17,400 instances gave a limit (20 %) of 3,476 buffers,
# which stopped the repair with 1,351 endpoints left (RSZ-0060).
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
# HOLD BUFFERS
# Hold buffers gather where flops of different gated branches interleave,
# such as the tile's east edge, where the scan and sample hops see up to 29 ps
# of skew. Packed to 88 % there, they left the tile's last router violations
# (spacing to the strap vias on M3 and M4). A site on each side of every hold
# buffer keeps room for pin access.
set_placement_padding -instances [get_cells -quiet hold*] -left 1 -right 1
detailed_placement
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -scenes $slow_corner -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes $fast_corner -format full_clock_expanded -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# FUNCTIONAL MODE
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
unset_case_analysis [get_ports scan_en]

write_db build/$design/5_cts.odb
