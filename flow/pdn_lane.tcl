# ============================================================================
# pdn_lane.tcl
# Lane supply grid: rails, M5 and M6 straps, macro taps
# ============================================================================

source flow/open.tcl
open_stage 2_floorplan.odb
set block [ord::get_db_block]

# The band keeps a few pairs of M6 straps (see Band straps below), so the
# grid is built without the band's obstruction, which is laid back after.
set tech [ord::get_db_tech]
set band_obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $band_layer} {
    lappend band_obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
if {[llength $band_obstructions] != 1} {
  utl::error FLW 90 "[llength $band_obstructions] obstructions on $band_layer, one band expected"
}
set band_top_dbu [lindex $band_obstructions 0 3]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M6 straps stop at the band's obstruction, so the supply pins lie over
# the logic strip only.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
dict with m5_strap {
  add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
dict with m6_strap {
  add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The M5 straps cross the macros' M4 rails and take them in.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# ----------------------------------------------------------------------------
# Band straps
# ----------------------------------------------------------------------------

# The band keeps a few pairs of M6 straps, so that the cells and memories
# under it are fed from above within a few um and not only along the M5
# straps from the logic strip. Every other M6 strap, via and pin in the
# band is taken out again, and the obstruction is laid back.

pdngen

# For each kept row, the VDD and the VSS strap nearest to it stay, with
# the vias under them; every other shape of the band layer whose centre
# lies in the band goes.
set m6_layer [$tech findLayer $band_layer]
set dbu [$block getDbUnitsPerMicron]
set kept_rows {}
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6_layer && ([$box yMin] + [$box yMax]) / 2 < $band_top_dbu} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
  foreach row $band_strap_rows {
    set best ""
    foreach strap $straps {
      set distance [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2.0 - $row * $dbu)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $strap
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 93 "no $net_name strap on $band_layer in the band"
    }
    lappend kept_rows $best
  }
}
proc in_kept_row {y_low y_high} {
  global kept_rows
  foreach row $kept_rows {
    lassign $row low high
    if {$y_low >= $low && $y_high <= $high} {
      return 1
    }
  }
  return 0
}
proc on_band_layer {box} {
  global m6_layer
  if {[$box isVia]} {
    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
    return [expr {[$via getTopLayer] eq $m6_layer}]
  }
  return [expr {[$box getTechLayer] eq $m6_layer}]
}
set removed 0
set kept 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![on_band_layer $box] || ([$box yMin] + [$box yMax]) / 2 >= $band_top_dbu} {
        continue
      }
      if {[in_kept_row [$box yMin] [$box yMax]]} {
        incr kept
      } else {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}

# The supply pins are laid again, one on each M6 strap that remains.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6_layer} {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m6_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
      }
    }
  }
}
if {$kept == 0} {
  utl::error FLW 91 "no band strap kept"
}
utl::info FLW 92 "band: $kept shapes of the kept straps, $removed other shapes removed"
odb::dbObstruction_create $block $m6_layer {*}[lindex $band_obstructions 0]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supply
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 3_pdn.odb
