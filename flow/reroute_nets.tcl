source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL)_floorplan.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(REROUTE_DIR)/held.def
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# TILE EDGES
# The tiles' obstructions cover M1 to M5 up to their edges. A via onto the
# first M2 track beside a tile's north or south edge puts its M3 landing 13 nm
# from the tile, under the spacing rule, yet the router took that track for
# spine nets and kept the markers to its last iteration (the drv stage's
# route and the first trials here, also with an M3 strip along the edges).
# Here an M2 strip outside each of those edges covers that track. Only this
# session sees the strips.
set strip 30
set layer [[ord::get_db_tech] findLayer M2]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $layer [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip}]
  odb::dbObstruction_create $block $layer [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] [$box yMin]
}

global_route -verbose
detailed_route -output_drc $::env(REROUTE_DIR)/route_drc.rpt -or_seed 1 -verbose 1 -droute_end_iter 20
write_def $::env(REROUTE_DIR)/routed.def
