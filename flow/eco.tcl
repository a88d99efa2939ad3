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
# The nets that the router's last report names lose their wires and are
# routed again, with the router's own repair around them.
set file [open build/$design/logs/route_drc.rpt]
set report [read $file]
close $file
set nets {}
foreach line [split $report \n] {
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    continue
  }
  foreach source $sources {
    regsub {^net:} $source {} name
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $name] < 0} {
      lappend nets $name
    }
  }
}
puts "router violations name [llength $nets] signal nets: $nets"

if {[llength $nets] > 0} {
  global_route -start_incremental
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc build/$design/logs/eco_drc.rpt -or_seed 1 -verbose 1
  global_connect
}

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
