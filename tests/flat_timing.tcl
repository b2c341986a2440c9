# ============================================================================
# flat_timing.tcl
# Flat timing of the top with its eight lanes
# ============================================================================

set release     $::env(RELEASE)
set corner      $::env(FLAT_CORNER)
set mode        $::env(MODE)
set top_netlist $::env(FLAT_TOP_NETLIST)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set top_spef    $::env(FLAT_TOP_SPEF)
set lane_spef   $::env(FLAT_LANE_SPEF)
set ideal       $::env(FLAT_IDEAL_CLOCKS)
set fault       $::env(FLAT_FAULT)
set report_file $::env(FLAT_REPORT)
set label       "$release $corner $mode"

set failures {}
proc fail {text} {
  lappend ::failures $text
}

proc finish {} {
  global failures label
  if {[llength $failures]} {
    puts "FAIL flat_timing $label: [join $failures {; }]"
    exit 1
  }
}

proc ps {seconds} {
  return [format "%+.1f" [expr {$seconds * 1e12}]]
}

# ----------------------------------------------------------------------------
# Views and netlists
# ----------------------------------------------------------------------------

source flow/platform.tcl

# The kit's FF logic library is a later release whose XOR arcs differ from
# the SS one, and its cells time outputs from outputs.
suppress_msg 1111 1212

foreach lib [cell_libs $corner {L R SL}] {
  read_liberty $lib
}
read_liberty $sram_lib
read_verilog $lane_netlist
read_verilog $top_netlist
link_design mdet

set lanes [get_cells -quiet -filter "ref_name == mdet_lane" *]
if {[llength $lanes] != 8} {
  fail "[llength $lanes] lane instances in $top_netlist, 8 expected"
  finish
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Each lane instance takes the lane's own SPEF under its instance path.
if {$top_spef ne ""} {
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $lane_spef
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
          $annotation -> count listed partial]} {
    fail "parasitic annotation report not understood: [string range [string trim $annotation] 0 200]"
    finish
  }

  # A driver without parasitics counts only if its net has a load, since
  # an unread input or an unused output has no wire to extract.
  set unannotated {}
  foreach name [split [string trim $listed] "\n"] {
    set name [string trim $name]
    set loads 1
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {[llength $net]} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                       [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$loads} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated] || $partial} {
    fail "[llength $unannotated] loaded nets without parasitics (first [lindex $unannotated 0]) and $partial partly without"
  }
  set parasitics "top SPEF and [llength $lanes] lane SPEFs"
} else {
  set parasitics "no parasitics"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

if {!$ideal} {
  set ::clock_tree_built 1
}

# In shift mode scan_en holds every clock gate's test enable at 1, and
# OpenSTA then passes no clock edge through the gate, which would leave its
# registers untimed. The test enables are therefore held at 0 instead, so
# that the gates pass the clock on their free functional enable. This is set
# before the constraints, so that the gated registers count in the port
# budgets' reference below, as they do at sign-off.
if {$mode eq "shift"} {
  suppress_msg 1521
  set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] \
                         -filter "lib_pin_name == SE"]
}

# ----------------------------------------------------------------------------
# Port budget reference
# ----------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival,
# which sign-off takes over the top's own registers, each lane being a macro
# there. Read flat, the lanes' registers would join that mean and move the
# timing of every port. The constraints keep each clock's reference words in
# clk_outside and hclk_outside, so a trace puts the top register nearest the
# mean of the top's registers alone, chosen by sign-off's rule, into those
# words as they are set.
set lane_names [dict create]
foreach lane $lanes {
  dict set lane_names [get_full_name $lane] 1
}
set references [dict create]

# The top's register clock pin nearest the mean arrival of clock, with the
# number of registers, their mean and the pin's arrival, in seconds. The
# session has one corner.
proc top_reference {clock} {
  global lane_names
  sta::worst_slack_cmd max
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $lane_names [lindex [split $name /] 0]]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    set times [::clock_arrival::at_vertex $vertex $edge]
    if {[dict exists $times $clock]} {
      lappend latencies [list $name $pin [lindex [dict get $times $clock] 1]]
    }
  }
  if {![llength $latencies]} {
    error "no top register on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies {lindex $entry 2}]] / [llength $latencies]}]

  # Ties go to the first name, as at sign-off.
  set best ""
  foreach entry [lsort -index 0 $latencies] {
    lassign $entry name pin
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock]} {
      continue
    }
    set time [lindex [dict get $rising $clock] 1]
    if {$best eq "" || abs($time - $mean) < $best_off} {
      set best $pin
      set best_off [expr {abs($time - $mean)}]
      set best_time $time
    }
  }
  if {$best eq ""} {
    error "every top register on $clock is clocked inverted"
  }
  return [list $best [llength $latencies] $mean $best_time]
}

