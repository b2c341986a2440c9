# ============================================================================
# picture.tcl
# Layout of a checkpoint written as DEF for the picture
# ============================================================================

set build $::env(BUILD_DIR)
if {[info exists ::env(PICTURE_STAGE)]} {
  read_db $build/$::env(PICTURE_STAGE).odb
  write_def $build/picture_$::env(PICTURE_STAGE).def
} else {
  read_db $build/7_place.odb
  write_def $build/picture.def
}
