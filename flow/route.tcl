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
# tile reached 14 violations by the 10th iteration and 3 by the 17th, which it
# kept through the 25th at two minutes an iteration. It stops at the 18th, past
# the point where the count still fell. The top stops at the 12th.
set route_end_iter [expr {$design eq "mlse_tile" ? 18 : 12}]
detailed_route -output_drc build/$design/logs/route_drc.rpt -or_seed 1 -verbose 1 \
  -droute_end_iter $route_end_iter

# MARKERS LEFT
# The 1.1 tile's router kept one M3 spacing marker from its 12th iteration to
# its 18th, between a VSS strap via and the root net of a clock gate's tree,
# which the tree builder gives double spacing. Each signal net that a marker
# names then loses that rule and its wires, and the router runs again on the
# routed design in a session of its own (flow/route_markers.tcl): in a trial
# on that layout the marker was gone after three iterations (17 minutes at
# four threads), with no new one.
set file [open build/$design/logs/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
puts "router markers: $markers"
if {$markers > 0} {
  write_db build/$design/6_route_first.odb
  file rename -force build/$design/logs/route_drc.rpt build/$design/logs/route_first_drc.rpt
  file delete -force build/$design/6_route_second.odb
  exec env ROUTE_END_ITER=$route_end_iter openroad -exit -no_init -threads [ord::thread_count] \
    flow/route_markers.tcl >@ stdout 2>@ stderr
  if {![file exists build/$design/6_route_second.odb]} {
    error "the second detailed route wrote no database"
  }
  file rename -force build/$design/6_route_second.odb build/$design/6_route.odb
} else {
  check_antennas -report_file build/$design/logs/route_antennas.rpt
  write_db build/$design/6_route.odb
}
