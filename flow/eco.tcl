source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL)_floorplan.tcl
source flow/corners.tcl

read_db build/$design/6_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# ROUTER VIOLATIONS
# The router's last report is counted here. Routing its nets again in this
# session took the tile from 14 violations to 25 after six iterations of the
# whole design, so they are left for a repair of their own.
set file [open build/$design/logs/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "router violations left: $violations"

# FILL
# Fillers and decaps of all three flavours, since a gap beside an RVT clock
# gate or an SLVT cell takes a filler of its own implant.
set fillers {}
foreach flavour {L SL R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db build/$design/6_eco.odb
