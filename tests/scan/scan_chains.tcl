# Scan output ports of the block with the chain index of each, in index order.
proc scan_outputs {} {
  set outputs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    if {$name eq "scan_out"} {
      lappend outputs [list 0 $bterm]
    } elseif {[regexp {^scan_out\[([0-9]+)\]$} $name -> index]} {
      lappend outputs [list $index $bterm]
    }
  }
  return [lsort -integer -index 0 $outputs]
}

# Follows a chain back from its scan output port to the input port that feeds
# it. Returns the input port, the flops from input to output, the inverters on
# the way, the tiles passed and the fault that stopped the walk, if any.
proc walk_chain {output} {
  set net [$output getNet]
  set flops {}
  set tiles {}
  set inversions 0
  array set visited {}
  while {1} {
    if {$net eq "NULL"} {
      return [list "" [lreverse $flops] $inversions [lreverse $tiles] "open after [llength $flops] flops"]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set input [string map {\\ {}} [$bterm getName]]
        return [list $input [lreverse $flops] $inversions [lreverse $tiles] ""]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" [lreverse $flops] $inversions [lreverse $tiles] "net [$net getName] undriven"]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[info exists visited([$inst getName])]} {
      return [list "" [lreverse $flops] $inversions [lreverse $tiles] "loop through [$inst getName]"]
    }
    set visited([$inst getName]) 1
    if {[string match SDFH* [$master getName]] && $pin eq "QN"} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[$master isBlock] && $pin eq "scan_out"} {
      lappend tiles $inst
      set net [[$inst findITerm scan_in] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      if {[string match INV* [$master getName]]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" [lreverse $flops] $inversions [lreverse $tiles] "driven by [$inst getName]/$pin ([$master getName])"]
    }
  }
}
