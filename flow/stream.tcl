# ============================================================================
# stream.tcl
# Final GDS merged from the DEF and cell layouts
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/platform.tcl
source flow/config/$level.tcl
source flow/block_views.tcl

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set lefs [concat [list $tech_lef] $cell_lefs [list $sram_lef]]
set layouts {}
foreach vt $vt_all {
  lappend layouts $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# A hard block comes from its own final GDS, placed by its LEF. BLOCK_DIR
# names the folder of another release of the block (the B0 lane for the
# top's B0 round), whose final/ holds its LEF.
if {[info exists hard_blocks]} {
  if {[info exists ::env(BLOCK_DIR)]} {
    lappend lefs $::env(BLOCK_DIR)/final/$hard_blocks.lef
    lappend layouts $::env(BLOCK_DIR)/12_final.gds
  } else {
    lappend lefs $block_view_dir/$hard_blocks.lef
    lappend layouts [file join [file dirname $build] $hard_blocks 12_final.gds]
  }
}

foreach file [concat $lefs $layouts [list $build/12_final.def]] {
  if {![file exists $file]} {
    error "stream.tcl: $file does not exist"
  }
}

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

# The kit's layer map reads its technology LEF by a path relative to the
# DEF, so every LEF is passed by its full path instead.
exec klayout -zz \
  -rd design=$design \
  -rd def_file=$build/12_final.def \
  -rd tech_file=$platform_dir/KLayout/asap7.lyt \
  -rd lef_files=[join [lmap file $lefs {file normalize $file}] " "] \
  -rd layout_files=[join [lmap file $layouts {file normalize $file}] " "] \
  -rd empty_cells=[join $empty_cells " "] \
  -rd out_file=$build/12_final.gds \
  -r flow/stream.py >@ stdout 2>@ stderr
