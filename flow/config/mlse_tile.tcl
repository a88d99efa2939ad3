source flow/config/asap7.tcl

set design mlse_tile
set sdc_file constraints/mlse_tile.sdc

# SYNTHESIS
# ABC's delay target. ABC times faster than OpenSTA with derates, and 600 here
# gives stages of about 750 ps at SS, which leaves room for skew, scan flops and
# placed wires.
set synth_target_ps 600
set synth_blackboxes {}

# ROUTING
set min_routing_layer M2
set max_routing_layer M5

# CLOCK TREE
# SLVT buffers, which take about 40 ps off the tree's insertion, on M4 and
# M5. The top's trunk uses the same flavour, so that the two track.
set min_clock_layer M4
set clock_estimate_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_balance_buffer BUFx2_ASAP7_75t_SL
set clock_balance_delay 15      ;# first guess, then measured
set clock_balance_rounds 8

# TIMING REPAIR
# Hold inside a tile reads 4 to 6 ps worse in flat timing than in the tile's
# own run, which the hold margin covers on top of the constraints' 10 ps of
# uncertainty. At 10 ps the repair put 2,949 buffers into the tile, most of
# them two or three deep on scan hops between gated branches.
set setup_margin 10
set hold_margin 6

# GLOBAL ROUTE
set routing_adjustment 0.25
