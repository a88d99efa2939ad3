source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL)_floorplan.tcl

foreach lib $lib_files($slow_corner) {
  read_liberty $lib
}
if {$design eq "mlse_lane"} {
  foreach lib $macro_libs($slow_corner) {
    read_liberty $lib
  }
}
read_db build/$design/3_pdn.odb
read_sdc $sdc_file
source $rc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use

# PORT BUFFERS
# Cells added from here on get their supply pins from the grid's connection
# rules, which the database keeps.
buffer_ports
global_connect

# GLOBAL PLACEMENT
global_placement -density $place_density {*}$place_options
write_db build/$design/4_gpl.odb

# SCAN CHAINS
source flow/scan_stitch.tcl

# REPAIR
estimate_parasitics -placement
repair_design

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -density $place_density {*}$place_options
detailed_placement
optimize_mirroring

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

# FUNCTIONAL MODE
# The flow leaves scan_en free. With it held low the report shows the
# functional paths alone.
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 3
report_tns -digits 3
unset_case_analysis [get_ports scan_en]

# TILE SUPPLY DROP
# An estimate at the tool's default activity, fed along the M5 pins, against
# the tile's share of the drop budget.
if {$design eq "mlse_tile"} {
  report_power
  analyze_power_grid -net VDD -source_type STRAPS
  analyze_power_grid -net VSS -source_type STRAPS
}

write_db build/$design/4_place.odb
