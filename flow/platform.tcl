# ============================================================================
# platform.tcl
# ASAP7 kit files, read in place
# ============================================================================

if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
} else {
  set flow_home /opt/orfs/flow
}
set platform_dir $flow_home/platforms/asap7

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set sram_lef $platform_dir/lef/fakeram_256x128.lef

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# Corner tags of the kit's file names: SS is 0.63 V 100 C, FF 0.77 V 0 C.
set corner_tags {slow SS typical TT fast FF}

proc cell_libs {corner vts} {
  global platform_dir corner_tags
  set tag [dict get $corner_tags $corner]
  set dir $platform_dir/lib/NLDM
  set libs {}
  foreach vt $vts {
    set vt ${vt}VT
    lappend libs $dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    lappend libs $dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      lappend libs $dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
  }
  return $libs
}

# The SRAM has a typical view only, used at every corner with its own derate.
set sram_lib $platform_dir/lib/NLDM/fakeram_256x128.lib
