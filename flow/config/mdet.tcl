# ============================================================================
# mdet.tcl
# Flow settings of the detector top
# ============================================================================

# ----------------------------------------------------------------------------
# Common
# ----------------------------------------------------------------------------

set design            mdet
set rtl_files         [lsort [glob rtl/*.sv]]
set rtl_files         [concat rtl/mdet_pkg.sv [lsearch -all -inline -not $rtl_files rtl/mdet_pkg.sv]]
set sdc_file          constraints/mdet.sdc
set threads           4

# The port budgets count from the register nearest the mean clock arrival
# when the SDC is read. Read before any parasitics, the top's budgets
# counted from a register at 896.4 ps against a mean of 790.1 ps at SS
# (run T20 at global routing), so that the flow judged the port paths up
# to 106 ps apart from sign-off, which reads its SPEF first. Every stage
# after the tree reads the wires first: the routed ones their SPEF, the
# others an estimate.
set parasitics_before_constraints 1

# routing layers of every stage that estimates or routes wires
set signal_layers     {M2 M7}
set clock_layers      {M4 M7}

# Flops stay on LVT. Without the last two patterns, repair's Vt swap took a
# reset synchronizer flop to SLVT.
set vt_main           L
set vt_all            {L R SL}
set dont_use          {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
                       DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# The lane is placed from its abstract, one LEF and a timing view a corner,
# in the lane's folder beside the top's.
set hard_blocks       {mdet_lane}
set block_root        [expr {[info exists ::env(BUILD_DIR)] ? [file dirname $::env(BUILD_DIR)] : "build"}]
set block_lefs        [list $block_root/mdet_lane/abstract/mdet_lane.lef]
set block_libs        [dict create \
                       slow $block_root/mdet_lane/abstract/mdet_lane_slow.lib \
                       fast $block_root/mdet_lane/abstract/mdet_lane_fast.lib]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The reset synchronizers keep their boundaries too, or synthesis merges the
# edge copies into the centre one, since all three hold the same registers.
set synth_keep        {mdet_ahb_slave mdet_pass_ctrl mdet_counters mdet_dispatch
                       mdet_column_ctrl mdet_apri_stage mdet_tone_stage mdet_merge_stage
                       mdet_llr_out mdet_reset_sync}
set synth_period      1111
set tie_low           {TIELOx1_ASAP7_75t_L L}
set tie_high          {TIEHIx1_ASAP7_75t_L H}
set port_buffer       {BUFx2_ASAP7_75t_L A Y}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site              asap7sc7p5t
set core_margin       0.54
set outline_grid      {0.432 0.54}

# two rows of four lanes about the spine, north R0 and south MX
set lane_master       mdet_lane
set lane_columns      4

# A 28 um spine reached a local density of 0.739 at its middle (run T6) and
# overflowed along its length at global route (run T5). At 36 um it routed
# globally with M2 and M4 about half used over the die, and one detailed
# routing pass left 38,287 markers, 94% of them in the spine (run T11).
# At 50 um it has 39% more horizontal tracks, and the die grows by 5%.
set spine_height      50.0
set channel_width     12.0
set edge_column       8.0
set lane_halo         1.08

# modules whose clock gates get an enable gate of their own
set gate_enable_copies {u_list_dispatch u_apri_dispatch}

# reset synchronizers of the stream outputs, fixed in their edge columns
set edge_synchronizers {u_reset_sync_west west u_reset_sync_east east}

# Dispatchers whose port registers stand in the spine at their stream's
# edge. Drawn to the centre, the a-priori dispatcher's registers missed
# apri_valid's budget by 51.5 to 85.6 ps (runs T8, T11, T12). Fixed at the
# east edge, all 31 met it with 56.0 ps to spare (run T10), but the tone
# stages of three columns then gathered under column 1 with the a-priori
# stages. Only the registers that valid reaches are fixed now, with the
# gates between the port and them: the others take a beat a cycle later
# from the accepted-beat register. The synthesized dispatchers have 5 gate
# levels there, so more than 40 gates would mean a changed netlist.
set edge_dispatchers  {u_list_dispatch west list_valid u_apri_dispatch east apri_valid}
set edge_dispatch_registers {accept_q_reg ready_reg stall_reg}
set edge_dispatch_gates 40
set edge_dispatch_width 10.0
set scan_flop_master  SDFHx1_ASAP7_75t_L

# Stage registers fixed under their own column. With the tone, a-priori and
# merge stages fixed at half of each row, global placement stalled at an
# overflow of about 0.5 and diverged after 75 minutes (GPL-0305, run T13),
# so none is fixed until that is understood.
set column_stages     {}
set stage_fill        0.5

# pins by interface and edge
set west_pins         {list_*}
set east_pins         {apri_* llr_*}
set south_centre      {clk rst_n hclk hresetn ahb_* irq}
set south_test        {scan_en test_mode scan_in* scan_out*}
set edge_layers       {M4 M5}

set tap_cell          TAPCELL_ASAP7_75t_L
set tap_distance      25

# local placement density, so that later ECO cells legalize within 5 um
set density_limit     0.70

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set supply_pin_layer  M9
set rail_width        0.018
set rail_pitch        0.54
# Each lane draws about 55 mA through the top's grid. With M7 at 10 um,
# M8 at 20 um and M9 at 40 um the static drop read 4.22% (VDD) and 6.60%
# (VSS) against 2% (run T19); VSS fed its M9 points 4 um beside its M8
# straps. M7 at 5 um (its offset clear of the lanes' middles), M8 at 5 um
# with each feed row between a VDD and a VSS strap and 1.0 um apart for
# the wide-metal spacing, and M9 at 10 um read about 1.2% and 1.0% in a
# trial on run T18's cells. M8 and M9 carry no signals at this level.
set m7_strap          {width 0.544 spacing 0.256 pitch 5.0 offset 2.4}
set m8_strap          {width 1.5 spacing 1.0 pitch 5.0 offset 4.25}
set m9_strap          {width 1.6 spacing 0.8 pitch 10.0 offset 8.0}
set m6_m7_cut_pitch   0.078

# lines of the chip's upper grid over the block, one every 40 um
set feed_pitch        40.0
set m8_m9_cut_pitch   0.114

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# the top's own chains follow the lanes' 32, three on clk and one on hclk
set scan_first        32
set scan_clocks       {clk clk clk hclk}
set scan_enable       scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_band         2.16
set sync_first_stage  {*stage1*}

# each lane chain ends on a scan flop of the top before its port
set retime_cell       SDFHx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The spine is less than a fifth full, but its cells gather along its two
# edges at the lanes' pins, where the outer 10 um held three quarters of
# them and its middle stayed nearly empty at a target of 0.50 (run T12).
# A target of 0.30 spread those strips by about a third only, and cost
# 53 ps of setup on apri_valid at global route (run T14).
set place_density     0.50
set place_padding     0

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set setup_margin      42
set port_buffer_cell  BUFx4_ASAP7_75t_L
set slew_margin       20
set cap_margin        20
set slvt_limit        0.20

# test_mode, held at 0 by the flow's case analysis, fans out to the reset
# synchronizers at both edges and the centre; it is buffered and repaired
# as a static net, with the case analysis set again for setup repair.
set static_inputs     {test_mode 0}

# Repair buffers that land over a lane or in a channel move into the spine
# or an edge column along y only, keeping their x.
set rows_by_column    1

# A moved cell takes the nearest row whose 10 um stretch stays within this
# share of cell area, below the local density limit.
set row_fill_limit    0.62

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

set max_displacement  {20 10}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_wire_layer  M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_port        clk

# The trunk's buffers are kept out of the builder's list, so that it takes
# the taps as roots and leaves the trunk as placed.
set trunk_buffer      BUFx16f_ASAP7_75t_L
set trunk_repeater_distance 70.0

# The top's own sinks may hang behind a chain of delay cells at each tap.
# The top's tree below a tap already reaches its registers later than the
# lane's tree does, so the chain is empty and the lane feeds take the delay.
set column_delay_stages 0

# Held at their enable logic, the dispatchers' clock gates at the spine's
# centre drove registers 400 um away in the edge columns, and their groups
# came 400 ps after the others, so the builder moves each gate to the
# middle of its registers.
set clock_gates_stay  0

# Each column's lanes hang on its tap by one buffer, and every register
# group gets delay stages at its root until it meets the lane registers.
# Clock pins over leaf_slew at the slow corner on the placed tree get a
# leaf buffer of their own, shared within leaf_reach.
set leaf_slew         50.0
set leaf_reach        15.0
set leaf_buffer       BUFx4_ASAP7_75t_L
# Leaf buffers of a gated subtree more than leaf_far from their net's
# driver share a repeater with those within leaf_group_reach
# (flow/clock_blocks.tcl).
set leaf_far          30.0
set leaf_group_reach  60.0

set block_clock_pin   clk
set block_clock_buffer BUFx12_ASAP7_75t_L
set clock_delay_cell  BUFx4_ASAP7_75t_L

# Rebuffering in the setup repair after the tree strung chains of 19
# buffers onto the dispatchers' input nets and left almost five times the
# TNS of a repair without it.
set setup_rebuffer    0

# From the clock tree on, the lane is timed by its final views, the ones
# that sign-off reads, and the tree balances against the insertion written
# with them. The views of the hold-repaired lane, which served until run
# T17, read the lane's insertion 22.1 ps (SS) and 15.5 ps (FF) earlier
# than its final views (run L8: 301.5 against 323.6 ps, 185.6 against
# 201.1 ps), so the top's tree clocked the lane registers that much late:
# setup lost on paths out of the lanes and hold on paths into them. The
# top's tree now waits for the routed lane.
set block_clocked_views final

# The ECO and the final stage read these views, even where a trial sets
# the views above to the hold-repaired lane's (abstract_cts) to start
# before the lane is routed.
set block_routed_views final

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# The lane's views read hold at the lane boundary a few ps better than flat
# timing of both netlists, so the top keeps the lane's margin too.
set hold_margin       10.0
set hold_delay_cells  {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# The 1,024 stream inputs have no hold time outside the block and meet
# registers clocked 730 ps down the tree. Their input registers in the edge
# columns took 6,500 of 12,300 hold buffers, past the repair's default
# ceiling of a fifth of the instances.
set hold_buffer_percent 50

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# The lane's derates, which took it from overflow to none (run L3), and the
# same repair of slew, setup and hold on the routed wires. At 0.15 on M2
# global routing saw no overflow in a spine that detailed routing could not
# finish (run T11), since M2 also carries the cells' pin access there.
set layer_adjustment  0.15
set layer_adjustments {M2 0.30}
set congestion_iterations 10
set route_repair      1

# On the routed wires, hold repair at the 10 ps margin stalled on a scan
# input at +6.1 ps and added a buffer an iteration, 600 without gain, so
# it stops at 5 ps there (run T7).
set route_hold_margin 5.0

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# Detailed routing is half of the top's run time and scales with threads.
set route_threads     8

# The router runs to the end. At the 50 um spine it left 24,896 markers
# after its first pass, 4,945 after the second and none after the 23rd, in
# 118 minutes on 8 threads at a peak of 20.8 GB (run T12).

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The routed top misses hold at FF by up to 17.5 ps on the extracted wires
# after a hold stage that met +9.7 ps and a global route that met +5.5 ps
# (run T16), so the lane's routed ECO runs at the top too. Setup is repaired by sizing to 20 ps, less than placement's
# 42 ps, since the routed top met its functional paths; the scan input
# paths that the flow times at the functional period can't be met by
# sizing and are timed at 10 ns by sign-off.
set eco_setup_margin  20

# The lane's clock pin slew rule, which also reaches the far scan output
# retiming registers (133.9 ps of clock slew at TT in run T12).
set eco_clock_slew    62.0
set eco_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# Clock pins still over eco_clock_slew on a driver of the largest size get
# a leaf buffer of their own, shared within eco_clock_leaf_reach (flow/eco.tcl,
# far clock pins): the tree stage's leaf rule reads placed wires, and run
# T26's routed top kept seven clock pins 51 to 54 um from their driver at
# 73.3 ps at TT.
set eco_clock_leaf_buffer BUFx4_ASAP7_75t_L
set eco_clock_leaf_reach  20.0

# Clock gates whose port registers lie more than eco_port_balance ahead of
# the register mean on the routed tree get stages of the clock delay cell,
# measured at 23 ps on the routed lanes' feeds (run T18). Clocks, static
# test inputs and resets have no port registers of their own.
set eco_port_balance  25.0
set eco_clock_delay_step 23.0
set eco_port_skip     {clk hclk scan_en test_mode rst_n hresetn}

# A port register more than eco_port_trim after the mean has its clock
# buffer hung higher in its subtree, until its latest load lies within
# eco_port_trim_target of the mean (sign-off allows 5% of the period,
# 55.6 ps).
set eco_port_trim        30.0
set eco_port_trim_target 15.0
# Hung buffers a net may take (flow/eco.tcl, port registers).
set eco_port_trim_net_loads 2
# A port register on no clock gate more than eco_port_early ahead of the
# mean on the first route's extracted wires gets stages of the clock delay
# cell at its own clock pin (flow/eco_hold.tcl): rounded to the nearest
# stage, it lands within 12 ps of the mean.
set eco_port_early       40.0
# Its walk from the ports takes the detector's reset port rst_n too, since
# run T26's east reset synchronizer stages lay up to 61.6 ps ahead of the
# mean. The walk reads no case analysis or clock groups: in run T27 it
# counted 1,520 port registers on clk, sign-off's count in shift mode
# (1,367 in functional mode), and also staged the beat and pass counters
# (u_counters), which lay 40 to 47 ps ahead.
set eco_port_early_skip  {clk hclk scan_en test_mode hresetn}

# Buffer trees behind tie cells are repaired for slew like any net.
set eco_tie_repair    1

# A port net with a load pin over the slew limit on the routed wires gets
# this buffer halfway along it (split_slew_nets): run T23 kept two list
# stream port nets at up to 353.2 ps at SS, which the ECO's repair, which
# leaves port nets alone, never reached. The repair stage buffers ports
# with the same cell.
set eco_port_slew_buffer BUFx4_ASAP7_75t_L

# Hold to the top's own margin, spending setup down to 10 ps.
set eco_hold_margin   10.0
set eco_hold_setup_margin 10.0

# A third session times the routed ECO on its extracted wires and gives
# each endpoint still under this hold slack a delay cell (flow/eco_hold.tcl).
# At 5 ps, run T22 read hold -2.6 ps at SS on 2 endpoints after the hold
# route, and sign-off read run T20's hold 2.8 to 3.6 ps below the flow;
# the delay cells' own nets are timed on estimated wires.
set eco_final_hold    10.0
# In run T23, three rounds left scan_in_retime_19 at -4.9 ps and two more
# scan input retiming registers under 10 ps (11_eco_hold_left.rpt), with
# setup over 200 ps to spare: each round gives such an endpoint one more
# cell in series, about 10 ps at SS.
set eco_final_hold_rounds 6
# The third session's slew repair times the nets that it edits by wire
# load models and leaves port nets alone, and run T26 kept one list stream
# input's wire buffer at 325.7 ps at SS against 320 ps on the extracted
# wires. Before that repair, each load pin over the limit on the extracted
# wires, port nets included, gets this buffer halfway along its net
# (split_slew_nets).
set eco_slew_buffer   BUFx4_ASAP7_75t_L

# Routed incrementally, the ECO's 5,588 changed nets on run T12's top
# stopped three times on pins without access point and counted 17,589
# markers after the first pass of the third start. Every signal net goes
# back to the router along its guides, as at the lane (run L7): a full
# detailed route, 75 minutes in run T16.
# The router's first stubborn-tiles pass, the thirteenth, grew past the
# machine's 47 GB twice in run T20's ECO route at 87 markers, and peaked at
# 42.9 GB at 75 markers once the routed stages' input margin was gone.
# Ended after that pass, the route left 17 markers, and routing their 16
# nets again left 21, so the routes run to the router's own end.
set eco_reroute_all   1
set eco_access_retries 6

# The hold session's nets are routed by the route session too
# (ECO_PASS=hold), with the same retries: in runs T20 and T21, routed in
# the hold session itself after a stop on a pin without access point, its
# markers did not converge. eco_reroute_all does not reach that route: it
# routes the changed nets only, and leaves a full route, if one is needed,
# to a session of its own (ECO_PASS=hold_full).
# No route of changed nets on a routed database has ended clean: in a
# trial of the hold session on the lane its 1,961 nets stalled at 195
# markers, on run T23's top its 457 nets counted 3,965 markers after the
# first iteration, and the 8 nets of a trial touch on run T23's routed ECO
# (two delay cells, two port net buffers) stopped on a scan enable pin
# without access point and then held 116 markers through 64 iterations.
# So the hold session's nets go to the full route of the fifth session
# at once.
set eco_final_full_route 1

# Run T24's full route of the hold session's nets left one M3 spacing
# marker between a scan enable net and a VSS via stack, and its retry of
# that one net and a second full route in the same session left it again.
# Markers that the full route leaves after its retry go to a session of
# their own, which routes again every net of the cells within this window
# of them (ECO_PASS=hold_markers). The first session's route does the same
# (ECO_PASS=markers): run T27's kept one such marker through its retry and
# its full reroute.
set eco_marker_window 2.0

# ----------------------------------------------------------------------------
# Touch
# ----------------------------------------------------------------------------

# The touch stage (flow/eco_touch.tcl) times the routed ECO once more on
# its extracted wires, and each endpoint under eco_touch_hold gets cells of
# its worst hold path swapped to their slower twins at the next threshold
# voltage, by these name suffixes, whose pins and obstructions on routing
# and cut layers are the same, so that no wire moves. Read on run T23's
# routed ECO, 1 endpoint lay under 3 ps of hold (-0.1 ps at FF), 2 under
# 5 ps and 31 under 10 ps.
set eco_touch_hold     5.0
set eco_touch_vt_steps {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

# The final stage starts from the routed ECO.
set routed_eco        1

# Plain filler only: decap cells carry M1 shapes that the router never saw.
set fill_cells        {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                       FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# The kit ships no layout of its memories, so they stay empty in the GDS.
set empty_cells       {fakeram_*}

# ----------------------------------------------------------------------------
# B0
# ----------------------------------------------------------------------------

# The B0 round times the lanes by the views of the lane's own B0 round,
# written from its final database like the A0 lane's final views.
set b0_block_libs     [dict create \
                       slow $block_root/mdet_lane_b0/final/mdet_lane_slow.lib \
                       fast $block_root/mdet_lane_b0/final/mdet_lane_fast.lib]

# Hold is repaired to the top's own 10 ps, not the lane's 12 ps. The top's
# flow and sign-off read the same hold at FF (-3.2 ps, run T18), and at
# B0 run T18 has 590 endpoints under 12 ps at FF against 64 under 10 ps.
set b0_hold_margin    10.0
