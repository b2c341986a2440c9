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

# The top's clock enters at the middle of the south edge, and its sinks lie
# along a spine 850 um long. A placed trunk splits it in halves down to one
# tap at each lane column, where the column's pair of lane clock pins faces
# the spine, so every column has the same insertion from the pin.
set tap_nets {}
if {[llength $block_pins]} {
  set columns {}
  set pin_ys  {}
  foreach iterm $block_pins {
    lassign [pin_point $iterm] x y
    if {$x ni $columns} {
      lappend columns $x
    }
    lappend pin_ys $y
  }
  set columns [lsort -integer $columns]
  set spine_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]

  proc nearest_column {x} {
    global columns
    set best 0
    for {set index 1} {$index < [llength $columns]} {incr index} {
      if {abs([lindex $columns $index] - $x) < abs([lindex $columns $best] - $x)} {
        set best $index
      }
    }
    return $best
  }

  # A clock gate joins the column of the registers that it drives, since its
  # own place can be far from them.
  proc sink_x {iterm} {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set sum 0
      set count 0
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
          incr sum [lindex [pin_point $load] 0]
          incr count
        }
      }
      if {$count} {
        return [expr {$sum / $count}]
      }
    }
    return [lindex [pin_point $iterm] 0]
  }

  set port_net [[$block findBTerm $clock_port] getNet]
  set column_sinks [dict create]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend column_sinks [nearest_column [sink_x $iterm]] $iterm
    }
  }

  # Buffers and nets are named apart: insert_buffer gives both the same
  # number, and a buffer named like a net breaks the SPEF's node names.
  proc build_trunk {net first last} {
    global columns spine_y column_sinks trunk_buffer tap_nets dbu
    set pins {}
    for {set column $first} {$column <= $last} {incr column} {
      if {[dict exists $column_sinks $column]} {
        foreach iterm [dict get $column_sinks $column] {
          lappend pins [sta_pin $iterm]
        }
      }
    }
    set x [expr {([lindex $columns $first] + [lindex $columns $last]) / 2.0 / $dbu}]
    set name [expr {$first == $last ? "clock_tap_$first" : "clock_trunk_${first}_$last"}]
    insert_buffer -buffer_cell $trunk_buffer -net $net -load_pins $pins \
      -location [list $x [expr {double($spine_y) / $dbu}]] -buffer_name ${name}_buffer -net_name $name
    set output [[lindex [dict get $column_sinks $first] 0] getNet]
    if {$first == $last} {
      lappend tap_nets [$output getName]
      return
    }
    set middle [expr {($first + $last) / 2}]
    build_trunk [$output getName] $first $middle
    build_trunk [$output getName] [expr {$middle + 1}] $last
  }

  for {set column 0} {$column < [llength $columns]} {incr column} {
    if {![dict exists $column_sinks $column]} {
      utl::error FLW 73 "no clock sink near lane column $column"
    }
  }
  build_trunk [$port_net getName] 0 [expr {[llength $columns] - 1}]

  # Unbuffered, the trunk's spans of up to 210 um on the clock layer put the
  # lane pins 436 ps down the tree (run T5). Every trunk load farther than
  # the repeater distance from its driver gets repeaters along the way.
  proc repeat_span {net_name} {
    global trunk_buffer trunk_repeater_distance dbu repeaters
    set net [[ord::get_db_block] findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [pin_point $driver] x0 y0
    } else {
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
      set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      lassign [pin_point $load] x1 y1
      set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
      set count [expr {int(ceil($distance / $trunk_repeater_distance)) - 1}]
      for {set stage $count} {$stage >= 1} {incr stage -1} {
        set fraction [expr {double($stage) / ($count + 1)}]
        set x [expr {($x0 + ($x1 - $x0) * $fraction) / $dbu}]
        set y [expr {($y0 + ($y1 - $y0) * $fraction) / $dbu}]
        insert_buffer -buffer_cell $trunk_buffer -load_pins [sta_pin $load] -location [list $x $y] \
          -buffer_name clock_repeater_${repeaters}_buffer -net_name clock_repeater_$repeaters
        set load [[[$load getNet] getFirstOutput] getInst]
        set load [$load findITerm A]
        incr repeaters
      }
    }
  }
  set repeaters 0
  set trunk_nets [list [$port_net getName]]
  foreach inst [$block getInsts] {
    if {[string match clock_trunk_*_buffer [$inst getName]]} {
      lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
    }
  }
  foreach net_name $trunk_nets {
    repeat_span $net_name
  }

  # The lanes hang on the trunk taps, while the top's own registers hang on
  # a delay chain behind each tap, so that they start near the lanes'
  # registers and the balancing below only trims.
  set lane_tap_nets $tap_nets
  set tap_nets {}
  foreach net_name $lane_tap_nets {
    set net [$block findNet $net_name]
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [sta_pin $iterm]
      }
    }
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set chain_net $net_name
    for {set stage 0} {$stage < $column_delay_stages} {incr stage} {
      insert_buffer -buffer_cell $clock_delay_cell -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${net_name}_delay_${stage}_buffer -net_name ${net_name}_delay_$stage
      set chain_net ${net_name}_delay_$stage
    }
    lappend tap_nets $chain_net
  }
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
  # The lanes of a column hang together by one buffer on their tap net. Each
  # lane's own insertion, from its clock pin to the mean of its registers,
  # comes with its timing views, one figure a corner.
  foreach corner {slow fast} {
    set channel [open $block_view_dir/${hard_blocks}_${corner}_clock.txt]
    if {![regexp {register_mean\s+([-0-9.]+)} [read $channel] -> value]} {
      utl::error FLW 74 "no register_mean in $block_view_dir/${hard_blocks}_${corner}_clock.txt"
    }
    close $channel
    dict set block_insertion $corner $value
  }

  for {set column 0} {$column < [llength $columns]} {incr column} {
    set pins {}
    foreach iterm $block_pins {
      if {[nearest_column [lindex [pin_point $iterm] 0]] == $column} {
        lappend pins [sta_pin $iterm]
        connect_pin [sta::find_net [lindex $lane_tap_nets $column]] [sta_pin $iterm]
      }
    }
    estimate_parasitics -placement
    set x [expr {double([lindex $columns $column]) / $dbu}]
    insert_buffer -buffer_cell $block_clock_buffer -net [lindex $lane_tap_nets $column] -load_pins $pins \
      -location [list $x [expr {double($spine_y) / $dbu}]] -buffer_name block_clock_buffer_$column \
      -net_name block_clock_$column
    estimate_parasitics -placement
  }
  set block_feeds {}
  foreach iterm $block_pins {
    set feed [[[$iterm getNet] getFirstOutput] getInst]
    if {[lsearch -exact $block_feeds [$feed findITerm A]] < 0} {
      lappend block_feeds [$feed findITerm A]
    }
  }

  # A group is the set of registers below one clock gate, or below one load
  # of a tap that reaches registers without a gate. Delay is added at the
  # group's root only.
  proc direct_groups {tap_net} {
    set groups {}
    foreach load [$tap_net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set direct {}
      set queue [list $load]
      while {[llength $queue]} {
        set iterm [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
          continue
        } elseif {[[$inst getMaster] isSequential]} {
          lappend direct $iterm
        } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
          foreach next [[[$inst findITerm Y] getNet] getITerms] {
            if {[$next isInputSignal]} {
              lappend queue $next
            }
          }
        }
      }
      if {[llength $direct]} {
        lappend groups [list $load $direct]
      }
    }
    return $groups
  }

  proc registers_below {net} {
    set registers {}
    set nets [list $net]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        } elseif {[[$inst getMaster] isSequential]} {
          lappend registers $iterm
        } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    return $registers
  }

  # A stage of the delay cell goes in front of a root pin. The caller
  # estimates the parasitics again after a batch of stages.
  proc add_delay {root count} {
    global clock_delay_cell dbu
    lassign [pin_point $root] x y
    for {set stage 0} {$stage < $count} {incr stage} {
      insert_buffer -buffer_cell $clock_delay_cell -load_pins [sta_pin $root] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_delay_buffer -net_name clock_delay
    }
  }

  proc lane_mean {feed corner} {
    global block_insertion
    set pins {}
    foreach iterm [[[[$feed getInst] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
    return [expr {[mean_latency $pins $corner] + [dict get $block_insertion $corner]}]
  }

  # Each root is a lane feed, measured by its lanes' register mean, a clock
  # gate anywhere in the tree, or the root of a group of ungated registers
  # below a tap. Every register of the clock must fall in one group.
  set roots {}
  foreach feed $block_feeds {
    lappend roots [list $feed [list lane_mean $feed]]
  }
  set covered 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set registers [registers_below [[$inst findITerm GCLK] getNet]]
      lappend roots [list [$inst findITerm CLK] [list mean_latency $registers]]
      incr covered [llength $registers]
    }
  }
  foreach net $tap_nets {
    foreach group [direct_groups [$block findNet $net]] {
      lassign $group root registers
      lappend roots [list $root [list mean_latency $registers]]
      incr covered [llength $registers]
    }
  }
  set clocked 0
  foreach pin [all_registers -clock [get_clocks $clock_port] -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![[[ord::get_db] findMaster $master] isBlock] && ![string match ICG* $master]} {
      incr clocked
    }
  }
  if {$covered != $clocked} {
    utl::error FLW 76 "the register groups hold $covered of the $clocked registers on $clock_port"
  }

  proc measure_roots {corner} {
    global roots
    return [lmap item $roots {{*}[lindex $item 1] $corner}]
  }

  # The stages for a root that bring it nearest the target at both corners
  # at once, by the larger of its two distances.
  proc stage_count {slow fast} {
    global target target_fast step step_fast
    set best 0
    set best_cost 1e9
    for {set count 0} {$count <= 60} {incr count} {
      set cost [expr {max(abs($slow + $count * $step - $target), abs($fast + $count * $step_fast - $target_fast))}]
      if {$cost < $best_cost} {
        set best $count
        set best_cost $cost
      }
    }
    return $best
  }

  # Only delay can be added, so the target is set by the root that is
  # latest at the slow corner, at its own slow and fast arrivals. One stage
  # is measured at both corners on the earliest root, every root then gets
  # its stages, and a second pass corrects the remainder.
  set means      [measure_roots slow]
  set means_fast [measure_roots fast]
  set latest     [lsearch -exact $means [tcl::mathfunc::max {*}$means]]
  set target      [lindex $means $latest]
  set target_fast [lindex $means_fast $latest]
  set earliest [lsearch -exact $means [tcl::mathfunc::min {*}$means]]
  lassign [lindex $roots $earliest] root measure
  add_delay $root 1
  estimate_parasitics -placement
  set step      [expr {[{*}$measure slow] - [lindex $means $earliest]}]
  set step_fast [expr {[{*}$measure fast] - [lindex $means_fast $earliest]}]
  if {$step < 1.0 || $step_fast < 1.0} {
    utl::error FLW 75 "a stage of $clock_delay_cell adds [format %.1f $step] ps"
  }
  set stages 1
  set means      [measure_roots slow]
  set means_fast [measure_roots fast]
  foreach pass {1 2} {
    foreach item $roots mean $means mean_fast $means_fast {
      set count [stage_count $mean $mean_fast]
      if {$count > 0} {
        add_delay [lindex $item 0] $count
        incr stages $count
      }
    }
    estimate_parasitics -placement
    set means      [measure_roots slow]
    set means_fast [measure_roots fast]
  }

  detailed_placement -max_displacement $max_displacement
  estimate_parasitics -placement

  # Registers of the top on the lane's port paths, found through buffers and
  # gates up to three levels from each lane pin.
  proc port_registers {lane} {
    set found {}
    foreach iterm [$lane getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set nets [list $net 0]
      while {[llength $nets]} {
        lassign $nets net depth
        set nets [lrange $nets 2 end]
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {$inst eq $lane || [[$inst getMaster] isBlock]} {
            continue
          }
          if {[[$inst getMaster] isSequential]} {
            if {[$iterm isOutputSignal] && [$other isInputSignal] || [$iterm isInputSignal] && [$other isOutputSignal]} {
              set clock [$inst findITerm CLK]
              if {$clock ne "NULL" && [lsearch -exact $found $clock] < 0} {
                lappend found $clock
              }
            }
            continue
          }
          if {$depth >= 3} {
            continue
          }
          if {[$iterm isOutputSignal] && [$other isInputSignal]} {
            set next [$inst findITerm Y]
            if {$next ne "NULL" && [$next getNet] ne "NULL"} {
              lappend nets [$next getNet] [expr {$depth + 1}]
            }
          } elseif {[$iterm isInputSignal] && [$other isOutputSignal]} {
            foreach input [$inst getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
                lappend nets [$input getNet] [expr {$depth + 1}]
              }
            }
          }
        }
      }
    }
    return $found
  }

  puts $record [format "block_insertion      %.1f ps slow, %.1f ps fast" \
    [dict get $block_insertion slow] [dict get $block_insertion fast]]
  puts $record [format "balance_target       %.1f ps slow, %.1f ps fast" $target $target_fast]
  puts $record [format "balance_roots        %d, from %.1f to %.1f ps slow, %.1f to %.1f ps fast" [llength $roots] \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
    [tcl::mathfunc::min {*}$means_fast] [tcl::mathfunc::max {*}$means_fast]]
  puts $record [format "delay_stages         %d of %s, %.1f ps slow and %.1f ps fast each" \
    $stages $clock_delay_cell $step $step_fast]
  puts $record "lane                  column  pin slow  regs slow  top slow  pin fast  regs fast  top fast"
  foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $block_pins] {
    set lane [$iterm getInst]
    set registers [port_registers $lane]
    set line [format "%-21s %6d" [$lane getName] [nearest_column [lindex [pin_point $iterm] 0]]]
    foreach corner {slow fast} {
      set pin [pin_latency [sta_pin $iterm] $corner]
      append line [format "  %8.1f  %9.1f  %8.1f" $pin \
        [expr {$pin + [dict get $block_insertion $corner]}] [mean_latency $registers $corner]]
    }
    puts $record $line
  }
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
