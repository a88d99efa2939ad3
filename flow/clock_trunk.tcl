source flow/clock_balance.tcl
set block [ord::get_db_block]

proc place_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Places a buffer on a net and returns the new net that it drives.
proc buffer_net {name master x y net} {
  set buffer [place_buffer $name $master $x $y]
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $out setSigType CLOCK
  [$buffer findITerm Y] connect $out
  return $out
}

proc centre_x {box} {
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# TILE CLOCK PINS
# The tiles stand in eight columns, a north and a south tile in each, with
# their clock pins on the spine edges facing each other.
set clock_port [$block findBTerm lane_clk]
set clock_net [$clock_port getNet]
# Column c holds tiles c and 15 - c. The two rows' tiles may stand a few nm
# apart in x, since the macro placer aligns each orientation's pins to the
# tracks.
set columns {}
set centres {}
set pin_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mlse_tile"} {
    continue
  }
  regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index
  set column [expr {$index < 8 ? $index : 15 - $index}]
  set iterm [$inst findITerm lane_clk]
  dict lappend columns $column $iterm
  dict lappend centres $column [centre_x [$inst getBBox]]
  set box [$iterm getBBox]
  lappend pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  $iterm disconnect
}
set column_x {}
for {set column 0} {$column < 8} {incr column} {
  if {![dict exists $columns $column] || [llength [dict get $columns $column]] != 2} {
    error "tile column $column does not hold two tiles"
  }
  lappend column_x [expr {[tcl::mathop::+ {*}[dict get $centres $column]] / 2}]
}
set spine_y [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
set top_sinks [$clock_net getITerms]

# TRUNK
# From a buffer at the west pin a repeated trunk runs along the spine to its
# centre.
set trunk_x0 [expr {[ord::dbu_to_microns [[$clock_port getBBox] xMax]] + 1.0}]
set centre [expr {([lindex $column_x 0] + [lindex $column_x end]) / 2}]
set repeaters [expr {int(ceil(($centre - $trunk_x0) / $trunk_repeater_distance))}]
set net $clock_net
for {set index 0} {$index <= $repeaters} {incr index} {
  set x [expr {$trunk_x0 + $index * ($centre - $trunk_x0) / $repeaters}]
  set net [buffer_net clktrunk_$index $trunk_buffer $x $spine_y $net]
}
set centre_net $net

# TILE TREE
# Two half and four quarter buffers split the centre into equal branches.
# Each quarter buffer stands between two columns and drives a buffer in front
# of each of their four tile pins. Driven straight over the quarter branch,
# the tile pins read 65 to 80 ps of clock slew at TT on the sixth top run's
# routed layout, against 60 ps.
set quarter_x {}
foreach pair {{0 1} {2 3} {4 5} {6 7}} {
  lassign $pair first second
  lappend quarter_x [expr {([lindex $column_x $first] + [lindex $column_x $second]) / 2}]
}
set half_x [list [expr {([lindex $quarter_x 0] + [lindex $quarter_x 1]) / 2}] \
  [expr {([lindex $quarter_x 2] + [lindex $quarter_x 3]) / 2}]]
# Each half branch runs 130 um from the centre, so a repeater halfway keeps
# its wire within the trunk's repeater distance.
proc half_branch {name centre_x half_x y net} {
  global trunk_buffer
  set mid_net [buffer_net ${name}_mid $trunk_buffer [expr {($centre_x + $half_x) / 2}] $y $net]
  return [buffer_net $name $trunk_buffer $half_x $y $mid_net]
}
foreach half {0 1} {
  set half_net [half_branch clkhalf_$half $centre [lindex $half_x $half] $spine_y $centre_net]
  foreach quarter [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set quarter_net [buffer_net clkquarter_$quarter $trunk_buffer [lindex $quarter_x $quarter] $spine_y $half_net]
    foreach column [list [expr {2 * $quarter}] [expr {2 * $quarter + 1}]] {
      foreach iterm [dict get $columns $column] {
        set box [$iterm getBBox]
        set x [centre_x $box]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set y [expr {$y < $spine_y ? $y + $tile_pin_offset : $y - $tile_pin_offset}]
        set name clkpin_[regsub -all {\W} [[$iterm getInst] getName] _]
        $iterm connect [buffer_net $name $tile_pin_buffer $x $y $quarter_net]
      }
    }
  }
}

# TOP TREE
# The top's own sinks hang on a copy of the tile tree, with the same buffers
# at the same places. Each quarter buffer of the copy feeds the top's sinks in
# its quarter of the die, whose trees the tree builder makes. The copy's
# quarter branches have a repeater halfway: on the first run of the whole 1.1
# flow, the legalizer moved the first quarter buffer 7.5 um west of the tile
# tree's, the router took its 90 um branch on M4, and its input read 65.3 ps
# of clock slew at TT against 60 ps (the other branch, 71 um on M6, under
# 41 ps). The top's branches are padded to the tile flops' arrival below, so
# the added stage costs no insertion.
set region_nets {}
set top_half_nets {}
foreach half {0 1} {
  set half_net [half_branch clktophalf_$half $centre [lindex $half_x $half] $spine_y $centre_net]
  lappend top_half_nets $half_net
  foreach quarter [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set mid_x [expr {([lindex $half_x $half] + [lindex $quarter_x $quarter]) / 2}]
    set mid_net [buffer_net clktopquarter_${quarter}_mid $trunk_buffer $mid_x $spine_y $half_net]
    lappend region_nets [buffer_net clktopquarter_$quarter $trunk_buffer [lindex $quarter_x $quarter] $spine_y $mid_net]
  }
}
set bounds [list [expr {([lindex $quarter_x 0] + [lindex $quarter_x 1]) / 2}] \
  [expr {([lindex $quarter_x 1] + [lindex $quarter_x 2]) / 2}] \
  [expr {([lindex $quarter_x 2] + [lindex $quarter_x 3]) / 2}]]
# The flops of a quarter hang on a tap buffer of their own beside its
# clock gates, so that delay buffers can bring them to the gated branches.
set flop_nets {}
set taps {}
foreach quarter {0 1 2 3} {
  set tap_net [buffer_net clkflops_$quarter $trunk_buffer [lindex $quarter_x $quarter] $spine_y [lindex $region_nets $quarter]]
  lappend flop_nets $tap_net
  lappend taps [$block findInst clkflops_$quarter]
}
# The registers in the west strip, the ADC registers above all, take a tap
# of their own in the strip, so that their whole tree stands there. In 1.0
# they hung on the first quarter's tap, whose tree put the drivers of their
# leaf buffers in the spine: nine leaf buffers up to 86 um from their two
# BUFx12 read over 60 ps of clock slew at TT.
set west_net [buffer_net clkflops_west $trunk_buffer [expr {$west_strip_width / 2}] $spine_y [lindex $region_nets 0]]
lappend taps [$block findInst clkflops_west]
set strip_edge [expr {$west_strip_width - $tile_halo}]
foreach iterm $top_sinks {
  set x [centre_x [[$iterm getInst] getBBox]]
  set region 0
  foreach bound $bounds {
    if {$x > $bound} {
      incr region
    }
  }
  $iterm disconnect
  if {[string match {ICG*} [[[$iterm getInst] getMaster] getName]]} {
    $iterm connect [lindex $region_nets $region]
  } elseif {$x < $strip_edge} {
    $iterm connect $west_net
  } else {
    $iterm connect [lindex $flop_nets $region]
  }
}
lappend flop_nets $west_net
global_connect

# FABRIC ROOT
# The fabric clock enters at the middle of the north edge, a tile's height
# from the fabric logic in the spine. Its first buffer stands in the north
# strip at the pin and drives that wire, which in 1.0 the port drove alone
# (127 um of M7, 80.5 ps of clock slew at TT at the tree's root). In the first
# run of the whole 1.1 flow a BUFx12 drove it (118 um of M7 and 17 um of M6)
# and its two loads read 61.1 and 60.5 ps at TT; on that layout's
# parasitics a BUFx24 in its place gives 58.3 and 57.7 ps.
set fabric_port [$block findBTerm fabric_clk]
set fabric_net [$fabric_port getNet]
set fabric_loads [$fabric_net getITerms]
set pin_box [$fabric_port getBBox]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set root_y [expr {$die_top - $core_margin - $north_strip_height / 2}]
set root_net [buffer_net clkfabric_root $fabric_root_buffer [centre_x $pin_box] $root_y $fabric_net]
# The tree builder moves the driver of a net that it is given towards the
# net's sinks (to 195 um, over the north tiles, in the first 1.1 runs, and
# the legalizer then put it in the spine), so the buffer is fixed on a site
# of its row first.
set root [$block findInst clkfabric_root]
set site [ord::microns_to_dbu $site_width]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= [ord::microns_to_dbu $root_y] && [$box yMax] > [ord::microns_to_dbu $root_y]} {
    $root setOrient [$row getOrient]
    $root setLocation [expr {[ord::microns_to_dbu [centre_x $pin_box]] / $site * $site}] [$box yMin]
  }
}
$root setPlacementStatus FIRM
foreach iterm $fabric_loads {
  $iterm disconnect
  $iterm connect $root_net
}
global_connect

