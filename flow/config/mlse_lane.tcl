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

# CLOCK TREE
# Trunk, tree and delay buffers are SLVT like the tile's tree, so that the
# top flops' arrival follows the tiles' from SS to FF. Clock wires stay on
# M6 and M7: with M4 allowed, the global route put the trunk's centre and
# half branches at 120 and 165 ps a stage. The trunk's buffers drive up to
# four branches of 132 um each, so they are the strongest buffer.
set min_clock_layer M6
set clock_estimate_layer M6
set trunk_buffer BUFx24_ASAP7_75t_SL
set trunk_repeater_distance 135
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_cluster_size 20
set clock_cluster_diameter 20
set clock_balance_buffer BUFx2_ASAP7_75t_SL
set clock_balance_delay 15      ;# first guess, then measured
set clock_balance_rounds 8

# TIMING REPAIR
set setup_margin 10
set hold_margin 10

# GLOBAL ROUTE
set routing_adjustment 0.25

# SUPPLY BUMPS
set bump_pitch 50
set bump_size 16
