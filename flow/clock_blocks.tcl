# ============================================================================
# clock_blocks.tcl
# Lane clock feeds and register group balancing
# ============================================================================

# ----------------------------------------------------------------------------
# Leaf buffers
# ----------------------------------------------------------------------------

# Registers below a clock net, through buffers and inverters but not
# through clock gates or blocks.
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

# The nets that a leaf buffer may be fed from: the net of its pins and each
# net above it that the builder drives, up to the clock gate that roots the
# subtree. Tap nets, driven by the trunk, are not among them, nor is a net
# of the memory feeds or of an earlier leaf buffer.
proc feed_nets {net} {
  global clock_root_buffer clock_buffers
  set chain {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend chain $net
      break
    }
    if {$master ni [concat $clock_root_buffer $clock_buffers] || ![string match clkbuf_* [$inst getName]]} {
      break
    }
    lappend chain $net
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  return $chain
}

# The builder hangs registers that lie apart from its clusters, such as the
# scan retiming flops beside the lanes, on the upper buffers of a tap, where
# run T18 read up to 163.5 ps of clock slew at TT against 60 ps. Each clock
# pin slower than leaf_slew gets a leaf buffer beside it, shared by the slow
# pins of the same net within leaf_reach, before the groups are balanced.
set slow_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[[[ord::get_db] findMaster $master] isBlock]} {
    continue
  }
  if {[get_property $pin slew_max] > $leaf_slew} {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend slow_pins [[$iterm getNet] getName] $iterm
  }
}
set leaf_buffers 0
set leaf_pins 0
set leaf_clusters {}
set slow_iterms [concat {*}[dict values $slow_pins]]
foreach net_name [lsort [dict keys $slow_pins]] {
  set left [dict get $slow_pins $net_name]
  while {[llength $left]} {
    lassign [pin_point [lindex $left 0]] x0 y0
    set cluster {}
    set rest {}
    foreach iterm $left {
      lassign [pin_point $iterm] x y
      if {abs($x - $x0) + abs($y - $y0) <= $leaf_reach * $dbu} {
        lappend cluster $iterm
      } else {
        lappend rest $iterm
      }
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $cluster {
      lassign [pin_point $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {double($sum_x) / [llength $cluster] / $dbu}] [expr {double($sum_y) / [llength $cluster] / $dbu}]]
    insert_buffer -buffer_cell $leaf_buffer -load_pins [lmap iterm $cluster {sta_pin $iterm}] \
      -location $location -buffer_name clock_leaf_buffer -net_name clock_leaf
    set buffer [[[[lindex $cluster 0] getNet] getFirstOutput] getInst]
    # Only a gated subtree's leaf buffers may move up their chain, and not
    # onto the clock gate's own output, whose small cell drives the
    # subtree's root buffer alone. Below a tap the chain would reach
    # thousands of registers.
    set chain [feed_nets [$block findNet $net_name]]
    if {[llength $chain] > 2 && [string match ICG* [[[[[lindex $chain end] getFirstOutput] getInst] getMaster] getName]]} {
      lappend leaf_clusters [list $buffer $cluster [lrange $chain 0 end-1] [lindex $chain end]]
    }
    incr leaf_buffers
    incr leaf_pins [llength $cluster]
    set left $rest
  }
}
estimate_parasitics -placement

# The builder clusters a gated subtree's registers from its middle, so
# registers that the floorplan fixes far from the rest hang on a leaf net
# driven tens of um away. In run T25 such leaf nets of the list
# dispatcher's data slice 1 were routed to 84 and 95 um, and their
# registers' leaf buffers came 95 to 110 ps after the mean on the
# extracted wires, against 40 to 50 ps for the slice's other registers;
# the placed estimate showed only 20 to 58 ps of that. Leaf buffers of a
# gated subtree that stand more than leaf_far from their net's driver are
# therefore fed by a repeater of their own at their centroid, one for each
# group within leaf_group_reach, hung on the lowest net that all the
# group's chains share below the clock gate. From a shared net two levels
# up, as in that slice, the repeater and the leaf buffer take the place of
# the two tree buffers that the other registers have below it, and the
# long wire is driven by a tree buffer.
proc driver_distance {net iterm} {
  global dbu
  lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
  lassign [[$iterm getInst] getLocation] x y
  return [expr {double(abs($x - $dx) + abs($y - $dy)) / $dbu}]
}
set far_groups {}
foreach item $leaf_clusters {
  lassign $item buffer cluster chain top
  if {[driver_distance [lindex $chain 0] [$buffer findITerm A]] <= $leaf_far} {
    continue
  }
  lassign [$buffer getLocation] x y
  set placed 0
  for {set index 0} {$index < [llength $far_groups]} {incr index} {
    lassign [lindex $far_groups $index] group_top members
    lassign [[lindex $members 0 0] getLocation] x0 y0
    if {$group_top eq $top && double(abs($x - $x0) + abs($y - $y0)) / $dbu <= $leaf_group_reach} {
      lset far_groups $index 1 end+1 [list $buffer $cluster $chain]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend far_groups [list $top [list [list $buffer $cluster $chain]]]
  }
}
set far_buffers 0
foreach group $far_groups {
  lassign $group top members
  # The shared nets, from the lowest up, leaving out the members' own nets.
  set shared [lrange [lindex $members 0 2] 1 end]
  foreach member [lrange $members 1 end] {
    set common {}
    foreach net $shared {
      if {$net in [lindex $member 2]} {
        lappend common $net
      }
    }
    set shared $common
  }
  if {![llength $shared]} {
    continue
  }
  set feed [lindex $shared 0]
  set pins {}
  set registers {}
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member buffer cluster chain
    set input [$buffer findITerm A]
    lappend pins $input
    lappend registers {*}$cluster
    lassign [$buffer getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set target {}
  foreach iterm [registers_below $top] {
    if {[lsearch -exact $slow_iterms $iterm] < 0} {
      lappend target $iterm
    }
  }
  set mean [mean_latency $target slow]
  set before [mean_latency $registers slow]
  set origins [lmap input $pins {$input getNet}]
  foreach input $pins {
    $input disconnect
    $input connect $feed
  }
  estimate_parasitics -placement
  set location [list [expr {double($sum_x) / [llength $members] / $dbu}] [expr {double($sum_y) / [llength $members] / $dbu}]]
  insert_buffer -buffer_cell $clock_root_buffer -load_pins [lmap iterm $pins {sta_pin $iterm}] \
    -location $location -buffer_name clock_far_buffer -net_name clock_far
  estimate_parasitics -placement
  set after [mean_latency $registers slow]

  # The repeater stays only where it brings the group nearer the mean.
  set kept [expr {abs($after - $mean) < abs($before - $mean)}]
  if {$kept} {
    incr far_buffers
  } else {
    set repeater [[[lindex $pins 0] getNet] getFirstOutput]
    set repeater_net [[lindex $pins 0] getNet]
    foreach input $pins origin $origins {
      $input disconnect
      $input connect $origin
    }
    set repeater_inst [$repeater getInst]
    odb::dbInst_destroy $repeater_inst
    odb::dbNet_destroy $repeater_net
    estimate_parasitics -placement
  }
  puts $record [format "far_leaf_group       %d leaf buffers, %d registers, %.1f ps before and %.1f ps with a repeater at slow, subtree mean %.1f ps, fed from %s, %s" \
    [llength $members] [llength $registers] $before $after $mean [$feed getName] [expr {$kept ? "kept" : "removed"}]]
  flush $record
}
utl::info FLW 78 "$far_buffers repeaters for leaf buffers far from their nets' drivers"
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
utl::info FLW 77 "$leaf_buffers leaf buffers for $leaf_pins clock pins over [format %.0f $leaf_slew] ps"
puts $record [format "leaf_buffers         %d for %d clock pins over %.0f ps" $leaf_buffers $leaf_pins $leaf_slew]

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
# The tree builder can clone a tap's buffer onto the same input, and the
# registers of the clone then hang on a net that no tap reaches (run T16).
set group_nets $tap_nets
foreach inst [$block getInsts] {
  if {[string match clone_*clock_tap_* [$inst getName]] && [$inst findITerm Y] ne "NULL"} {
    lappend group_nets [[[$inst findITerm Y] getNet] getName]
  }
}
foreach net $group_nets {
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

# The builder moved clock gates to their registers, away from the enable
# logic, and left those enable nets unbuffered.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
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
