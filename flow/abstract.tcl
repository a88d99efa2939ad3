source flow/config/$::env(LEVEL).tcl

set corner $::env(CORNER)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set folder [expr {[info exists ::env(VIEW_FOLDER)] ? $::env(VIEW_FOLDER) : "build/$design"}]
file mkdir $folder

# DESIGN
# One corner a session, since with several loaded every view gets the slow
# corner's clock-to-output.
foreach lib $lib_files($corner) {
  read_liberty $lib
}
if {$design eq "mlse_lane"} {
  foreach lib $macro_libs($corner) {
    read_liberty $lib
  }
}
read_db build/$design/$stage.odb

# CONSTRAINTS
# The driving cell on the clock port would be counted into every arc of the
# model, so the views are written from a copy of the SDC without it.
set file [open $sdc_file]
set sdc_text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\s.*$} $sdc_text {} text
set view_sdc $folder/abstract_$corner.sdc
set file [open $view_sdc w]
puts -nonewline $file $text
close $file
set ::clock_tree_built [expr {$stage ne "4_place"}]
read_sdc $view_sdc

# PARASITICS
source $rc_file
set spef build/$design/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# CLOCK INSERTION
# The top pads its own flops to the tile flops' arrival, so the mean and
# range of the insertion from the clock pin are written beside the view.
set latencies {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  lappend latencies [get_property $pin arrival_max_rise]
}
set file [open $folder/clock_insertion_$corner.txt w]
puts $file [format "flops %d mean %.1f min %.1f max %.1f" [llength $latencies] \
  [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
  [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
close $file

# VIEWS
set_clock_latency -source 0 [all_clocks]
set view $folder/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# INPUT PIN LIMITS
# The model leaves its input pins without limits, so the electrical check of
# the level above would pass any slew into the block. Each signal input gets
# the kit's transition limit, which the block's first cells are held to, and
# the capacitance limit of the driving cell that the block's constraints
# assume.
if {![regexp {set_driving_cell -lib_cell (\S+) -pin (\S+)} $sdc_text -> driver_cell driver_pin]} {
  error "no driving cell in $sdc_file"
}
set transition_limit ""
set driver_limit ""
foreach lib $lib_files($corner) {
  set file [open $lib]
  set lib_text [read $file]
  close $file
  if {$transition_limit eq ""} {
    regexp {default_max_transition : ([0-9.]+);} $lib_text -> transition_limit
  }
  set cell_start [string first "cell ($driver_cell)" $lib_text]
  if {$cell_start >= 0} {
    set pin_start [string first "pin ($driver_pin)" $lib_text $cell_start]
    regexp -start $pin_start {max_capacitance : ([0-9.]+);} $lib_text -> driver_limit
  }
}
if {$transition_limit eq "" || $driver_limit eq ""} {
  error "no transition limit or no $driver_cell/$driver_pin capacitance limit in the $corner libraries"
}
set file [open $view]
set text [read $file]
close $file
set pattern {(\n\s*pin\("([^"]+)"\) \{\n(\s*)direction : input;\n)}
set limited 0
set result ""
set start 0
while {[regexp -start $start -indices $pattern $text match whole name indent]} {
  set pin_name [string range $text {*}$name]
  set end [lindex $match 1]
  append result [string range $text $start $end]
  if {$pin_name ni {VDD VSS}} {
    set pad [string range $text {*}$indent]
    append result "${pad}max_transition : $transition_limit;\n${pad}max_capacitance : $driver_limit;\n"
    incr limited
  }
  set start [expr {$end + 1}]
}
append result [string range $text $start end]
if {$limited == 0} {
  error "no input pin found in $view"
}
set file [open $view w]
puts -nonewline $file $result
close $file
puts "input pin limits on $limited pins of $view"
if {$corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
