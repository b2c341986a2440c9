// ============================================================================
// mdet_ref_pkg.sv
// Bit-exact reference of the tone LLR function
// ============================================================================

package mdet_ref_pkg;

  import mdet_pkg::*;

  typedef logic [TONE_BITS-1:0] list_beat_t;
  typedef logic [BEAT_BITS-1:0] llr_beat_t;

  localparam int METRIC_MAX = (1 << METRIC_BITS) - 1;

  // --------------------------------------------------------------------------
  // Beat fields
  // --------------------------------------------------------------------------

  function automatic logic [LABEL_BITS-1:0] list_label(list_beat_t list, int i);
    return list[LABEL_BITS*i +: LABEL_BITS];
  endfunction

  function automatic int list_distance(list_beat_t list, int i);
    return int'(list[LABEL_BITS*LIST_LEN + DIST_BITS*i +: DIST_BITS]);
  endfunction

  function automatic int beat_value(llr_beat_t beat, int k);
    return int'($signed(beat[LLR_BITS*k +: LLR_BITS]));
  endfunction

  function automatic bit bit_used(int k, int qam_bits);
    return (k % 8) < 2 * (qam_bits + 1);
  endfunction

  function automatic int saturate(int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Extrinsic LLRs of one tone
  // --------------------------------------------------------------------------

  // Fields are unpacked once into integers, because wide part-selects inside
  // the loops made the workload run several times slower.
  function automatic void unpack_tone(input list_beat_t list, input llr_beat_t apriori,
                                      output int label [LIST_LEN],
                                      output int distance [LIST_LEN],
                                      output int la [LABEL_BITS]);
    for (int i = 0; i < LIST_LEN; i++) begin
      label[i]    = int'(list_label(list, i));
      distance[i] = list_distance(list, i);
    end
    for (int k = 0; k < LABEL_BITS; k++)
      la[k] = beat_value(apriori, k);
  endfunction

  function automatic int penalty_of(int label, const ref int la [LABEL_BITS], int qam_bits);
    int penalty;

    penalty = 0;
    for (int k = 0; k < LABEL_BITS; k++)
      if (bit_used(k, qam_bits) && ((la[k] > 0 && label[k]) || (la[k] < 0 && !label[k])))
        penalty += (la[k] < 0) ? -la[k] : la[k];
    return penalty;
  endfunction

  // A first pass is the same call with an all-zero a-priori beat.
  function automatic llr_beat_t tone_llr(list_beat_t list, llr_beat_t apriori,
                                         int qam_bits, int llr_shift, int llr_clip);
    int        label    [LIST_LEN];
    int        distance [LIST_LEN];
    int        la       [LABEL_BITS];
    int        minimum  [LABEL_BITS][2];
    bit        seen     [LABEL_BITS][2];
    int        metric;
    int        hypothesis;
    int        value;
    llr_beat_t llr;

    unpack_tone(list, apriori, label, distance, la);
    for (int k = 0; k < LABEL_BITS; k++) begin
      minimum[k][0] = METRIC_MAX;
      minimum[k][1] = METRIC_MAX;
      seen[k][0]    = 1'b0;
      seen[k][1]    = 1'b0;
    end

    for (int i = 0; i < LIST_LEN; i++) begin
      metric = distance[i] + (penalty_of(label[i], la, qam_bits) << llr_shift);
      for (int k = 0; k < LABEL_BITS; k++) begin
        hypothesis = (label[i] >> k) & 1;
        seen[k][hypothesis] = 1'b1;
        if (metric < minimum[k][hypothesis])
          minimum[k][hypothesis] = metric;
      end
    end

    llr = '0;
    for (int k = 0; k < LABEL_BITS; k++) begin
      if (!bit_used(k, qam_bits))
        value = 0;
      else if (seen[k][0] && seen[k][1])
        value = ((minimum[k][1] - minimum[k][0]) >>> llr_shift) - la[k];
      else if (seen[k][0])
        value = llr_clip;
      else
        value = -llr_clip;
      llr[LLR_BITS*k +: LLR_BITS] = 8'(saturate(value));
    end
    return llr;
  endfunction

  // --------------------------------------------------------------------------
  // Metric bound of the specification
  // --------------------------------------------------------------------------

  function automatic bit metric_in_range(list_beat_t list, llr_beat_t apriori,
                                         int qam_bits, int llr_shift);
    int label    [LIST_LEN];
    int distance [LIST_LEN];
    int la       [LABEL_BITS];

    unpack_tone(list, apriori, label, distance, la);
    for (int i = 0; i < LIST_LEN; i++)
      if (distance[i] + (penalty_of(label[i], la, qam_bits) << llr_shift) >= METRIC_MAX)
        return 1'b0;
    return 1'b1;
  endfunction

endpackage
