// ============================================================================
// mdet_lane_penalty.sv
// A-priori penalty of one label, in carry-save form
// ============================================================================

module mdet_lane_penalty
  import mdet_pkg::*;
#(
  parameter int PENALTY_BITS = 13
) (
  input  logic [LABEL_BITS-1:0]                 label,
  input  logic [LABEL_BITS-1:0]                 sign,
  input  logic [LABEL_BITS-1:0][LLR_BITS-1:0]   magnitude,
  input  logic [LABEL_BITS/2-1:0][LLR_BITS:0]   pair_magnitude,

  output logic [PENALTY_BITS-1:0]               penalty_sum,
  output logic [PENALTY_BITS-1:0]               penalty_carry
);

  localparam int GROUPS = LABEL_BITS / 2;

  logic [LABEL_BITS-1:0]                 disagree;
  logic [GROUPS-1:0][PENALTY_BITS-1:0]   term;
  logic [GROUPS/2-1:0][PENALTY_BITS-1:0] level1;
  logic [GROUPS/4-1:0][PENALTY_BITS-1:0] level2;

  // 4:2 compressor, returns {carry, sum}. The first row's carry is the
  // lateral carry of the next bit, and d joins it before the late first
  // sum, so each level costs three XOR delays.
  function automatic logic [2*PENALTY_BITS-1:0] compress(
    input logic [PENALTY_BITS-1:0] a,
    input logic [PENALTY_BITS-1:0] b,
    input logic [PENALTY_BITS-1:0] c,
    input logic [PENALTY_BITS-1:0] d
  );
    logic [PENALTY_BITS-1:0] first_sum;
    logic [PENALTY_BITS-1:0] first_carry;
    logic [PENALTY_BITS-1:0] sum;
    logic [PENALTY_BITS-1:0] carry;

    first_sum   = a ^ b ^ c;
    first_carry = ((a & b) | (a & c) | (b & c)) << 1;
    sum         = first_sum ^ (first_carry ^ d);
    carry       = ((first_sum & first_carry) | (first_sum & d) | (first_carry & d)) << 1;
    return {carry, sum};
  endfunction

  // ------------------------------------------------------------------------
  // Terms
  // ------------------------------------------------------------------------

  // Bits are taken in pairs, with the pair sum made once per tone, to halve
  // the operands of the tree.
  assign disagree = label ^ sign;

  for (genvar g = 0; g < GROUPS; g++) begin : g_term
    assign term[g] = (disagree[2*g] && disagree[2*g+1]) ? PENALTY_BITS'(pair_magnitude[g]) :
                     disagree[2*g]                      ? PENALTY_BITS'(magnitude[2*g]) :
                     disagree[2*g+1]                    ? PENALTY_BITS'(magnitude[2*g+1]) :
                                                          '0;
  end

  // ------------------------------------------------------------------------
  // Compressor tree
  // ------------------------------------------------------------------------

  // Every partial sum is bounded by the whole penalty, which is below 2^13,
  // so the carry bit shifted out at the top is always zero.
  for (genvar g = 0; g < GROUPS / 4; g++) begin : g_level1
    assign {level1[2*g+1], level1[2*g]} = compress(term[4*g], term[4*g+1], term[4*g+2], term[4*g+3]);
  end

  for (genvar g = 0; g < GROUPS / 8; g++) begin : g_level2
    assign {level2[2*g+1], level2[2*g]} = compress(level1[4*g], level1[4*g+1], level1[4*g+2], level1[4*g+3]);
  end

  assign {penalty_carry, penalty_sum} = compress(level2[0], level2[1], level2[2], level2[3]);

endmodule
