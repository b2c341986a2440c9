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

proc open_stage {checkpoint} {
  global build signal_layers clock_layers
  read_timing_views
  read_db $build/$checkpoint
  read_constraints
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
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

# Cells that repair puts over a block or into a channel without rows move
# straight up or down into the nearest row that spans their x, ahead of
# legalization. The legalizer alone takes the nearest site in any
# direction, often in an edge column far from the cell's nets.
proc move_into_rows {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ni {PLACED UNPLACED}} {
      continue
    }
    lassign [$inst getLocation] x y
    set x_mid [expr {$x + [$master getWidth] / 2}]
    set y_mid [expr {$y + [$master getHeight] / 2}]
    set best ""
    foreach row $rows {
      lassign $row x0 y0 x1 y1
      if {$x_mid < $x0 || $x_mid > $x1} {
        continue
      }
      if {$y_mid >= $y0 && $y_mid <= $y1} {
        set best ""
        break
      }
      set distance [expr {min(abs($y_mid - $y0), abs($y_mid - $y1))}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $y0]
      }
    }
    if {$best ne ""} {
      $inst setLocation $x [lindex $best 1]
      incr moved
    }
  }
  utl::info FLW 9 "$moved cells moved into rows"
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
