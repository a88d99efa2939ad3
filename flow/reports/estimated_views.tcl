source flow/config/$::env(LEVEL).tcl

set stage $::env(STAGE)
foreach lib $lib_files($slow_corner) {
  read_liberty $lib
}
if {$design eq "mlse_lane"} {
  foreach lib $macro_libs($slow_corner) {
    read_liberty $lib
  }
}
read_db build/$design/$stage.odb

# PARASITICS
# With propagated clocks the clock nets are estimated too, which the reports
# need. The estimate has no corner, so the one file stands for all three.
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file
set folder build/reports/views/$stage
file mkdir $folder
estimate_parasitics -placement -spef_file $folder/$design.spef
write_verilog $folder/$design.v
