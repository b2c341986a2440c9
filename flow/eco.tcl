# ============================================================================
# eco.tcl
# Timing ECO on the routed lane: repair, legalization and guides
# ============================================================================

# The ECO takes two sessions. This one repairs the routed database, places
# the changed cells, routes the changed nets globally, removes their wires
# and saves 11_eco_patch.odb. flow/eco_route.tcl then routes them in a
# session of its own: in run L4 the router, run in the session that had
# routed globally, left 127 markers that 64 iterations did not clear, and
# the same nets routed again in a new session ended clean.

set ::clock_tree_built 1
set routed_stage 1
source flow/open.tcl
source flow/block_views.tcl
source flow/eco_procs.tcl

# ----------------------------------------------------------------------------
# Timing before repair
# ----------------------------------------------------------------------------

# The routed stage's own SPEF gives the timing before repair. Extraction
# here would rewrite every wire that the router keeps and drop its patches
# (68,116 patch rectangles fell to 1,065 in a trial).
set start_spef $build/11_detail_route.spef
if {![file exists $start_spef] || [file mtime $start_spef] < [file mtime $build/11_detail_route.odb]} {
  utl::error FLW 114 "$start_spef is missing or older than 11_detail_route.odb"
}
open_routed $build/11_detail_route.odb $start_spef 1

set block [ord::get_db_block]
set_thread_count $route_threads
set_wire_rc -clock -layer $clock_wire_layer

if {![grt::have_routes]} {
  utl::error FLW 101 "11_detail_route.odb holds no global routes"
}
set before [timing_summary $build/reports/11_eco_before.rpt]

# The routing session reports the figures before and after together.
set channel [open $build/reports/11_eco_before.dict w]
puts $channel $before
close $channel

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set connections [net_connections]
set ports [port_connections]

# Repair leaves the port nets alone, because an earlier ECO on the routed
# lane lost the pin of a port net.
set port_nets [hold_port_nets]

# The incremental router follows every edit from here on.
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
if {[info exists layer_adjustments]} {
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------

# The buffer in front of a register clock pin slower than eco_clock_slew
# at the slow corner moves up one size in eco_clock_buffers, until the pin
# is fast enough or the size runs out; pins still slow after that get a
# leaf buffer below (far clock pins). This comes first, so that repair
# sees the final clock arrivals.
set clock_resized 0
for {set pass 0} {$pass < [llength $eco_clock_buffers]} {incr pass} {
  set drivers [dict create]
  foreach pin [register_clock_pins] {
    if {[get_property $pin slew_max] > $eco_clock_slew} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      foreach inst [get_cells -of_objects $driver] {
        dict set drivers [get_full_name $inst] $inst
      }
    }
  }
  set changed 0
  foreach name [lsort [dict keys $drivers]] {
    set inst [dict get $drivers $name]
    set master [get_property $inst ref_name]
    set index [lsearch -exact $eco_clock_buffers $master]
    if {$index < 0 || $index == [llength $eco_clock_buffers] - 1} {
      utl::warn FLW 103 "clock driver $name ($master) has no larger size"
      continue
    }
    replace_cell $inst [lindex $eco_clock_buffers [expr {$index + 1}]]
    incr clock_resized
    incr changed
  }
  if {!$changed} {
    break
  }
}
utl::info FLW 104 "$clock_resized clock buffer sizes changed"

# ----------------------------------------------------------------------------
# Port register balance
# ----------------------------------------------------------------------------