# TREES
# The tree builder finds nets by name and fails on names with brackets, so
# the nets behind the clock gates are renamed first.
set tree_nets [list [$root_net getName]]
foreach net [concat $region_nets $flop_nets] {
  lappend tree_nets [$net getName]
}
foreach inst [$block getInsts] {
  if {[string match {ICG*} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {[regexp {[][\\]} [$net getName]]} {
      $net rename [regsub -all {[][\\]+} [$net getName] _]
    }
    lappend tree_nets [$net getName]
  }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement

# LONG LEAVES
# With few sinks, the tree builder can leave one leaf net across a whole
# branch: the west input's gated clock had a leaf of five flops 175 um apart
# behind one BUFx12, 164.6 ps of clock slew at TT against 60 ps. Such a leaf
# is split along x into groups no wider than clock_leaf_span, each behind a
# buffer of its own at its middle. The branch balance that follows counts the
# added stage. Only leaves of flops are split: split nets of clock gates gave
# the gates slow edges (a gate's clock-to-output rose from 12 to 94 ps on the
# global route). A group far from the driver gets its
# buffer part of the way towards it, so that the input and output wires share
# the slew: at the group's middle, the west input gate's two far groups
# stood 112 and 120 um from their BUFx12 and read 104 ps of slew at SS on the
# fifth top run's routed layout, and their port registers arrived 46.4 ps
# after the port registers' mean.
proc pin_x {iterm} {
  return [centre_x [[$iterm getInst] getBBox]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The point a share of the way from one point to another: on the straight
# line, or where that falls on a tile, on either right-angled path.
proc point_along {from to share} {
  lassign $from x0 y0
  lassign $to x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {$share * (abs($dx) + abs($dy))}]
  set sx [expr {$dx < 0 ? -1 : 1}]
  set sy [expr {$dy < 0 ? -1 : 1}]
  set points [list [list [expr {$x0 + $share * $dx}] [expr {$y0 + $share * $dy}]]]
  if {$length <= abs($dx)} {
    lappend points [list [expr {$x0 + $sx * $length}] $y0]
  } else {
    lappend points [list $x1 [expr {$y0 + $sy * ($length - abs($dx))}]]
  }
  if {$length <= abs($dy)} {
    lappend points [list $x0 [expr {$y0 + $sy * $length}]]
  } else {
    lappend points [list [expr {$x0 + $sx * ($length - abs($dy))}] $y1]
  }
  foreach point $points {
    lassign $point x y
    set free 1
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {$x >= [ord::dbu_to_microns [$box xMin]] && $x <= [ord::dbu_to_microns [$box xMax]] &&
            $y >= [ord::dbu_to_microns [$box yMin]] && $y <= [ord::dbu_to_microns [$box yMax]]} {
          set free 0
        }
      }
    }
    if {$free} {
      return $point
    }
  }
  return $to
}

proc split_long_leaves {span buffer} {
  global far_group_distance far_group_share far_group_buffer west_group_share
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set sink [[$iterm getInst] getName]
        if {[string match {ICG*} [[[$iterm getInst] getMaster] getName]] || [regexp {^clk(buf|delay|flops|top|half|quarter|trunk)} $sink]} {
          set driver ""
          break
        }
        lappend sinks [list [pin_x $iterm] $iterm]
      }
    }
    if {$driver eq "" || ![string match {clkbuf_*} [[$driver getInst] getName]] || [llength $sinks] < 2} {
      continue
    }
    set sinks [lsort -real -index 0 $sinks]
    # A leaf that spreads further in y than in x, such as one in the west
    # strip, is split along y.
    set ys {}
    foreach sink $sinks {
      lappend ys [ord::dbu_to_microns [[[[lindex $sink 1] getInst] getBBox] yMin]]
    }
    set y_extent [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set along_y [expr {$y_extent > $span && $y_extent > [lindex $sinks end 0] - [lindex $sinks 0 0]}]
    if {$along_y} {
      set by_y {}
      foreach sink $sinks y $ys {
        lappend by_y [list $y [lindex $sink 1]]
      }
      set sinks [lsort -real -index 0 $by_y]
    }
    if {!$along_y && [lindex $sinks end 0] - [lindex $sinks 0 0] <= $span} {
      # A leaf of close sinks whose driver stands far off gets a buffer
      # halfway along: the output registers' leaf of four flops 50 um from
      # its BUFx12 read 81.9 ps of clock slew at TT in the fourth run.
      set middle [expr {([lindex $sinks end 0] + [lindex $sinks 0 0]) / 2}]
      set driver_x [pin_x $driver]
      if {abs($driver_x - $middle) > $span} {
        set pins {}
        set ys {}
        foreach sink $sinks {
          set iterm [lindex $sink 1]
          lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          lappend ys [ord::dbu_to_microns [[[$iterm getInst] getBBox] yMin]]
        }
        set x [expr {($driver_x + $middle) / 2}]
        set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] + [ord::dbu_to_microns [[[$driver getInst] getBBox] yMin]]) / 2}]
        set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]_relay
        insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
          -buffer_name $name -net_name ${name}_net
        [[lindex $sinks 0 1] getNet] setSigType CLOCK
        puts [format "leaf %s: %d sinks %.1f um from the driver, relay at %.1f um" [$net getName] \
          [llength $sinks] [expr {abs($driver_x - $middle)}] $x]
        incr count
      }
      continue
    }
    set groups {}
    set group {}
    set start [lindex $sinks 0 0]
    foreach sink $sinks {
      if {[lindex $sink 0] - $start > $span} {
        lappend groups $group
        set group {}
        set start [lindex $sink 0]
      }
      lappend group $sink
    }
    lappend groups $group
    # A group of a leaf split along y hangs on the net of the leaf driver's
    # parent, so its distance is counted from the parent.
    set parent NULL
    if {$along_y} {
      set parent [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    set index 0
    foreach group $groups {
      set pins {}
      set xs {}
      set ys {}
      foreach sink $group {
        set iterm [lindex $sink 1]
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lappend xs [pin_x $iterm]
        lappend ys [ord::dbu_to_microns [[[$iterm getInst] getBBox] yMin]]
      }
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set from [list [pin_x $driver] [ord::dbu_to_microns [[[$driver getInst] getBBox] yMin]]]
      if {$along_y && $parent ne "NULL"} {
        set from [list [pin_x $parent] [ord::dbu_to_microns [[[$parent getInst] getBBox] yMin]]]
      }
      set cell $buffer
      if {$along_y && [distance $from [list $x $y]] > $span} {
        lassign [point_along $from [list $x $y] $west_group_share] x y
        set cell $far_group_buffer
      } elseif {[distance $from [list $x $y]] > $far_group_distance} {
        lassign [point_along $from [list $x $y] $far_group_share] x y
        set cell $far_group_buffer
      }
      set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]_split$index
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
      [[lindex $group 0 1] getNet] setSigType CLOCK
      if {$along_y} {
        set input [[[[[lindex $group 0 1] getNet] getFirstOutput] getInst] findITerm A]
        $input disconnect
        $input connect [[[$driver getInst] findITerm A] getNet]
      }
      incr index
    }
    puts [format "leaf %s: %d sinks over %.1f um in %s split into %d groups" [$net getName] [llength $sinks] \
      [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}] [expr {$along_y ? "y" : "x"}] [llength $groups]]
    # A leaf split along y holds port registers of the west strip. Its group
    # buffers take its driver's place, so that the split adds no stage: as a
    # stage behind the driver, in the first design-fault run, the two groups of
    # one such leaf came 36 ps after the strip's mean at SS and 66 ps at FF.
    # A group further than clock_leaf_span from the parent gets a BUFx8 part
    # of the way towards it (west_group_share): at its own middle, 54 um from
    # the parent, the far group's BUFx4 input read 92.2 ps of clock slew at TT
    # on the second design-fault run's routed layout.
    if {$along_y} {
      set old_driver [$driver getInst]
      odb::dbInst_destroy $old_driver
      odb::dbNet_destroy $net
    }
    incr count
  }
  puts "long clock leaves split: $count"
}
split_long_leaves $clock_leaf_span $clock_leaf_buffer

