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
