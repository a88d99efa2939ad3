set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# SI goes on the flop's own QN net until the chains are stitched after global
# placement, so that no placeholder net pulls the flops together.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    if {![string match SDFH* [$master getName]]} {
      lappend plain "[$inst getName] ([$master getName])"
    }
    continue
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt] ${name}_scan]
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [[$inst findITerm QN] getNet]
  $scan_inst setOrient [$inst getOrient]
  $scan_inst setLocation {*}[$inst getLocation]
  $scan_inst setPlacementStatus [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# REPORT
puts "scan swap: $swapped flops replaced by SDFHx1"
if {[llength $plain] > 0} {
  utl::warn FLW 102 "[llength $plain] registers have no scan twin: [lrange $plain 0 19]"
}
