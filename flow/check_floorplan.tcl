set checks 0
set failures 0

proc result {name passed figure} {
  global checks failures
  incr checks
  if {$passed} {
    puts "PASS $name: $figure"
  } else {
    puts "FAIL $name: $figure"
    incr failures
  }
}

if {![info exists ::env(LEVEL)]} {
  result level 0 "LEVEL is not set"
  exit 1
}
foreach config [list flow/config/$::env(LEVEL).tcl flow/config/$::env(LEVEL)_floorplan.tcl] {
  if {![file exists $config]} {
    result settings 0 "$config missing"
    exit 1
  }
}
source flow/config/$::env(LEVEL).tcl
source flow/config/$::env(LEVEL)_floorplan.tcl

# DATABASE
set db_file build/$design/4_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set db_file $::env(CHECK_DB)
}
if {![file exists $db_file]} {
  result database 0 "$db_file missing"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "checking $db_file"

proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# Logic cells, without taps, end caps and fill, over the core.
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![string match CORE_TIE* [$master getType]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

# Die edges that the shapes of a pin touch, joined by a plus sign.
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} {
        lappend edges left
      } elseif {[$box xMax] == [$die xMax]} {
        lappend edges right
      } elseif {[$box yMin] == [$die yMin]} {
        lappend edges bottom
      } elseif {[$box yMax] == [$die yMax]} {
        lappend edges top
      } else {
        lappend edges inside
      }
    }
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] == 0} {
    return unplaced
  }
  return [join $edges +]
}

proc pin_level {bterm} {
  set level 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [expr {max($level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
  return $level
}

# Buffers and inverters carry a net through. Returns their input and output.
proc pass_through {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return {}
  }
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$inst findITerm [$mterm getName]]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$inst findITerm [$mterm getName]]
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    return {}
  }
  return [concat $inputs $outputs]
}

# Follows an input pin back through buffers, inverters and clock gates to a
# port. Returns the source and the number of inversions on the way.
proc source_of {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set hop 0} {$hop < 200 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "undriven [$net getName]" $inversions]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set pins [pass_through $inst]
    if {[llength $pins] == 0} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set net [[lindex $pins 0] getNet]
  }
  return [list "no source" $inversions]
}

# Scan inputs of flops and tiles and scan output ports reached from a net
# through buffers and inverters.
proc chain_loads {net} {
  set loads {}
  set queue [list $net]
  array set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend loads $iterm
      } elseif {[$master isBlock] && $pin eq "scan_in"} {
        lappend loads $iterm
      } else {
        set pins [pass_through $inst]
        if {[llength $pins] > 0} {
          lappend queue [[lindex $pins 1] getNet]
        }
      }
    }
  }
  return $loads
}

# Walks one chain from its input port. Returns the flops in order, the tiles
# passed and the first fault, empty when the chain reaches the output port.
proc trace_chain {input_port output_port} {
  set block [ord::get_db_block]
  set flops {}
  set tiles {}
  array set visited {}
  set bterm [$block findBTerm $input_port]
  if {$bterm eq "NULL"} {
    return [list {} {} "no port $input_port"]
  }
  set net [$bterm getNet]
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] == 0} {
      return [list $flops $tiles "open after [llength $flops] flops"]
    }
    if {[llength $loads] > 1} {
      return [list $flops $tiles "forks after [llength $flops] flops"]
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne $output_port} {
        return [list $flops $tiles "ends on [$load getName]"]
      }
      return [list $flops $tiles ""]
    }
    set inst [$load getInst]
    if {[info exists visited([$inst getName])]} {
      return [list $flops $tiles "loops back to [$inst getName]"]
    }
    set visited([$inst getName]) 1
    if {[[$inst getMaster] isBlock]} {
      lappend tiles $inst
      set net [[$inst findITerm scan_out] getNet]
    } else {
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
  }
}

