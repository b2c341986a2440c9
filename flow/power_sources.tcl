# ============================================================================
# power_sources.tcl
# Sign-off supply feed points on the top's M9 straps
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/platform.tcl
source flow/config/$level.tcl

read_db $build/3_pdn.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The chip's upper grid crosses the block every feed_pitch um. Each M9
# strap of a rail takes a feed point where such a line crosses it, so a
# denser M9 grid gets more points along the same lines, never more lines.
set layer [[ord::get_db_tech] findLayer $supply_pin_layer]
set pitch [expr {round($feed_pitch * $dbu)}]
set offset [expr {round([dict get $m9_strap offset] * $dbu)}]
set core [$block getCoreArea]

set text "# ============================================================================\n"
append text "# $design.power.toml\n"
append text "# Supply feed points, written by flow/power_sources.tcl\n"
append text "# ============================================================================\n\n"
append text "\[power\]\n"

foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      for {set y [expr {[$core yMin] + $offset}]} {$y <= [$box yMax]} {incr y $pitch} {
        if {$y >= [$box yMin]} {
          lappend points [format {["%s", %.3f, %.3f]} $supply_pin_layer \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
      }
    }
  }
  if {![llength $points]} {
    utl::error FLW 95 "no $supply_pin_layer strap of $net_name"
  }
  append text "sources.$net_name = \[\n  [join [lsort -dictionary $points] ",\n  "],\n\]\n"
  utl::info FLW 96 "$net_name: [llength $points] feed points"
}

set channel [open signoff/$design.power.toml w]
puts -nonewline $channel $text
close $channel
