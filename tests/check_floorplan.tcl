# ============================================================================
# check_floorplan.tcl
# Placed lane held to its floorplan and scan targets
# ============================================================================

source tests/check_common.tcl

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_w  [expr {$core_x1 - $core_x0}]
set core_h  [expr {$core_y1 - $core_y0}]
set die_h   [um [$die dy]]

set aspect [expr {$core_w / $core_h}]
result aspect [expr {abs($aspect - $core_aspect) <= 0.05 * $core_aspect}] \
  [format "%.3f for %.3f" $aspect $core_aspect]

set macros {}
set cell_area 0.0
set macro_area 0.0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set util [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]
result utilization [expr {$util >= $core_util - 0.02 && $util <= $density_limit}] \
  [format "%.3f placed, from %.2f at the floorplan, at most %.2f" $util $core_util $density_limit]

lassign [densest_bin] densest densest_bin
result local_density [expr {$densest <= $density_limit}] \
  [format "%.3f in the densest 10 um bin (%s), at most %.2f" $densest $densest_bin $density_limit]

# ----------------------------------------------------------------------------
# Macro row, orientation and channels
# ----------------------------------------------------------------------------

set sram_count 0
set row_y {}
set boxes {}
set orient_ok 1
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $sram_master} {
    incr sram_count
  }
  set box [$inst getBBox]
  lappend row_y [um [$box yMin]]
  lappend boxes [list [um [$box xMin]] [um [$box xMax]] [$inst getOrient] [$inst getName]]
}
set boxes [lsort -real -index 0 $boxes]
result macro_count [expr {$sram_count == [llength $macros] && $sram_count > 0}] \
  "$sram_count $sram_master of [llength $macros] macros"

set pitch_m4 [um [[$tech findLayer M4] getPitch]]
set flush [expr {[lindex [lsort -real $row_y] end] - $core_y0 < $pitch_m4}]
result macro_row [expr {[llength [lsort -unique -real $row_y]] == 1 && $flush}] \
  "bottom edges at [lsort -unique -real $row_y], core from $core_y0"

# A macro's pins are on its west edge in R0 and on its east edge in MY. The
# clear space in front of them must be at least a channel wide, and no
# other macro may face the same gap.
set edges [concat [list [list $core_x0 $core_x0 - core]] $boxes [list [list $core_x1 $core_x1 - core]]]
set channel_ok 1
set channel_text {}
for {set i 1} {$i <= [llength $boxes]} {incr i} {
  lassign [lindex $edges $i] x0 x1 orient name
  if {$orient eq "R0"} {
    set neighbour [lindex $edges $i-1]
    set gap [expr {$x0 - [lindex $neighbour 1]}]
    set shared [expr {[lindex $neighbour 2] eq "MY"}]
  } elseif {$orient eq "MY"} {
    set neighbour [lindex $edges $i+1]
    set gap [expr {[lindex $neighbour 0] - $x1}]
    set shared [expr {[lindex $neighbour 2] eq "R0"}]
  } else {
    set orient_ok 0
    continue
  }
  if {$gap < $channel_width - 1e-6 || $shared} {
    set channel_ok 0
  }
  lappend channel_text [format "%.2f" $gap]
}
result macro_orientation $orient_ok "pin edges turned to channels (R0 or MY)"
result channels $channel_ok "clear widths $channel_text, at least $channel_width, none shared"

# Rows keep the halo clear around every macro.
set halo_ok 1
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    set margin [expr {round($macro_halo * $dbu) - 1}]
    if {[$row_box xMin] < [$box xMax] + $margin && [$box xMin] - $margin < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $margin && [$box yMin] - $margin < [$row_box yMax]} {
      set halo_ok 0
    }
  }
}
result keep_out $halo_ok "no row within $macro_halo um of a macro"

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
result channel_blockages [expr {$soft == $sram_count}] "$soft soft blockages for $sram_count channels"

# ----------------------------------------------------------------------------
# M6 band and layers
# ----------------------------------------------------------------------------

set band_top 0.0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $band_layer && [$box xMin] <= [$die xMin] &&
      [$box xMax] >= [$die xMax] && [$box yMin] <= [$die yMin]} {
    set band_top [expr {max($band_top, [um [$box yMax]])}]
  }
}
set band_want [expr {$die_h * $band_fraction}]
result band [expr {abs($band_top - $band_want) < 0.5}] \
  [format "%s obstruction to %.2f um, a third of the height is %.2f" $band_layer $band_top $band_want]

