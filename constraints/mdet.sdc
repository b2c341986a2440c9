# ============================================================================
# mdet.sdc
# Detector top constraints, functional and scan shift
# ============================================================================

# Times in ps and capacitances in fF, the units of the kit's cell libraries.
set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Sign-off sets MODE to func or shift. The implementation flow leaves it unset,
# so that scan_en and test_mode stay free and one run closes both modes at the
# functional periods.
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "mdet.sdc: unknown mode $mode"
}

# Release A0 runs the detector clock at 900 MHz. The B0 ECO and B0's
# sign-off set RELEASE to B0 for 935 MHz, and the budgets of the ports
# follow the period. The flow leaves RELEASE unset.
if {[info exists ::env(RELEASE)]} {
  set release $::env(RELEASE)
} else {
  set release A0
}
if {$release ni {A0 B0}} {
  error "mdet.sdc: unknown release $release"
}
set func_period [dict get {A0 1111.0 B0 1069.5} $release]

set clk_period  [dict get [list func $func_period shift 10000.0 flow $func_period] $mode]
set hclk_period [dict get {func 2500.0 shift 10000.0 flow 2500.0} $mode]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 32.0 [get_clocks {clk hclk}]
set_clock_uncertainty -hold   8.0 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk hclk}]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# Functional mode: scan and the reset bypass are off.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Scan shift: every scan flop shifts, every clock gate is open and both
# resets reach the logic straight from their pins.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# The implementation flow holds test_mode at 0 as well. Its value 1 selects
# the reset bypass, whose pin-to-pin paths exist only in shift mode, where
# the 10 ns period leaves them far from critical.
if {$mode eq "flow"} {
  set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# In shift mode every port has 30% of the shift period outside.
proc budget {functional} {
  global mode
  if {$mode eq "shift"} {
    return 0.30
  }
  return $functional
}

# list stream, west edge
set list_inputs [get_ports {list_valid list_data[*]}]
set_input_delay {*}$clk_outside -max [expr {[budget 0.40] * $clk_period}] $list_inputs
set_input_delay {*}$clk_outside -min 0.0 $list_inputs
set_output_delay {*}$clk_outside -max [expr {[budget 0.40] * $clk_period}] [get_ports list_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports list_ready]

# a-priori and LLR streams, east edge
set apri_inputs [get_ports {apri_valid apri_data[*]}]
set_input_delay {*}$clk_outside -max [expr {[budget 0.50] * $clk_period}] $apri_inputs
set_input_delay {*}$clk_outside -min 0.0 $apri_inputs
set decoder_outputs [get_ports {apri_ready llr_valid llr_data[*]}]
set_output_delay {*}$clk_outside -max [expr {[budget 0.50] * $clk_period}] $decoder_outputs
set_output_delay {*}$clk_outside -min 0.0 $decoder_outputs

# AHB-Lite, south edge, 1.1 ns each way on hclk
set ahb_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_ready ahb_wdata[*]}]
set ahb_outputs [get_ports {ahb_rdata[*] ahb_readyout ahb_resp irq}]
set_input_delay {*}$hclk_outside -max [expr {$mode eq "shift" ? 0.30 * $hclk_period : 1100.0}] $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max [expr {$mode eq "shift" ? 0.30 * $hclk_period : 1100.0}] $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# resets, each on its own clock
set_input_delay {*}$clk_outside -max [expr {[budget 0.50] * $clk_period}] [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$hclk_outside -max [expr {[budget 0.50] * $hclk_period}] [get_ports hresetn]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports hresetn]

# test: the last chain is the top's hclk chain, the others run on clk
set hclk_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set clk_chains {}
for {set chain 0} {$chain < $hclk_chain} {incr chain} {
  lappend clk_chains $chain
}
set clk_scan_in   [get_ports [concat scan_en test_mode [lmap chain $clk_chains {string cat "scan_in\[$chain\]"}]]]
set clk_scan_out  [get_ports [lmap chain $clk_chains {string cat "scan_out\[$chain\]"}]]
set hclk_scan_in  [get_ports "scan_in\[$hclk_chain\]"]
set hclk_scan_out [get_ports "scan_out\[$hclk_chain\]"]
set_input_delay {*}$clk_outside -max [expr {[budget 0.50] * $clk_period}] $clk_scan_in
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_in
set_output_delay {*}$clk_outside -max [expr {[budget 0.50] * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out
set_input_delay {*}$hclk_outside -max [expr {[budget 0.50] * $hclk_period}] $hclk_scan_in
set_input_delay {*}$hclk_outside -min 0.0 $hclk_scan_in
set_output_delay {*}$hclk_outside -max [expr {[budget 0.50] * $hclk_period}] $hclk_scan_out
set_output_delay {*}$hclk_outside -min 0.0 $hclk_scan_out

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing is a handshake or a two-flop
# synchronizer, so its setup is bounded at 1 ns without clock latency and its
# hold check is cut.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# Hold has no meaning between unrelated edges, as the bound above states.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# ----------------------------------------------------------------------------
# Test controls in the implementation flow
# ----------------------------------------------------------------------------

# scan_en stays free in the flow, but it changes only between shift and
# capture, while the tester runs both clocks at the 10 ns shift period, so
# its paths are bounded by that period instead of one functional cycle.
# Sign-off holds it by case analysis, where this exception does not exist.
if {$mode eq "flow"} {
  set_max_delay 10000.0 -from [get_ports scan_en]
}

# The hold check of this static control has no edge to refer to in the
# flow, and sign-off, which holds it constant, has no such check either.
if {$mode eq "flow"} {
  set_false_path -hold -from [get_ports scan_en]
}