# The tree is balanced on placed estimates, and on the routed trunk of run
# T18 the tap arrivals moved by up to 45 ps from them, so that sign-off
# read the a-priori and LLR registers 65 to 74 ps ahead of the clock's
# register mean, against 5% of the period, and in run T19 six of the list
# dispatcher's registers 114 ps behind it. A clock gate whose port
# registers lie on average more than eco_port_balance ahead of the mean
# gets delay stages at its clock pin, as many as setup from its registers
# allows, and one that lies as far behind loses stages of its chain.
proc registers_below_gate {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend registers [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $registers
}

# A late group loses delay stages of the tree stage's chain in front of its
# clock gate, as many as setup into its registers allows. Each stage's
# loads move to its input net, and the stage and its output net go.
proc gate_delay_chain {gate} {
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *clock_delay* [[$driver getInst] getName]]} {
      break
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

# The delay stages to take from in front of a late gate: as many as its
# lateness asks, while setup into its registers allows.
proc pull_in_count {gate late} {
  global eco_clock_delay_step eco_setup_margin
  set chain [gate_delay_chain $gate]
  set data_pins {}
  foreach clock_pin [registers_below_gate $gate] {
    set inst [sta::sta_to_db_pin $clock_pin]
    foreach name {D SI} {
      set pin [sta::find_pin [[$inst getInst] getName]/$name]
      if {$pin ne "NULL"} {
        lappend data_pins $pin
      }
    }
  }
  set capture [find_timing_paths -to $data_pins -path_delay max -group_path_count 1]
  set room [expr {[llength $capture] ? [sta::time_sta_ui [[lindex $capture 0] slack]] - $eco_setup_margin : 0.0}]
  set count [expr {min(round($late / $eco_clock_delay_step), int(floor($room / ($eco_clock_delay_step * 1.1))), [llength $chain])}]
  set count [expr {max($count, 0)}]
  utl::info FLW 119 [format "%s: port registers %.1f ps late, setup room %.1f ps, %d of %d delay stages to remove" \
    [$gate getName] $late $room $count [llength $chain]]
  return $count
}

proc pull_in_gate {gate count} {
  foreach inst [lrange [gate_delay_chain $gate] 0 [expr {$count - 1}]] {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  return $count
}

# A port register can lie late within its group: run T20's sign-off read 21 port registers up to 89.3 ps after
# the mean, list dispatcher registers and scan retiming flops whose leaf
# buffers hang on a far upper buffer of their subtree. The clock buffer
# that drives such a register (with all its loads) is hung higher in the
# same subtree, as many levels as bring its latest load within
# eco_port_trim_target of the mean, while no load falls more than
# eco_port_trim ahead of it and setup into the loads allows. The climb
# stops below the subtree's clock gate and at a tap, repeater or trunk
# buffer, and a net takes at most eco_port_trim_net_loads hung buffers.
# Each saving is read on the tree as it stands, without the load that the
# hung buffers add to the higher net: in run T25 five leaf buffers hung on
# one ICGx1's output and twelve on the buffer below it made the list
# dispatcher's data registers 285 ps late at SS instead of earlier.
proc clock_climb_stop {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return 1
  }
  if {![string match BUF* $master]} {
    return 1
  }
  # The tree builder's own buffers carry the tap's net name, and only the
  # tap, repeater, trunk and lane feed buffers themselves stop the climb.
  return [regexp {^(clock_tap_[0-9]+_buffer|clock_trunk_|clock_repeater_|block_clock_buffer)} $name]
}

proc net_load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set port_clock_pins {}
if {[info exists eco_port_balance]} {
  set port_clock_pins [port_register_clock_pins $eco_port_skip]
  utl::info FLW 133 "[llength $port_clock_pins] port registers on clk"
}
# Every port register's latency is read before any edit, since an edited
# clock net loses its extracted parasitics.
set latency [dict create]
foreach iterm $port_clock_pins {
  set pin [sta::find_pin [[$iterm getInst] getName]/CLK]
  dict set latency [get_full_name $pin] [clock_latency $pin]
}
if {[llength $port_clock_pins]} {
  set register_mean [mean_clock_arrival clk slow]
}

# ----------------------------------------------------------------------------
# Far clock pins
# ----------------------------------------------------------------------------

# Clock pins still over eco_clock_slew after the resizing above lie far
# along their leaf net: in run T26 seven data registers of column
# 3's merge stage sat 51 to 54 um from their BUFx16f driver, under the tree
# stage's leaf threshold on placed wires, and read 73.3 ps at TT against
# sign-off's 60 ps. Such pins get a buffer of eco_clock_leaf_buffer at the
# centroid of each cluster within eco_clock_leaf_reach, hung on the same
# net. This follows the latency reads above, since an edited clock net
# loses its extracted parasitics, and comes before any database edit of
# the clock nets, after which insert_buffer needs estimated parasitics.
set clock_leaf_buffers 0
if {[info exists eco_clock_leaf_buffer]} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($eco_clock_leaf_reach * $dbu)}]
  set far [dict create]
  foreach pin [register_clock_pins] {
    if {[get_property $pin slew_max] > $eco_clock_slew} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend far [[$iterm getNet] getName] $iterm
    }
  }
  foreach net_name [lsort [dict keys $far]] {
    set left [dict get $far $net_name]
    while {[llength $left]} {
      lassign [[lindex $left 0] getAvgXY] found x0 y0
      set cluster {}
      set rest {}
      foreach iterm $left {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $x0) + abs($y - $y0) <= $reach} {
          lappend cluster $iterm
        } else {
          lappend rest $iterm
        }
      }
      set left $rest
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach iterm $cluster {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [sta_pin $iterm]
      }
      set x [expr {$sum_x / [llength $cluster] / $dbu}]
      set y [expr {$sum_y / [llength $cluster] / $dbu}]
      insert_buffer -buffer_cell $eco_clock_leaf_buffer -load_pins $pins -location [list $x $y] \
        -buffer_name eco_clock_leaf_$clock_leaf_buffers -net_name eco_clock_leaf_net_$clock_leaf_buffers
      utl::info FLW 249 [format "%d clock pins of net %s over %.1f ps: buffer eco_clock_leaf_%d at (%.1f, %.1f) um" \
        [llength $cluster] $net_name $eco_clock_slew $clock_leaf_buffers $x $y]
      incr clock_leaf_buffers
    }
  }
  utl::info FLW 250 "$clock_leaf_buffers clock leaf buffers at far clock pins"
}

