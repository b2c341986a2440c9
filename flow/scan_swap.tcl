# ============================================================================
# scan_swap.tcl
# Plain flops swapped for scan flops
# ============================================================================

source flow/open.tcl
open_stage 3_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The kit's flow cannot replace these flops, so each DFFHQN is rebuilt as the
# SDFH of the same drive and Vt under its own name. Flops with an asynchronous
# reset (the reset synchronizers) are another type and stay as they are.
set enable_net [[$block findBTerm $scan_enable] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 20 "no scan flop for [$master getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  # A flop that the floorplan placed keeps its place.
  set scan [odb::dbInst_create $block $scan_master $name]
  if {$status ne "NONE"} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  incr swapped
}

# ----------------------------------------------------------------------------
# Block chain ends
# ----------------------------------------------------------------------------

# A hardened block's chain leaves it far from the test pins, too late for the
# port's share of the cycle. Each such chain therefore ends on a scan flop of
# this level that takes the block's output as both data and scan input and
# drives the port, so the block's chain end gets a whole cycle. Its output is
# inverted, and the chain is one flop longer than the block's.
set retimed 0
set retimed_starts 0
if {[info exists retime_cell]} {
  set retime_master [$db findMaster $retime_cell]
  foreach bterm [$block getBTerms] {
    set port_net [$bterm getNet]
    set driver [$port_net getFirstOutput]
    if {![string match "$scan_out_port\\\[*" [$bterm getName]] || $driver eq "NULL" ||
        ![[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set chain [string trim [string range [$bterm getName] [string length $scan_out_port] end] {[]}]
    set owner [$driver getInst]
    set chain_end [odb::dbNet_create $block "scan_chain_end_$chain"]
    $driver disconnect
    $driver connect $chain_end

    set flop [odb::dbInst_create $block $retime_master "scan_out_retime_$chain"]
    [$flop findITerm D] connect $chain_end
    [$flop findITerm SI] connect $chain_end
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm CLK] connect [[$owner findITerm clk] getNet]
    [$flop findITerm QN] connect $port_net
    incr retimed
  }

  # The start of each block chain is a scan flop of this level too, beside
  # the block's scan input, which takes the port as both data and scan
  # input and drives the block's pin. The port's share of the cycle then
  # ends at this level, and the block's chain start gets a whole cycle:
  # timed by the block's view at the functional period, scan_in[16] missed
  # lane 4's scan input by 46.2 ps in run T18. This output is inverted too,
  # and the chain is one flop longer again.
  foreach bterm [$block getBTerms] {
    if {![string match "$scan_in_port\\\[*" [$bterm getName]]} {
      continue
    }
    set port_net [$bterm getNet]
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      continue
    }
    set block_pin [lindex $loads 0]
    set chain [string trim [string range [$bterm getName] [string length $scan_in_port] end] {[]}]
    set owner [$block_pin getInst]
    set chain_start [odb::dbNet_create $block "scan_chain_start_$chain"]
    $block_pin disconnect
    $block_pin connect $chain_start

    set flop [odb::dbInst_create $block $retime_master "scan_in_retime_$chain"]
    [$flop findITerm D] connect $port_net
    [$flop findITerm SI] connect $port_net
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm CLK] connect [[$owner findITerm clk] getNet]
    [$flop findITerm QN] connect $chain_start
    incr retimed_starts
  }
}
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set plain 0
set scan  0
set synchronizers 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFFASR* $name]} {
    incr synchronizers
  } elseif {[string match DFF* $name]} {
    incr plain
  } elseif {[string match SDF* $name]} {
    incr scan
  }
}
set record [open $build/reports/scan.txt w]
puts $record "swapped_flops        $swapped"
puts $record "scan_flops           $scan"
puts $record "plain_flops          $plain"
puts $record "reset_sync_flops     $synchronizers"
puts $record "retimed_chain_ends   $retimed"
puts $record "retimed_chain_starts $retimed_starts"
close $record
if {$plain} {
  utl::error FLW 22 "$plain flops have no scan twin"
}
if {$retimed_starts != $retimed} {
  utl::error FLW 23 "$retimed block chains end on a flop of this level, but $retimed_starts start on one"
}
utl::info FLW 21 "$swapped flops swapped for scan flops, $plain plain flops left"

check_supply

save_stage 4_scan.odb
