# Moves gen_tile[7].u_tile and gen_tile[8].u_tile, the east ends of both rows,
# east until their channels to gen_tile[6].u_tile and gen_tile[9].u_tile are
# 14 um wide. Both move, so the ring stays in order and the floorplan check
# goes on to judge the channels.
read_db $::env(LANE_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^gen_tile\[([0-9]+)\]\.u_tile$} [string map {\\ {}} [$inst getName]] -> index]} {
    set tile($index) $inst
  }
}
set west [$tile(6) getBBox]
set shift [expr {[ord::microns_to_dbu 14.0] - ([[$tile(7) getBBox] xMin] - [$west xMax])}]
foreach index {7 8} {
  lassign [$tile($index) getLocation] x y
  $tile($index) setPlacementStatus PLACED
  $tile($index) setLocation [expr {$x + $shift}] $y
  puts "gen_tile\[$index\].u_tile moved east by [ord::dbu_to_microns $shift] um"
}
write_db $::env(FAULT_ODB)
