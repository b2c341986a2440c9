# ============================================================================
# cell_classes.tcl
# Cells of one netlist or database by unit and class
# ============================================================================

source flow/platform.tcl

set source $::env(CELL_SOURCE)
set output $::env(CELL_OUTPUT)

proc stop {text} {
  puts "FAIL cell_classes: $text"
  exit 1
}

if {![file isfile $source]} {
  stop "$source not found"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# A synthesized netlist is linked flat against the kit's layout views, so
# that its instance names read as the database's do.
if {[file extension $source] eq ".odb"} {
  read_db $source
} elseif {[file extension $source] eq ".v"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  if {[info exists ::env(CELL_BLOCK_LEF)] && $::env(CELL_BLOCK_LEF) ne ""} {
    if {![file isfile $::env(CELL_BLOCK_LEF)]} {
      stop "$::env(CELL_BLOCK_LEF) not found"
    }
    read_lef $::env(CELL_BLOCK_LEF)
  }
  read_verilog $source
  link_design $::env(CELL_TOP)
} else {
  stop "$source is neither a database (.odb) nor a netlist (.v)"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$source holds no design"
}
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# Hierarchy levels are joined by an unescaped slash. Tree buffers carry the
# escaped name of the net that they drive, whose slashes do not count.
proc unit_prefix {name} {
  if {[regexp {^((?:[^/\\]|\\.)*)/} $name -> prefix]} {
    return [string map {\\ ""} $prefix]
  }
  return ""
}

proc leaf_name {name} {
  regexp {((?:[^/\\]|\\.)*)$} $name -> leaf
  return $leaf
}

proc drives_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal]) && [llength [$net getBTerms]]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# Names first, as the flow's steps give them: the tree builder (clkbuf,
# clkload, delaybuf, clone), the flow's own clock scripts, hold repair and
# the ECO's delay cells, the port buffers and the buffers of electrical and
# setup repair, timing-driven placement among them (place). The master
# decides for the rest. A buffer from synthesis on a port net is a port
# buffer too. The final stage may add _buffer to a name that a net also
# has. A buffer of any other name stops the count, since a step whose
# names are not known here would otherwise pass for synthesis.
proc cell_class {inst} {
  set master [$inst getMaster]
  set cell   [$master getName]
  set type   [$master getType]
  set leaf   [leaf_name [$inst getName]]

  if {[$master isBlock]} {
    return [expr {[string match fakeram_* $cell] ? "macro" : "block"}]
  }
  if {$type eq "CORE_SPACER" || [string match FILLER* $cell]} {
    return filler
  }
  if {$type in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* $cell]} {
    return tap
  }
  if {[string match TIE* $cell] || $type in {CORE_TIEHIGH CORE_TIELOW}} {
    return tie
  }
  if {$type ne "CORE"} {
    stop "[$inst getName] is a $type cell ($cell), which has no class"
  }
  if {[regexp {^(SDF|DFF)} $cell]} {
    return [expr {[regexp {^(SDFH|DFFHQN)} $cell] ? "scan_flop" : "sequential"}]
  }
  if {[regexp {^(ICG|DHL|DLL)} $cell]} {
    return sequential
  }
  if {[regexp {^(clkbuf_|clkload[0-9]+(_buffer)?$|delaybuf_|clone_[0-9]+_clock_)} $leaf] ||
      [regexp {^(clock_(tap|trunk|repeater|delay|leaf)_|block_clock_buffer_|memory_clock_buffer_)} $leaf] ||
      [regexp {_delay_[0-9]+_buffer} $leaf]} {
    return clock
  }
  if {[regexp {^(hold[0-9]+|eco_hold_[0-9]+)(_buffer)?$} $leaf] || [string match HB* $cell]} {
    return hold
  }
  if {[regexp {^(input|output)[0-9]+(_buffer)?$} $leaf]} {
    return port
  }
  if {[regexp {^(place|wire|load_slew|rebuffer|split|clone|max_cap|max_length|fanout)[0-9]+(_buffer)?$} $leaf]} {
    return repair
  }
  if {[string match BUF* $cell]} {
    if {![regexp {^_[0-9]+_(_buffer)?$} $leaf]} {
      stop "buffer [$inst getName] ($cell) has a name that no known step gives"
    }
    return [expr {[drives_port $inst] ? "port" : "synthesis_buffer"}]
  }
  if {[regexp {^(INV|CKINV)} $cell]} {
    return inverter
  }
  return logic
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# A cell outside every unit, as most of the flow's buffers are, counts with
# the one unit that its output reaches, through other such cells. One that
# reaches a port, a hardened block or several units stays with the level
# (an empty unit). Registers and blocks end the search.
proc reached_units {inst} {
  global reached
  set key [$inst getId]
  if {[info exists reached($key)]} {
    return $reached($key)
  }
  set reached($key) {}
  set units {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      lappend units ""
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set target [$load getInst]
      set unit [unit_prefix [$target getName]]
      if {$unit ne ""} {
        lappend units $unit
      } elseif {[[$target getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$target getMaster] getName]]} {
        lappend units ""
      } else {
        lappend units {*}[reached_units $target]
      }
    }
  }
  set reached($key) [lsort -unique $units]
  return $reached($key)
}

proc cell_unit {inst} {
  set unit [unit_prefix [$inst getName]]
  if {$unit ne "" || [[$inst getMaster] isBlock]} {
    return $unit
  }
  set units [reached_units $inst]
  return [expr {[llength $units] == 1 ? [lindex $units 0] : ""}]
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

interp recursionlimit {} 100000
set counts    [dict create]
set areas     [dict create]
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [cell_class $inst]
  if {$class in {filler tap macro block}} {
    set unit [unit_prefix [$inst getName]]
  } else {
    set unit [cell_unit $inst]
  }
  set key [list $unit $class]
  dict incr counts $key
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set areas $key [expr {([dict exists $areas $key] ? [dict get $areas $key] : 0.0) + $area}]
  incr instances
}
if {!$instances} {
  stop "$source holds no instance"
}

# one line a unit and class: unit (empty for the level), class, count, area
set channel [open $output w]
dict for {key count} $counts {
  lassign $key unit class
  puts $channel [format "%s\t%s\t%d\t%.4f" $unit $class $count [dict get $areas $key]]
}
puts $channel "instances\t$instances"
close $channel
puts "cell_classes: $instances instances of $source"
