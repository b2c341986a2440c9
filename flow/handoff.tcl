# ============================================================================
# handoff.tcl
# Hand-off LEF, Liberty and SDC of a final database
# ============================================================================

set ::clock_tree_built 1
set routed_stage 1
source flow/open.tcl
source flow/block_views.tcl

if {[info exists ::env(HANDOFF_THREADS)]} {
  set_thread_count $::env(HANDOFF_THREADS)
}

# BUILD_DIR holds the database and its final/ files, which for B0's lane is
# the round's own folder.
set source  [expr {[info exists ::env(HANDOFF_SOURCE)] ? $::env(HANDOFF_SOURCE) : "12_final"}]
set release [expr {[info exists ::env(HANDOFF_RELEASE)] ? $::env(HANDOFF_RELEASE) : "A0"}]
set views   [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build/handoff/$release"}]
if {$release ni {A0 B0}} {
  utl::error FLW 240 "unknown release $release"
}
set database $build/$source.odb
if {![file exists $database]} {
  utl::error FLW 241 "$database does not exist"
}
file mkdir $views

# lane views of the same release
if {[info exists ::env(HANDOFF_BLOCK_VIEWS)]} {
  set block_view_dir $::env(HANDOFF_BLOCK_VIEWS)
  foreach corner {slow fast} {
    dict set block_libs $corner $block_view_dir/${hard_blocks}_$corner.lib
  }
}

proc spef_file {corner} {
  global build design
  set file $build/final/${design}_$corner.spef
  if {![file exists $file]} {
    utl::error FLW 242 "$file does not exist"
  }
  return $file
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The level's SDC for one mode and release, read as sign-off reads it: on
# the extracted wires with the tree propagated, so that every port budget
# is written against the register that its at_mean_arrival chose.
if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
  if {$mode ni {func shift}} {
    utl::error FLW 243 "unknown mode $mode"
  }
  set ::env(MODE) $mode
  set ::env(RELEASE) $release

  read_timing_views
  read_db $database
  foreach corner {slow fast} {
    read_spef -corner $corner [spef_file $corner]
  }
  read_constraints

  write_sdc -no_timestamp $views/${design}_$mode.sdc
  exit
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# One corner a session: with several loaded, the fast view would get the
# slow clock-to-output and hide hold misses at the chip level.
if {[info exists ::env(HANDOFF_CORNER)]} {
  set corner $::env(HANDOFF_CORNER)
  if {![dict exists $corner_tags $corner]} {
    utl::error FLW 244 "unknown corner $corner"
  }

  suppress_message STA 1212
  foreach lib [cell_libs $corner $vt_all] {
    read_liberty $lib
  }
  read_liberty $sram_lib
  if {[info exists hard_blocks]} {
    set block_lib $block_view_dir/${hard_blocks}_$corner.lib
    if {![file exists $block_lib]} {
      utl::error FLW 245 "$block_lib does not exist"
    }
    read_liberty $block_lib
  }
  read_db $database
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer

  # The view takes the clocks alone, without driving cell, derates or
  # uncertainty, which the chip applies itself. Each clock takes the
  # synthesis period, since the arcs do not depend on it: the lane's slow
  # view of run L8 came out the same at 1111 and 1069.5 ps.
  set clocks {}
  foreach port {clk hclk} {
    if {[llength [get_ports -quiet $port]]} {
      create_clock -name $port -period $synth_period [get_ports $port]
      lappend clocks $port
    }
  }
  set_propagated_clock [all_clocks]

  # The kit's extraction rules hold one RC set, so the typical view reads
  # the slow corner's SPEF.
  read_spef [spef_file [expr {$corner eq "typical" ? "slow" : $corner}]]
  write_timing_model -library_name ${design}_$corner -cell_name $design \
    $views/${design}_$corner.lib

  # clock insertion, in the format that the top's tree reads
  source /opt/signoff/sdc.tcl
  set channel [open $views/${design}_${corner}_clock.txt w]
  foreach clock $clocks {
    puts $channel [format "%-5s register_mean  %.1f" $clock [mean_clock_arrival $clock]]
  }
  close $channel
  exit
}

# ----------------------------------------------------------------------------
# Layout view
# ----------------------------------------------------------------------------

# The lane's abstract keeps the top's M6 band open, which abstract.tcl
# writes from any of the lane's databases.
if {[info exists band_layer]} {
  set ::env(ABSTRACT_SOURCE) $source
  set ::env(ABSTRACT_DIR) $views
  unset -nocomplain ::env(ABSTRACT_CORNER)
  source flow/abstract.tcl
  exit
}

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lef   $views/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

# The writer ends each obstruction at the last row with cells in it, so
# every obstruction is widened to the die, which the chip must keep clear
# on every layer that the block uses.
set die [$block getDieArea]
set die_rect {}
foreach value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lappend die_rect [format %.3f [expr {double($value) / $dbu}]]
}
set channel [open $lef]
set text [read $channel]
close $channel
set obs [string first "\n  OBS" $text]
if {$obs < 0} {
  utl::error FLW 246 "no obstructions in $lef"
}
set head [string range $text 0 $obs-1]
set tail [string range $text $obs end]
set widened [regsub -all {RECT\s+[^;]+;} $tail "RECT  $die_rect ;" tail]
set layers  [regexp -all {LAYER\s+\S+\s+;} $tail]
if {$widened != $layers} {
  utl::error FLW 247 "$lef has $widened obstruction rectangles on $layers layers"
}
set channel [open $lef w]
puts -nonewline $channel $head$tail
close $channel
utl::info FLW 248 "$lef: [llength [$block getBTerms]] pins, obstructions on $layers layers"