# LEAF DRIVERS AWAY FROM THEIR LOADS
# The tree builder can leave a leaf's driver beside its parent, with every
# load on one side and over clock_leaf_span away. One output-register leaf
# of release 1.1 had its BUFx12 20 um from its parent and 67 and 73 um from
# its two group buffers, whose inputs read 67.4 ps of clock slew at TT on
# the routed layout. Such a driver is moved halfway from its parent to its
# nearest load, so that the two wires share the slew. A relay there would
# add a stage to registers that already came last among the port registers.
proc pull_far_drivers {span} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
        set load_name [[$iterm getInst] getName]
        if {[[$iterm getMTerm] getName] ne "CLK" && ![regexp {_(split|relay)[0-9]*$} $load_name]} {
          set driver ""
          break
        }
      }
    }
    if {$driver eq "" || ![string match {clkbuf_*} [[$driver getInst] getName]] || [llength $loads] == 0} {
      continue
    }
    set driver_inst [$driver getInst]
    set from [list [pin_x $driver] [ord::dbu_to_microns [[$driver_inst getBBox] yMin]]]
    set nearest ""
    set east 0
    set west 0
    foreach iterm $loads {
      set at [list [pin_x $iterm] [ord::dbu_to_microns [[[$iterm getInst] getBBox] yMin]]]
      if {[lindex $at 0] > [lindex $from 0]} {
        incr east
      } else {
        incr west
      }
      if {$nearest eq "" || [distance $from $at] < [distance $from $nearest]} {
        set nearest $at
      }
    }
    if {[distance $from $nearest] <= $span || ($east > 0 && $west > 0)} {
      continue
    }
    set parent ""
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set parent $other
          }
        }
      }
    }
    if {$parent eq ""} {
      continue
    }
    set parent_at [list [pin_x $parent] [ord::dbu_to_microns [[[$parent getInst] getBBox] yMin]]]
    lassign [point_along $parent_at $nearest 0.5] x y
    set width [ord::dbu_to_microns [[$driver_inst getMaster] getWidth]]
    $driver_inst setLocation [ord::microns_to_dbu [expr {$x - $width / 2}]] [ord::microns_to_dbu $y]
    $driver_inst setPlacementStatus PLACED
    puts [format "leaf driver %s: loads %.1f um away, moved to (%.1f, %.1f)" [$driver_inst getName] \
      [distance $from $nearest] $x $y]
    incr count
  }
  puts "leaf drivers moved towards their loads: $count"
}
pull_far_drivers $clock_leaf_span
detailed_placement

