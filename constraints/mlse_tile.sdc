set timing_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set timing_mode $::env(SIGNOFF_MODE)
}

# LANE CLOCK
create_clock -name lane_clk -period [expr {$timing_mode eq "shift" ? 10000 : 1000}] [get_ports lane_clk]
set_clock_uncertainty -setup 30 [get_clocks lane_clk]
set_clock_uncertainty -hold 10 [get_clocks lane_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# The flow and the shift mode leave scan_en free, so that shift paths get
# hold repair and its own tree is timed in the shift mode (SCAN).
if {$timing_mode eq "func"} {
  # Scan enable is low in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" *]
set_load 5 [get_ports -filter "direction == output" *]

# PIPELINE INPUTS
# Inputs come from top registers or neighbour tiles over top wiring. The
# delays count from the clock at the tile pin, so they hold the tree's
# insertion in the launching block. The minimum covers the later clock arrival
# of the tile against the top at FF, so that hold buffers are placed inside
# the tile.
set pipeline_inputs [get_ports {x_in* tap_in* alpha_in* ovl_left* ovl_right*}]
set_input_delay -clock lane_clk -max 550 $pipeline_inputs
set_input_delay -clock lane_clk -min 110 $pipeline_inputs

# ADVANCE
# pipe_en drives the clock gates, whose clock arrives ahead of the flops', and
# its replica flop sits at the pin.
set_input_delay -clock lane_clk -max 400 [get_ports pipe_en]
set_input_delay -clock lane_clk -min 110 [get_ports pipe_en]

# PIPELINE OUTPUTS
# Outputs leave from registers and must be at the pin 500 ps after the clock
# at the pin, tree included, so that a tile-to-tile path has 50 ps of top
# wiring before the next tile's 550 ps input budget. Neighbours face each
# other across a 2 um channel or the spine.
set pipeline_outputs [get_ports {eq_now* eq_prev* dec_out* stat_tap* stat_alpha* stat_err*}]
set_output_delay -clock lane_clk -max 500 $pipeline_outputs
set_output_delay -clock lane_clk -min 0 $pipeline_outputs

# SCAN
# scan_en changes between shift and capture. The flow gives it a settled
# arrival a full period either side of the edge, so that neither setup nor
# hold repair works on its tree to every scan flop and clock gate.
if {$timing_mode eq "flow"} {
  set_input_delay -clock lane_clk -max -1000 [get_ports scan_en]
  set_input_delay -clock lane_clk -min 1000 [get_ports scan_en]
} elseif {$timing_mode eq "shift"} {
  # scan_en comes through the top's tree after the top's 4 ns budget, which
  # counts from the top's mean register clock, about 250 ps after this clock
  # pin. The tile's own hold at SS needs a later arrival than the top gives
  # at FF, so the minimum follows the corner. Without a corner the fast one's
  # is taken.
  set scan_enable_earliest [dict create SS 230 TT 180 FF 150]
  set corner FF
  if {[info exists ::env(SIGNOFF_CORNER)]} {
    set corner $::env(SIGNOFF_CORNER)
  }
  set_input_delay -clock lane_clk -max 4800 [get_ports scan_en]
  set_input_delay -clock lane_clk -min [dict get $scan_enable_earliest $corner] [get_ports scan_en]
} else {
  set_input_delay -clock lane_clk -max 0 [get_ports scan_en]
  set_input_delay -clock lane_clk -min 0 [get_ports scan_en]
}
set_input_delay -clock lane_clk -max 550 [get_ports scan_in]
set_input_delay -clock lane_clk -min 110 [get_ports scan_in]
set_output_delay -clock lane_clk -max 500 [get_ports scan_out]
set_output_delay -clock lane_clk -min 0 [get_ports scan_out]
