source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL)_floorplan.tcl
source flow/corners.tcl

read_db build/$design/5_grt.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# DETAILED ROUTE
# The router's seed is fixed, so a run repeats at the same thread count. The
# tile reached 3 violations by the 17th iteration and kept them through the
# 25th at two minutes an iteration, so the router stops at the 20th and the
# repair stage takes what is left.
detailed_route -output_drc build/$design/logs/route_drc.rpt -or_seed 1 -verbose 1 \
  -droute_end_iter 20
check_antennas -report_file build/$design/logs/route_antennas.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db build/$design/6_route.odb
