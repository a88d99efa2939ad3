source flow/config/$::env(LEVEL).tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_place"}]
read_db build/$design/$stage.odb

# IMAGE
# Supply nets are hidden, since the rails cover every row.
set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
save_image -resolution [expr {$height / 1200.0}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  build/$design/$stage.png
