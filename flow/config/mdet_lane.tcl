# ============================================================================
# mdet_lane.tcl
# Flow settings of the lane partition
# ============================================================================

# ----------------------------------------------------------------------------
# Common
# ----------------------------------------------------------------------------

set design            mdet_lane
set rtl_files         [concat rtl/mdet_pkg.sv rtl/mdet_sram.sv rtl/mdet_clock_gate.sv \
                       rtl/mdet_sync.sv [lsort [glob rtl/mdet_lane*.sv]]]
set sdc_file          constraints/mdet_lane.sdc
set threads           4

# routing layers of every stage that estimates or routes wires
set signal_layers     {M2 M6}
set clock_layers      {M4 M6}

# flops, clock buffers and the synthesized logic are LVT; repair may use SLVT
set vt_main           L
set vt_all            {L R SL}
set dont_use          {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# These units keep their boundaries, so the metric copies and the tracker
# banks are neither merged nor renamed.
set synth_keep        {mdet_lane_control mdet_lane_candidates mdet_lane_list_memory
                       mdet_lane_apriori mdet_lane_pair_select mdet_lane_metric
                       mdet_lane_metric_copy mdet_lane_tracker_bank mdet_lane_llr
                       mdet_lane_output}
set synth_period      1111
set tie_low           {TIELOx1_ASAP7_75t_L L}
set tie_high          {TIEHIx1_ASAP7_75t_L H}
set port_buffer       {BUFx2_ASAP7_75t_L A Y}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site              asap7sc7p5t
set core_util         0.52
set core_aspect       1.6

# outline steps in x and y: sites and M5 tracks, row pairs and M4 tracks
set outline_grid      {0.432 2.16}
set core_margin       0.54

# macros in the order of the list word, label memories first
set sram_master       fakeram_256x128
set sram_order        {*g_label* *g_distance*}

# macro row along the pin edge, each macro with its own channel
set channel_width     12.0
set macro_halo        1.08
set mouth_depth       20.0
set hold_per_input    5
set hold_cell         BUFx2_ASAP7_75t_L

# the top's share of M6: one band over the macro row, a third of the height
set band_layer        M6
set band_fraction     [expr {1.0 / 3.0}]

# pins on the edge that faces the spine
set pin_layer         M5
set pin_edge          bottom
set centre_pins       {clk rst_n cfg_* tone_valid llr_valid scan_en test_mode scan_in* scan_out*}

set tap_cell          TAPCELL_ASAP7_75t_L
set tap_distance      25

# local placement density, so that later ECO cells legalize within 5 um
set density_limit     0.70

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set supply_pin_layer  M6
set rail_width        0.018
set rail_pitch        0.54
set m5_strap          {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set m6_strap          {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# Rows of the band, in um from the pin edge, where the VDD and VSS M6
# straps nearest to each stay: they feed the memories, channels and port
# buffers under the band within about 11 um of M5, where the band without
# straps left them 40 um of M5 from the logic strip and 3.1% of drop (run
# L3). The two pairs take about 22 of the band's 645 M6 tracks from the top.
set band_strap_rows   {6.0 28.0}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_first        0
set scan_clocks       {clk clk clk clk}
set scan_enable       scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out

# chains snake through bands of eight rows; none may end on a synchronizer
set scan_band         2.16
set sync_first_stage  {*stage1*}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Repair adds about a twentieth to the cell area, so the placer aims below
# the local density limit. At 0.65 the placer itself reached 0.703 in the
# rows along the macro tops, and the repair buffers moved there from over
# the macros took them to 0.739 (run L4), so it aims at 0.58.
set place_density     0.58
set place_padding     0

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup is repaired 42 ps past the 900 MHz period, the gain that 935 MHz needs.
set setup_margin      42
set port_buffer_cell  BUFx4_ASAP7_75t_L
set slew_margin       20
set cap_margin        20
set slvt_limit        0.20

# Repair buffers that land over a macro move along y only, to the rows at
# its top edge. Left to the legalizer, the port buffers went sideways into
# the channels at the pin edge, and their nets then crossed the macros under
# the band, where no horizontal layer is free.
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

# The memories are clocked 50 ps ahead of the registers, which eases hold on
# their inputs while the read path has time to spare. Each hangs by a buffer
# of its own on an ungated tree net within 80 um, the stage first
# estimated at 40 ps.
set clock_port        clk
set sram_clock_pin    clk
set sram_clock_lead   50.0
set memory_clock_buffer BUFx4_ASAP7_75t_L
set memory_stage_delay 40.0
set memory_tap_reach  80.0
set memory_lead_tolerance 10.0

# With one move allowed, the leads came out at 20.6 to 78.1 ps (run L3), so
# the buffer may try up to six taps and keeps the best.
set memory_attempts   6

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Hold is repaired 16 ps past the limit. Flat timing of the top reads a
# block's hold a few ps worse than the block alone, detailed routing took
# 6 ps of the margin kept at global route, and sign-off read hold at FF
# 5.3 ps worse than the flow's routed parasitics (run L4). Run L4's routed
# lane, repaired here at 10 ps, had 1,322 endpoints under 16 ps for the
# routed ECO to repair. The kit's delay cells serve hold repair only.
set hold_margin       16.0
set hold_delay_cells  {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Reduction of every routing layer's capacity. Over the macro row M5 is the
# only vertical layer, and it carries little more than the straight wires
# from the pins, so it is derated least. At the kit's 0.25 the router made
# the pin nets' sideways steps across the macros, where no horizontal layer
# is free (run L3).
set layer_adjustment  0.15
set layer_adjustments {M5 0.10}

# M5 strip inside each memory's pin edge, in um, closed to the router
set sram_pin_keepout  {M5 0.5}

# The routed wires load the tracker banks' wide fanouts, so the stage
# repairs slew, setup and hold again on them.
set route_repair      1

# Each extra iteration against overflow takes about a minute here, so the
# router stops after ten and the stage records what overflow is left.
set congestion_iterations 10

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set route_threads     6

# The ECO on the routed lane repairs setup to the same margin as placement.
set eco_setup_margin  42

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# A register clock pin slower than this at SS gets its clock buffer one size
# up. The SS to TT ratio of these pins is at least 1.08, so sign-off's 60 ps
# at TT is about 65 ps at SS.
set eco_clock_slew    62.0
set eco_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Hold on the routed lane is repaired 16 ps past the limit: sign-off read
# the lane's hold at FF 5.3 ps worse than the flow's parasitics did (run
# L4), and flat timing of the top reads a block's hold a few ps worse than
# the block alone. Hold repair may spend setup down to 10 ps.
set eco_hold_margin   16.0
set eco_hold_setup_margin 10.0

# Every signal net is routed again along its guides. Routed incrementally,
# run L6's ECO stalled at 779 markers in the rows above the memories, where
# its hold buffers went; routed again in full, the same patch routed with no
# marker in 75 minutes (run L7).
set eco_reroute_all   1

# Each run of the router can stop on one more pin without access point
# (DRT-1231), and run L6 met two in a row, so the router may start again
# six times, each time without the named nets' wires.
set eco_access_retries 6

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
