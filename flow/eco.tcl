source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL)_floorplan.tcl
source flow/corners.tcl

read_db build/$design/6_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# THRESHOLD-VOLTAGE SWAPS ON THE ROUTED TOP
# The top's last setup misses (-18.8 ps on LMS paths in the fifth run, where
# global route had left -10.4 ps) are repaired on the routed layout's own
# extraction by moving combinational cells on the failing paths from LVT to
# their SLVT twins. The twins share footprint and pins, so the wires stay.
# A repair with buffers and resizing followed by an incremental route re-routed
# every net of the top instead (713,287 violations at 40 % of its first pass).
if {$design eq "mlse_lane"} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  extract_parasitics -ext_model_file $rcx_rules
  write_spef build/$design/6_route.spef
  foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner build/$design/6_route.spef
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  set swap_margin 5
  set swapped 0
  for {set round 0} {$round < 100} {incr round} {
    set ends [find_timing_paths -path_delay max -scenes $slow_corner -group_path_count 100 \
      -endpoint_path_count 1 -slack_max $swap_margin -sort_by_slack]
    set changed 0
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [$inst getMaster]
        if {[$master isSequential] || [string match ICG* [$master getName]] || [string match clk* [$inst getName]]} {
          continue
        }
        if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin]} {
          continue
        }
        set faster [[ord::get_db] findMaster $twin]
        if {$faster eq "NULL"} {
          continue
        }
        $inst swapMaster $faster
        incr changed
        break
      }
    }
    incr swapped $changed
    puts "swap round $round: [llength $ends] endpoints within $swap_margin ps, $changed cells to SLVT"
    if {$changed == 0} {
      break
    }
  }
  puts "cells moved to SLVT: $swapped"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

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
