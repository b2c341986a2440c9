# ============================================================================
# b0_eco.tcl
# B0 timing ECO round on a final database
# ============================================================================

# A round takes two sessions, as the A0 ECO does. This one repairs the
# final database at 935 MHz, places the changed cells, routes the changed
# nets globally, removes their wires and saves b0_patch.odb in the round's
# folder. flow/b0_eco_route.tcl routes them in a fresh session, fills and
# writes the round's database and hand-off files.

set ::clock_tree_built 1
set routed_stage 1
set ::env(RELEASE) B0
source flow/open.tcl
source flow/eco_procs.tcl

# A level with hard blocks times them by their own B0 round's views.
if {[info exists b0_block_libs]} {
  set block_libs $b0_block_libs
}

# The round starts from the A0 final database or from an earlier round's,
# and writes only into its own folder.
set start [file normalize [expr {[info exists ::env(B0_START)] ? $::env(B0_START) : "$build/12_final.odb"}]]
set frozen [file normalize $build/12_final.odb]
set b0_dir [file normalize [expr {[info exists ::env(B0_DIR)] ? $::env(B0_DIR) : "$build/../${design}_b0"}]]
if {[file dirname $start] eq $b0_dir || $b0_dir eq [file normalize $build]} {
  utl::error FLW 200 "the round's folder $b0_dir holds its start or the A0 database"
}
set build $b0_dir
file mkdir $build/reports

# The start's own SPEF gives the timing before repair, because extraction
# here would drop the router's patches from the wires that stay.
set start_spef [file dirname $start]/final/${design}_slow.spef
if {![file exists $start_spef] || [file mtime $start_spef] < [file mtime $start]} {
  utl::error FLW 202 "$start_spef is missing or older than $start"
}
open_routed $start $start_spef

set block [ord::get_db_block]
set b0_threads [expr {[info exists ::env(B0_THREADS)] ? $::env(B0_THREADS) : 4}]
set_thread_count $b0_threads
set_wire_rc -clock -layer $clock_wire_layer

if {![grt::have_routes]} {
  utl::error FLW 201 "$start holds no global routes"
}

# ----------------------------------------------------------------------------
# Timing before repair
# ----------------------------------------------------------------------------

proc b0_summary {file} {
  set summary [timing_summary $file]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    dict set summary tns_$corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  }
  return $summary
}
set before [b0_summary $build/reports/b0_before.rpt]

# ----------------------------------------------------------------------------
# Snapshots
# ----------------------------------------------------------------------------

# Master, place and orientation of every netlist cell, taps and fill aside
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      continue
    }
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# The ECO limits count against the frozen A0 database, over every round.
set round_start [cell_places $block]
if {$start eq $frozen} {
  set reference $round_start
} else {
  set frozen_db [odb::dbDatabase_create]
  odb::read_db $frozen_db $frozen
  set reference [cell_places [[$frozen_db getChip] getBlock]]
  odb::dbDatabase_destroy $frozen_db
}
set budget [expr {int(0.03 * [dict size $reference])}]

set connections [net_connections]
set ports [port_connections]

# ----------------------------------------------------------------------------
# Held objects
# ----------------------------------------------------------------------------

# Port nets stay as they are, as in the A0 ECO.
set held_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [is_signal $net] && ![$net isDoNotTouch]} {
    lappend held_nets $net
  }
}

# The clock tree is frozen in B0 but for buffer sizes, and the tree needs
# no resize at 935 MHz, so its nets and drivers are held.
proc clock_drivers {block} {
  set drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        }
      }
    }
  }
  return [lsort -unique $drivers]
}
set clock_count [llength [clock_drivers $block]]

set held_insts {}
foreach inst [clock_drivers $block] {
  if {![$inst isDoNotTouch]} {
    lappend held_insts $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    lappend held_nets $net
  }
}

# The cells on the port nets keep their size, so that the pins keep the
# loads and drives that the top was timed with.
set port_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [is_signal $net]} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isDoNotTouch] && ![[$inst getMaster] isBlock] && $inst ni $port_cells} {
        lappend port_cells $inst
      }
    }
  }
}

# A cell that an earlier round moved keeps its place and size, so that its
# moves cannot add up past the limit.
set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $reference $name] && [dict exists $round_start $name] && ![$inst isDoNotTouch]
      && [lrange [dict get $reference $name] 1 3] ne [lrange [dict get $round_start $name] 1 3]} {
    lappend moved_cells $inst
  }
}

set held [concat $held_nets $held_insts $port_cells $moved_cells]
foreach object $held {
  $object setDoNotTouch 1
}
utl::info FLW 203 [format "%d nets, %d clock drivers, %d port cells and %d moved cells held" \
  [llength $held_nets] [llength $held_insts] [llength $port_cells] [llength $moved_cells]]

