# ============================================================================
# check_outline.tcl
# Lane outline and starting utilization at the floorplan
# ============================================================================

source tests/check_common.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set width  [um [$core dx]]
set height [um [$core dy]]
set aspect [expr {$width / $height}]
result aspect [expr {abs($aspect - $core_aspect) <= 0.05 * $core_aspect}] \
  [format "%.3f for %.3f" $aspect $core_aspect]

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------

# Synthesized cells and macros over the core, taps aside. A database from a
# later stage carries scan flops, buffers and fill, so it reads higher and
# fails.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {$area / ($width * $height)}]
result utilization [expr {abs($utilization - $core_util) <= 0.01}] \
  [format "%.3f of the core for %.2f" $utilization $core_util]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failed} {
  puts [format "FAIL check_outline: %d of %d items failed, aspect %.3f, utilization %.3f" \
    $failed [expr {$passed + $failed}] $aspect $utilization]
  exit 1
}
puts [format "PASS check_outline: aspect %.3f, utilization %.3f" $aspect $utilization]