# BALANCE
# The top's branches, its clock gates and its flop taps, are brought to the
# tile flops' mean arrival, the tile pins' mean arrival plus the tiles' own
# mean insertion from the tile's view at SS, or to the latest top branch if
# that is later.
set file [open build/mlse_tile/clock_insertion_$slow_corner.txt]
regexp {mean ([0-9.]+)} [read $file] -> tile_insertion
close $file
set tile_pins {}
dict for {x iterms} $columns {
  foreach iterm $iterms {
    lappend tile_pins "[[$iterm getInst] getName]/lane_clk"
  }
}
estimate_parasitics -placement
set target [expr {[mean_arrival $tile_pins] + $tile_insertion}]
puts [format "tile flops' mean arrival %.1f ps" $target]

# EARLY FEED
# A top branch whose own tree is long, such as the output registers' gated
# clock with 128 flops along 370 um of spine, arrives after the tile flops
# even without delay buffers, and then set the target that every other branch
# was padded to: the top flops came 60 ps after the tiles' and the insertion
# reached 616 ps. Such a branch takes its clock from an earlier point of the
# top tree, its half buffer's net or the centre, whichever first brings it
# under the target; delay buffers then bring it back to the target.
set branches [concat [clock_gates {u_fabric.*}] $taps]
set fed 0
foreach branch $branches {
  lassign [branch_pins $branch] input output
  set sinks [branch_sinks [[$branch findITerm $output] getNet]]
  if {[llength $sinks] == 0 || [mean_arrival $sinks] <= $target} {
    continue
  }
  set before [mean_arrival $sinks]
  set x [centre_x [$branch getBBox]]
  set half [expr {$x < $centre ? 0 : 1}]
  foreach net [list [lindex $top_half_nets $half] $centre_net] {
    set iterm [$branch findITerm $input]
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
    if {[mean_arrival $sinks] <= $target} {
      break
    }
  }
  puts [format "early feed %s from %s: branch mean %.1f ps, was %.1f ps" [$branch getName] [$net getName] \
    [mean_arrival $sinks] $before]
  incr fed
}
puts "branches fed early: $fed"
balance_branches [concat [clock_gates {u_fabric.*}] $taps] $clock_balance_buffer $clock_balance_delay \
  $clock_balance_rounds $target

