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
write_db build/$design/6_route_markers_placed.odb

# The route goes through the changed-net route of the ECO stages, which
# starts again with one more net unwired where the router stops on DRT-1231:
# the adaptation and clock slew run's tile stopped there at the D pin of a
# trellis metric register in its repair of about 300 markers that the
# router's own check finds on the routed database.
source flow/eco_route.tcl
set eco_route_attempts 8
set extra [route_changed_nets build/$design/6_route_markers_placed.odb build/$design/6_route_second.odb \
             build/$design/logs/route_drc.rpt build/$design/logs/route_antennas.rpt]
puts "nets routed again after DRT-1231: [llength $extra] [join $extra { }]"