proc refer_to_top {name element operation} {
  upvar #0 $name words
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    return
  }
  set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
  set flat [lindex $words $at+1]
  if {[catch {top_reference $clock} found]} {
    fail "port budget reference of $clock: $found"
    return
  }
  lassign $found pin count mean time
  set flat_time [lindex [dict get [::clock_arrival::at_vertex [lindex [$flat vertices] 0] rise 1] $clock] 1]
  dict set ::references $clock [list [get_full_name $pin] $time $count $mean [get_full_name $flat] $flat_time]
  lset words $at+1 $pin
}

foreach name {clk_outside hclk_outside} {
  trace add variable ::$name write refer_to_top
}
sta::redirect_string_begin
read_sdc constraints/mdet.sdc
set messages [sta::redirect_string_end]
foreach name {clk_outside hclk_outside} {
  trace remove variable ::$name write refer_to_top
}
if {[regexp {(Warning|Error)[^\n]*} $messages line]} {
  fail "constraints/mdet.sdc: $line"
}
set unreferred {}
foreach clock {clk hclk} {
  if {![dict exists $references $clock]} {
    lappend unreferred $clock
  }
}
if {!$ideal && [llength $unreferred]} {
  fail "the constraints gave no port budget reference to replace on [join $unreferred { and }]"
  finish
}
set clk_period [expr {[[sta::find_clock clk] period] * 1e12}]

# The lane's memories sit below the top's constraints, so they get the
# lane's own doubled derate for a typical-only view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Bad input: every cell three times slower.
if {$fault eq "derate"} {
  set_timing_derate -late 3.0 -cell_delay
}

# ----------------------------------------------------------------------------
# Slack, all paths and across the lane boundaries
# ----------------------------------------------------------------------------

set boundary {}
set lane_inputs {}
set lane_outputs {}
foreach lane $lanes {
  foreach pin [get_pins -of_objects $lane] {
    set name [get_property $pin lib_pin_name]
    if {$name in {clk scan_en test_mode}} {
      continue
    }
    lappend boundary $pin
    if {[get_property $pin direction] eq "input"} {
      lappend lane_inputs $pin
    } else {
      lappend lane_outputs $pin
    }
  }
}

set slack [dict create]
foreach {check side} {setup max hold min} {
  dict set slack all $check wns [sta::worst_slack_cmd $side]
  dict set slack all $check tns [sta::total_negative_slack_cmd $side]

  set worst [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $worst]} {
    fail "no $check path crosses a lane boundary"
    dict set slack boundary $check wns 0.0
    dict set slack boundary $check tns 0.0
    continue
  }
  set wns [tcl::mathfunc::min {*}[lmap end $worst {$end slack}]]
  set tns 0.0
  foreach end [find_timing_paths -through $boundary -path_delay $side -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max 0.0] {
    set tns [expr {$tns + [$end slack]}]
  }
  dict set slack boundary $check wns $wns
  dict set slack boundary $check tns $tns
}

# ----------------------------------------------------------------------------
# Clock arrival at the registers on the lane ports
# ----------------------------------------------------------------------------

# Lane registers behind the inputs and ahead of the outputs, and the top's
# registers that drive those inputs or take those outputs.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set port_registers {}
foreach cell [concat \
    [get_fanout -from $lane_inputs -endpoints_only -flat -only_cells -trace_arcs all] \
    [get_fanin -to $lane_outputs -startpoints_only -flat -only_cells -trace_arcs all] \
    [get_fanin -to $lane_inputs -startpoints_only -flat -only_cells -trace_arcs all] \
    [get_fanout -from $lane_outputs -endpoints_only -flat -only_cells -trace_arcs all]] {
  if {[dict exists $registers [get_full_name $cell]]} {
    lappend port_registers $cell
  }
}
set port_registers [lsort -unique $port_registers]