# FABRIC BALANCE
# The tree builder gives the fabric's free registers a tree of their own from
# the root net, beside the one that feeds the fabric's clock gates, and does
# not balance the two: in the first run of the whole 1.1 flow the free
# registers came 59 ps before the fabric flops' mean at TT, one of them a port
# register (u_fabric.phase_write_reg, against 50 ps). Each free branch on the
# root net moves behind the gated branch's first buffer, which leaves one load
# at the end of the root's long wire, and delay buffers then bring every
# fabric branch, free or gated, to the latest one's mean.
proc gates_below {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match {ICG*} $master]} {
        return 1
      }
      if {[string match {BUF*} $master] || [string match {INV*} $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return 0
}
set gated_root {}
set free_roots {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {![string match {BUF*} [[$inst getMaster] getName]]} {
    error "the fabric root net drives [$inst getName], not a buffer"
  }
  if {[gates_below [[$inst findITerm Y] getNet]]} {
    lappend gated_root $inst
  } else {
    lappend free_roots $inst
  }
}
if {[llength $gated_root] != 1} {
  error "the fabric root net drives [llength $gated_root] buffers with clock gates below, not one"
}
set gated_net [[[lindex $gated_root 0] findITerm Y] getNet]
foreach inst $free_roots {
  set iterm [$inst findITerm A]
  $iterm disconnect
  $iterm connect $gated_net
  puts "fabric free branch [$inst getName] moved behind [[lindex $gated_root 0] getName]"
}
set fabric_gates {}
foreach inst [clock_gates] {
  if {[string match {u_fabric.*} [$inst getName]]} {
    lappend fabric_gates $inst
  }
}
balance_branches [concat $fabric_gates $free_roots] $clock_balance_buffer $clock_balance_delay \
  $clock_balance_rounds

# LATE VALID COPIES
# Each tile's copy of the ADC valid takes adc_valid from the west pin along
# the spine, up to 440 um of wire and repeaters. Their input budget binds:
# on the global route of a trial of this flow, the copies of the east
# columns (tiles 6 to 9) missed setup at SS by up to 28.6 ps, with 367 to
# 459 ps of data path from run to run as the route's layers changed, while
# the paths from the copies into the tiles kept over 330 ps. A copy whose
# setup slack at SS is under valid_copy_slack at this point takes its clock
# valid_copy_delay_buffers delay buffers later, which leaves it within the
# port registers' 50 ps of their mean.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
set late_copies 0
set copies [get_pins -hierarchical {u_input.gen_tile_valid*valid_copy_reg/D}]
if {[llength $copies] != 16} {
  error "found [llength $copies] valid copies, not 16"
}
foreach pin $copies {
  set slack [get_property $pin slack_max]
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {$slack eq ""} {
    error "valid copy $name has no setup slack"
  }
  if {$slack >= $valid_copy_slack} {
    puts [format "valid copy %s: setup slack %.1f ps, clock kept" $name $slack]
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set location [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] yMin]]]
  set suffix [regsub -all {[^A-Za-z0-9_]} $name _]
  for {set index 1} {$index <= $valid_copy_delay_buffers} {incr index} {
    insert_buffer -buffer_cell $clock_balance_buffer \
      -load_pins [get_pins -of_objects $cell -filter "name == CLK"] -location $location \
      -buffer_name clklate_${index}_$suffix -net_name clklate_net_${index}_$suffix
    [[$inst findITerm CLK] getNet] setSigType CLOCK
  }
  puts [format "valid copy %s: setup slack %.1f ps, clock %d delay buffers later" $name $slack $valid_copy_delay_buffers]
  incr late_copies
}
puts "valid copies clocked later: $late_copies"

