# ROUTE OF THE CHANGED NETS
# The input database keeps the wires of every net that the edits left alone,
# and the router routes the unwired nets around them. It still visits every
# worker of the die in its first two iterations (about 15 minutes each on
# the 1.1 top at 8 threads), since its own check finds about 300 markers in
# wires that the route stage left clean, and it mends those by taking up
# about 240 nets near them.
#
# An attempt can stop with DRT-1231 (a pin without an access point) at a pin
# of a net that no edit touched, as one trial of the drv stage did at
# u_fabric.snap_tap[33]_reg/SI. The session cannot go on after that error,
# so that net loses its wires as well and a new attempt starts from the
# input database, at most eco_route_attempts times.
set eco_route_attempts 4

proc find_pin_net {block name} {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set term [string range $name [expr {$slash + 1}] end]
  set plain [string map {\\ {}} $inst_name]
  foreach candidate [list $inst_name $plain [string map {[ \\[ ] \\]} $plain]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm $term]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        return [[$iterm getNet] getName]
      }
    }
  }
  error "no net found at pin $name"
}

proc route_changed_nets {input output drc_report antenna_report} {
  global design min_routing_layer max_routing_layer min_clock_layer eco_route_attempts
  set block [ord::get_db_block]
  set folder build/$design/eco_route
  set stem [file rootname [file tail $output]]
  file mkdir $folder
  set extra {}
  for {set attempt 1} {$attempt <= $eco_route_attempts} {incr attempt} {
    file delete -force $output
    set script $folder/${stem}_$attempt.tcl
    set log $folder/${stem}_$attempt.log
    set file [open $script w]
    puts $file [list read_db $input]
    puts $file [list set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                  -clock $min_clock_layer-$max_routing_layer]
    puts $file "set block \[ord::get_db_block\]"
    puts $file [list set names $extra]
    puts $file {foreach name $names {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}}
    puts $file "puts \"nets whose wires were removed in this attempt: \[llength \$names\]\""
    # Access points of every instance, not only of those on unrouted nets,
    # since the router's repair also takes up routed nets.
    puts $file pin_access
    # Up to 20 iterations, as in the full routes of these stages: the drv
    # stage's first trial kept two markers from its 4th iteration to its 12th.
    puts $file [list detailed_route -output_drc $drc_report -or_seed 1 -verbose 1 -droute_end_iter 20]
    puts $file [list check_antennas -report_file $antenna_report]
    puts $file [list write_db $output]
    close $file

    puts "detailed route, attempt $attempt, log in $log"
    set start [clock seconds]
    set failed [catch {
      exec openroad -exit -no_init -threads [ord::thread_count] $script | tee $log >@ stdout 2>@1
    }]
    puts "attempt $attempt [expr {$failed ? "stopped" : "finished"}] after [expr {[clock seconds] - $start}] s"
    if {!$failed && [file exists $output]} {
      return $extra
    }

    set file [open $log]
    set text [read $file]
    close $file
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      error "detailed route attempt $attempt failed without DRT-1231 (log $log)"
    }
    set name [find_pin_net $block $pin]
    if {$name in $extra} {
      error "DRT-1231 again at $pin on net $name, whose wires were already removed"
    }
    puts "attempt $attempt stopped on DRT-1231 at $pin: net $name loses its wires too"
    lappend extra $name
  }
  error "detailed route still stopped on DRT-1231 after $eco_route_attempts attempts (nets [join $extra { }])"
}
