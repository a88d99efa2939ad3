source flow/config/asap7.tcl

set design mlse_lane
set sdc_file constraints/mlse_lane.sdc

# CELL USE
# No xp cells at the top: its own cells do not set its area, and with them
# the first 1.1 trial's LMS paths read -39.6 ps on the global route, chains
# of xp gates at about 50 ps each.
lappend dont_use *xp*_ASAP7*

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
# top flops' arrival follows the tiles' from SS to FF. Clock wires may use M4
# to M7. With M6 and M7 alone, the global route of the top's clock leaves was
# still removing overflow at its 43rd extra iteration; with M4 allowed it put
# the trunk on M4 at 90 to 160 ps a stage with 135 um between repeaters. The
# kit's deck forbids wide clock wires (even width multiples, bends), so the
# trunk keeps minimum width under a rule of double spacing, with repeaters
# closer together. The estimate takes M5, whose resistance is that of M4.
# The trunk's buffers drive up to four branches of 132 um each, so they are
# the strongest buffer.
set min_clock_layer M4
set clock_estimate_layer M5
set trunk_buffer BUFx24_ASAP7_75t_SL
set trunk_repeater_distance 90  ;# minimum-width wires, 90 to 160 ps a stage at 135 um
set clock_leaf_span 40          ;# widest leaf behind one buffer
set clock_leaf_buffer BUFx4_ASAP7_75t_SL
# A far group's buffer stands part of the way towards its driver. At 50 um
# the east group of one output-register leaf had its BUFx8 put at the spine's
# centre, where the top's densest logic stands (1,770 cells in 23 x 24 um),
# and the first global route took the buffer's input net 77 um along M2 and
# M3 around it: 107.4 ps of clock slew at TT at that input, its registers
# 64.4 ps after the port registers' mean at SS (second run of the whole 1.1
# flow). At 80 um that group keeps its BUFx4 at its own middle, and the
# estimate on the global route reads no clock pin over 60 ps at TT.
set far_group_distance 80       ;# um from its driver to a far leaf group
set far_group_share 0.65         ;# of the way from the driver to a far leaf group
set far_group_buffer BUFx8_ASAP7_75t_SL
set west_group_share 0.5        ;# of the way from the parent to a far group of a leaf split along y
set clock_root_buffer BUFx12_ASAP7_75t_SL
set fabric_root_buffer BUFx24_ASAP7_75t_SL ;# drives a tile row's height of wire
set tile_pin_buffer BUFx8_ASAP7_75t_SL
set tile_pin_offset 1.5         ;# um into the spine from a tile's clock pin
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_cluster_size 20
set clock_cluster_diameter 20
set clock_balance_buffer BUFx2_ASAP7_75t_SL
set clock_balance_delay 15      ;# first guess, then measured
set clock_balance_rounds 8
set valid_copy_slack 60        ;# ps of setup at SS on the placement estimate, below which a valid copy is clocked later
set valid_copy_delay_buffers 2

# LONG NETS
# Repeater spacing for the spine's long nets, set at the clock tree stage.
set max_wire_length 100

# TIMING REPAIR
# The third sign-off run missed hold by 11.6 ps on scan paths that the
# global-route repair had closed with 10 ps to spare, so the top repairs with
# a wider margin.
set setup_margin 10
set hold_margin 20

# The fourth top run's spine nets read up to 364 ps at SS after routing (14 %
# over the limit) where the global-route repair had left them within it. At
# a 25 % margin, 14 nets of the release 1.0 route still read over the drv
# stage's 280 ps, most of them 280 to 330 ps, and the drv stage then routed
# every net again. The relays are planned before detailed routing instead,
# with a margin that covers a routed slew up to 1.45 times the estimate.
set slew_margin 40

# GLOBAL ROUTE
set routing_adjustment 0.25

# SUPPLY BUMPS
set bump_pitch 50
set bump_size 16
