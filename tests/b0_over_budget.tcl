# ============================================================================
# b0_over_budget.tcl
# Plants an A0 level with more changes than a B0 round allows
# ============================================================================

# The A0 database is copied with 4% of its netlist cells swapped from RVT to
# SLVT, past the round's budget of 3%, so the round that starts from it must
# stop on its budget check.
source flow/platform.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_db $::env(A0_ODB)

set db    [ord::get_db]
set block [ord::get_db_block]

set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    lappend cells $inst
  }
}
set target [expr {int(0.04 * [llength $cells])}]

# swap by name order
set swapped 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master]} {
    continue
  }
  set twin [$db findMaster [string range $master 0 end-1]SL]
  if {$twin eq "NULL"} {
    continue
  }
  $inst swapMaster $twin
  incr swapped
  if {$swapped == $target} {
    break
  }
}
puts "planted $swapped of [llength $cells] cells swapped to SLVT"

file mkdir $::env(OUT)
write_db $::env(OUT)/12_final.odb
