# ============================================================================
# slvt_share.tcl
# Share of SLVT standard cells on one level
# ============================================================================

set level   $::env(SLVT_LEVEL)
set release $::env(SLVT_RELEASE)
set fault   $::env(SLVT_FAULT)
set limit   0.32
set target  0.20

read_db $::env(SLVT_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]

# Bad input: every logic cell that has an SLVT twin is swapped to it, in
# memory only.
if {$fault eq "slvt"} {
  foreach inst [$block getInsts] {
    if {[regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} {
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin ne "NULL" && [[$inst getMaster] getType] eq "CORE"} {
        $inst swapMaster $twin
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# Macros, taps, fill and decap are left out. Every other cell must carry
# one of the kit's three Vt suffixes.
set cells 0
set counts [dict create L 0 R 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL} ||
      [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    lappend unknown [$master getName]
    continue
  }
  incr cells
  dict incr counts $vt
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $unknown] || $cells == 0} {
  puts "FAIL slvt_share $level $release: $cells cells, [llength $unknown] of no known Vt ([lindex [lsort -unique $unknown] 0])"
  exit 1
}
set share [expr {double([dict get $counts SL]) / $cells}]
set figures [format "%.1f%% SLVT, %d of %d cells (LVT %d, RVT %d), at most %.0f%%" \
  [expr {100 * $share}] [dict get $counts SL] $cells [dict get $counts L] [dict get $counts R] \
  [expr {100 * $limit}]]

# The 20% target leaves room for B0's changed cells, so B0 is held to the
# limit alone.
if {$release eq "A0"} {
  append figures [format "; A0 target %.0f%% %s" [expr {100 * $target}] [expr {$share <= $target ? "met" : "missed"}]]
}
if {$share > $limit} {
  puts "FAIL slvt_share $level $release: $figures"
  exit 1
}
puts "PASS slvt_share $level $release: $figures"
