# ============================================================================
# picture.tcl
# Placed layout written as DEF for the picture
# ============================================================================

set build $::env(BUILD_DIR)
read_db $build/7_place.odb
write_def $build/picture.def
