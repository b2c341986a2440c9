# ============================================================================
# open.tcl
# Session setup and checks shared by the OpenROAD stages
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/platform.tcl
source flow/config/$level.tcl

set_thread_count $threads
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

proc read_views {} {
  global tech_lef cell_lefs sram_lef
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  if {[info exists ::block_lefs]} {
    foreach lef $::block_lefs {
      read_lef $lef
    }
  }
}

# Both corners stay loaded, so that repair sees setup at SS and hold at FF.
# The kit's RVT FF logic library is a later release whose XOR arcs differ from
# the SS one (STA-1111), and its cells time outputs from outputs (STA-1212).
proc read_timing_views {} {
  global vt_all sram_lib
  suppress_message STA 1111
  suppress_message STA 1212
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [cell_libs $corner $vt_all] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $sram_lib
    if {[info exists ::block_libs]} {
      read_liberty -corner $corner [dict get $::block_libs $corner]
    }
  }
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival
# when the SDC is read. With parasitics_before_constraints a stage after
# the tree reads it first without that register, estimates the wires with
# the clocks propagated, and then reads it again, as the clock tree stage
# does.
proc open_stage {checkpoint} {
  global build signal_layers clock_layers
  read_timing_views
  read_db $build/$checkpoint
  if {[info exists ::clock_tree_built] && $::clock_tree_built
      && [info exists ::parasitics_before_constraints] && $::parasitics_before_constraints} {
    set ::clock_tree_built 0
    read_constraints
    set ::clock_tree_built 1
    estimate_clock_wires
  }
  read_constraints
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Wires of the propagated clocks, from the global routes where the stage has
# them and from the placement before
proc estimate_clock_wires {} {
  global clock_wire_layer
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $clock_wire_layer
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

proc save_stage {checkpoint} {
  global build
  write_db $build/$checkpoint
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Any warning while the SDC is read (an object that matches nothing, an
# unknown option) stops the stage.
proc read_constraints {} {
  global sdc_file platform_dir dont_use
  utl::teeStringBegin
  read_sdc $sdc_file
  set messages [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages line]} {
    utl::error FLW 1 "$sdc_file: $line"
  }
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use
}

# Every endpoint must be timed, every register clocked, and no loop or
# unclocked path may hide.
proc check_constraints {} {
  global build
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set messages [string trim [utl::teeStringEnd]]
  if {$messages ne ""} {
    set channel [open $build/reports/check_setup.txt w]
    puts $channel $messages
    close $channel
    utl::error FLW 2 "check_setup found problems, see $build/reports/check_setup.txt"
  }
}

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Each macro must be placed and fixed, inside the core, on the
# manufacturing grid, and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [macro_instances] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 3 "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      utl::error FLW 4 "macro $name lies outside the core"
    }
    if {$x0 % $grid || $y0 % $grid} {
      utl::error FLW 5 "macro $name is off the manufacturing grid"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        utl::error FLW 6 "macros $name and $other overlap"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
}

# Every supply pin of every instance must sit on a supply net.
proc check_supply {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          utl::warn FLW 7 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
      }
    }
  }
  if {$open} {
    utl::error FLW 8 "$open supply pins are not connected"
  }
}

# The index of the row in ROWS (sorted by y, all of one height) that holds
# the point, or -1. SLOTS maps each row slot above BASE to its rows.
proc holding_row {x y rows_name slots_name base pitch} {
  upvar $rows_name rows $slots_name slots
  if {$y < $base} {
    return -1
  }
  set slot [expr {($y - $base) / $pitch}]
  if {![info exists slots($slot)]} {
    return -1
  }
  foreach index $slots($slot) {
    lassign [lindex $rows $index] x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $index
    }
  }
  return -1
}

