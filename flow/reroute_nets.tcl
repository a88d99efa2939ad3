source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL)_floorplan.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(REROUTE_DIR)/held.def
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# The floorplan's M2 strips beside the tiles' north and south edges come in
# with the DEF's blockages.
global_route -verbose
detailed_route -output_drc $::env(REROUTE_DIR)/route_drc.rpt -or_seed 1 -verbose 1 -droute_end_iter 20
write_def $::env(REROUTE_DIR)/routed.def
