// =============================================================================
// srs_cmac.sv    Pipelined complex multiply-accumulate
// =============================================================================

module srs_cmac (
  input  logic               clk,
  input  logic               op_valid,
  input  logic               op_load,
  input  logic               op_negate,
  input  logic               op_conj,
  input  logic               op_real,
  input  logic signed [23:0] a_i,
  input  logic signed [23:0] a_q,
  input  logic signed [31:0] b_i,
  input  logic signed [31:0] b_q,
  output logic signed [59:0] acc_i,
  output logic signed [59:0] acc_q
);

  localparam int A_W      = 24;
  localparam int B_W      = 32;
  localparam int TREE_W   = 58;
  localparam int ACC_W    = 60;
  localparam int PRODUCTS = 4;
  localparam int ROWS     = A_W + 1;
  localparam int LEVELS   = 7;

  // Rows left after a number of levels of 3:2 compressors, 25 down to 2
  function automatic int level_rows(input int levels);
    int rows;
    rows = ROWS;
    for (int l = 0; l < levels; l++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  // Partial products that carry one sign bit enter inverted (Baugh-Wooley),
  // and this constant, -(2^54 - 2^23) - (2^54 - 2^31) mod 2^58, corrects them
  localparam logic [TREE_W-1:0] SIGN_CORRECTION = TREE_W'((58'd1 << 31) + (58'd1 << 23) - (58'd1 << 55));

  // ---------------------------------------------------------------------------
  // Operand register
  // ---------------------------------------------------------------------------

  // Products in the order aI bI, aQ bQ, aI bQ, aQ bI
  logic [A_W-1:0] operand_a [PRODUCTS];
  logic [B_W-1:0] operand_b [PRODUCTS];
  logic           operand_valid;
  logic           operand_load;
  logic           operand_negate;
  logic           operand_conj;

  always_ff @(posedge clk) begin
    operand_a[0] <= a_i;
    operand_a[1] <= a_q;
    operand_a[2] <= a_i;
    operand_a[3] <= a_q;
    operand_b[0] <= b_i;
    operand_b[1] <= op_real ? '0 : b_q;
    operand_b[2] <= op_real ? '0 : b_q;
    operand_b[3] <= b_i;
    operand_valid <= op_valid;
    operand_load <= op_load;
    operand_negate <= op_negate;
    operand_conj <= op_conj;
  end

  // ---------------------------------------------------------------------------
  // Partial products and carry-save tree
  // ---------------------------------------------------------------------------

  logic [TREE_W-1:0] tree_sum [PRODUCTS];
  logic [TREE_W-1:0] tree_carry [PRODUCTS];

  for (genvar p = 0; p < PRODUCTS; p++) begin : product

    for (genvar l = 0; l <= LEVELS; l++) begin : level
      logic [TREE_W-1:0] row [ROWS];
    end

    // One row per bit of a
    for (genvar i = 0; i < A_W; i++) begin : partial
      logic [B_W-1:0] bits;
      always_comb begin
        bits = {B_W{operand_a[p][i]}} & operand_b[p];
        if (i == A_W - 1) begin
          bits[B_W-2:0] = ~bits[B_W-2:0];
        end else begin
          bits[B_W-1] = ~bits[B_W-1];
        end
      end
      assign level[0].row[i] = TREE_W'(bits) << i;
    end

    assign level[0].row[A_W] = SIGN_CORRECTION;

    for (genvar l = 0; l < LEVELS; l++) begin : compress
      localparam int GROUPS = level_rows(l) / 3;
      for (genvar g = 0; g < GROUPS; g++) begin : adder
        logic [TREE_W-1:0] x;
        logic [TREE_W-1:0] y;
        logic [TREE_W-1:0] z;
        assign x = level[l].row[3*g];
        assign y = level[l].row[3*g+1];
        assign z = level[l].row[3*g+2];
        assign level[l+1].row[2*g] = x ^ y ^ z;
        assign level[l+1].row[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (genvar r = 0; r < level_rows(l) % 3; r++) begin : pass
        assign level[l+1].row[2*GROUPS+r] = level[l].row[3*GROUPS+r];
      end
    end

    assign tree_sum[p] = level[LEVELS].row[0];
    assign tree_carry[p] = level[LEVELS].row[1];

  end

  logic [TREE_W-1:0] pair_sum [PRODUCTS];
  logic [TREE_W-1:0] pair_carry [PRODUCTS];
  logic              pair_valid;
  logic              pair_load;
  logic              pair_negate;
  logic              pair_conj;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PRODUCTS; p++) begin
      pair_sum[p] <= tree_sum[p];
      pair_carry[p] <= tree_carry[p];
    end
    pair_valid <= operand_valid;
    pair_load <= operand_load;
    pair_negate <= operand_negate;
    pair_conj <= operand_conj;
  end

  // ---------------------------------------------------------------------------
  // Real and imaginary parts, carry-save
  // ---------------------------------------------------------------------------

  // re = aI bI - aQ bQ and im = aI bQ + aQ bI, signs swapped for conj(a).
  // The subtracted pair enters inverted, and its two carries of one fill the
  // free low bits of the two compressor carries.
  logic              subtract_i;
  logic              subtract_q;
  logic [TREE_W-1:0] other_sum_i;
  logic [TREE_W-1:0] other_carry_i;
  logic [TREE_W-1:0] other_sum_q;
  logic [TREE_W-1:0] other_carry_q;
  logic [TREE_W-1:0] first_sum_i;
  logic [TREE_W-1:0] first_carry_i;
  logic [TREE_W-1:0] first_sum_q;
  logic [TREE_W-1:0] first_carry_q;
  logic [TREE_W-1:0] second_sum_i;
  logic [TREE_W-1:0] second_carry_i;
  logic [TREE_W-1:0] second_sum_q;
  logic [TREE_W-1:0] second_carry_q;

  assign subtract_i = !pair_conj;
  assign subtract_q = pair_conj;

  assign other_sum_i = pair_sum[1] ^ {TREE_W{subtract_i}};
  assign other_carry_i = pair_carry[1] ^ {TREE_W{subtract_i}};
  assign first_sum_i = pair_sum[0] ^ pair_carry[0] ^ other_sum_i;
  assign first_carry_i = (((pair_sum[0] & pair_carry[0]) | (pair_sum[0] & other_sum_i) | (pair_carry[0] & other_sum_i)) << 1)
                       | TREE_W'(subtract_i);
  assign second_sum_i = first_sum_i ^ first_carry_i ^ other_carry_i;
  assign second_carry_i = (((first_sum_i & first_carry_i) | (first_sum_i & other_carry_i) | (first_carry_i & other_carry_i)) << 1)
                        | TREE_W'(subtract_i);

  assign other_sum_q = pair_sum[3] ^ {TREE_W{subtract_q}};
  assign other_carry_q = pair_carry[3] ^ {TREE_W{subtract_q}};
  assign first_sum_q = pair_sum[2] ^ pair_carry[2] ^ other_sum_q;
  assign first_carry_q = (((pair_sum[2] & pair_carry[2]) | (pair_sum[2] & other_sum_q) | (pair_carry[2] & other_sum_q)) << 1)
                       | TREE_W'(subtract_q);
  assign second_sum_q = first_sum_q ^ first_carry_q ^ other_carry_q;
  assign second_carry_q = (((first_sum_q & first_carry_q) | (first_sum_q & other_carry_q) | (first_carry_q & other_carry_q)) << 1)
                        | TREE_W'(subtract_q);

  logic [TREE_W-1:0] part_sum_i;
  logic [TREE_W-1:0] part_carry_i;
  logic [TREE_W-1:0] part_sum_q;
  logic [TREE_W-1:0] part_carry_q;
  logic              part_valid;
  logic              part_load;
  logic              part_negate;

  always_ff @(posedge clk) begin
    part_sum_i <= second_sum_i;
    part_carry_i <= second_carry_i;
    part_sum_q <= second_sum_q;
    part_carry_q <= second_carry_q;
    part_valid <= pair_valid;
    part_load <= pair_load;
    part_negate <= pair_negate;
  end

  // ---------------------------------------------------------------------------
  // Real and imaginary parts, resolved
  // ---------------------------------------------------------------------------

  logic signed [TREE_W-1:0] product_i;
  logic signed [TREE_W-1:0] product_q;
  logic                     product_valid;
  logic                     product_load;
  logic                     product_negate;

  always_ff @(posedge clk) begin
    product_i <= part_sum_i + part_carry_i;
    product_q <= part_sum_q + part_carry_q;
    product_valid <= part_valid;
    product_load <= part_load;
    product_negate <= part_negate;
  end

  // ---------------------------------------------------------------------------
  // Accumulate
  // ---------------------------------------------------------------------------

  // An op presented in cycle t is in the accumulator from edge t + 5

  logic signed [ACC_W-1:0] base_i;
  logic signed [ACC_W-1:0] base_q;
  logic signed [ACC_W-1:0] term_i;
  logic signed [ACC_W-1:0] term_q;

  assign base_i = product_load ? '0 : acc_i;
  assign base_q = product_load ? '0 : acc_q;
  assign term_i = ACC_W'(product_i) ^ {ACC_W{product_negate}};
  assign term_q = ACC_W'(product_q) ^ {ACC_W{product_negate}};

  always_ff @(posedge clk) begin
    if (product_valid) begin
      acc_i <= base_i + term_i + ACC_W'(product_negate);
      acc_q <= base_q + term_q + ACC_W'(product_negate);
    end
  end

endmodule