set straps_in_band {}
set top_layer_ok 1
set max_level [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {[$wire isVia] || $layer eq "NULL"} {
        continue
      }
      if {[$layer getRoutingLevel] > $max_level} {
        set top_layer_ok 0
      }
      if {[$layer getName] eq $band_layer && [um [$wire yMin]] < $band_top} {
        lappend straps_in_band [expr {([um [$wire yMin]] + [um [$wire yMax]]) / 2}]
      }
    }
  }
}
# Each row of the band keeps one VDD and one VSS strap within 3 um of it.
set rows_ok [expr {[llength $straps_in_band] == 2 * [llength $band_strap_rows]}]
foreach row $band_strap_rows {
  set near 0
  foreach y $straps_in_band {
    if {abs($y - $row) <= 3.0} {
      incr near
    }
  }
  if {$near != 2} {
    set rows_ok 0
  }
}
result band_straps $rows_ok [format "%d %s supply straps in the band at %s um, two for each row of %s" \
  [llength $straps_in_band] $band_layer [join [lmap y [lsort -real $straps_in_band] {format %.2f $y}] " "] \
  [join $band_strap_rows " "]]
result routing_layers [expr {$top_layer_ok && [lindex $signal_layers 1] eq "M6"}] \
  "signals [join $signal_layers -], supply at most [lindex $signal_layers 1]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_ok 1
set centre_ok 1
set supply_ok 1
set pin_count 0
set die_w [um [$die dx]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $supply_pin_layer} {
          set supply_ok 0
        }
        continue
      }
      incr pin_count
      if {$layer ne $pin_layer || [$box yMin] != [$die yMin]} {
        set pin_ok 0
      }
      set centred 0
      foreach pattern $centre_pins {
        if {[string match $pattern $name]} {
          set centred 1
        }
      }
      if {$centred && abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $die_w / 2) > 0.05 * $die_w} {
        set centre_ok 0
      }
    }
  }
}
result pin_edge $pin_ok "$pin_count signal pins on $pin_layer at the $pin_edge edge"
result centre_pins $centre_ok "clock and configuration pins within 5% of the centre"
result supply_pins $supply_ok "supply pins on $supply_pin_layer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Every flop but an asynchronous-reset one is a scan flop, and the chains
# pass each scan flop exactly once.
set scan {}
set plain 0
set synchronizers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set scan [$inst getName] $inst
  } elseif {[string match DFFASR* $master]} {
    incr synchronizers
  } elseif {[string match DFF* $master]} {
    incr plain
  }
}
result scan_flops [expr {$plain == 0 && [dict size $scan] > 0}] \
  "[dict size $scan] scan flops, $plain plain flops, $synchronizers reset synchronizer flops"

# The next scan flop on a net, through any buffers that repair put there.
proc next_scan_flop {net scan} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $scan [$inst getName]]} {
        return $inst
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

# Flops stay on the main Vt, and SLVT keeps within its share of the cells.
set slvt 0
set cells 0
set flop_vt_ok 1
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] || [string match TAPCELL* $master]} {
    continue
  }
  incr cells
  if {$vt eq "SL"} {
    incr slvt
  }
  if {[regexp {^(S?DFF|SDF|DHL|DLL|ICG)} $master] && $vt ne $vt_main} {
    set flop_vt_ok 0
  }
}
set slvt_share [expr {double($slvt) / $cells}]
result flop_vt $flop_vt_ok "every flop, latch and clock gate on ${vt_main}VT"
result slvt_share [expr {$slvt_share <= $slvt_limit}] \
  [format "%.1f%% of %d cells, at most %.0f%%" [expr {100 * $slvt_share}] $cells [expr {100 * $slvt_limit}]]

set visited {}
set chain_text {}
set chain_ok 1
set scan_chains [llength $scan_clocks]
for {set chain $scan_first} {$chain < $scan_first + $scan_chains} {incr chain} {
  set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
  set net [$bterm getNet]
  set length 0
  while {1} {
    set next [next_scan_flop $net $scan]
    if {$next eq ""} {
      break
    }
    if {[dict exists $visited [$next getName]]} {
      set chain_ok 0
      break
    }
    dict set visited [$next getName] $chain
    incr length
    set net [[$next findITerm QN] getNet]
  }
  lappend chain_text $length
  if {$length == 0} {
    set chain_ok 0
  }
}
result scan_chains [expr {$chain_ok && [dict size $visited] == [dict size $scan]}] \
  "$scan_chains chains of [join $chain_text {, }] flops, [dict size $visited] of [dict size $scan] stitched"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "$passed passed, $failed failed, $missed listed misses"
if {$failed} {
  exit 1
}
