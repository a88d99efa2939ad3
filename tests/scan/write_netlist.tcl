source tests/scan/scan_chains.tcl

foreach name {SCAN_DB SCAN_NETLIST SCAN_CHAINS} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
if {![file exists $::env(SCAN_DB)]} {
  puts "ERROR: $::env(SCAN_DB) missing"
  exit 1
}
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# CHAINS
# One line a chain: index, output port, input port, flops, inverters, tiles
# passed and the fault that stopped the walk. The flops follow in chain order.
set outputs [scan_outputs]
set chain_file [open $::env(SCAN_CHAINS) w]
puts $chain_file "design [$block getName]"
foreach output $outputs {
  lassign $output index bterm
  lassign [walk_chain $bterm] input flops inversions tiles fault
  set tile_names {}
  foreach tile $tiles {
    lappend tile_names [$tile getName]
  }
  puts $chain_file [join [list chain $index [string map {\\ {}} [$bterm getName]] \
    [expr {$input eq "" ? "-" : $input}] [llength $flops] $inversions \
    [expr {[llength $tile_names] > 0 ? [join $tile_names ,] : "-"}] \
    [expr {$fault eq "" ? "-" : $fault}]] "\t"]
  puts "scan chain $index: [llength $flops] flops, $inversions inverters, [llength $tiles] tiles[expr {$fault eq "" ? "" : ", $fault"}]"
}
close $chain_file
if {[llength $outputs] == 0} {
  puts "ERROR: no scan output port in [$block getName]"
  exit 1
}

# NETLIST
write_verilog $::env(SCAN_NETLIST)
