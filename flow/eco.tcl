source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL)_floorplan.tcl
source flow/corners.tcl

# The top's routed database comes through its slew repair (drv stage) and
# its routing repair (reroute stage).
set source [expr {$design eq "mlse_lane" ? "6_reroute" : "6_route"}]
set drc_report [expr {$design eq "mlse_lane" ? "reroute_drc" : "route_drc"}]

# MARKERS LEFT BY THE ROUTE STAGE
# A tile marker that the route stage's second route could not clear is
# repaired in a session of its own (flow/marker_repair.tcl): one of two
# abutting cells moves by a site, or the supply via stack that a signal wire
# meets goes.
if {$design eq "mlse_tile"} {
  set file [open build/$design/logs/route_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $file]]
  close $file
  if {$markers > 0} {
    file delete -force build/$design/6_route_moved.odb
    exec openroad -exit -no_init -threads [ord::thread_count] flow/marker_repair.tcl >@ stdout 2>@ stderr
    if {![file exists build/$design/6_route_moved.odb]} {
      error "the marker repair wrote no database"
    }
    set source 6_route_moved
    set drc_report marker_route_drc
  }
}
set ::env(ECO_SOURCE) $source
read_db build/$design/$source.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# THRESHOLD-VOLTAGE SWAPS ON THE ROUTED DATABASE
# The top's last setup misses (-18.8 ps on LMS paths in the fifth run, where
# global route had left -10.4 ps) are repaired on the routed layout by moving
# combinational cells on the failing paths from LVT to their SLVT twins. The
# twins share footprint and pins, so the wires stay. The swaps are chosen in a
# session of their own, since the extraction there drops the router's patches
# (13,611 M2 minimum-area markers when both ran in one session). A repair
# with buffers and resizing followed by an incremental route re-routed every
# net of the top instead (713,287 violations at 40 % of its first pass).
exec openroad -exit -no_init -threads 4 flow/vt_swap.tcl >@ stdout 2>@ stderr
set file [open build/$design/vt_swaps.txt]
set swaps [read $file]
close $file
foreach {name master} $swaps {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
puts "cells moved to SLVT: [expr {[llength $swaps] / 2}]"

if {$design eq "mlse_lane"} {

  # CLOCK GATE
  # The west input gate's far leaf group holds four port registers that
  # sign-off read 56.6 ps after the port registers' mean at SS in the fifth
  # run (limit 50): its group buffer stands 112 um from its driver. The
  # gate moves from RVT to its SLVT twin, which brings its 59 flops 12.0 ps
  # earlier at SS on the routed layout's extraction; the project's own
  # derated session then read hold at FF of at least 17.4 ps into the
  # branch and 22.0 ps out of it, and setup into it of at least 383.8 ps.
  foreach {name master} {u_input.u_west_gate.u_icg ICGx1_ASAP7_75t_SL} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "clock gate $name not found"
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    puts "clock gate $name moved to $master"
  }
}

# ROUTER VIOLATIONS
# The router's last report is counted here (the top's from the check of its
# routing repair, whose area holds every marker of its slew repair's route).
# Routing its nets again in this session took the tile from 14 violations to
# 25 after six iterations of the whole design, so they are left for a repair
# of their own.
set file [open build/$design/logs/$drc_report.rpt]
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
