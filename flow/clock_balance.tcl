# BRANCH BALANCE
# The tree builder leaves the branches behind the clock gates up to 45 ps
# apart, the small branches early. Buffers ahead of each early branch bring
# its mean arrival to within half a buffer's delay of the target, which keeps
# the tree's skew to the spread inside a branch. Each buffer drives one pin
# nearby, so its delay is the same in every branch.

# Flop clock pins reached from a net through clock buffers and inverters.
proc branch_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match {BUF*} $master] || [string match {INV*} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {![string match {ICG*} $master]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# A branch is a clock gate, or a buffer that roots a tree of its own, and
# delay buffers go ahead of it.
proc branch_pins {inst} {
  if {[string match {ICG*} [[$inst getMaster] getName]]} {
    return {CLK GCLK}
  }
  return {A Y}
}

proc branch_means {branches} {
  set means {}
  foreach branch $branches {
    lassign [branch_pins $branch] input output
    set sinks [branch_sinks [[$branch findITerm $output] getNet]]
    if {[llength $sinks] > 0} {
      dict set means [$branch getName] [mean_arrival $sinks]
    }
  }
  return $means
}

proc clock_gates {{excluded {}}} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {ICG*} [[$inst getMaster] getName]] && ($excluded eq "" || ![string match $excluded [$inst getName]])} {
      lappend gates $inst
    }
  }
  return $gates
}

# The target is the latest branch at the start, or a later arrival given by
# the caller. The first round gives every early branch one buffer, which
# measures the buffer's delay. Later rounds give each branch as many whole
# delays as its gap holds, and the last one more buffer where half a delay or
# more is left, so that no branch overshoots the target by more than half a
# delay.
proc balance_branches {branches buffer delay rounds {target 0}} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set means [branch_means $branches]
  set target [tcl::mathfunc::max $target {*}[dict values $means]]
  set added {}
  for {set round 1} {$round <= $rounds} {incr round} {
    if {[dict size $added] > 0} {
      estimate_parasitics -placement
      set previous $means
      set means [branch_means $branches]
      set total 0.0
      set count 0
      dict for {name buffers} $added {
        set total [expr {$total + [dict get $means $name] - [dict get $previous $name]}]
        incr count $buffers
      }
      set delay [expr {$total / $count}]
    }
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    puts [format "balance round %d: branch means %.1f to %.1f ps, target %.1f ps, buffer delay %.1f ps" \
      $round $earliest $latest $target $delay]
    set rounding [expr {$round == 1 ? 0.5 : 0.0}]
    set largest 0
    dict for {name mean} $means {
      set largest [expr {max($largest, int(floor(($target - $mean) / $delay)))}]
    }
    if {$largest == 0} {
      set rounding 0.5
    }
    set added {}
    dict for {name mean} $means {
      set buffers [expr {int(floor(($target - $mean) / $delay + $rounding))}]
      if {$round == 1} {
        set buffers [expr {min($buffers, 1)}]
      }
      if {$buffers < 1} {
        continue
      }
      dict set added $name $buffers
      set branch [$block findInst $name]
      set input [lindex [branch_pins $branch] 0]
      set location [list [ord::dbu_to_microns [[$branch getBBox] xMin]] [ord::dbu_to_microns [[$branch getBBox] yMin]]]
      set suffix [regsub -all {[^A-Za-z0-9_]} $name _]
      for {set index 1} {$index <= $buffers} {incr index} {
        insert_buffer -buffer_cell $buffer -load_pins [get_pins $name/$input] -location $location \
          -buffer_name clkdelay_${round}_${index}_$suffix -net_name clkdelay_net_${round}_${index}_$suffix
      }
    }
    if {[dict size $added] == 0 || ($largest == 0 && $round > 1)} {
      break
    }
  }
}
