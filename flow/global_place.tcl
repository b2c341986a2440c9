# ============================================================================
# global_place.tcl
# Global placement and scan chains stitched by location
# ============================================================================

source flow/open.tcl
open_stage 4_scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left $place_padding -pad_right $place_padding
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The flops of each clock are cut into vertical slices of equal count, one
# chain a slice, so that no chain mixes clocks. Each chain snakes up the left
# half of its slice and down the right half in bands of rows, so that it
# starts and ends near the pin edge.
set band [expr {round($scan_band * $dbu)}]

# A flop whose scan input is already taken ends a block's chain and stays
# where the scan stage put it.
proc scan_flops_of {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  return [lsort -integer -index 1 $flops]
}

set chains_of {}
foreach clock $scan_clocks {
  dict incr chains_of $clock
}

set chain $scan_first
set stitched 0
dict for {clock count} $chains_of {
  set flops [scan_flops_of $clock]
  set total [llength $flops]
  for {set slice_index 0} {$slice_index < $count} {incr slice_index} {
    set slice [lrange $flops [expr {$slice_index * $total / $count}] \
                             [expr {($slice_index + 1) * $total / $count - 1}]]
    set half  [expr {[llength $slice] / 2}]
    set keyed {}
    foreach flop $slice {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      if {[llength $keyed] < $half} {
        lappend keyed [list $inst 0 $row [expr {$row % 2 ? -$x : $x}]]
      } else {
        lappend keyed [list $inst 1 [expr {-$row}] [expr {$row % 2 ? $x : -$x}]]
      }
    }
    foreach index {3 2 1} {
      set keyed [lsort -integer -index $index $keyed]
    }
    set order [lmap item $keyed {lindex $item 0}]

    # The snake closes on itself, so it is cut where it passes nearest to the
    # scan input pin, and both of its ends lie near the test pins.
    set pin_box [[$block findBTerm "$scan_in_port\[$chain\]"] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest 0
    set best -1
    set index 0
    foreach inst $order {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    set order [concat [lrange $order $nearest end] [lrange $order 0 $nearest-1]]

    # A chain that ended on a synchronizer's first stage would let its
    # metastable value reach the tester, so such a flop moves up one place.
    if {[string match $sync_first_stage [[lindex $order end] getName]]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    set source_net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $source_net
      set source_net [[$inst findITerm QN] getNet]
    }

    # The scan output buffer that synthesis left on a tie cell now takes the
    # chain's last flop.
    set port_net [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 30 "$scan_out_port\[$chain\] is not driven by a buffer"
    }
    set input [[$driver getInst] findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $source_net
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
      odb::dbNet_destroy $old_net
    }
    utl::info FLW 31 "chain $chain on $clock: [llength $order] flops from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    incr stitched [llength $order]
    incr chain
  }
}

set open_inputs 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open_inputs
  }
}
if {$open_inputs} {
  utl::error FLW 32 "$open_inputs scan flops are on no chain, $stitched stitched"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_constraints
check_macros
check_supply

report_stage 5_global_place
save_stage 5_global_place.odb
