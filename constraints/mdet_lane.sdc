# ============================================================================
# mdet_lane.sdc
# Lane partition constraints, functional and scan shift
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
  error "mdet_lane.sdc: unknown mode $mode"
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
  error "mdet_lane.sdc: unknown release $release"
}
set func_period [dict get {A0 1111.0 B0 1069.5} $release]

set clk_period [dict get [list func $func_period shift 10000.0 flow $func_period] $mode]

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 32.0 [get_clocks clk]
set_clock_uncertainty -hold   8.0 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The list memories have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# Functional mode: scan is off and the memories take accesses.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Scan shift: every scan flop shifts and every clock gate is open.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# The implementation flow holds test_mode at 0 as well. Its value 1 only
# blocks the memory enable, a path of shift mode, where the 10 ns period
# leaves it far from critical.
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

# Every lane data input goes straight to a register and every output comes
# from one, so the top gets 70% of the period on each side of the boundary.
# The reset and the beat strobe fan out over the whole lane, the strobe to
# the clock gates of the input registers, which sit early in the tree. The
# top drives both from a register at the lane's column, so they get half.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_max [expr {0.70 * $clk_period}]
set strobe_max  [expr {0.50 * $clk_period}]

# reset and beat strobe
set strobe_inputs [get_ports {rst_n tone_valid}]
set_input_delay {*}$outside -max $strobe_max $strobe_inputs
set_input_delay {*}$outside -min 0.0         $strobe_inputs

# pass configuration
set control_inputs [get_ports {cfg_start cfg_redetect cfg_qam_bits[*] cfg_llr_shift[*] cfg_llr_clip[*]}]
set_input_delay {*}$outside -max $outside_max $control_inputs
set_input_delay {*}$outside -min 0.0          $control_inputs

# list or a-priori beat
set beat_inputs [get_ports {tone_data[*]}]
set_input_delay {*}$outside -max $outside_max $beat_inputs
set_input_delay {*}$outside -min 0.0          $beat_inputs

# extrinsic LLR beat
set beat_outputs [get_ports {llr_valid llr_data[*]}]
set_output_delay {*}$outside -max $outside_max $beat_outputs
set_output_delay {*}$outside -min 0.0          $beat_outputs

# scan
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $outside_max $test_inputs
set_input_delay {*}$outside -min 0.0          $test_inputs

set test_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $outside_max $test_outputs
set_output_delay {*}$outside -min 0.0          $test_outputs

# ----------------------------------------------------------------------------
# Test controls in the implementation flow
# ----------------------------------------------------------------------------

# scan_en stays free in the flow, but it changes only between shift and
# capture, while the tester runs the clock at the 10 ns shift period, so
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
