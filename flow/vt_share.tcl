#!/usr/bin/env tclsh

if {[llength $argv] < 1} {
  puts stderr "usage: flow/vt_share.tcl NETLIST \[MAX_SLVT_PERCENT\]"
  exit 2
}
lassign $argv netlist limit

# COUNT
# A kit cell's name ends in its flavour: _L (LVT), _SL (SLVT) or _R (RVT).
# Tap, filler and decap cells are left out, as they are no logic.
set file [open $netlist]
set text [read $file]
close $file
array set count {L 0 SL 0 R 0}
foreach {line vt} [regexp -all -inline -line {^\s*\w+_ASAP7_75t_(L|SL|R)\s} $text] {
  if {[regexp {^\s*(TAPCELL|FILLER|DECAP)} $line]} {
    continue
  }
  incr count($vt)
}
set total [expr {$count(L) + $count(SL) + $count(R)}]
if {$total == 0} {
  puts stderr "$netlist: no kit cells found"
  exit 1
}

# REPORT
foreach {vt name} {L LVT SL SLVT R RVT} {
  puts [format "%-5s %8d  %5.1f %%" $name $count($vt) [expr {100.0 * $count($vt) / $total}]]
}
puts [format "%-5s %8d" total $total]
set share [expr {100.0 * $count(SL) / $total}]
if {$limit ne "" && $share > $limit} {
  puts stderr [format "SLVT share %.1f %% is over %s %%" $share $limit]
  exit 1
}
