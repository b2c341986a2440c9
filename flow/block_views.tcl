# ============================================================================
# block_views.tcl
# Hard block timing views once clock trees exist
# ============================================================================

# From the clock tree on, a hard block is timed by views written from one of
# its own databases with a built tree, so that its clock latency is in every
# arc. They take the place of the placed views of the earlier stages. The
# stages on the routed database (ECO and final) set routed_stage, and read
# the block's final views where the settings name them, since the clock
# latency of a routed and extracted block differs from its hold-repaired
# one, and sign-off reads the final views.
if {[info exists block_clocked_views]} {
  set block_view_folder $block_clocked_views
  if {[info exists routed_stage] && $routed_stage && [info exists block_routed_views]} {
    set block_view_folder $block_routed_views
  }
  set block_view_dir [file join [file dirname $build] $hard_blocks $block_view_folder]
  set block_libs [dict create]
  foreach corner {slow fast} {
    dict set block_libs $corner $block_view_dir/${hard_blocks}_$corner.lib
  }
}
