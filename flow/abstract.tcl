# ============================================================================
# abstract.tcl
# Lane abstract: LEF and a timing view a corner
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/platform.tcl
source flow/config/$level.tcl
set_thread_count $threads

# The placed lane gives the views that the top is placed with. Views from a
# stage with a built tree carry the lane's clock latency in every arc, and
# those of the final lane are timed on its extracted parasitics.
if {[info exists ::env(ABSTRACT_SOURCE)]} {
  set source $::env(ABSTRACT_SOURCE)
} else {
  set source 7_place
}
if {[info exists ::env(ABSTRACT_DIR)]} {
  set views $::env(ABSTRACT_DIR)
} else {
  set views $build/abstract
}
set tree_built [expr {[scan $source %d] >= 8}]
file mkdir $views

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# One corner a session: with both loaded, the fast view would get the slow
# clock-to-output and hide hold misses at the top.
if {[info exists ::env(ABSTRACT_CORNER)]} {
  set corner $::env(ABSTRACT_CORNER)
  suppress_message STA 1212
  foreach lib [cell_libs $corner $vt_all] {
    read_liberty $lib
  }
  read_liberty $sram_lib
  read_db $build/$source.odb
  source $platform_dir/setRC.tcl

  # Before the tree the view must carry the ideal clock that the top is
  # placed with. The model would otherwise take the unbuffered gated nets
  # as clock latency and subtract it from every output arc, so in this
  # session only the gated sinks join the port's net and that net gets no
  # wire.
  if {!$tree_built} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm clk] getNet]
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $clock_net
        }
      }
    }
    set_wire_rc -clock -resistance 0.0 -capacitance 0.0
  } else {
    set_wire_rc -clock -layer $clock_wire_layer
  }

  # The view takes the clock alone: a driving cell on the clock port would
  # be counted into every arc, and the top applies its own derates,
  # uncertainty and port environment.
  create_clock -name clk -period $synth_period [get_ports clk]
  if {$tree_built} {
    set_propagated_clock [get_clocks clk]
  }

  # The kit's extraction rules hold one RC set, so the typical view reads
  # the slow corner's SPEF.
  if {$source eq "12_final"} {
    set spef_corner [expr {$corner eq "typical" ? "slow" : $corner}]
    read_spef $build/final/${design}_$spef_corner.spef
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${design}_$corner -cell_name $design \
    $views/${design}_$corner.lib

  # The lane's insertion, from its clock pin to the mean of its registers,
  # which the top's tree balances against.
  if {$tree_built} {
    source /opt/signoff/sdc.tcl
    set channel [open $views/${design}_${corner}_clock.txt w]
    puts $channel [format "register_mean  %.1f" [mean_clock_arrival clk]]
    close $channel
  }
  exit
}

# ----------------------------------------------------------------------------
# Layout view
# ----------------------------------------------------------------------------

read_db $build/$source.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The band's top is read from its obstruction before that is dropped.
set band_top 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $band_layer} {
    set band_top [expr {max($band_top, [$box yMax])}]
  }
}
if {!$band_top} {
  utl::error FLW 50 "no $band_layer band in the lane"
}

set lef $views/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

# Every used layer is blocked over the whole lane, except the band, which
# the top routes on M6 over the macro row. The writer ends each obstruction
# at the last row with cells in it, which differs between the placed and the
# filled lane, so every obstruction is widened to the outline, and the views
# of all stages carry the same obstructions.
set channel [open $lef]
set text [read $channel]
close $channel
set band_um [format "%.3f" [expr {double($band_top) / $dbu}]]
set width_um  [format "%.3f" [expr {double([[$block getDieArea] xMax]) / $dbu}]]
set height_um [format "%.3f" [expr {double([[$block getDieArea] yMax]) / $dbu}]]
set obs   [string first "\n  OBS" $text]
set head  [string range $text 0 $obs-1]
set tail  [string range $text $obs end]
set widened [regsub -all {RECT\s+0\s+0\s+\S+\s+\S+\s+;} $tail "RECT  0 0 $width_um $height_um ;" tail]
if {$widened != [regexp -all {RECT} $tail]} {
  utl::error FLW 130 "$lef has obstructions that do not start at the lane's origin"
}
set pattern "(LAYER $band_layer ;\\s*RECT\\s+\\S+\\s+)(\\S+)(\\s)"
if {$obs < 0 || ![regsub $pattern $tail "\\1$band_um\\3" tail]} {
  utl::error FLW 51 "no $band_layer obstruction in $lef"
}
set text $head$tail
set channel [open $lef w]
puts -nonewline $channel $text
close $channel
