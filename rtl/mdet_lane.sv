// ============================================================================
// mdet_lane.sv
// Lane partition: list store, metric pipeline, LLR stage
// ============================================================================

module mdet_lane
  import mdet_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // pass configuration
  input  logic                 cfg_start,
  input  logic                 cfg_redetect,
  input  logic [1:0]           cfg_qam_bits,
  input  logic [2:0]           cfg_llr_shift,
  input  logic [6:0]           cfg_llr_clip,

  // list or a-priori beat
  input  logic                 tone_valid,
  input  logic [TONE_BITS-1:0] tone_data,

  // extrinsic LLR beat
  output logic                 llr_valid,
  output logic [BEAT_BITS-1:0] llr_data,

  // test
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out
);

  localparam int LAYERS = LABEL_BITS / 8;

  logic                                        redetect;
  logic [7:0]                                  layer_used;
  logic [2:0]                                  llr_shift;
  logic [6:0]                                  llr_clip;
  logic                                        memory_enable;
  logic                                        memory_write;
  logic [RAM_ADDR-1:0]                         memory_address;
  logic                                        candidate_load;
  logic                                        apriori_load;
  logic [PAIRS-1:0]                            pair_select;

  logic [TONE_BITS-1:0]                        candidates;
  logic [TONE_BITS-1:0]                        stored_list;

  logic [LABEL_BITS-1:0]                       pair_label_a;
  logic [LABEL_BITS-1:0]                       pair_label_b;
  logic [DIST_BITS-1:0]                        pair_distance_a;
  logic [DIST_BITS-1:0]                        pair_distance_b;
  logic                                        pair_valid;
  logic                                        pair_first;
  logic                                        pair_last;

  logic [LABEL_BITS-1:0]                       penalty_sign;
  logic [LABEL_BITS-1:0][LLR_BITS-1:0]         penalty_magnitude;
  logic [LABEL_BITS/2-1:0][LLR_BITS:0]         pair_magnitude;
  logic [LABEL_BITS-1:0][LLR_BITS-1:0]         llr_apriori;

  logic [METRIC_BITS-1:0]                      metric_a;
  logic [METRIC_BITS-1:0]                      metric_b;
  logic                                        b_smaller;
  logic [LABEL_BITS-1:0]                       metric_label_a;
  logic [LABEL_BITS-1:0]                       metric_label_b;
  logic                                        metric_valid;
  logic                                        metric_first;
  logic                                        metric_last;

  logic [LABEL_BITS-1:0][1:0][METRIC_BITS-1:0] minimum;
  logic [LABEL_BITS-1:0][1:0]                  seen;

  logic [LABEL_BITS-1:0][LLR_BITS-1:0]         result;
  logic                                        result_valid;

  // ------------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------------

  mdet_lane_control u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_start      (cfg_start),
    .cfg_redetect   (cfg_redetect),
    .cfg_qam_bits   (cfg_qam_bits),
    .cfg_llr_shift  (cfg_llr_shift),
    .cfg_llr_clip   (cfg_llr_clip),
    .tone_valid     (tone_valid),
    .test_mode      (test_mode),
    .redetect       (redetect),
    .layer_used     (layer_used),
    .llr_shift      (llr_shift),
    .llr_clip       (llr_clip),
    .memory_enable  (memory_enable),
    .memory_write   (memory_write),
    .memory_address (memory_address),
    .candidate_load (candidate_load),
    .apriori_load   (apriori_load),
    .pair_select    (pair_select)
  );

  // ------------------------------------------------------------------------
  // List store
  // ------------------------------------------------------------------------

  mdet_lane_candidates u_candidates (
    .clk         (clk),
    .scan_en     (scan_en),
    .load        (candidate_load),
    .from_memory (redetect),
    .tone_data   (tone_data),
    .stored_list (stored_list),
    .candidates  (candidates)
  );

  mdet_lane_list_memory u_list_memory (
    .clk         (clk),
    .enable      (memory_enable),
    .write       (memory_write),
    .address     (memory_address),
    .candidates  (candidates),
    .stored_list (stored_list)
  );

  mdet_lane_apriori u_apriori (
    .clk               (clk),
    .scan_en           (scan_en),
    .apriori_load      (apriori_load),
    .tone_apriori      (tone_data[BEAT_BITS-1:0]),
    .penalty_load      (pair_select[0]),
    .llr_load          (pair_last),
    .redetect          (redetect),
    .layer_used        (layer_used),
    .penalty_sign      (penalty_sign),
    .penalty_magnitude (penalty_magnitude),
    .pair_magnitude    (pair_magnitude),
    .llr_apriori       (llr_apriori)
  );

  // ------------------------------------------------------------------------
  // Metric pipeline
  // ------------------------------------------------------------------------

  mdet_lane_pair_select u_pair_select (
    .clk         (clk),
    .rst_n       (rst_n),
    .candidates  (candidates),
    .pair_select (pair_select),
    .label_a     (pair_label_a),
    .label_b     (pair_label_b),
    .distance_a  (pair_distance_a),
    .distance_b  (pair_distance_b),
    .pair_valid  (pair_valid),
    .pair_first  (pair_first),
    .pair_last   (pair_last)
  );

  mdet_lane_metric u_metric (
    .clk               (clk),
    .rst_n             (rst_n),
    .label_a           (pair_label_a),
    .label_b           (pair_label_b),
    .distance_a        (pair_distance_a),
    .distance_b        (pair_distance_b),
    .pair_valid        (pair_valid),
    .pair_first        (pair_first),
    .pair_last         (pair_last),
    .penalty_sign      (penalty_sign),
    .penalty_magnitude (penalty_magnitude),
    .pair_magnitude    (pair_magnitude),
    .llr_shift         (llr_shift),
    .metric_a          (metric_a),
    .metric_b          (metric_b),
    .b_smaller         (b_smaller),
    .metric_label_a    (metric_label_a),
    .metric_label_b    (metric_label_b),
    .metric_valid      (metric_valid),
    .metric_first      (metric_first),
    .metric_last       (metric_last)
  );

  // ------------------------------------------------------------------------
  // Metric copies and tracker banks, one per layer
  // ------------------------------------------------------------------------

  // Each bank has its own copy of the pair metrics, so that the broadcast
  // fans out to 16 trackers rather than 64.
  for (genvar l = 0; l < LAYERS; l++) begin : g_layer
    logic [METRIC_BITS-1:0] copy_metric_a;
    logic [METRIC_BITS-1:0] copy_metric_b;
    logic                   copy_b_smaller;
    logic [7:0]             copy_label_a;
    logic [7:0]             copy_label_b;
    logic                   copy_valid;
    logic                   copy_first;

    mdet_lane_metric_copy u_copy (
      .clk            (clk),
      .rst_n          (rst_n),
      .metric_a       (metric_a),
      .metric_b       (metric_b),
      .b_smaller      (b_smaller),
      .label_a        (metric_label_a[8*l +: 8]),
      .label_b        (metric_label_b[8*l +: 8]),
      .valid          (metric_valid),
      .first          (metric_first),
      .copy_metric_a  (copy_metric_a),
      .copy_metric_b  (copy_metric_b),
      .copy_b_smaller (copy_b_smaller),
      .copy_label_a   (copy_label_a),
      .copy_label_b   (copy_label_b),
      .copy_valid     (copy_valid),
      .copy_first     (copy_first)
    );

    mdet_lane_tracker_bank u_bank (
      .clk       (clk),
      .scan_en   (scan_en),
      .valid     (copy_valid),
      .first     (copy_first),
      .metric_a  (copy_metric_a),
      .metric_b  (copy_metric_b),
      .b_smaller (copy_b_smaller),
      .label_a   (copy_label_a),
      .label_b   (copy_label_b),
      .minimum   (minimum[8*l +: 8]),
      .seen      (seen[8*l +: 8])
    );
  end

  // ------------------------------------------------------------------------
  // LLR stage and output
  // ------------------------------------------------------------------------

  mdet_lane_llr u_llr (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .metric_last  (metric_last),
    .minimum      (minimum),
    .seen         (seen),
    .llr_shift    (llr_shift),
    .llr_clip     (llr_clip),
    .layer_used   (layer_used),
    .llr_apriori  (llr_apriori),
    .result       (result),
    .result_valid (result_valid)
  );

  mdet_lane_output u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .result       (result),
    .result_valid (result_valid),
    .llr_valid    (llr_valid),
    .llr_data     (llr_data)
  );

  // ------------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------------

  // The chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
