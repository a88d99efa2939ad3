# SLOW AND FAST CORNERS
# Setup is repaired at SS and hold at FF, so every stage after placement reads
# both, with the tile's views at the top.
define_corners $slow_corner $fast_corner
foreach corner [list $slow_corner $fast_corner] {
  foreach lib $lib_files($corner) {
    read_liberty -corner $corner $lib
  }
  if {$design eq "mlse_lane"} {
    foreach lib $macro_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}
