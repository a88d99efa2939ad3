source flow/config/$::env(LEVEL).tcl

set corner $::env(CORNER)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]

# DESIGN
# One corner a session, since with several loaded every view gets the slow
# corner's clock-to-output.
foreach lib $lib_files($corner) {
  read_liberty $lib
}
read_db build/$design/$stage.odb

# CONSTRAINTS
# The driving cell on the clock port would be counted into every arc of the
# model, so the views are written from a copy of the SDC without it.
set file [open $sdc_file]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set view_sdc build/$design/abstract_$corner.sdc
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
set file [open build/$design/clock_insertion_$corner.txt w]
puts $file [format "flops %d mean %.1f min %.1f max %.1f" [llength $latencies] \
  [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
  [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
close $file

# VIEWS
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design build/$design/${design}_$corner.lib
if {$corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers build/$design/$design.lef
}
