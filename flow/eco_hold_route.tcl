source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL)_floorplan.tcl

# ROUTES OF THE HOLD BUFFERS
# The nets that the hold repair cut have global routes and no wires. The
# router runs on the whole routed top in a session of its own, from the
# database that the hold stage wrote: it keeps the routed nets, takes up
# those that meet the new cells' pins or the new wires, and routes the new
# nets. A scratch design cut to the nets within 3 um of the new nets' guides
# served on a copy of the 1.0 top (15 nets), but on the 1.1 top its router
# took 55 nets' wires through nets that the cut had left out: spliced back,
# they made 100 markers new or on a routed net, 71 of them shorts.
read_db build/$design/6_hold_placed.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc build/$design/logs/hold_route_drc.rpt -or_seed 1 -verbose 1 -droute_end_iter 20

# FILL
set fillers {}
foreach flavour {L SL R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_antennas -report_file build/$design/logs/hold_route_antennas.rpt

write_db build/$design/6_hold.odb
