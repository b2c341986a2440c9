# ============================================================================
# clock_trunk.tcl
# Top clock trunk to the lane columns
# ============================================================================

# The top's clock enters at the middle of the south edge, and its sinks lie
# along a spine 850 um long. A placed trunk splits it in halves down to one
# tap at each lane column, where the column's pair of lane clock pins faces
# the spine, so every column has the same insertion from the pin.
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
  if {[string match clock_trunk_*_buffer* [$inst getName]]} {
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
  set loads {}
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      lappend pins [sta_pin $iterm]
    }
  }
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  for {set stage 0} {$stage < $column_delay_stages} {incr stage} {
    insert_buffer -buffer_cell $clock_delay_cell -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${net_name}_delay_${stage}_buffer -net_name ${net_name}_delay_$stage
  }
  lappend tap_nets [[[lindex $loads 0] getNet] getName]
}
