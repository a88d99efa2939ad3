source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL)_floorplan.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_gpl"}]
foreach lib $lib_files($slow_corner) {
  read_liberty $lib
}
if {$design eq "mlse_lane"} {
  foreach lib $macro_libs($slow_corner) {
    read_liberty $lib
  }
}
read_db build/$design/$stage.odb
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# OpenSTA only warns on an object that a constraint names and the design
# lacks, so the warnings of read_sdc are caught and counted.
set sdc_files [list $sdc_file]
if {[info exists ::env(EXTRA_SDC)]} {
  lappend sdc_files $::env(EXTRA_SDC)
}
foreach file $sdc_files {
  utl::redirectStringBegin
  read_sdc $file
  set sdc_report [utl::redirectStringEnd]
  set unmatched [regexp -all -line {^.*not found.*$} $sdc_report]
  puts "read_sdc $file: $unmatched names that match nothing"
  if {$unmatched > 0} {
    puts $sdc_report
    lappend failures "constraints that match nothing in $file"
  }
}

# UNCONSTRAINED ENDPOINTS
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [string trim [utl::redirectStringEnd]]
if {$setup_report ne ""} {
  puts $setup_report
  lappend failures "check_setup reports unconstrained or unclocked points"
} else {
  puts "check_setup: clean"
}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set illegal {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![string match {*PLACED*} [$inst getPlacementStatus]] && ![string match {*FIRM*} [$inst getPlacementStatus]]
      && ![string match {*LOCKED*} [$inst getPlacementStatus]]} {
    lappend illegal "[$inst getName] not placed"
  } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "[$inst getName] outside the die"
  }
}
puts "macros: [llength $illegal] illegal"
if {[llength $illegal] > 0} {
  puts [join $illegal "\n"]
  lappend failures "illegal macros"
}

# SUPPLIES
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[$mterm getName]"
    }
  }
}
puts "supply pins: [llength $unconnected] unconnected"
if {[llength $unconnected] > 0} {
  puts [join [lrange $unconnected 0 19] "\n"]
  lappend failures "unconnected supply pins"
}

if {[llength $failures] > 0} {
  puts "FLOW CHECK FAIL: [join $failures {; }]"
  exit 1
}
puts "FLOW CHECK PASS: $design at $stage"