# A gate whose port registers are late as a group loses delay stages in
# front of it, and that shift is decided first, so that the climb below
# reads each register's lateness after it. In run T26 the climb had hung
# two of the list dispatcher's slice 1 leaf buffers 46 to 48 ps higher
# before the group's two stages were taken, which left those registers
# about 46 ps early.
set pull_in [dict create]
if {[info exists eco_port_balance] && [llength $port_clock_pins]} {
  set gate_pins [dict create]
  foreach iterm $port_clock_pins {
    set gate [clock_gate_of $iterm]
    if {$gate ne "NULL"} {
      dict lappend gate_pins [$gate getName] [get_full_name [sta::find_pin [[$iterm getInst] getName]/CLK]]
    }
  }
  foreach name [lsort [dict keys $gate_pins]] {
    set sum 0.0
    foreach pin_name [dict get $gate_pins $name] {
      set sum [expr {$sum + [dict get $latency $pin_name]}]
    }
    set late [expr {$sum / [llength [dict get $gate_pins $name]] - $register_mean}]
    if {$late > $eco_port_balance} {
      dict set pull_in $name [pull_in_count [$block findInst $name] $late]
    }
  }
}

# The shift that a register's gate group takes, in ps (negative: earlier).
proc group_shift {iterm} {
  global pull_in eco_clock_delay_step
  set gate [clock_gate_of $iterm]
  if {$gate eq "NULL" || ![dict exists $pull_in [$gate getName]]} {
    return 0.0
  }
  return [expr {-[dict get $pull_in [$gate getName]] * $eco_clock_delay_step}]
}

