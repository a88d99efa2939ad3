set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

proc finish {label} {
  global failures
  if {[llength $failures] > 0} {
    puts "FAIL $label: [llength $failures] failures"
    exit 1
  }
  puts "PASS $label"
  exit 0
}

# The kit's Liberty puts timing groups on output ports, which OpenSTA warns
# about by the thousand.
proc read_corner_liberty {corner} {
  suppress_msg 1212
  foreach lib $::lib_files($corner) {
    read_liberty $lib
  }
}

# A setting from the environment, which make always passes.
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
    finish "inputs"
  }
  return $::env($name)
}

proc require_file {file what} {
  if {![file exists $file]} {
    fail "$what $file missing"
    finish "inputs"
  }
}

# Runs a reading command and returns what it printed, which holds its
# warnings. An error ends the run.
proc captured {args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$status != 0} {
    puts $text
    fail "[lindex $args 0]: $message"
    finish "inputs"
  }
  return $text
}

proc warnings_in {text} {
  return [regexp -all -inline -line {^Warning.*$} $text]
}

# FLAT DESIGN
# Tap cells have no Liberty view and no signal pins.
set physical_only_cells TAPCELL_ASAP7_75t_*

# The tile's module comes from its own netlist, so that every tile instance
# is linked down to kit cells and no tile Liberty view is used.
proc read_flat_design {tile_netlist lane_netlist} {
  require_file $tile_netlist "tile netlist"
  require_file $lane_netlist "lane netlist"
  set text [captured read_verilog $tile_netlist]
  append text [captured read_verilog $lane_netlist]
  append text [captured link_design mlse_lane]
  set warnings {}
  set physical {}
  foreach warning [warnings_in $text] {
    if {[regexp {module (\S+) not found} $warning -> cell] && [string match $::physical_only_cells $cell]} {
      lappend physical $cell
    } else {
      lappend warnings $warning
    }
  }
  puts "netlists: $tile_netlist, $lane_netlist, [llength $warnings] warnings"
  if {[llength $physical] > 0} {
    puts "  physical cells without timing, linked as empty boxes: [lsort -unique $physical]"
  }
  if {[llength $warnings] > 0} {
    puts [join [lrange $warnings 0 19] "\n"]
    fail "link: [llength $warnings] warnings (cells or modules not found)"
  }
}

# The sixteen tile instances, gen_tile[0].u_tile to gen_tile[15].u_tile.
proc tile_instances {} {
  set tiles {}
  set found {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ne "mlse_tile"} {
      continue
    }
    if {![regexp {^gen_tile\[([0-9]+)\]\.u_tile$} [get_full_name $cell] -> index]} {
      fail "tile instance [get_full_name $cell] off the gen_tile\[k\].u_tile pattern"
      continue
    }
    if {![get_property $cell is_hierarchical]} {
      fail "tile instance [get_full_name $cell] is not linked to the tile netlist"
      continue
    }
    lappend found $index
    set tile($index) $cell
  }
  set found [lsort -integer $found]
  set expected {}
  for {set index 0} {$index < 16} {incr index} {
    lappend expected $index
  }
  if {$found ne $expected} {
    fail "tile instances found: {$found}, expected 0 to 15"
  }
  foreach index $found {
    lappend tiles $tile($index)
  }
  return $tiles
}

# The top's parasitics, then the tile's for every instance.
proc read_flat_parasitics {tiles tile_spef lane_spef} {
  set text ""
  if {$lane_spef eq "none"} {
    fail "top parasitics: none given"
  } else {
    require_file $lane_spef "top SPEF"
    append text [captured read_spef $lane_spef]
  }
  require_file $tile_spef "tile SPEF"
  set read 0
  foreach tile $tiles {
    append text [captured read_spef -path [get_full_name $tile] $tile_spef]
    incr read
  }
  set warnings [warnings_in $text]
  puts "parasitics: top $lane_spef, tile $tile_spef on $read instances, [llength $warnings] warnings"
  if {[llength $warnings] > 0} {
    puts [join [lrange $warnings 0 19] "\n"]
    fail "parasitics: [llength $warnings] warnings (names not found)"
  }
}

proc read_constraints {sdc} {
  require_file $sdc "constraints"
  set text [captured read_sdc $sdc]
  set warnings [warnings_in $text]
  puts "constraints: $sdc, [llength $warnings] warnings"
  if {[llength $warnings] > 0} {
    puts [join [lrange $warnings 0 19] "\n"]
    fail "constraints: [llength $warnings] warnings in $sdc"
  }
}

# ANNOTATION
# Drivers without parasitics may only be those that match a pattern listed
# here with its reason. None is listed.
set unannotated_allowed {}

proc check_annotation {} {
  global unannotated_allowed
  set text [captured report_parasitic_annotation -report_unannotated]
  if {![regexp {Found ([0-9]+) unannotated drivers} $text -> whole]
      || ![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial]} {
    puts $text
    fail "annotation: report not understood"
    return
  }
  set listed {}
  set unlisted {}
  set section ""
  foreach line [split $text "\n"] {
    if {[string match {Found*} $line]} {
      set section [expr {[string match {*partially*} $line] ? "partial" : "whole"}]
      continue
    }
    # Driver pins stand one space in, the loads of a partial one two.
    if {![regexp {^ (\S+)$} $line -> pin]} {
      continue
    }
    set allowed 0
    foreach pattern $unannotated_allowed {
      if {[string match $pattern $pin]} {
        set allowed 1
      }
    }
    if {$allowed} {
      lappend listed $pin
    } else {
      lappend unlisted "$pin ($section)"
    }
  }
  puts "annotation: $whole drivers without parasitics, $partial partly without, [llength $listed] of them listed"
  foreach pin $listed {
    puts "  listed $pin"
  }
  if {[llength $unlisted] > 0} {
    puts "  [join [lrange $unlisted 0 19] "\n  "]"
    fail "annotation: [llength $unlisted] drivers without parasitics outside the list"
  }
}