if {$design eq "mlse_tile"} {

  # UTILIZATION
  # The start value comes from the level's own floorplan database, also when
  # another database is checked. The placed figure, with port buffers and
  # repair, is for information.
  set target 58.0
  set tolerance 2.0
  set floorplan_file build/$design/2_floorplan.odb
  if {[file exists $floorplan_file]} {
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan_file
    set start [utilization [[$floorplan_db getChip] getBlock]]
    set placed [utilization $block]
    result utilization [expr {abs($start - $target) <= $tolerance}] \
      [format "%.1f %% at the floorplan (%.0f +- %.0f), %.1f %% placed" $start $target $tolerance $placed]
  } else {
    result utilization 0 "$floorplan_file missing"
  }

  # OUTLINE
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set site [ord::microns_to_dbu $site_width]
  set row [ord::microns_to_dbu $row_height]
  set on_grid [expr {[$core xMin] % $site == 0 && [$core xMax] % $site == 0
                     && [$core yMin] % $row == 0 && [$core yMax] % $row == 0}]
  set rows_fit 1
  foreach db_row [$block getRows] {
    lassign [$db_row getOrigin] x y
    if {$x != [$core xMin] || [$db_row getSiteCount] * $site != [$core dx] || ($y - [$core yMin]) % $row != 0} {
      set rows_fit 0
    }
  }
  if {[llength [$block getRows]] * $row != [$core dy]} {
    set rows_fit 0
  }
  set matches_settings [expr {abs([um [$die xMax]] - [lindex $die_area 2]) < 0.001
                              && abs([um [$die yMax]] - [lindex $die_area 3]) < 0.001}]
  set aspect [expr {double([$die dy]) / [$die dx]}]
  result outline [expr {$on_grid && $rows_fit && $matches_settings && $aspect >= 1.8 && $aspect <= 2.2}] \
    [format "die %s x %s um, height/width %.2f (2 +- 0.2), core on the site and row grid %s, %d rows %s, settings %s" \
      [um [$die dx]] [um [$die dy]] $aspect [expr {$on_grid ? "yes" : "no"}] [llength [$block getRows]] \
      [expr {$rows_fit ? "filling the core" : "off the core"}] [expr {$matches_settings ? "met" : "differ"}]]

  # PIN SIDES
  # The spine edge is the die's bottom edge, the neighbour edges its sides.
  set expected_edges {
    lane_clk bottom pipe_en bottom x_in bottom tap_in bottom alpha_in bottom
    stat_tap bottom stat_alpha bottom stat_err bottom dec_out bottom
    scan_en bottom scan_in bottom scan_out bottom
    ovl_left left eq_now left
    eq_prev right ovl_right right
  }

} else {

  # OUTLINE
  # Frozen at release 1.1 (specification, Floorplan). The floorplan derives it
  # from the tile's size and the strip, spine and channel settings, so a
  # change to any of them shows here.
  set frozen {482.274 261.630}
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set site [ord::microns_to_dbu $site_width]
  set row [ord::microns_to_dbu $row_height]
  set on_grid [expr {[$core xMin] % $site == 0 && [$core xMax] % $site == 0
                     && [$core yMin] % $row == 0 && [$core yMax] % $row == 0}]
  set frozen_met [expr {[$die xMin] == 0 && [$die yMin] == 0
                        && abs([um [$die xMax]] - [lindex $frozen 0]) < 0.001
                        && abs([um [$die yMax]] - [lindex $frozen 1]) < 0.001}]
  result outline [expr {$on_grid && $frozen_met}] \
    [format "die %s x %s um (%s x %s frozen), core on the site and row grid %s" \
      [um [$die dx]] [um [$die dy]] {*}$frozen [expr {$on_grid ? "yes" : "no"}]]

  # TILE RING
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mlse_tile"} {
      regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index
      set tile($index) $inst
      lappend tiles $index
    }
  }
  set tiles [lsort -integer $tiles]
  set misplaced {}
  if {$tiles ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
    lappend misplaced "tiles found: $tiles"
  } else {
    set north_y [[$tile(0) getBBox] yMin]
    set south_y [[$tile(15) getBBox] yMin]
    foreach index $tiles {
      set box [$tile($index) getBBox]
      set north [expr {$index < 8}]
      set partner [expr {15 - $index}]
      if {[$tile($index) getOrient] ne ($north ? "R0" : "R180")} {
        lappend misplaced "$index in [$tile($index) getOrient]"
      }
      if {[$box yMin] != ($north ? $north_y : $south_y)} {
        lappend misplaced "$index off its row"
      }
      if {abs([$box xMin] - [[$tile($partner) getBBox] xMin]) > [ord::microns_to_dbu 1.0]} {
        lappend misplaced "$index not across the spine from $partner"
      }
      if {$index % 8 != 0} {
        set step [expr {[$box xMin] - [[$tile([expr {$index - 1}]) getBBox] xMin]}]
        if {($north && $step <= 0) || (!$north && $step >= 0)} {
          lappend misplaced "$index out of order"
        }
      }
    }
    if {$north_y <= [[$tile(15) getBBox] yMax]} {
      lappend misplaced "north row not above the south row"
    }
  }
  result "tile ring" [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] == 0 ? "16 tiles, 0 to 7 west to east in R0, 8 to 15 east to west in R180" \
                                     : [join [lrange $misplaced 0 5] ", "]}]

  # CHANNELS
  # The gap between tiles that are neighbours in a row, which must hold no
  # standard cell.
  set channels {}
  set widest 0
  if {[llength $misplaced] == 0} {
    foreach index {0 1 2 3 4 5 6 15 14 13 12 11 10 9} {
      set west [$tile($index) getBBox]
      set east [$tile([expr {$index < 8 ? $index + 1 : $index - 1}]) getBBox]
      lappend channels [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
      set widest [expr {max($widest, [$east xMin] - [$west xMax])}]
    }
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend intruders [$inst getName]
      }
    }
  }
  result channels [expr {[llength $channels] == 14 && $widest <= [ord::microns_to_dbu 12.0] && [llength $intruders] == 0}] \
    [format "%d channels, widest %s um (12 at most), %d standard cells inside%s" [llength $channels] [um $widest] \
      [llength $intruders] [expr {[llength $intruders] > 0 ? ": [join [lrange $intruders 0 4] {, }]" : ""}]]

  # PIN SIDES
  set expected_edges {
    adc_* left lane_* left dec_* right ahb_* top fabric_* top scan_* bottom
  }
}