set trim_moves 0
set trimmed [dict create]
set moves {}
set hung_loads [dict create]
if {[info exists eco_port_trim] && [llength $port_clock_pins]} {
  set units [dict create]
  foreach iterm $port_clock_pins {
    set pin [sta::find_pin [[$iterm getInst] getName]/CLK]
    set late [expr {[dict get $latency [get_full_name $pin]] - $register_mean + [group_shift $iterm]}]
    if {$late <= $eco_port_trim} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [clock_climb_stop [$driver getInst]]} {
      utl::warn FLW 134 [format "%s: %.1f ps late, and its clock driver can't be moved" [[$iterm getInst] getName] $late]
      continue
    }
    dict set units [[$driver getInst] getName] 1
  }
  foreach name [lsort [dict keys $units]] {
    set unit [$block findInst $name]
    set input [$unit findITerm A]
    set lates {}
    set clock_pins {}
    set data_pins {}
    set leaf 1
    foreach load [[[$unit findITerm Y] getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      # The tree builder's dummy loads go with their buffer.
      if {[string match clkload* [$inst getName]]} {
        continue
      }
      if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        set leaf 0
        break
      }
      set clock_pin [sta::find_pin [$inst getName]/[[$load getMTerm] getName]]
      lappend clock_pins $clock_pin
      lappend lates [expr {[clock_latency $clock_pin] - $register_mean + [group_shift $load]}]
      foreach data {D SI} {
        set pin [sta::find_pin [$inst getName]/$data]
        if {$pin ne "NULL"} {
          lappend data_pins $pin
        }
      }
    }
    if {!$leaf || ![llength $lates]} {
      utl::warn FLW 135 "$name drives more than registers and is not moved"
      continue
    }
    set capture [find_timing_paths -to $data_pins -path_delay max -group_path_count 1]
    set room [expr {[llength $capture] ? [sta::time_sta_ui [[lindex $capture 0] slack]] - $eco_setup_margin : 1e9}]

    # The levels above the unit: each net, and the arrival at its driver's
    # output. Hung on a higher net, the unit keeps its own input wire's delay.
    set first [[$input getNet] getFirstOutput]
    set base [clock_latency [sta::find_pin [[$first getInst] getName]/[[$first getMTerm] getName]]]
    set driver [$first getInst]
    set best_net NULL
    set best_saving 0.0
    set worst [tcl::mathfunc::max {*}$lates]
    set earliest [tcl::mathfunc::min {*}$lates]
    set levels 0
    while {![clock_climb_stop $driver]} {
      set net [[$driver findITerm A] getNet]
      set upper [$net getFirstOutput]
      if {$upper eq "NULL" || [clock_climb_stop [$upper getInst]]} {
        break
      }
      if {[dict exists $hung_loads [$net getName]]
          && [dict get $hung_loads [$net getName]] >= $eco_port_trim_net_loads} {
        break
      }
      set saving [expr {$base - [clock_latency [sta::find_pin [[$upper getInst] getName]/[[$upper getMTerm] getName]]]}]
      if {$earliest - $saving < -$eco_port_trim || $saving * 1.1 > $room} {
        break
      }
      set best_net $net
      set best_saving $saving
      incr levels
      if {$worst - $saving <= $eco_port_trim_target} {
        break
      }
      set driver [$upper getInst]
    }
    utl::info FLW 136 [format "%s: %d loads %.1f to %.1f ps late, setup room %.1f ps, hung %d levels higher, %.1f ps earlier" \
      $name [llength $lates] $earliest $worst $room $levels $best_saving]
    if {$best_net ne "NULL"} {
      dict incr hung_loads [$best_net getName]
      lappend moves [list $name [$best_net getName]]
      foreach clock_pin $clock_pins {
        dict set trimmed [get_full_name $clock_pin] [expr {-$best_saving}]
      }
    }
  }
}

