# ============================================================================
# block_views.tcl
# Hard block timing views once clock trees exist
# ============================================================================

# From the clock tree on, a hard block is timed by views written from one of
# its own databases with a built tree, so that its clock latency is in every
# arc. They take the place of the placed views of the earlier stages.
if {[info exists block_clocked_views]} {
  set block_view_dir [file join [file dirname $build] $hard_blocks $block_clocked_views]
  set block_libs [dict create]
  foreach corner {slow fast} {
    dict set block_libs $corner $block_view_dir/${hard_blocks}_$corner.lib
  }
}
