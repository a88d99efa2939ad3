source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL)_floorplan.tcl

# ROUTING REPAIR ON THE ROUTED TOP
# The drv stage's router left two M3 spacing markers between one net and
# tile 15's obstruction, and it routes every net of the top again on each
# call, however few were changed. The nets in the router's last report are
# therefore routed again in a session of their own, in which every other
# net is read as a special net from its wires, so that nothing else can
# move. Their new wires are then read into this database. The scratch
# session starts from a DEF, since the held nets are written as special
# wiring there.
set reroute_dir build/$design/reroute
set reroute_threads 8
file delete -force $reroute_dir
file mkdir $reroute_dir

# Names come from DEF text, where a bracket that is part of a name is
# escaped. The database keeps some of them escaped and some not.
proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}

read_db build/$design/6_drv.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETS WITH MARKERS
set file [open build/$design/logs/drv_drc.rpt]
set report [read $file]
close $file
set targets {}
foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
  if {[lsearch -exact $targets $name] < 0} {
    lappend targets $name
  }
}
set markers [regexp -all -line {^violation type:} $report]
puts "router markers in the drv stage: $markers, on nets: [join $targets { }]"
if {$markers > 0 && [llength $targets] == 0} {
  error "router markers name no net"
}

if {[llength $targets] > 0} {
  set file [open $reroute_dir/targets.txt w]
  puts $file [join $targets \n]
  close $file

  write_def $reroute_dir/drv.def
  exec python3 flow/hold_nets.py $reroute_dir/drv.def $reroute_dir/held.def $tech_lef \
    $reroute_dir/targets.txt >@ stdout 2>@ stderr
  exec env REROUTE_DIR=$reroute_dir openroad -exit -no_init -threads $reroute_threads \
    flow/reroute_nets.tcl >@ stdout 2>@ stderr

  # NEW WIRES
  # The scratch session's NETS section holds only the nets that it routed.
  set file [open $reroute_dir/routed.def]
  set routed [read $file]
  close $file
  if {![regexp {\nNETS \d+ ;.*?\nEND NETS\n} $routed nets]} {
    error "no NETS section in $reroute_dir/routed.def"
  }
  set file [open $reroute_dir/patch.def w]
  puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$block getName] ;"
  puts $file "UNITS DISTANCE MICRONS $dbu ;[string trimright $nets]\nEND DESIGN"
  close $file

  set rerouted [lmap {- name} [regexp -all -inline -line {^\s*- (\S+)} $nets] { set name }]

  # CHECK AREA
  # The new wires and the old markers, with 5 um around them.
  set xs {}
  set ys {}
  foreach {- x y} [regexp -all -inline {\( ([\d*]+) ([\d*]+)} $nets] {
    if {$x ne "*"} {
      lappend xs $x
    }
    if {$y ne "*"} {
      lappend ys $y
    }
  }
  foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $report] {
    lappend xs [expr {round($x1 * $dbu)}] [expr {round($x2 * $dbu)}]
    lappend ys [expr {round($y1 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
  set margin [expr {5 * $dbu}]
  set die [$block getDieArea]
  set box [list [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin)}] \
               [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin)}] \
               [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin)}] \
               [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]]
  puts "checked area: [lmap value $box { format %.3f [expr {$value / double($dbu)}] }] um"

  # The router's check keeps the design that it first read, so the layout
  # before the splice is checked in a session of its own.
  set file [open $reroute_dir/check_before.tcl w]
  puts $file "read_db build/$design/6_drv.odb"
  puts $file [list drt::check_drc -box $box -output_file $reroute_dir/drc_before.rpt -marker_name before]
  close $file
  exec openroad -exit -no_init -threads $reroute_threads $reroute_dir/check_before.tcl >@ stdout 2>@ stderr

  # SPLICE
  foreach name $rerouted {
    set net [find_net $block $name]
    if {$net eq "NULL"} {
      error "net $name not found"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  read_def -floorplan_initialize $reroute_dir/patch.def
  foreach name $rerouted {
    if {[[find_net $block $name] getWire] eq "NULL"} {
      error "net $name has no wire after the patch"
    }
  }
  puts "nets routed again: [llength $rerouted]"

  # CHECK
  # The router's check of an area also finds markers near its edges that its
  # check of the whole routed design does not (37 in the area of this
  # stage's first trial), so a marker counts here if it is new or names a
  # rerouted net.
  drt::check_drc -box $box -output_file $reroute_dir/drc_after.rpt -marker_name after
  set pattern {violation type:[^\n]*\n[^\n]*\n[^\n]*}
  set markers_before {}
  set file [open $reroute_dir/drc_before.rpt]
  foreach marker [regexp -all -inline $pattern [read $file]] {
    dict set markers_before $marker 1
  }
  close $file
  set file [open $reroute_dir/drc_after.rpt]
  set markers_after [regexp -all -inline $pattern [read $file]]
  close $file
  set left {}
  foreach marker $markers_after {
    set named [expr {![dict exists $markers_before $marker]}]
    foreach name $rerouted {
      if {[regexp "net:[regsub -all {\W} $name {\\&}](\\s|\$)" $marker]} {
        set named 1
      }
    }
    if {$named} {
      lappend left $marker
    }
  }
  set file [open build/$design/logs/reroute_drc.rpt w]
  puts -nonewline $file [join [lmap marker $left { string cat $marker \n }] {}]
  close $file
  puts "router markers in the area: [dict size $markers_before] before, [llength $markers_after] after; new or on a rerouted net: [llength $left]"
} else {
  set file [open build/$design/logs/reroute_drc.rpt w]
  close $file
}

write_db build/$design/6_reroute.odb