# All moves are made once every one is decided. A buffer left without
# loads then goes, and so on upward.
set old_nets {}
foreach move $moves {
  lassign $move name net_name
  set input [[$block findInst $name] findITerm A]
  lappend old_nets [[$input getNet] getName]
  $input disconnect
  $input connect [$block findNet $net_name]
  incr trim_moves
}
foreach net_name $old_nets {
  set old_net [$block findNet $net_name]
  while {$old_net ne "NULL" && ![net_load_count $old_net]} {
    set driver [$old_net getFirstOutput]
    if {$driver eq "NULL" || [clock_climb_stop [$driver getInst]]} {
      break
    }
    set above [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $old_net
    set old_net $above
  }
}
utl::info FLW 137 "$trim_moves clock buffers of late port registers hung higher in their subtrees"

# Groups are then balanced by the mean of their port registers, counted
# with the trimmed registers' estimated gain.
set port_stages 0
if {[info exists eco_port_balance]} {
  set dbu [$block getDbUnitsPerMicron]

  set groups [dict create]
  foreach iterm $port_clock_pins {
    set gate [clock_gate_of $iterm]
    if {$gate ne "NULL"} {
      dict lappend groups [$gate getName] [sta::find_pin [[$iterm getInst] getName]/CLK]
    }
  }
  foreach name [lsort [dict keys $groups]] {
    set pins [dict get $groups $name]
    set sum 0.0
    foreach pin $pins {
      set name_pin [get_full_name $pin]
      set adjust [expr {[dict exists $trimmed $name_pin] ? [dict get $trimmed $name_pin] : 0.0}]
      set sum [expr {$sum + [dict get $latency $name_pin] + $adjust}]
    }
    set early [expr {$register_mean - $sum / [llength $pins]}]
    set gate [$block findInst $name]
    if {[dict exists $pull_in $name]} {
      incr port_stages -[pull_in_gate $gate [dict get $pull_in $name]]
      continue
    }
    if {$early <= $eco_port_balance} {
      continue
    }
    set launch [find_timing_paths -from [registers_below_gate $gate] -path_delay max -group_path_count 1]
    set room [expr {[llength $launch] ? [sta::time_sta_ui [[lindex $launch 0] slack]] - $eco_setup_margin : 0.0}]
    set count [expr {min(round($early / $eco_clock_delay_step), int(floor($room / ($eco_clock_delay_step * 1.1))))}]
    utl::info FLW 116 [format "%s: %d port registers %.1f ps ahead, setup room %.1f ps, %d stages" \
      $name [llength $pins] $early $room [expr {max($count, 0)}]]
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    for {set stage 0} {$stage < $count} {incr stage} {
      insert_buffer -buffer_cell $clock_delay_cell -load_pins [sta::find_pin $name/CLK] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_clock_delay -net_name eco_clock_delay_net
      incr port_stages
    }
  }
}
utl::info FLW 117 "$port_stages clock delay stages added at port register gates, net of those removed"


# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A tie cell's net is a constant to the timer, and repair skips it and the
# buffers behind it, while sign-off judges their slew. Column 0's merge
# stage, whose west inputs are tied low, kept 12 pins at up to 450 ps behind
# one such buffer tree (run T18). Where the settings ask for it, tie outputs
# that drive buffers or inverters are don't-care for this repair only.
set tie_pins {}
if {[info exists eco_tie_repair] && $eco_tie_repair} {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} {
          lappend tie_pins [list [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] \
            [string match TIEHI* $master]]
          break
        }
      }
    }
  }
  foreach entry $tie_pins {
    set_logic_dc [lindex $entry 0]
  }
  utl::info FLW 118 "[llength $tie_pins] tie outputs that drive buffers repaired as switching nets"
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
foreach entry $tie_pins {
  lassign $entry pin high
  if {$high} {
    set_logic_one $pin
  } else {
    set_logic_zero $pin
  }
}

# Sizing, Vt swaps and pin swaps only, and no buffer removal. On the routed
# lane, buffering stopped on the saved guides (RSZ-0074) and buffer removal
# crashed.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
  -sequence sizeup,vt_swap,swap -skip_buffer_removal -verbose

# Hold is repaired to its own margin, and may spend setup down to a margin
# of its own: held at the setup margin, which the routed lane no longer
# had on some hold endpoints, repair left 7 of them 2.8 ps short at
# sign-off (run L4).
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin -verbose
set_dont_use $hold_delay_cells

# Endpoints that hold repair leaves inside the margin get a delay cell
# each in front of the register pin, where setup allows it. insert_buffer
# crashes without a buffer and a net name.
set hold_cell [lindex $hold_delay_cells 0]
set hold_inserted [lindex [insert_delay_cells $hold_cell [expr {$eco_hold_margin - 0.05}] 3 eco_hold] 0]
utl::info FLW 102 "$hold_inserted delay cells inserted at hold endpoints"
foreach net $port_nets {
  $net setDoNotTouch 0
}

