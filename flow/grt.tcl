source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL)_floorplan.tcl
source flow/corners.tcl

read_db build/$design/5_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

# GLOBAL ROUTE
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
if {[llength [info procs level_routing_adjustments]] > 0} {
  level_routing_adjustments
}
pin_access
global_route -congestion_report_file build/$design/logs/grt_congestion.rpt -verbose

# REPAIR ON GLOBAL-ROUTE PARASITICS
estimate_parasitics -global_routing
# Routed wires have come out slower than this estimate: one tile net of ten
# loads read 343 ps at SS after routing against the 320 ps limit (7 % over),
# and the top's spine nets up to 364 ps (14 % over). The repair therefore aims
# below the limit by a margin that a level's configuration may set.
if {![info exists slew_margin]} {
  set slew_margin 15
}
repair_design -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
# The timing repairs load drivers after the slew repair: on the adaptation
# and clock slew run's tile an INVx1 ended the stage with 18 loads, two of
# them hold buffers, at 293.8 ps on this estimate and 342.6 ps on the routed
# layout (320 ps limit), so the tile repairs slew once more.
if {$design eq "mlse_tile"} {
  repair_design -slew_margin $slew_margin
}
global_route -start_incremental
set_placement_padding -instances [get_cells -quiet hold*] -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file build/$design/logs/grt_congestion_repaired.rpt
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -scenes $slow_corner -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes $fast_corner -format full_clock_expanded -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
unset_case_analysis [get_ports scan_en]

write_db build/$design/5_grt.odb