# The late arrival of a clock's rising edge at a register's clock pin,
# measured from the edge at its port. Any clock serves when none is named.
proc late_arrival {pin {clock ""}} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> source] &&
        ($clock eq "" || $source eq $clock)} {
      set time [expr {[$path arrival] - [[sta::find_clock $source] time rise]}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

# Every register must see a clock edge, or its paths are left out.
set unclocked {}
foreach cell [all_registers -cells] {
  set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1 || [late_arrival $clock_pin] eq ""} {
    lappend unclocked [get_full_name $cell]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] registers reached by no clock edge, first [lindex $unclocked 0]"
}

set arrivals [dict create]
set missing 0
foreach cell $port_registers {
  set name [get_full_name $cell]
  set level top
  foreach lane $lanes {
    if {[string first "[get_full_name $lane]/" $name] == 0} {
      set level [get_full_name $lane]
    }
  }
  set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  set time [expr {[llength $clock_pin] == 1 ? [late_arrival $clock_pin clk] : ""}]
  if {$time eq ""} {
    incr missing
    continue
  }
  dict lappend arrivals $level $time
}
if {![dict exists $arrivals top] || [dict size $arrivals] != [llength $lanes] + 1} {
  fail "port registers found at [dict size $arrivals] of [expr {[llength $lanes] + 1}] levels"
}
if {$missing} {
  fail "$missing port registers without an arrival of clk"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set summary {}
lappend summary "flat timing of mdet, release $release, corner $corner, mode $mode, clk [format %.1f $clk_period] ps, [expr {$ideal ? "ideal" : "propagated"}] clocks, $parasitics"
lappend summary [format "  %-16s %12s %12s %12s %12s" paths "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach group {all boundary} {
  lappend summary [format "  %-16s %12s %12s %12s %12s" \
    [dict get {all "all" boundary "across lanes"} $group] \
    [ps [dict get $slack $group setup wns]] [ps [dict get $slack $group setup tns]] \
    [ps [dict get $slack $group hold wns]] [ps [dict get $slack $group hold tns]]]
}
lappend summary "  late arrival of clk at the registers on lane ports, ps"
lappend summary [format "  %-22s %9s %9s %9s %9s %9s" level registers min mean max skew]
set lowest ""
set highest ""
set levels [concat [lsearch -all -inline [dict keys $arrivals] top] \
                   [lsort -dictionary [lsearch -all -inline -not [dict keys $arrivals] top]]]
foreach level $levels {
  set times [dict get $arrivals $level]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend summary [format "  %-22s %9d %9.1f %9.1f %9.1f %9.1f" $level [llength $times] \
    [expr {$low * 1e12}] [expr {$mean * 1e12}] [expr {$high * 1e12}] [expr {($high - $low) * 1e12}]]
  set lowest [expr {$lowest eq "" ? $low : min($lowest, $low)}]
  set highest [expr {$highest eq "" ? $high : max($highest, $high)}]
}
set spread [expr {$highest eq "" ? 0.0 : ($highest - $lowest) * 1e12}]
lappend summary [format "  spread across the levels %.1f ps; the specification sets no limit for it" $spread]
dict for {clock reference} $references {
  lassign $reference pin time count mean flat flat_time
  lappend summary [format "  port budgets on %s count from %s at %.1f ps, nearest the mean %.1f ps of the top's %d registers" \
    $clock $pin [expr {$time * 1e12}] [expr {$mean * 1e12}] $count]
  lappend summary [format "    (arrivals midway between early and late; the whole netlist's mean would give %s at %.1f ps)" \
    $flat [expr {$flat_time * 1e12}]]
}
if {$ideal} {
  lappend summary "  with ideal clocks these arrivals hold no clock tree and are no insertion delays"
}

set channel [open $report_file w]
foreach line $summary {
  puts $line
  puts $channel $line
}
foreach {check side} {setup max hold min} {
  puts $channel "\nworst $check paths"
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count 1
  puts $channel [sta::redirect_string_end]
  puts $channel "\nworst $check paths across a lane boundary"
  sta::redirect_string_begin
  report_checks -through $boundary -path_delay $side -group_path_count 3 -format end
  report_checks -through $boundary -path_delay $side -group_path_count 1
  puts $channel [sta::redirect_string_end]
}
close $channel

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach group {all boundary} {
  foreach check {setup hold} {
    if {[dict get $slack $group $check wns] < 0} {
      fail "$check WNS [ps [dict get $slack $group $check wns]] ps on [dict get {all "all paths" boundary "paths across lanes"} $group]"
    }
  }
}
puts [format "FIGURES %.1f %.1f %.1f" [expr {[dict get $slack all setup wns] * 1e12}] \
  [expr {[dict get $slack all hold wns] * 1e12}] $spread]
finish
puts [format "PASS flat_timing %s: clk %.1f ps, setup WNS %s ps (across lanes %s), hold WNS %s ps (across lanes %s), port register spread %.1f ps, no limit set" \
  $label $clk_period [ps [dict get $slack all setup wns]] [ps [dict get $slack boundary setup wns]] \
  [ps [dict get $slack all hold wns]] [ps [dict get $slack boundary hold wns]] $spread]
