source tests/scan/scan_chains.tcl

read_db $::env(SCAN_DB)

# BYPASSED FLOP
# The flop in the middle of the chain takes the scan input of the flop ahead
# of it, which drops that flop from the chain and flips the chain's polarity.
set chain $::env(SCAN_CHAIN)
set output {}
foreach entry [scan_outputs] {
  if {[lindex $entry 0] == $chain} {
    set output [lindex $entry 1]
  }
}
if {$output eq ""} {
  puts "ERROR: no scan output of chain $chain"
  exit 1
}
lassign [walk_chain $output] input flops inversions tiles fault
if {$fault ne "" || [llength $flops] < 3} {
  puts "ERROR: chain $chain cannot be broken: [llength $flops] flops $fault"
  exit 1
}
set index [expr {[llength $flops] / 2}]
set skipped [lindex $flops [expr {$index - 1}]]
set flop [lindex $flops $index]
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$skipped findITerm SI] getNet]
puts "scan fault: chain $chain, [$flop getName] takes the scan input of [$skipped getName], [expr {[llength $flops] - 1}] flops of [llength $flops] left in [[ord::get_db_block] getName]"

write_verilog $::env(SCAN_NETLIST)
