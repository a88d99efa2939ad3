read_db build/mlse_tile/4_place.odb

# PIN ON THE NORTH EDGE
# A neighbour port moved from the west edge to the edge opposite the spine.
set die [[ord::get_db_block] getDieArea]
set x [ord::dbu_to_microns [expr {[$die xMax] / 2}]]
set y [ord::dbu_to_microns [$die yMax]]
place_pin -pin_name {ovl_left[0]} -layer M5 -location [list $x $y] -pin_size {0.024 0.150} -force_to_die_boundary

write_db build/checks/mlse_tile_pin_fault.odb