# Fill comes out, so that resized and new cells find room near their places.
remove_fillers

set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
if {[info exists layer_adjustments]} {
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Repair estimates the wires of the nets that it changes, and the routed
# result falls well short of that: the A0 ECO kept 9 of the 20 ps that it
# had estimated, and the first B0 round, which aimed at 35 ps, reached
# 15.5 ps on register paths. The repair therefore aims 35 ps past the B0
# period.
set b0_setup_margin 35.0

repair_timing -setup -setup_margin $b0_setup_margin -repair_tns 100 \
  -sequence sizeup,vt_swap,swap -skip_buffer_removal -verbose

# Buffering comes only when sizing left a setup miss, and the instance
# budget below bounds it.
set sized_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set buffered 0
if {$sized_slack < 0.0} {
  utl::warn FLW 204 [format "setup %.1f ps after sizing, buffering" $sized_slack]
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 \
    -sequence sizeup,vt_swap,swap,buffer -skip_buffer_removal -verbose
  set buffered 1
}

# ----------------------------------------------------------------------------
# Placement of resized cells
# ----------------------------------------------------------------------------

# The cells of the round that are new, or that are resized, against its start
proc round_cells {kind} {
  global block round_start
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      continue
    }
    set known [dict exists $round_start $name]
    if {$kind eq "new" && !$known} {
      lappend cells $inst
    } elseif {$kind eq "resized" && $known
              && [lindex [dict get $round_start $name] 0] ne [[$inst getMaster] getName]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Every placed cell but CELLS is locked while the legalizer runs within
# BOUNDS. Returns the legalizer's log if it failed, or else nothing.
proc legalize {cells bounds} {
  global block
  set movable [dict create]
  foreach inst $cells {
    dict set movable [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  utl::teeStringBegin
  set failed [catch {detailed_placement -max_displacement $bounds} message]
  set log [utl::teeStringEnd]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [expr {$failed ? "$log\n$message" : ""}]
}

proc restore_place {inst place} {
  lassign $place master x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
}

# Cells that buffering added are placed first, with the usual bounds,
# around the resized cells held where they stand.
move_into_rows
set log [legalize [round_cells new] $max_displacement]
if {$log ne ""} {
  utl::error FLW 214 "legalization of the new cells failed: $log"
}

# Resized cells move within bounds that keep any move within 5 um, measured
# as |dx| + |dy|. One that finds no site goes back to its size at the
# round's start, in SLVT, which has the same footprint, and stays in place.
# The legalizer then runs again with every other resized cell back at its
# start place, since a failed pass keeps its moves and the bounds would add
# up. In a trial, 44 input buffers that repair had sized up in the crowded
# rows at the pin edge went back so, in four passes. This comes ahead of
# hold repair, which would otherwise pad paths for sizes that are then
# taken back: in that trial, hold buffers so added on port paths left the
# flow's setup 7.5 ps short.
set b0_displacement {4 1}
set b0_move_limit 5.0

proc resized_movable {kept} {
  set cells {}
  foreach inst [round_cells resized] {
    if {![dict exists $kept [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

set kept [dict create]
set resized_cells [resized_movable $kept]
set restored 0
for {set pass 0} {1} {incr pass} {
  foreach inst $resized_cells {
    restore_place $inst [dict get $round_start [$inst getName]]
  }
  set log [legalize $resized_cells $b0_displacement]
  if {$log eq ""} {
    break
  }
  set count 0
  foreach {match name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)} $log] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [dict exists $round_start $name]} {
      set place [dict get $round_start $name]
      set master [lindex $place 0]
      regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} fast
      if {[[ord::get_db] findMaster $fast] ne "NULL"} {
        set master $fast
      }
      $inst swapMaster [[ord::get_db] findMaster $master]
      restore_place $inst $place
      dict set kept $name 1
      incr count
    }
  }
  if {!$count || $pass == 5} {
    utl::error FLW 212 "legalization of the resized cells failed: $log"
  }
  incr restored $count
  set resized_cells [resized_movable $kept]
  utl::warn FLW 213 "$count resized cells found no site within the bounds and keep their size in SLVT"
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers, which
# the flow puts 8.2 ps later at FF than sign-off does (201.1 against
# 192.9 ps), so sign-off reads hold at the port inputs that much worse. A
# round repaired to 8 ps kept 7.0 ps in the flow and missed by 1.3 ps at
# sign-off on tone_data[68], so hold is repaired to 12 ps. Hold repair may
# not spend the setup margin. A level's settings may name its own margin.
if {![info exists b0_hold_margin]} {
  set b0_hold_margin 12.0
}
set placed_cells [round_cells new]
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $b0_hold_margin -setup_margin $b0_setup_margin -verbose
set_dont_use $hold_delay_cells

foreach object $held {
  $object setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Placement of hold cells
# ----------------------------------------------------------------------------

set hold_cells {}
foreach inst [round_cells new] {
  if {$inst ni $placed_cells} {
    lappend hold_cells $inst
  }
}
move_into_rows
set log [legalize $hold_cells $max_displacement]
if {$log ne ""} {
  utl::error FLW 215 "legalization of the hold cells failed: $log"
}

utl::teeStringBegin
check_placement -verbose
set violations [string trim [utl::teeStringEnd]]
if {$violations ne ""} {
  utl::error FLW 205 "placement is not legal after the ECO: $violations"
}
global_connect

# ----------------------------------------------------------------------------
# ECO limits
# ----------------------------------------------------------------------------

# Changes against the A0 database, and the cells of this round whose nets
# need new wires
set dbu [$block getDbUnitsPerMicron]
set now [cell_places $block]
set added 0
set resized 0
set moved 0
set changed 0
set largest_move 0.0
dict for {name place} $now {
  lassign $place master x y orient
  if {![dict exists $reference $name]} {
    incr added
    incr changed
    continue
  }
  lassign [dict get $reference $name] old_master old_x old_y old_orient
  set touched 0
  if {$master ne $old_master} {
    incr resized
    set touched 1
  }
  if {$x != $old_x || $y != $old_y || $orient ne $old_orient} {
    incr moved
    set touched 1
    set distance [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]
    set largest_move [expr {max($largest_move, $distance)}]
  }
  incr changed $touched
}
set removed 0
foreach name [dict keys $reference] {
  if {![dict exists $now $name]} {
    incr removed
  }
}
incr changed $removed

set round_changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $now $name]} {
    continue
  }
  if {![dict exists $round_start $name] || [dict get $round_start $name] ne [dict get $now $name]} {
    lappend round_changes $inst
  }
}

utl::info FLW 206 [format "%d of %d instances changed against A0 (budget %d), largest move %.2f um" \
  $changed [dict size $reference] $budget $largest_move]
if {$changed > $budget} {
  utl::error FLW 207 "$changed instances changed or added against A0, over the budget of $budget"
}
if {$largest_move > $b0_move_limit} {
  utl::error FLW 208 [format "an instance moved %.2f um from its A0 place, over %.1f um" $largest_move $b0_move_limit]
}

# No clock driver may be added.
set clock_now [llength [clock_drivers $block]]
if {$clock_now != $clock_count} {
  utl::error FLW 209 "the clock nets have $clock_now drivers, $clock_count before the round"
}

# ----------------------------------------------------------------------------
# Rerouting
# ----------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $build/reports/b0_congestion.rpt \
  -allow_congestion -verbose

# Every net whose pins changed or moved loses its wire here, so that the
# detailed router keeps only untouched wires.
set reroute [dict create]
foreach net [$block getNets] {
  if {[is_signal $net] && (![dict exists $connections [$net getName]]
      || [dict get $connections [$net getName]] ne [net_pins $net])} {
    dict set reroute [$net getName] 1
  }
}
foreach inst $round_changes {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [is_signal $net]} {
      dict set reroute [$net getName] 1
    }
  }
}
set destroyed 0
foreach name [dict keys $reroute] {
  incr destroyed [destroy_wire [$block findNet $name]]
}
set to_route [open_nets]
utl::info FLW 210 "[dict size $reroute] nets changed, $destroyed wires removed, $to_route nets to route"

# Every port keeps its net.
set lost_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || ![dict exists $ports $name] || [dict get $ports $name] ne [$net getName]} {
    lappend lost_ports $name
  }
}
if {[llength $lost_ports]} {
  utl::error FLW 211 "ports lost their nets: [join $lost_ports]"
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

# A round after the first carries the earlier rounds' lines forward.
set history {}
set earlier [file dirname $start]/reports/b0_rounds.txt
if {$start ne $frozen && [file exists $earlier]} {
  set channel [open $earlier]
  set history [lrange [split [string trim [read $channel]] \n] 1 end]
  close $channel
}

set figures [dict create \
  round         [expr {[llength $history] + 1}] \
  start         $start \
  before        $before \
  added         $added \
  removed       $removed \
  resized       $resized \
  moved         $moved \
  largest_move  $largest_move \
  changed       $changed \
  budget        $budget \
  buffered      $buffered \
  restored      $restored \
  nets_changed  [dict size $reroute] \
  nets_routed   $to_route \
  history       $history]
set channel [open $build/reports/b0_patch.dict w]
puts $channel $figures
close $channel

check_macros
check_supply
file delete -force $build/b0_full.odb $build/b0_full_markers.odb
save_stage b0_patch.odb
