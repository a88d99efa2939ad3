# WIDE CLOCK BUFFERS
# Where the H-tree's segments are short, the tree builder leaves out the
# buffers of its upper levels, and one buffer drives every buffer of a gate's
# lower level: the root buffer of the trellis gate of step 8 drove 16 BUFx12
# over 30 x 16 um, and their inputs read 67.2 ps of clock slew at TT on the
# routed tile of the second design-fault run (60 ps limit), on each of the
# 16 tiles. A clock buffer whose loads are more than clock_fanout_limit
# buffers has them split into two halves along its loads' wider extent, each
# half behind a buffer of its own at the half's centre. Every load of that
# buffer gets the same added stage, and the branch balance that follows
# counts it.
proc split_wide_clock_buffers {limit buffer} {
  set block [ord::get_db_block]
  set wide {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match {clkbuf_*} [[$driver getInst] getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![string match {clkbuf_*} [[$iterm getInst] getName]]} {
        set loads {}
        break
      }
      lappend loads $iterm
    }
    if {[llength $loads] > $limit} {
      lappend wide [list $net $loads]
    }
  }
  set count 0
  foreach entry $wide {
    lassign $entry net loads
    set points {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      lappend points [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -real -index $axis $points]
    set middle [expr {[llength $points] / 2}]
    set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
    set halves [list [lrange $points 0 [expr {$middle - 1}]] [lrange $points $middle end]]
    foreach half $halves index {0 1} {
      set pins {}
      set x 0.0
      set y 0.0
      foreach point $half {
        lassign $point px py iterm
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set x [expr {$x + $px / [llength $half]}]
        set y [expr {$y + $py / [llength $half]}]
      }
      insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
        -buffer_name clkbuf_fan${index}_$name -net_name clknet_fan${index}_$name
      [[lindex $half 0 2] getNet] setSigType CLOCK
    }
    puts [format "clock buffer %s: %d buffer loads split along %s" [[[$net getFirstOutput] getInst] getName] \
      [llength $loads] [expr {$axis == 0 ? "x" : "y"}]]
    incr count
  }
  puts "wide clock buffers split: $count"
}
