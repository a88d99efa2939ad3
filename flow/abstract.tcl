source flow/config/$::env(LEVEL).tcl

set corner $::env(CORNER)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_place"}]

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
set ::clock_tree_built [string match {[56]_*} $stage]
read_sdc $view_sdc

# PARASITICS
source $rc_file
set spef build/$design/${stage}_$corner.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# VIEWS
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design build/$design/${design}_$corner.lib
if {$corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers build/$design/$design.lef
}
