# Tile 5's clock pin 150 ps late, on the wire from the top's clock driver
# into the tile
set late_pin [get_pins {gen_tile[5].u_tile/lane_clk}]
set top_driver ""
set tile_loads {}
set connected [$late_pin connected_pin_iterator]
while {[$connected has_next]} {
  set pin [$connected next]
  if {!([$pin is_leaf] || [$pin is_top_level_port])} {
    continue
  }
  if {[$pin is_driver]} {
    set top_driver $pin
  } elseif {[string match {gen_tile\[5\].u_tile/*} [get_full_name $pin]]} {
    lappend tile_loads $pin
  }
}
$connected finish
if {$top_driver eq "" || [llength $tile_loads] == 0} {
  error "no driver or no load found on gen_tile\[5\].u_tile/lane_clk"
}
# The wire's own delay is read first, so that the fault adds to it.
sta::worst_slack_cmd max
foreach load $tile_loads {
  set edge [get_timing_edges -from $top_driver -to $load]
  foreach transition {rise fall} {
    set delay [expr {[get_property $edge delay_max_$transition] + 150}]
    set_assigned_delay -net -$transition -from $top_driver -to $load $delay
  }
}
