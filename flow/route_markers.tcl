source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL)_floorplan.tcl

# ROUTER MARKERS LEFT BY THE ROUTE STAGE
# Every signal net that a marker of the first detailed route names loses its
# non-default rule and its wires, and the router runs again on the routed
# design. It keeps the other nets' wires, takes up those near the markers,
# and routes the unrouted nets from their global routes.
read_db build/$design/6_route_first.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

set file [open build/$design/logs/route_first_drc.rpt]
set report [read $file]
close $file
set marker_nets {}
foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "router marker names net $name, which is not in the design"
  }
  if {![$net isSpecial] && $net ni $marker_nets} {
    lappend marker_nets $net
  }
}
if {[llength $marker_nets] == 0} {
  error "the router's markers name no signal net"
}
foreach net $marker_nets {
  set rule [$net getNonDefaultRule]
  puts "net [$net getName] routed again[expr {$rule eq "NULL" ? "" : ", without its rule [$rule getName]"}]"
  if {$rule ne "NULL"} {
    $net setNonDefaultRule NULL
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc build/$design/logs/route_drc.rpt -or_seed 1 -verbose 1 \
  -droute_end_iter $::env(ROUTE_END_ITER)
check_antennas -report_file build/$design/logs/route_antennas.rpt
write_db build/$design/6_route_second.odb
