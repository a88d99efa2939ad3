source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL)_floorplan.tcl
source flow/corners.tcl

# HOLD REPAIR ON THE ROUTED DATABASE
set hold_eco_margin 15          ;# ps beyond the constraints' 10 ps hold uncertainty
set hold_eco_setup_margin 5     ;# ps of setup at SS that a hold buffer may not take

# Extracted in a session of its own: extraction rewrites the wires of every
# net it reads, and a router reading them afterwards in the same session
# found 54,351 markers in a 40 x 30 um window that held 14 before.
set spef build/$design/6_eco.spef
exec env EXTRACT_DB=build/$design/6_eco.odb EXTRACT_SPEF=$spef \
  openroad -exit -no_init -threads 4 flow/extract.tcl >@ stdout 2>@ stderr

read_db build/$design/6_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file

# SCAN ENABLE
# The flow's constraints give scan_en a settled arrival either side of the
# edge, so that no repair before the route works on its tree. Here it takes
# the shift mode's earliest arrival, so that its loads nearest the pin get
# hold buffers on the routed layout's extraction: release 1.1's top missed
# hold at FF by 0.5 to 2.1 ps there in the shift mode's sign-off.
unset_input_delay [get_ports scan_en]
set scan_enable_reference [at_mean_arrival lane_clk]
set_input_delay {*}$scan_enable_reference -max -1000 [get_ports scan_en]
set_input_delay {*}$scan_enable_reference -min 0 [get_ports scan_en]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# FILLERS
# The fillers and decaps hold every free site, so they go before the new
# cells are legalised and come back after the route.
remove_fillers
puts "instances after filler removal: [llength [$block getInsts]]"

# PARASITICS
# Every net keeps its extracted parasitics. The placement estimate is only
# the source for the nets that the repair creates or changes.
estimate_parasitics -placement
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $spef
}
report_checks -path_delay max -scenes $slow_corner -format end -digits 1
report_checks -path_delay min -scenes $fast_corner -format end -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# REPAIR
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -hold -hold_margin $hold_eco_margin -setup_margin $hold_eco_setup_margin -verbose

set new {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend new $inst
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
puts "hold buffers inserted: [llength $new], cells resized: [llength $resized]"
set file [open build/$design/logs/hold_cells.txt w]
puts $file [join [lmap inst [concat $new $resized] { $inst getName }] \n]
close $file

# NOTHING TO REPAIR
# Without a new or resized cell the eco stage's routed database stands,
# fillers included. Routing it again changed no net and took over 20 minutes
# in the first design-fault run.
if {[llength $new] == 0 && [llength $resized] == 0} {
  file copy -force build/$design/6_eco.odb build/$design/6_hold.odb
  puts "no hold repair needed: the eco stage's database stands"
  exit
}

# PLACEMENT OF THE NEW CELLS
# Every other cell is locked, so only the new buffers and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new && $inst ni $resized} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE
# The nets on the new and resized cells lose their wires and get new global
# routes. Every other net keeps its wires, and the router routes the unwired
# nets around them (flow/eco_route.tcl).
set touched {}
foreach inst [concat $new $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "nets on new or resized cells: [dict size $touched]"
set file [open build/$design/logs/hold_nets.txt w]
puts $file [join [dict keys $touched] \n]
close $file
set unwired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "nets whose wires were removed: $unwired"
global_connect
global_route -end_incremental -congestion_report_file build/$design/logs/hold_congestion.rpt
set guideless {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
        && [llength [$net getGuides]] == 0} {
    lappend guideless [$net getName]
  }
}
if {[llength $guideless] > 0} {
  error "nets without guides after the incremental global route: [lrange $guideless 0 19]"
}
write_db build/$design/6_hold_placed.odb

# ROUTES
source flow/eco_route.tcl
set extra [route_changed_nets build/$design/6_hold_placed.odb build/$design/6_hold_routed.odb \
             build/$design/logs/hold_route_drc.rpt build/$design/logs/hold_route_antennas.rpt]
puts "nets routed again after DRT-1231: [llength $extra] [join $extra { }]"

# FILL
# In a session of its own (flow/eco_hold_route.tcl), on the routed database.
exec openroad -exit -no_init -threads [ord::thread_count] flow/eco_hold_route.tcl >@ stdout 2>@ stderr
