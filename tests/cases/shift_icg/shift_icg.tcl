set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_verilog [file dirname [info script]]/shift_icg.v
link_design shift_icg

# CONSTRAINTS
# The lane's shift-mode figures: both clocks at 10 ns, 4 ns port budgets and
# the 1 ns bound between the asynchronous clocks.
create_clock -name lane_clk -period 10000 [get_ports lane_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_propagated_clock [all_clocks]
set_input_delay -clock lane_clk -max 4000 [get_ports {scan_en enable scan_in d[*]}]
set_input_delay -clock lane_clk -min 0 [get_ports {scan_en enable scan_in d[*]}]
set_output_delay -clock fabric_clk -max 4000 [get_ports scan_out]
set_output_delay -clock fabric_clk -min 0 [get_ports scan_out]
set_output_delay -clock lane_clk -max 4000 [get_ports q]
set_output_delay -clock lane_clk -min 0 [get_ports q]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks fabric_clk]

# A rising case on the gate's SE pin only announces a 1 that does not reach
# the simulator.
suppress_msg 1521

proc captured {args} {
  sta::redirect_string_begin
  uplevel 1 $args
  return [sta::redirect_string_end]
}

proc arrival {pin edge} {
  set time [get_property [get_pins $pin] arrival_max_$edge]
  return [expr {$time < -1e20 ? "none" : [format %.1f $time]}]
}

proc slack {pin check} {
  set value [get_property [get_pins $pin] slack_$check]
  return [expr {$value > 1e20 ? "-" : [format %.1f $value]}]
}

# CASES
# Each row holds scan_en and the gate's enable as stated. In the last rows
# the gate's own SE pin gets a rising case on top of scan_en at 1. The case
# has no clock tree, so the gate's delay alone makes the clock late against
# the scan_in port, and that first hop holds at -34.5 ps wherever it is timed.
set rows {
  {free free no} {free 0 no} {free 1 no}
  {0 free no} {0 0 no} {0 1 no}
  {1 free no} {1 0 no} {1 1 no}
  {1 free yes} {1 1 yes}
}
set flops {gated_0 gated_1 gated_2 free_3 fabric_4}
puts [format "%-4s %-4s %-8s %-8s %-8s %-10s %-34s %-8s %-9s %-12s %s" \
        SE ENA "gate SE" "GCLK ^" "GCLK v" "no clk ^" "SI hold slack gated_0..2 free_3" "SE setup" "no_clock" "unconstr." "violators"]
foreach row $rows {
  lassign $row scan_en enable rising
  if {$scan_en ne "free"} {
    set_case_analysis $scan_en [get_ports scan_en]
  }
  if {$enable ne "free"} {
    set_case_analysis $enable [get_ports enable]
  }
  if {$rising} {
    set_case_analysis rising [get_pins u_gate/SE]
  }
  captured report_tns

  set unclocked 0
  foreach flop $flops {
    if {[arrival $flop/CLK rise] eq "none"} {
      incr unclocked
    }
  }
  set holds {}
  foreach flop {gated_0 gated_1 gated_2 free_3} {
    lappend holds [slack $flop/SI min]
  }
  set no_clock [llength [regexp -all -inline -line {^  \S+$} [captured check_setup -verbose -no_clock]]]
  set unconstrained [llength [regexp -all -inline -line {^  \S+$} [captured check_setup -verbose -unconstrained_endpoints]]]
  set violators [llength [regexp -all -inline -line {VIOLATED} [captured report_check_types -violators]]]
  puts [format "%-4s %-4s %-8s %-8s %-8s %-10s %-34s %-8s %-9s %-12s %s" \
          $scan_en $enable [expr {$rising ? "rising" : "-"}] \
          [arrival u_gate/GCLK rise] [arrival u_gate/GCLK fall] "$unclocked of 5" \
          [join $holds " "] [slack fabric_4/SE max] $no_clock $unconstrained $violators]

  if {$scan_en ne "free"} {
    unset_case_analysis [get_ports scan_en]
  }
  if {$enable ne "free"} {
    unset_case_analysis [get_ports enable]
  }
  if {$rising} {
    unset_case_analysis [get_pins u_gate/SE]
  }
}

# GATE ARCS
# The timer's own account of the clock-to-output arcs with scan_en at 1.
set_case_analysis 1 [get_ports scan_en]
captured report_tns
puts "\nscan_en at 1"
report_edges -from [get_pins u_gate/CLK] -to [get_pins u_gate/GCLK]
set_case_analysis rising [get_pins u_gate/SE]
captured report_tns
puts "\nscan_en at 1, gate SE pin rising"
report_edges -from [get_pins u_gate/CLK] -to [get_pins u_gate/GCLK]

# A hold exception on one hop must take that hop off the timed list.
set_false_path -hold -to [get_pins gated_1/SI]
captured report_tns
puts "\nhold false path to gated_1/SI: slack [slack gated_1/SI min]"

# GENERATED CLOCK
# A generated clock on GCLK, with scan_en at 1 and its source at the clock
# port, starts at the gate with no source latency, since the path through the
# gate is the disabled arc. With its source at the gate's CLK pin, report_checks
# did not return within 30 minutes, so that form is not run here.
unset_case_analysis [get_pins u_gate/SE]
create_generated_clock -name gated_clk -source [get_ports lane_clk] -divide_by 1 [get_pins u_gate/GCLK]
set_propagated_clock [get_clocks gated_clk]
captured report_tns
puts "\ngenerated clock on GCLK, scan_en at 1: GCLK rise [arrival u_gate/GCLK rise], gated_0/CLK rise [arrival gated_0/CLK rise]"