# PINS
set layer_limit [expr {$design eq "mlse_tile" ? "M5" : "M7"}]
set level_limit [[$tech findLayer $layer_limit] getRoutingLevel]
set wrong_side {}
set too_high {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set base [regsub {\[[0-9]+\]$} $name {}]
  set expected ""
  foreach {pattern edge} $expected_edges {
    if {[string match $pattern $base]} {
      set expected $edge
      break
    }
  }
  set edge [pin_edge $bterm]
  if {$edge ne $expected} {
    lappend wrong_side "$name on $edge"
  }
  if {[pin_level $bterm] > $level_limit} {
    lappend too_high $name
  }
  incr checked
}
result "pin sides" [expr {[llength $wrong_side] == 0 && $checked > 0}] \
  [expr {[llength $wrong_side] == 0 ? "$checked pins on their edges" \
                                    : "[llength $wrong_side] of $checked pins off their edge: [join [lrange $wrong_side 0 4] {, }]"}]

# ROUTING LAYERS
# The tile's grid stays within its signal layers, the top's adds M8 and M9.
set supply_limit [expr {$design eq "mlse_tile" ? "M5" : "M9"}]
set supply_levels {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend supply_levels [[$wire getTechLayer] getRoutingLevel]
      }
    }
  }
}
set supply_top [expr {[llength $supply_levels] > 0 ? [tcl::mathfunc::max {*}$supply_levels] : 0}]
set supply_met [expr {$supply_top > 0 && $supply_top <= [[$tech findLayer $supply_limit] getRoutingLevel]}]
result "routing layers" [expr {$max_routing_layer eq $layer_limit && [llength $too_high] == 0 && $supply_met}] \
  [format "max routing layer %s (%s), %d signal pins above %s, supply grid up to %s (%s)" $max_routing_layer $layer_limit \
    [llength $too_high] $layer_limit [expr {$supply_top > 0 ? "M$supply_top" : "none"}] $supply_limit]

