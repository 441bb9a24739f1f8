// =============================================================================
// srs_lane.sv    Complex multiply-accumulate lane
// =============================================================================

module srs_lane
  import srs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // tile west pins
  input  logic [SLOTS*2*SAMPLE_W-1:0]   samples,
  input  logic [BASIS_W-1:0]            basis_i,
  input  logic [BASIS_W-1:0]            basis_q,
  input  logic                          sample_valid,
  input  logic                          cand_first,
  input  logic                          cand_last,
  input  logic [1:0]                    update_mode,

  // tile state
  input  logic                          slot_next,
  input  logic [SLOTS*2*GAIN_W-1:0]     gains,

  // hold registers
  output logic [2*CORR_W-1:0]           correlation,
  output logic [SLOTS-1:0]              hold_load,

  // tile outputs
  output logic [POWER_W-1:0]            power,
  output logic [2*SAMPLE_W-1:0]         residual
);

  // Each 16x10 product is formed as two 16x5 halves at edge 2, and the halves
  // are summed at edge 3.
  localparam int LOW_W        = 5;
  localparam int HALF_W       = SAMPLE_W + LOW_W;
  localparam int NEGATE_W     = 14;
  localparam int TERM_W       = PRODUCT_W + 1;
  localparam int ACC_SLICE    = ACC_W / 3;
  localparam int ROUND_W      = ACC_W + 1;
  localparam int FOLD_W       = MAG_W - 1;
  localparam int SQUARE_W     = 2 * FOLD_W + 1;
  localparam int SQUARE_SPLIT = 8;

  localparam int MAG_DROP         = CORR_SHIFT + MAG_SHIFT;
  localparam int CORR_ROUND_W     = ROUND_W - CORR_SHIFT;
  localparam int MAG_ROUND_W      = ROUND_W - MAG_DROP;
  localparam int RESIDUAL_ROUND_W = ROUND_W - UPDATE_SHIFT;

  localparam logic [ROUND_W-1:0] CORR_HALF      = ROUND_W'(1) << (CORR_SHIFT - 1);
  localparam logic [ROUND_W-1:0] MAG_HALF       = CORR_HALF + (ROUND_W'(1) << (CORR_SHIFT + MAG_SHIFT - 1));
  localparam logic [ROUND_W-1:0] RESIDUAL_HALF  = ROUND_W'(1) << (UPDATE_SHIFT - 1);

  // ===========================================================================
  // Edge 1: input register
  // ===========================================================================

  // Every lane keeps its own copy of the west inputs.
  (* keep *) logic              valid_1;
  (* keep *) logic              first_1;
  (* keep *) logic              last_1;
  (* keep *) logic              update_1;

  // basis clones, one per product
  (* keep *) logic [BASIS_W-1:0] basis_ii_1;
  (* keep *) logic [BASIS_W-1:0] basis_qq_1;
  (* keep *) logic [BASIS_W-1:0] basis_qi_1;
  (* keep *) logic [BASIS_W-1:0] basis_iq_1;

  // operand select clones, one per component, each from its own pin
  (* keep *) logic [1:0]         gain_select_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_1       <= cand_first;
    last_1        <= cand_last;
    update_1      <= update_mode[0];
    basis_ii_1    <= basis_i;
    basis_qi_1    <= basis_i;
    basis_qq_1    <= basis_q;
    basis_iq_1    <= basis_q;
    gain_select_1 <= update_mode;
  end

  // antenna slot
  // With two slots the sample and the gain of the slot are chosen ahead of
  // the input register, so the slot select stays off the product stage. The
  // gain is then sampled in the cycle of the update sample rather than the
  // next, and it is final by then because the first update sample trails
  // tap_write by at least two cycles.
  logic [2*SAMPLE_W-1:0]  sample_1;
  logic [2*GAIN_W-1:0]    slot_gain;
  logic [SLOTS-1:0]       slot_select_3;

  if (SLOTS == 2) begin : two_slots
    logic                   slot_1;
    logic                   slot_2;
    logic                   slot_3;

    always_ff @(posedge clk) begin
      sample_1  <= slot_next ? samples[2*SAMPLE_W +: 2*SAMPLE_W] : samples[0 +: 2*SAMPLE_W];
      slot_gain <= slot_next ? gains[2*GAIN_W +: 2*GAIN_W] : gains[0 +: 2*GAIN_W];
      slot_1    <= slot_next;
      slot_2    <= slot_1;
      slot_3    <= slot_2;
    end

    assign slot_select_3 = {slot_3, ~slot_3};
  end else begin : one_slot
    always_ff @(posedge clk) begin
      sample_1 <= samples;
    end

    assign slot_gain     = gains;
    assign slot_select_3 = 1'b1;
  end

  // multiplier operand: residual sample in search, antenna gain in update
  logic signed [SAMPLE_W-1:0] operand_i;
  logic signed [SAMPLE_W-1:0] operand_q;

  assign operand_i = gain_select_1[0] ? slot_gain[GAIN_W-1:0]        : sample_1[SAMPLE_W-1:0];
  assign operand_q = gain_select_1[1] ? slot_gain[2*GAIN_W-1:GAIN_W] : sample_1[2*SAMPLE_W-1:SAMPLE_W];

  // ===========================================================================
  // Edge 2: half products
  // ===========================================================================

  logic signed [HALF_W-1:0]   low_ii_2;
  logic signed [HALF_W-1:0]   high_ii_2;
  logic signed [HALF_W-1:0]   low_qq_2;
  logic signed [HALF_W-1:0]   high_qq_2;
  logic signed [HALF_W-1:0]   low_qi_2;
  logic signed [HALF_W-1:0]   high_qi_2;
  logic signed [HALF_W-1:0]   low_iq_2;
  logic signed [HALF_W-1:0]   high_iq_2;
  logic [2*SAMPLE_W-1:0]      residual_2;
  logic                       valid_2;
  logic                       first_2;
  logic                       search_last_2;
  logic                       update_valid_2;

  // update clones: three per negated product pair, two for the residual gate
  (* keep *) logic            update_2;
  (* keep *) logic [5:0]      negate_2;
  (* keep *) logic [1:0]      residual_enable_2;

  always_ff @(posedge clk) begin
    low_ii_2          <= operand_i * $signed({1'b0, basis_ii_1[LOW_W-1:0]});
    high_ii_2         <= operand_i * $signed(basis_ii_1[BASIS_W-1:LOW_W]);
    low_qq_2          <= operand_q * $signed({1'b0, basis_qq_1[LOW_W-1:0]});
    high_qq_2         <= operand_q * $signed(basis_qq_1[BASIS_W-1:LOW_W]);
    low_qi_2          <= operand_q * $signed({1'b0, basis_qi_1[LOW_W-1:0]});
    high_qi_2         <= operand_q * $signed(basis_qi_1[BASIS_W-1:LOW_W]);
    low_iq_2          <= operand_i * $signed({1'b0, basis_iq_1[LOW_W-1:0]});
    high_iq_2         <= operand_i * $signed(basis_iq_1[BASIS_W-1:LOW_W]);
    residual_2        <= sample_1;
    valid_2           <= valid_1;
    first_2           <= first_1;
    update_2          <= update_1;
    search_last_2     <= valid_1 & last_1 & ~update_1;
    update_valid_2    <= valid_1 & update_1;
    negate_2          <= {6{update_1}};
    residual_enable_2 <= {2{update_1}};
  end

  // ===========================================================================
  // Edge 3: product terms
  // ===========================================================================

  // Search forms r * conj(b) = (P1 + P2, P3 - P4). Update forms -(g * b) =
  // (-P1 + P2, -P3 - P4), so the accumulator adder subtracts it from the
  // residual without a second negation. A negated pair is inverted here and
  // its +1 corrections (33 = 2^5 + 1 per pair) go into the constant.
  logic [2*HALF_W-1:0]        pair_ii;
  logic [2*HALF_W-1:0]        pair_qi;
  logic signed [TERM_W-1:0]   term_i;
  logic signed [TERM_W-1:0]   term_q;

  assign pair_ii = {high_ii_2, low_ii_2} ^ {{NEGATE_W{negate_2[2]}}, {NEGATE_W{negate_2[1]}}, {NEGATE_W{negate_2[0]}}};
  assign pair_qi = {high_qi_2, low_qi_2} ^ {{NEGATE_W{negate_2[5]}}, {NEGATE_W{negate_2[4]}}, {NEGATE_W{negate_2[3]}}};

  assign term_i = (TERM_W'($signed(pair_ii[2*HALF_W-1:HALF_W])) <<< LOW_W)
                + TERM_W'($signed(pair_ii[HALF_W-1:0]))
                + (TERM_W'(high_qq_2) <<< LOW_W)
                + TERM_W'(low_qq_2)
                + (update_2 ? TERM_W'(33) : TERM_W'(0));

  assign term_q = (TERM_W'($signed(pair_qi[2*HALF_W-1:HALF_W])) <<< LOW_W)
                + TERM_W'($signed(pair_qi[HALF_W-1:0]))
                + (TERM_W'(~high_iq_2) <<< LOW_W)
                + TERM_W'(~low_iq_2)
                + (update_2 ? TERM_W'(66) : TERM_W'(33));

  logic signed [TERM_W-1:0]   term_i_3;
  logic signed [TERM_W-1:0]   term_q_3;
  logic [2*SAMPLE_W-1:0]      residual_3;
  logic                       valid_3;
  logic                       search_last_3;
  logic                       update_valid_3;

  // accumulate select clones, three per component
  (* keep *) logic [5:0]      accumulate_3;

  always_ff @(posedge clk) begin
    term_i_3       <= term_i;
    term_q_3       <= term_q;
    residual_3     <= residual_2 & {{SAMPLE_W{residual_enable_2[1]}}, {SAMPLE_W{residual_enable_2[0]}}};
    valid_3        <= valid_2;
    search_last_3  <= search_last_2;
    update_valid_3 <= update_valid_2;
    accumulate_3   <= {6{~first_2 & ~update_2}};
  end

  // ===========================================================================
  // Edge 4: accumulate, or subtract from the residual
  // ===========================================================================

  // In search the base is the running sum (zero on the first sample) and the
  // residual is gated to zero at edge 3. In update the base is the residual.
  logic [ACC_W-1:0]           base_i;
  logic [ACC_W-1:0]           base_q;
  logic [ACC_W-1:0]           addend_i;
  logic [ACC_W-1:0]           addend_q;
  logic signed [ACC_W-1:0]    accumulator_i;
  logic signed [ACC_W-1:0]    accumulator_q;
  logic                       accumulator_clk;

  assign base_i = (accumulator_i & {{ACC_SLICE{accumulate_3[2]}}, {ACC_SLICE{accumulate_3[1]}}, {ACC_SLICE{accumulate_3[0]}}})
                | (ACC_W'($signed(residual_3[SAMPLE_W-1:0])) << UPDATE_SHIFT);
  assign base_q = (accumulator_q & {{ACC_SLICE{accumulate_3[5]}}, {ACC_SLICE{accumulate_3[4]}}, {ACC_SLICE{accumulate_3[3]}}})
                | (ACC_W'($signed(residual_3[2*SAMPLE_W-1:SAMPLE_W])) << UPDATE_SHIFT);

  assign addend_i = ACC_W'(term_i_3);
  assign addend_q = ACC_W'(term_q_3);

  srs_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (valid_3),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator_i <= base_i + addend_i;
    accumulator_q <= base_q + addend_q;
  end

  // strobes for edge 5
  logic                       power_load_4;
  logic                       residual_load_4;

  always_ff @(posedge clk) begin
    hold_load       <= {SLOTS{search_last_3}} & slot_select_3;
    power_load_4    <= search_last_3;
    residual_load_4 <= update_valid_3;
  end

  // ===========================================================================
  // Edge 5: correlation, magnitude and updated residual
  // ===========================================================================

  logic [ROUND_W-1:0]             correlation_sum_i;
  logic [ROUND_W-1:0]             correlation_sum_q;
  logic [ROUND_W-1:0]             magnitude_sum_i;
  logic [ROUND_W-1:0]             magnitude_sum_q;
  logic [ROUND_W-1:0]             residual_sum_i;
  logic [ROUND_W-1:0]             residual_sum_q;

  assign correlation_sum_i = ROUND_W'(accumulator_i) + CORR_HALF;
  assign correlation_sum_q = ROUND_W'(accumulator_q) + CORR_HALF;
  assign magnitude_sum_i   = ROUND_W'(accumulator_i) + MAG_HALF;
  assign magnitude_sum_q   = ROUND_W'(accumulator_q) + MAG_HALF;
  assign residual_sum_i    = ROUND_W'(accumulator_i) + RESIDUAL_HALF;
  assign residual_sum_q    = ROUND_W'(accumulator_q) + RESIDUAL_HALF;

  // correlation to the hold register
  logic [CORR_ROUND_W-1:0]        correlation_round_i;
  logic [CORR_ROUND_W-1:0]        correlation_round_q;
  logic [CORR_W-1:0]              correlation_i;
  logic [CORR_W-1:0]              correlation_q;

  assign correlation_round_i = correlation_sum_i[ROUND_W-1:CORR_SHIFT];
  assign correlation_round_q = correlation_sum_q[ROUND_W-1:CORR_SHIFT];

  assign correlation_i = (correlation_round_i[CORR_ROUND_W-1:CORR_W-1] == {(CORR_ROUND_W-CORR_W+1){correlation_round_i[CORR_ROUND_W-1]}})
                       ? correlation_round_i[CORR_W-1:0]
                       : {correlation_round_i[CORR_ROUND_W-1], {(CORR_W-1){~correlation_round_i[CORR_ROUND_W-1]}}};
  assign correlation_q = (correlation_round_q[CORR_ROUND_W-1:CORR_W-1] == {(CORR_ROUND_W-CORR_W+1){correlation_round_q[CORR_ROUND_W-1]}})
                       ? correlation_round_q[CORR_W-1:0]
                       : {correlation_round_q[CORR_ROUND_W-1], {(CORR_W-1){~correlation_round_q[CORR_ROUND_W-1]}}};

  assign correlation = {correlation_q, correlation_i};

  // The magnitude is rounded from the accumulator in one step, adding
  // 2^8 + 2^16 and dropping 17 bits. This equals rounding the correlation
  // by 8 after rounding by 9 (saturation included), and it keeps the hold
  // register off the squaring path.
  logic [MAG_ROUND_W-1:0]         magnitude_round_i;
  logic [MAG_ROUND_W-1:0]         magnitude_round_q;
  logic [MAG_W-1:0]               magnitude_i;
  logic [MAG_W-1:0]               magnitude_q;

  assign magnitude_round_i = magnitude_sum_i[ROUND_W-1:MAG_DROP];
  assign magnitude_round_q = magnitude_sum_q[ROUND_W-1:MAG_DROP];

  assign magnitude_i = (magnitude_round_i[MAG_ROUND_W-1:MAG_W-1] == {(MAG_ROUND_W-MAG_W+1){magnitude_round_i[MAG_ROUND_W-1]}})
                     ? magnitude_round_i[MAG_W-1:0]
                     : {magnitude_round_i[MAG_ROUND_W-1], {(MAG_W-1){~magnitude_round_i[MAG_ROUND_W-1]}}};
  assign magnitude_q = (magnitude_round_q[MAG_ROUND_W-1:MAG_W-1] == {(MAG_ROUND_W-MAG_W+1){magnitude_round_q[MAG_ROUND_W-1]}})
                     ? magnitude_round_q[MAG_W-1:0]
                     : {magnitude_round_q[MAG_ROUND_W-1], {(MAG_W-1){~magnitude_round_q[MAG_ROUND_W-1]}}};

  // updated residual
  logic [RESIDUAL_ROUND_W-1:0]    residual_round_i;
  logic [RESIDUAL_ROUND_W-1:0]    residual_round_q;
  logic [SAMPLE_W-1:0]            residual_i;
  logic [SAMPLE_W-1:0]            residual_q;

  assign residual_round_i = residual_sum_i[ROUND_W-1:UPDATE_SHIFT];
  assign residual_round_q = residual_sum_q[ROUND_W-1:UPDATE_SHIFT];

  assign residual_i = (residual_round_i[RESIDUAL_ROUND_W-1:SAMPLE_W-1] == {(RESIDUAL_ROUND_W-SAMPLE_W+1){residual_round_i[RESIDUAL_ROUND_W-1]}})
                    ? residual_round_i[SAMPLE_W-1:0]
                    : {residual_round_i[RESIDUAL_ROUND_W-1], {(SAMPLE_W-1){~residual_round_i[RESIDUAL_ROUND_W-1]}}};
  assign residual_q = (residual_round_q[RESIDUAL_ROUND_W-1:SAMPLE_W-1] == {(RESIDUAL_ROUND_W-SAMPLE_W+1){residual_round_q[RESIDUAL_ROUND_W-1]}})
                    ? residual_round_q[SAMPLE_W-1:0]
                    : {residual_round_q[RESIDUAL_ROUND_W-1], {(SAMPLE_W-1){~residual_round_q[RESIDUAL_ROUND_W-1]}}};

  // The magnitude is kept as its sign s and n = m xor s (so |m| = n + s),
  // and m^2 = n^2 + s (2n + 1) is squared on the 15-bit n.
  logic [FOLD_W-1:0]          fold_i_5;
  logic [FOLD_W-1:0]          fold_q_5;
  logic                       sign_i_5;
  logic                       sign_q_5;
  logic [2*SAMPLE_W-1:0]      residual_5;
  logic                       magnitude_clk;
  logic                       residual_clk;

  srs_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (power_load_4),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  srs_clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (residual_load_4),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    fold_i_5 <= magnitude_i[FOLD_W-1:0] ^ {FOLD_W{magnitude_i[MAG_W-1]}};
    fold_q_5 <= magnitude_q[FOLD_W-1:0] ^ {FOLD_W{magnitude_q[MAG_W-1]}};
    sign_i_5 <= magnitude_i[MAG_W-1];
    sign_q_5 <= magnitude_q[MAG_W-1];
  end

  always_ff @(posedge residual_clk) begin
    residual_5 <= {residual_q, residual_i};
  end

  // ===========================================================================
  // Edge 6: square rows, residual pad
  // ===========================================================================

  // Rows first to first + count - 1 of a folded square. Row i carries
  // n[i] x (2^2i + sum over j > i of n[j] 2^(i+j+1)), so every cross product
  // appears once.
  function automatic logic [SQUARE_W-1:0] square_rows(input logic [FOLD_W-1:0] n, input int first, input int count);
    logic [SQUARE_W-1:0] sum;
    sum = '0;
    for (int i = first; i < first + count; i++) begin
      sum = sum + ((SQUARE_W'({n >> (i + 1), 2'b01}) & {SQUARE_W{n[i]}}) << (2 * i));
    end
    return sum;
  endfunction

  logic [SQUARE_W-1:0]        square_low_i_6;
  logic [SQUARE_W-1:0]        square_high_i_6;
  logic [SQUARE_W-1:0]        square_low_q_6;
  logic [SQUARE_W-1:0]        square_high_q_6;
  logic [2*SAMPLE_W-1:0]      residual_6;

  always_ff @(posedge clk) begin
    square_low_i_6  <= square_rows(fold_i_5, 0, SQUARE_SPLIT);
    square_high_i_6 <= square_rows(fold_i_5, SQUARE_SPLIT, FOLD_W - SQUARE_SPLIT) + (SQUARE_W'({fold_i_5, 1'b1}) & {SQUARE_W{sign_i_5}});
    square_low_q_6  <= square_rows(fold_q_5, 0, SQUARE_SPLIT);
    square_high_q_6 <= square_rows(fold_q_5, SQUARE_SPLIT, FOLD_W - SQUARE_SPLIT) + (SQUARE_W'({fold_q_5, 1'b1}) & {SQUARE_W{sign_q_5}});
    residual_6      <= residual_5;
  end

  // ===========================================================================
  // Edge 7: antenna power, residual output register
  // ===========================================================================

  logic [POWER_W-1:0]         power_sum;

  assign power_sum = POWER_W'(square_low_i_6)
                   + POWER_W'(square_high_i_6)
                   + POWER_W'(square_low_q_6)
                   + POWER_W'(square_high_q_6);

  always_ff @(posedge clk) begin
    power    <= power_sum;
    residual <= residual_6;
  end

endmodule