# The port nets that repair leaves alone are still judged for slew: run
# T23's routed top kept two list stream inputs, routed from the west edge
# to their first buffer about 100 um south, at 353.2 and 327.5 ps against
# 320 ps through every later session. A port net with a load pin over the
# limit on the routed wires gets a buffer halfway along it.
set port_splits 0
if {[info exists eco_port_slew_buffer]} {
  set port_splits [split_slew_nets $eco_port_slew_buffer eco_port_slew ports]
  utl::info FLW 154 "$port_splits port nets split for slew"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Only new and resized cells may move: every other placed cell is locked
# while the legalizer runs.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

utl::teeStringBegin
check_placement -verbose
set violations [string trim [utl::teeStringEnd]]
if {$violations ne ""} {
  utl::error FLW 105 "placement is not legal after the ECO: $violations"
}
global_connect

# changed cells
set added 0
set resized 0
set moved 0
set largest_move 0.0
set changed_insts {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
    lappend changed_insts $inst
    continue
  }
  set changed 0
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
    set changed 1
  }
  lassign [dict get $places $name] x y orient
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
    incr moved
    set changed 1
    set distance [expr {double(abs($new_x - $x) + abs($new_y - $y)) / $dbu}]
    set largest_move [expr {max($largest_move, $distance)}]
  }
  if {$changed} {
    lappend changed_insts $inst
  }
}
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]

# ----------------------------------------------------------------------------
# Rerouting
# ----------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt \
  -allow_congestion -verbose

# The incremental router drops the wires of the nets that it reroutes. Any
# other net whose pins changed or moved loses its wire here, so that the
# detailed router keeps only untouched wires.
set reroute {}
foreach net [$block getNets] {
  if {[is_signal $net] && (![dict exists $connections [$net getName]]
      || [dict get $connections [$net getName]] ne [net_pins $net])} {
    dict set reroute [$net getName] 1
  }
}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [is_signal $net]} {
      dict set reroute [$net getName] 1
    }
  }
}

# After a router crash, eco_reroute_all sends every signal net back to the
# router along its guides, with the clock nets kept as routed. This costs a
# full detailed route.
if {[info exists eco_reroute_all] && $eco_reroute_all} {
  foreach net [$block getNets] {
    if {[is_signal $net] && [$net getSigType] ne "CLOCK"} {
      dict set reroute [$net getName] 1
    }
  }
}
set destroyed 0
foreach name [dict keys $reroute] {
  incr destroyed [destroy_wire [$block findNet $name]]
}
set to_route [open_nets]
utl::info FLW 106 "[dict size $reroute] nets changed, $destroyed wires removed, $to_route nets to route"

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

# Every port keeps its net.
set lost_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || ![dict exists $ports $name] || [dict get $ports $name] ne [$net getName]} {
    lappend lost_ports $name
  }
}

set record [open $build/reports/eco.txt w]
puts $record [format "%-22s %d" instances_added $added]
puts $record [format "%-22s %d" instances_removed $removed]
puts $record [format "%-22s %d" instances_resized $resized]
puts $record [format "%-22s %d" instances_moved $moved]
puts $record [format "%-22s %.2f" largest_move_um $largest_move]
puts $record [format "%-22s %d" hold_cells_inserted $hold_inserted]
puts $record [format "%-22s %d" port_slew_buffers $port_splits]
puts $record [format "%-22s %d" clock_buffers_resized $clock_resized]
puts $record [format "%-22s %d" clock_delay_stages $port_stages]
puts $record [format "%-22s %d" clock_leaf_buffers $clock_leaf_buffers]
puts $record [format "%-22s %d" nets_changed [dict size $reroute]]
puts $record [format "%-22s %d" nets_routed $to_route]
puts $record [format "%-22s %d" ports_lost [llength $lost_ports]]
close $record

if {[llength $lost_ports]} {
  utl::error FLW 112 "ports lost their nets: [join $lost_ports]"
}

check_macros
check_supply
save_stage 11_eco_patch.odb
