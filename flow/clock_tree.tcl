# ============================================================================
# clock_tree.tcl
# Clock tree, memory and block clocks, setup repair
# ============================================================================

source flow/open.tcl
source flow/block_views.tcl
open_stage 7_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The platform estimates clock wires on a thin layer at 51 ohm/um, while
# the tree is routed on M5 at 19.
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Late arrival of a rising clock edge at a pin, in ps, of one corner or of
# the latest. The worst slack brings the arrivals up to date first.
proc pin_arrival {pin {corner ""}} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set latest 0.0
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {$corner eq "" || [lindex [$path tag] 1] eq $corner} {
      set latest [expr {max($latest, [sta::time_sta_ui [$path arrival]])}]
    }
  }
  $paths finish
  return $latest
}

# Latency of a rising edge at a pin at one corner, midway between the early
# and the late arrival, so that the derates of both sides cancel.
proc pin_latency {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc mean_latency {iterms corner} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [pin_latency [sta_pin $iterm] $corner]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc tree_buffers {} {
  global clock_root_buffer clock_buffers
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni [concat $clock_root_buffer $clock_buffers]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend buffers $inst
    }
  }
  return $buffers
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder would give memories and blocks a macro tree of their own,
# clocked far ahead of the registers. Their clock pins leave the net for the
# build and rejoin the tree afterwards.
set memory_pins {}
set block_pins  {}
foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macro_instances]] {
  set master [[$inst getMaster] getName]
  if {[info exists sram_master] && $master eq $sram_master} {
    set iterm [$inst findITerm $sram_clock_pin]
    lappend memory_pins $iterm
    $iterm disconnect
  }
  if {[info exists hard_blocks] && $master in $hard_blocks} {
    set iterm [$inst findITerm $block_clock_pin]
    lappend block_pins $iterm
    $iterm disconnect
  }
}
if {[info exists sram_master] && ![llength $memory_pins]} {
  utl::error FLW 70 "no $sram_master clock pin found"
}
if {[info exists hard_blocks] && ![llength $block_pins]} {
  utl::error FLW 72 "no clock pin of $hard_blocks found"
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# A level with hardened blocks builds a placed trunk to their columns first.
set tap_nets {}
if {[llength $block_pins]} {
  source flow/clock_trunk.tcl
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The builder moves each clock gate to the middle of its registers. A level
# that keeps its gates beside their enable logic holds them fixed for the
# build and frees them again afterwards.
set held_gates {}
if {[info exists clock_gates_stay] && $clock_gates_stay} {
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held_gates $inst
    }
  }
}