# FAR DELAY BUFFERS
# The balances put a branch's delay buffers at its clock gate or flop,
# whatever the distance from the buffer that drives the branch. On the
# adaptation and clock slew run's routed layout the first delay buffer of the
# LMS r2 clock gate stood 55.7 um from its BUFx12, whose three other loads lay
# on the far side, and its input read 80.6 ps of clock slew at TT. A delay
# buffer further than clock_leaf_span from its driver moves halfway towards
# it, so that the two wires share the slew. The tile's delay buffers stood
# within 33 um of their drivers in that run, against the top's 56 um.
proc pull_far_delay_buffers {span} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clk(delay|late)_} [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set from [list [pin_x $driver] [ord::dbu_to_microns [[[$driver getInst] getBBox] yMin]]]
    set at [list [centre_x [$inst getBBox]] [ord::dbu_to_microns [[$inst getBBox] yMin]]]
    if {[distance $from $at] <= $span} {
      continue
    }
    lassign [point_along $from $at 0.5] x y
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    $inst setLocation [ord::microns_to_dbu [expr {$x - $width / 2}]] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    puts [format "delay buffer %s: %.1f um from %s, moved to (%.1f, %.1f)" [$inst getName] \
      [distance $from $at] [[$driver getInst] getName] $x $y]
    incr count
  }
  puts "delay buffers moved towards their drivers: $count"
}
pull_far_delay_buffers $clock_leaf_span

# TRUNK RULE
# The trunk and the branches to the tiles and the top's quarters are the
# longest clock wires, and keep twice the spacing from their neighbours. A
# rule of double width as well routed, but the kit's deck forbids even width
# multiples on M4 to M7 and bends in wide M4 and M5 wires (124 markers in the
# third sign-off run), so the width stays the minimum and the repeaters stand
# closer instead.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net [$block getNets] {
  if {[regexp {^clk(trunk|half|quarter|tophalf)_[0-9]+(_mid)?_net$|^clktopquarter_[0-9]+_mid_net$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

source flow/long_nets.tcl
