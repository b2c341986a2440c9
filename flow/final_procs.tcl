# ============================================================================
# final_procs.tcl
# Database and hand-off files of a final layout
# ============================================================================

# Saves the database and writes the DEF, the netlist, the SDC and one SPEF
# a corner, for the A0 final stage and for each B0 round. Returns the
# number of instances renamed.
proc write_final_files {} {
  global build design platform_dir
  set block [ord::get_db_block]

  # An instance named exactly like a net makes that net's SPEF nodes read
  # as pins of the instance, and read_spef then drops the net's parasitics.
  # Such instances take a suffix before any file is written.
  set renamed 0
  foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
      $inst rename [$inst getName]_buffer
      incr renamed
    }
  }
  utl::info FLW 92 "$renamed instances renamed apart from their nets"

  # Everything that needs the routing as the router left it is written
  # ahead of extraction, which drops the router's patches.
  save_stage 12_final.odb
  write_def $build/12_final.def

  # The netlist leaves out taps and fill, which have no timing view.
  set physical_only {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}
        && [$master getName] ni $physical_only} {
      lappend physical_only [$master getName]
    }
  }
  file mkdir $build/final
  write_verilog -remove_cells $physical_only $build/final/$design.v
  write_sdc -no_timestamp $build/final/$design.sdc

  # The kit's extraction rules hold one RC set, so the slow and fast SPEF
  # carry the same values and differ only in the corner that reads them.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  foreach corner {slow fast} {
    write_spef $build/final/${design}_$corner.spef
    read_spef -corner $corner $build/final/${design}_$corner.spef
  }
  return $renamed
}