# Below a trunk the builder works from the taps, the gated nets and the
# other clocks' pins. It would otherwise rebuild the trunk, and its own
# latency balancing, misled by the long unbuffered spine wires, put 40 delay
# buffers in front of every branch.
if {[llength $tap_nets]} {
  set clock_nets $tap_nets
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      if {$name ne $clock_port} {
        lappend clock_nets [[[$block findBTerm $name] getNet] getName]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -apply_ndr none -clk_nets [join $clock_nets " "]
} else {
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -apply_ndr none
}
foreach inst $held_gates {
  $inst setPlacementStatus PLACED
}
repair_clock_nets
detailed_placement -max_displacement $max_displacement

# Port budgets and every later check follow the built tree.
set ::clock_tree_built 1
if {[info exists parasitics_before_constraints] && $parasitics_before_constraints} {
  estimate_clock_wires
}
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set record [open $build/reports/clock_tree.txt w]

# ----------------------------------------------------------------------------
# Memory clocks
# ----------------------------------------------------------------------------

if {[llength $memory_pins]} {
  # Each memory gets a buffer of its own on the tree net whose arrival, with
  # that buffer, comes closest to the lead over the registers' mean. The tree
  # builder ignores latencies set on pins, so the lead is made in the netlist.
  set register_mean [mean_clock_arrival clk slow]
  set target [expr {$register_mean - $sram_clock_lead}]

  # A tap is a load pin of the tree ahead of any clock gate, since the memory
  # clocks must never be gated. Its own arrival stands for the net's there,
  # which the driver's does not on a long net.
  set tree [tree_buffers]
  set taps {}
  set nets [list [[$block findBTerm $clock_port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set load [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      lappend taps [list [$net getName] [pin_arrival $load] {*}[pin_point $iterm]]
      if {$inst in $tree} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }

  # The tap within reach of the memory pin whose arrival, with the stage to
  # the pin, comes closest to the target.
  proc best_tap {pin_x pin_y stage_delay} {
    global taps target memory_tap_reach dbu
    set best ""
    set best_cost 0
    foreach tap $taps {
      lassign $tap net arrival x y
      set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      set cost [expr {abs($arrival + $stage_delay - $target)}]
      if {$distance <= $memory_tap_reach && ($best eq "" || $cost < $best_cost)} {
        set best $tap
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      utl::error FLW 71 "no clock tap within $memory_tap_reach um of a memory pin"
    }
    return $best
  }

  proc tap_location {tap} {
    global dbu
    lassign $tap net arrival x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  # The buffer sits at its tap. Its stage is first estimated, then measured on
  # the memory itself.
  proc move_memory_buffer {buffer from to} {
    global dbu
    set buffer_input [sta::find_pin [[$buffer getInst] getName]/A]
    disconnect_pin [sta::find_net [lindex $from 0]] $buffer_input
    connect_pin [sta::find_net [lindex $to 0]] $buffer_input
    lassign [tap_location $to] x y
    [$buffer getInst] setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    estimate_parasitics -placement
  }

  set index 0
  foreach pin $memory_pins {
    lassign [pin_point $pin] pin_x pin_y
    set memory [[$pin getInst] getName]
    set memory_pin [sta::find_pin $memory/$sram_clock_pin]
    set tap [best_tap $pin_x $pin_y $memory_stage_delay]
    connect_pin [sta::find_net [lindex $tap 0]] $memory_pin
    estimate_parasitics -placement
    insert_buffer -buffer_cell $memory_clock_buffer -net [lindex $tap 0] -load_pins $memory_pin \
      -location [tap_location $tap] -buffer_name memory_clock_buffer_$index -net_name memory_clock_$index
    set buffer [[$pin getNet] getFirstOutput]
    estimate_parasitics -placement

    set reached [pin_arrival $memory_pin]
    set lead [expr {$register_mean - $reached}]
    set attempts 1

    # The buffer moves to the tap that the last measured stage points to,
    # until the lead is within the tolerance, the taps repeat or the
    # attempts run out, and it ends on the best tap measured.
    set best [list $tap $reached]
    set tried [list $tap]
    while {abs($lead - $sram_clock_lead) > $memory_lead_tolerance && $attempts < $memory_attempts} {
      set next [best_tap $pin_x $pin_y [expr {$reached - [lindex $tap 1]}]]
      if {$next in $tried} {
        break
      }
      lappend tried $next
      move_memory_buffer $buffer $tap $next
      set tap $next
      set reached [pin_arrival $memory_pin]
      set lead [expr {$register_mean - $reached}]
      incr attempts
      if {abs($lead - $sram_clock_lead) < abs($register_mean - [lindex $best 1] - $sram_clock_lead)} {
        set best [list $tap $reached]
      }
    }
    if {[lindex $best 0] ne $tap} {
      move_memory_buffer $buffer $tap [lindex $best 0]
      set tap [lindex $best 0]
      set reached [pin_arrival $memory_pin]
      set lead [expr {$register_mean - $reached}]
    }
    puts $record [format "memory_clock  %-40s tap %.1f ps  pin %.1f ps  lead %.1f ps  attempts %d" \
      $memory [lindex $tap 1] $reached $lead $attempts]
    incr index
  }
  detailed_placement -max_displacement $max_displacement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Block clocks
# ----------------------------------------------------------------------------

if {[llength $block_pins]} {
  source flow/clock_blocks.tcl
}

# ----------------------------------------------------------------------------
# Tree record
# ----------------------------------------------------------------------------

# Spread of the registers' clock arrivals, clock gates and macros aside
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[[[ord::get_db] findMaster $master] isBlock] || [string match ICG* $master]} {
    continue
  }
  lappend arrivals [pin_arrival $pin]
}
set arrivals [lsort -real $arrivals]
puts $record [format "tree_buffers         %d" [llength [tree_buffers]]]
puts $record [format "registers            %d" [llength $arrivals]]
puts $record [format "register_arrival     %.1f to %.1f ps at slow" [lindex $arrivals 0] [lindex $arrivals end]]
foreach corner {slow fast} {
  puts $record [format "register_mean_%-6s %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
close $record
report_clock_skew -digits 1 >> $build/reports/clock_tree.txt
report_clock_latency -digits 1 >> $build/reports/clock_tree.txt

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# A level whose settings turn rebuffering off is repaired by sizing, Vt
# swaps and cloning alone.
set repair_options {}
if {[info exists setup_rebuffer] && !$setup_rebuffer} {
  lappend repair_options -skip_buffering
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose {*}$repair_options
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_constraints
check_macros
check_supply

report_stage 8_cts
save_stage 8_cts.odb
