# ============================================================================
# floorplan_lane.tcl
# Lane outline, macro row, channels, M6 band and pins
# ============================================================================

source flow/open.tcl

read_views
read_timing_views
read_verilog $build/1_synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
if {![llength $srams]} {
  utl::error FLW 10 "no $sram_master in the netlist"
}

set sram        [[lindex $srams 0] getMaster]
set sram_width  [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
set sram_area   [expr {[llength $srams] * $sram_width * $sram_height}]

# Core from the synthesized cells and the macros at the planned utilization,
# on multiples of the site, of row pairs and of the M4 and M5 pitches.
set core_area   [expr {($cell_area + $sram_area) / $core_util}]
set core_height [snap_up [expr {sqrt($core_area / $core_aspect)}] [lindex $outline_grid 1]]
set core_width  [snap_up [expr {$core_area / $core_height}] [lindex $outline_grid 0]]

# The margin keeps the edge rails inside the die, where the grid can reach them.
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width  [expr {$core_x1 + $core_margin}]
set die_height [expr {$core_y1 + $core_margin}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

# Macros in the order of the list word, label memories first.
set ordered {}
foreach pattern $sram_order {
  foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
    if {[string match $pattern [$inst getName]] && $inst ni $ordered} {
      lappend ordered $inst
    }
  }
}
if {[llength $ordered] != [llength $srams]} {
  utl::error FLW 11 "sram_order places [llength $ordered] of [llength $srams] macros"
}

# The left half faces its pins west (R0) and the right half east (MY), so
# each macro has its own channel and the two halves meet back to back.
# The halves stand two halos apart, and the rest of the row's width widens
# the channels. Logic left in a gap between the backs sits under the band,
# walled in by macros, and its nets can leave it only across them.
set count      [llength $ordered]
set left_count [expr {($count + 1) / 2}]
set grid_x     [lindex $outline_grid 0]
set spare      [expr {$core_width - $count * ($sram_width + $grid_x) - 2 * $macro_halo}]
set channel    [snap_down [expr {$spare / $count}] $grid_x]
if {$channel < $channel_width} {
  utl::error FLW 12 "the macro row leaves channels of $channel um, less than $channel_width"
}

# Macro origins sit on the site and M5 grid in x, and on the M4 tracks in y,
# so that every pin of a macro meets a track.
set sram_y    [snap_up $core_y0 [um [[$tech findLayer M4] getPitch]]]
set positions {}
set x $core_x0
for {set i 0} {$i < $left_count} {incr i} {
  set x [snap_up [expr {$x + $channel}] $grid_x]
  lappend positions [lindex $ordered $i] $x R0
  set x [expr {$x + $sram_width}]
}
set left_end    $x
set right_start [snap_up [expr {$x + 2 * $macro_halo}] $grid_x]
set row_gap     [expr {$right_start - $left_end}]
set x $right_start
for {set i $left_count} {$i < $count} {incr i} {
  lappend positions [lindex $ordered $i] $x MY
  set x [snap_up [expr {$x + $sram_width + $channel}] $grid_x]
}
if {$x - $channel > $core_x1 + 1e-6} {
  utl::error FLW 15 "the last channel of the macro row ends [expr {$x - $channel - $core_x1}] um beyond the core"
}

foreach {inst x orient} $positions {
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
check_macros

# Each channel runs from a macro's pin edge to the next macro or the core edge.
set edges [list $core_x0]
foreach x [lsort -real [lmap {inst x orient} $positions {set x}]] {
  lappend edges $x [expr {$x + $sram_width}]
}
lappend edges $core_x1
set channels {}
foreach {inst x orient} $positions {
  set index [lsearch -exact -real $edges $x]
  if {$orient eq "R0"} {
    lappend channels [lindex $edges $index-1] $x
  } else {
    lappend channels [lindex $edges $index+1] [lindex $edges $index+2]
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The channel below its mouth is kept free of logic in global placement and
# left to the buffers that repair puts at the macro pins.
set mouth [expr {$sram_y + $sram_height - $mouth_depth}]
foreach {x0 x1} $channels {
  create_blockage -region [list $x0 $core_y0 $x1 $mouth] -soft
}

# The sliver between the backs of the two halves takes no cells.
create_blockage -region [list $left_end $core_y0 $right_start [expr {$sram_y + $sram_height}]]

# Room for hold buffers: about five per macro input, inside one channel.
set sram_inputs 0
foreach mterm [$sram getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
    incr sram_inputs
  }
}
set hold_master [[ord::get_db] findMaster $hold_cell]
set hold_area   [expr {$sram_inputs * $hold_per_input * [um [$hold_master getWidth]] * [um [$hold_master getHeight]]}]
set channel_room [expr {($channel - 2 * $macro_halo) * ($sram_height - $macro_halo) * $density_limit}]
if {$hold_area > $channel_room} {
  utl::error FLW 13 "hold buffers need $hold_area um2 of a channel's $channel_room"
}

# ----------------------------------------------------------------------------
# M6 band
# ----------------------------------------------------------------------------

# The top routes its buses in this band over the macro row, so the lane puts
# no wire or strap there.
set band_top [expr {$die_height * $band_fraction}]
odb::dbObstruction_create $block [$tech findLayer $band_layer] \
  0 0 [dbu $die_width] [dbu $band_top]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins stand on the M5 tracks of the pin edge, clear of the M5 supply straps.
set layer     [$tech findLayer $pin_layer]
set pin_width [um [$layer getWidth]]
set clearance [expr {[um [$layer getSpacing]] + $pin_width}]
set tracks    {}
dict with m5_strap {
  foreach x [[$block findTrackGrid $layer] getGridX] {
    set x [um $x]
    set phase [expr {fmod($x - $core_x0 - $offset, $pitch)}]
    if {$phase > -$clearance && $phase < 2 * $width + $spacing + $clearance} {
      continue
    }
    if {$phase > $pitch - $clearance} {
      continue
    }
    lappend tracks $x
  }
}

proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach bterm [lsort -dictionary [lmap b [[ord::get_db_block] getBTerms] {$b getName}]] {
      if {[string match $pattern $bterm] && $bterm ni $found} {
        lappend found $bterm
      }
    }
  }
  return $found
}

# Clock and configuration pins take every other track at the centre.
set centre [ports_matching $centre_pins]
set middle 0
while {[lindex $tracks $middle] < $die_width / 2} {
  incr middle
}
set first [expr {$middle - [llength $centre]}]
set last  [expr {$middle + [llength $centre]}]
set pin_places {}
set index $first
foreach name $centre {
  lappend pin_places $name [lindex $tracks $index]
  incr index 2
}

# Each data bus is spread evenly over the rest of the edge in bit order, so
# the buses interleave and each bit lies over its own part of the macro row.
set data {}
foreach name [ports_matching *] {
  if {$name ni $centre} {
    regexp {^([^\[]+)(\[([0-9]+)\])?$} $name -> bus - bit
    dict lappend data $bus [list $name [expr {$bit eq "" ? 0 : $bit}]]
  }
}
set keyed {}
dict for {bus bits} $data {
  set bits  [lsort -integer -index 1 $bits]
  set total [llength $bits]
  set rank  0
  foreach bit $bits {
    lappend keyed [list [lindex $bit 0] [expr {($rank + 0.5) / $total}]]
    incr rank
  }
}
set keyed  [lsort -real -index 1 $keyed]
set spare  [concat [lrange $tracks 0 $first-2] [lrange $tracks $last+1 end]]
set step   [expr {double([llength $spare]) / [llength $keyed]}]
if {$step < 2.0} {
  utl::error FLW 14 "[llength $keyed] data pins need twice as many of the [llength $spare] free tracks"
}
set rank 0
foreach item $keyed {
  lappend pin_places [lindex $item 0] [lindex $spare [expr {int(($rank + 0.5) * $step)}]]
  incr rank
}

set pin_length [expr {4 * $pin_width}]
foreach {name x} $pin_places {
  place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list $pin_width $pin_length] -force_to_die_boundary -placed_status
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set channel_text {}
foreach {x0 x1} $channels {
  lappend channel_text [format "%.3f-%.3f" $x0 $x1]
}
set record [open $build/reports/floorplan.txt w]
puts $record [format "die_um               %.3f x %.3f" $die_width $die_height]
puts $record [format "core_um              %.3f x %.3f" $core_width $core_height]
puts $record [format "cell_area_um2        %.1f" $cell_area]
puts $record [format "macro_area_um2       %.1f" $sram_area]
puts $record [format "utilization          %.3f" [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]]
puts $record [format "macros               %d" $count]
puts $record [format "row_gap_um           %.3f" $row_gap]
puts $record [format "channel_width_um     %.3f" $channel]
puts $record "channels_um          $channel_text"
puts $record [format "mouth_um             %.3f" $mouth]
puts $record [format "band_um              0.000-%.3f on %s" $band_top $band_layer]
puts $record [format "hold_room_um2        %.1f needed %.1f" $channel_room $hold_area]
puts $record "pins                 [expr {[llength $pin_places] / 2}] on $pin_layer"
close $record

save_stage 2_floorplan.odb
