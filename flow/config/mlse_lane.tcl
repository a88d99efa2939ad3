source flow/config/asap7.tcl

set design mlse_lane
set sdc_file constraints/mlse_lane.sdc

# SYNTHESIS
set synth_target_ps 600
set synth_blackboxes {mlse_tile}

# TILE VIEWS
set macro_lefs [list build/mlse_tile/mlse_tile.lef]
foreach corner {SS TT FF} {
  set macro_libs($corner) [list build/mlse_tile/mlse_tile_$corner.lib]
}

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