# TAPS
if {$design eq "mlse_tile"} {
  array set row_taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
      lassign [$inst getLocation] x y
      lappend row_taps($y) $x
    }
  }
  set bare_rows 0
  set widest 0
  foreach db_row [$block getRows] {
    lassign [$db_row getOrigin] x y
    if {![info exists row_taps($y)]} {
      incr bare_rows
      continue
    }
    set previous [[$db_row getBBox] xMin]
    foreach tap [lsort -integer $row_taps($y)] {
      set widest [expr {max($widest, $tap - $previous)}]
      set previous $tap
    }
    set widest [expr {max($widest, [[$db_row getBBox] xMax] - $previous - [[[ord::get_db] findMaster $tap_master] getWidth])}]
  }
  set limit [ord::microns_to_dbu [expr {2 * $tap_distance}]]
  result taps [expr {$bare_rows == 0 && $widest <= $limit}] \
    [format "%d rows without a tap, widest gap in a row %s um (%s at most)" $bare_rows [um $widest] [um $limit]]
}

# SCAN FLOPS
# Every register other than a clock gate
set registers {}
set scan_flops {}
set plain {}
set loose_enable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  lappend registers $inst
  if {![string match SDFHx1_* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
    continue
  }
  lappend scan_flops $inst
  lassign [source_of [$inst findITerm SE]] source inversions
  if {$source ne "scan_en" || $inversions % 2 != 0} {
    lappend loose_enable "[$inst getName] from $source"
  }
}
set faults {}
if {[llength $plain] > 0} {
  lappend faults "[llength $plain] not SDFHx1: [join [lrange $plain 0 2] {, }]"
}
if {[llength $loose_enable] > 0} {
  lappend faults "[llength $loose_enable] with SE off scan_en: [join [lrange $loose_enable 0 2] {, }]"
}
result "scan flops" [expr {[llength $registers] > 0 && [llength $faults] == 0}] \
  [expr {[llength $faults] == 0 ? "[llength $registers] registers, all SDFHx1 with SE on scan_en" \
                                : "[llength $registers] registers, [join $faults {; }]"}]

# SCAN CHAINS
set sync_first_stage_pattern *stage1*  ;# first stage of mlse_sync and mlse_reset_sync
if {$design eq "mlse_tile"} {
  lassign [trace_chain scan_in scan_out] flops - fault
  set faults {}
  if {$fault ne ""} {
    lappend faults $fault
  }
  if {[llength $flops] != [llength $scan_flops]} {
    lappend faults "[llength $flops] of [llength $scan_flops] scan flops in the chain"
  }
  if {[llength $flops] > 0 && [string match $sync_first_stage_pattern [[lindex $flops end] getName]]} {
    lappend faults "ends on [[lindex $flops end] getName]"
  }
  result "scan chain" [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] == 0 ? "scan_in to scan_out through all [llength $flops] scan flops" : [join $faults ", "]}]
} else {
  set faults {}
  set lengths {}
  set chained 0
  for {set chain 0} {$chain <= 16} {incr chain} {
    lassign [trace_chain "scan_in\[$chain\]" "scan_out\[$chain\]"] flops tiles_passed fault
    if {$fault ne ""} {
      lappend faults "chain $chain $fault"
    }
    set clock [expr {$chain < 16 ? "lane_clk" : "fabric_clk"}]
    set tile_names {}
    foreach inst $tiles_passed {
      regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index
      lappend tile_names $index
    }
    if {$tile_names ne [expr {$chain < 16 ? $chain : ""}]} {
      lappend faults "chain $chain passes tiles {$tile_names}"
    }
    foreach flop $flops {
      set source [lindex [source_of [$flop findITerm CLK]] 0]
      if {$source ne $clock} {
        lappend faults "chain $chain holds [$flop getName] on $source"
      }
    }
    if {[llength $flops] > 0 && [string match $sync_first_stage_pattern [[lindex $flops end] getName]]} {
      lappend faults "chain $chain ends on [[lindex $flops end] getName]"
    }
    incr chained [llength $flops]
    lappend lengths [llength $flops]
  }
  if {$chained != [llength $scan_flops]} {
    lappend faults "$chained of [llength $scan_flops] top scan flops in chains"
  }
  result "scan chains" [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] == 0 ? "17 chains, top flops $lengths, one clock each" : [join [lrange $faults 0 5] ", "]}]
}

if {$failures > 0} {
  puts "$failures of $checks checks failed"
  exit 1
}