# Cells that repair puts over a block or into a channel without rows move
# straight up or down into a row that spans their x, ahead of
# legalization. The legalizer alone takes the nearest site in any
# direction, often in an edge column far from the cell's nets. Each cell
# takes the nearest row whose 10 um stretch at its x stays within
# row_fill_limit of cell area: all taken to the nearest row, the port
# buffers of the lane's pins under the macros filled the rows along the
# macro tops to a local density of 0.739 (run L4). Where no row has room,
# the nearest one serves.
proc move_into_rows {} {
  global row_fill_limit
  set block [ord::get_db_block]
  set bin [expr {10 * [$block getDbUnitsPerMicron]}]

  # rows sorted by y, and the rows of each row slot
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows [lsort -integer -index 1 $rows]
  set base [lindex $rows 0 1]
  set pitch [expr {[lindex $rows 0 3] - $base}]
  array set slot_rows {}
  set index 0
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    lappend slot_rows([expr {($y0 - $base) / $pitch}]) $index
    for {set x $x0} {$x < $x1} {set x $x_end} {
      set x_end [expr {min($x1, ($x / $bin + 1) * $bin)}]
      set key $index,[expr {$x / $bin}]
      set free($key) [expr {[info exists free($key)] ? $free($key) : 0.0}]
      set free($key) [expr {$free($key) + double($x_end - $x) * ($y1 - $y0)}]
      set used($key) 0.0
    }
    incr index
  }

  # cell area already in each stretch, and the cells to move
  set movers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x_mid [expr {$x + [$master getWidth] / 2}]
    set y_mid [expr {$y + [$master getHeight] / 2}]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set index [holding_row $x_mid $y_mid rows slot_rows $base $pitch]
    if {$index >= 0} {
      set key $index,[expr {$x_mid / $bin}]
      if {[info exists used($key)]} {
        set used($key) [expr {$used($key) + $area}]
      }
    } elseif {[$inst getPlacementStatus] in {PLACED UNPLACED}} {
      lappend movers [list $inst $x $x_mid $y_mid $area]
    }
  }

  set moved 0
  set crowded 0
  foreach mover $movers {
    lassign $mover inst x x_mid y_mid area
    set candidates {}
    set index 0
    foreach row $rows {
      lassign $row x0 y0 x1 y1
      if {$x_mid >= $x0 && $x_mid <= $x1} {
        lappend candidates [list [expr {min(abs($y_mid - $y0), abs($y_mid - $y1))}] $index]
      }
      incr index
    }
    if {![llength $candidates]} {
      continue
    }
    set candidates [lsort -real -index 0 $candidates]
    set best [lindex $candidates 0 1]
    set found 0
    foreach candidate $candidates {
      set key [lindex $candidate 1],[expr {$x_mid / $bin}]
      if {[info exists free($key)] && $used($key) + $area <= $row_fill_limit * $free($key)} {
        set best [lindex $candidate 1]
        set found 1
        break
      }
    }
    if {!$found} {
      incr crowded
    }
    set key $best,[expr {$x_mid / $bin}]
    if {[info exists used($key)]} {
      set used($key) [expr {$used($key) + $area}]
    }
    $inst setLocation $x [lindex $rows $best 1]
    incr moved
  }
  utl::info FLW 9 "$moved cells moved into rows, $crowded of them into the nearest row for want of room"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc report_stage {stage} {
  global build
  set file $build/reports/$stage.rpt
  set cells 0
  set area 0.0
  set vt_count [dict create L 0 R 0 SL 0]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr vt_count $vt
    }
  }
  set channel [open $file w]
  puts $channel "stage          $stage"
  puts $channel "cells          $cells"
  puts $channel [format "cell_area_um2  %.1f" $area]
  dict for {vt count} $vt_count {
    puts $channel [format "cells_%-8s %d" ${vt}VT $count]
  }
  close $channel
  # Port paths and register paths are judged apart.
  group_path -name in2reg  -from [all_inputs] -to [all_registers]
  group_path -name reg2out -from [all_registers] -to [all_outputs]
  group_path -name reg2reg -from [all_registers] -to [all_registers]
  report_checks -path_delay max -group_path_count 1 -format end -digits 1 >> $file
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} \
    -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_design_area >> $file
}
