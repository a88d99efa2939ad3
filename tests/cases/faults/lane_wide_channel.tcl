# Moves gen_tile[7].u_tile, the east end of the north row, east until the
# channel to gen_tile[6].u_tile is 14 um wide.
read_db $::env(LANE_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^gen_tile\[([0-9]+)\]\.u_tile$} [string map {\\ {}} [$inst getName]] -> index]} {
    set tile($index) $inst
  }
}
set west [$tile(6) getBBox]
set shift [expr {[ord::microns_to_dbu 14.0] - ([[$tile(7) getBBox] xMin] - [$west xMax])}]
lassign [$tile(7) getLocation] x y
$tile(7) setPlacementStatus PLACED
$tile(7) setLocation [expr {$x + $shift}] $y
puts "gen_tile\[7\].u_tile moved east by [ord::dbu_to_microns $shift] um"
write_db $::env(FAULT_ODB)
