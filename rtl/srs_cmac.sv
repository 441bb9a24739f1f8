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
  localparam int X_W      = A_W + 2;
  localparam int PRODUCTS = 3;
  localparam int CROSS    = 2;
  localparam int EXTRA    = 4;

  // Radix-4 digits of the recoded operand, width of the other operand
  function automatic int digits(input int p);
    return (p == CROSS) ? X_W / 2 : A_W / 2;
  endfunction

  function automatic int multiplicand_width(input int p);
    return (p == CROSS) ? B_W + 1 : B_W;
  endfunction

  // Rows left after a number of levels of 3:2 compressors
  function automatic int level_rows(input int p, input int levels);
    int rows;
    rows = digits(p) + 1 + ((p == CROSS) ? EXTRA : 0);
    for (int l = 0; l < levels; l++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int tree_levels(input int p);
    int levels;
    levels = 0;
    for (int l = 0; l < level_rows(p, 0); l++) begin
      if (level_rows(p, l) > 2) begin
        levels = l + 1;
      end
    end
    return levels;
  endfunction

  // Every partial product enters with its sign bit inverted, and the last
  // row corrects them with -2^w 4^k summed over the digits. The cross tree
  // also takes the two carries of one that negate the first product.
  function automatic logic [TREE_W-1:0] correction(input int p);
    logic [TREE_W-1:0] sum;
    sum = (p == CROSS) ? TREE_W'(2) : '0;
    for (int k = 0; k < digits(p); k++) begin
      sum = sum - (TREE_W'(1) << (multiplicand_width(p) + 2 * k));
    end
    return sum;
  endfunction

  // ---------------------------------------------------------------------------
  // Operand register
  // ---------------------------------------------------------------------------

  logic signed [A_W-1:0] operand_a_i;
  logic signed [A_W-1:0] operand_a_q;
  logic signed [B_W-1:0] operand_b_i;
  logic signed [B_W-1:0] operand_b_q;
  logic                  operand_valid;
  logic                  operand_load;
  logic                  operand_negate;
  logic                  operand_conj;

  always_ff @(posedge clk) begin
    operand_a_i <= a_i;
    operand_a_q <= a_q;
    operand_b_i <= b_i;
    operand_b_q <= op_real ? '0 : b_q;
    operand_valid <= op_valid;
    operand_load <= op_load;
    operand_negate <= op_negate;
    operand_conj <= op_conj;
  end

  // ---------------------------------------------------------------------------
  // Three real products
  // ---------------------------------------------------------------------------

  // The complex product takes three real ones:
  //   first  = aI bI
  //   second = aQ bQ, negated unless conj
  //   cross  = (aI + aQ)(bI + bQ), or (aI - aQ)(bI + bQ) for conj
  // so re = first + second and im = cross - first + second. The first two
  // come from the operand register, the cross product a cycle later from the
  // registered sums. op_negate negates all three through the Booth signs.
  logic signed [A_W:0]   pair_cross_a;
  logic signed [B_W:0]   pair_cross_b;
  logic [TREE_W-1:0]     pair_sum [CROSS];
  logic [TREE_W-1:0]     pair_carry [CROSS];
  logic                  pair_valid;
  logic                  pair_load;
  logic                  pair_negate;

  logic [X_W-1:0]        booth_x [PRODUCTS];
  logic [B_W+1:0]        booth_y [PRODUCTS];
  logic                  booth_negate [PRODUCTS];
  logic [TREE_W-1:0]     tree_sum [PRODUCTS];
  logic [TREE_W-1:0]     tree_carry [PRODUCTS];

  assign booth_x[0] = X_W'(operand_a_i);
  assign booth_y[0] = (B_W+2)'(operand_b_i);
  assign booth_negate[0] = operand_negate;

  assign booth_x[1] = X_W'(operand_a_q);
  assign booth_y[1] = (B_W+2)'(operand_b_q);
  assign booth_negate[1] = operand_negate ^ !operand_conj;

  assign booth_x[CROSS] = X_W'(pair_cross_a);
  assign booth_y[CROSS] = (B_W+2)'(pair_cross_b);
  assign booth_negate[CROSS] = pair_negate;

  for (genvar p = 0; p < PRODUCTS; p++) begin : product
    localparam int DIGITS = digits(p);
    localparam int Y_W    = multiplicand_width(p);
    localparam int ROWS   = level_rows(p, 0);
    localparam int LEVELS = tree_levels(p);

    for (genvar l = 0; l <= LEVELS; l++) begin : level
      logic [TREE_W-1:0] row [ROWS];
    end

    logic [DIGITS-1:0] negative;

    // Radix-4 Booth rows, the sign of each digit added in the next row
    for (genvar k = 0; k < DIGITS; k++) begin : digit
      logic [2:0]   window;
      logic         one;
      logic         two;
      logic [Y_W:0] select;
      logic [Y_W:0] bits;

      if (k == 0) begin : low
        assign window = {booth_x[p][1:0], 1'b0};
      end else begin : high
        assign window = booth_x[p][2*k+1:2*k-1];
      end

      assign one = window[1] ^ window[0];
      assign two = (window[2] & !window[1] & !window[0]) | (!window[2] & window[1] & window[0]);
      assign negative[k] = window[2] ^ booth_negate[p];

      assign select = ({(Y_W+1){one}} & booth_y[p][Y_W:0]) | ({(Y_W+1){two}} & {booth_y[p][Y_W-1:0], 1'b0});
      assign bits = select ^ {(Y_W+1){negative[k]}} ^ {1'b1, {Y_W{1'b0}}};

      if (k == 0) begin : first
        assign level[0].row[k] = TREE_W'(bits);
      end else begin : later
        assign level[0].row[k] = (TREE_W'(bits) << (2 * k)) | (TREE_W'(negative[k-1]) << (2 * k - 2));
      end
    end

    assign level[0].row[DIGITS] = correction(p) | (TREE_W'(negative[DIGITS-1]) << (2 * DIGITS - 2));

    // Minus the first product and plus the second, into the cross tree
    if (p == CROSS) begin : combine
      assign level[0].row[DIGITS+1] = ~pair_sum[0];
      assign level[0].row[DIGITS+2] = ~pair_carry[0];
      assign level[0].row[DIGITS+3] = pair_sum[1];
      assign level[0].row[DIGITS+4] = pair_carry[1];
    end

    for (genvar l = 0; l < LEVELS; l++) begin : compress
      localparam int GROUPS = level_rows(p, l) / 3;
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
      for (genvar r = 0; r < level_rows(p, l) % 3; r++) begin : pass
        assign level[l+1].row[2*GROUPS+r] = level[l].row[3*GROUPS+r];
      end
    end

    assign tree_sum[p] = level[LEVELS].row[0];
    assign tree_carry[p] = level[LEVELS].row[1];
  end

  always_ff @(posedge clk) begin
    pair_cross_a <= operand_a_i + $signed(operand_a_q ^ {A_W{operand_conj}}) + (A_W+1)'($signed({1'b0, operand_conj}));
    pair_cross_b <= operand_b_i + operand_b_q;
    for (int p = 0; p < CROSS; p++) begin
      pair_sum[p] <= tree_sum[p];
      pair_carry[p] <= tree_carry[p];
    end
    pair_valid <= operand_valid;
    pair_load <= operand_load;
    pair_negate <= operand_negate;
  end

  // ---------------------------------------------------------------------------
  // Real part, carry-save
  // ---------------------------------------------------------------------------

  logic [TREE_W-1:0] first_sum;
  logic [TREE_W-1:0] first_carry;
  logic [TREE_W-1:0] second_sum;
  logic [TREE_W-1:0] second_carry;

  assign first_sum = pair_sum[0] ^ pair_carry[0] ^ pair_sum[1];
  assign first_carry = ((pair_sum[0] & pair_carry[0]) | (pair_sum[0] & pair_sum[1]) | (pair_carry[0] & pair_sum[1])) << 1;
  assign second_sum = first_sum ^ first_carry ^ pair_carry[1];
  assign second_carry = ((first_sum & first_carry) | (first_sum & pair_carry[1]) | (first_carry & pair_carry[1])) << 1;

  logic [TREE_W-1:0] part_sum_i;
  logic [TREE_W-1:0] part_carry_i;
  logic [TREE_W-1:0] part_sum_q;
  logic [TREE_W-1:0] part_carry_q;
  logic              part_valid;
  logic              part_load;

  always_ff @(posedge clk) begin
    part_sum_i <= second_sum;
    part_carry_i <= second_carry;
    part_sum_q <= tree_sum[CROSS];
    part_carry_q <= tree_carry[CROSS];
    part_valid <= pair_valid;
    part_load <= pair_load;
  end

  // ---------------------------------------------------------------------------
  // Low halves resolved
  // ---------------------------------------------------------------------------

  // Each 58-bit product and the 60-bit accumulate are split at bit 29 to
  // keep the carry-propagate adds short. The high half of each runs a cycle
  // after its low half and takes the low half's carry.
  localparam int LOW_W      = TREE_W / 2;
  localparam int HIGH_W     = TREE_W - LOW_W;
  localparam int ACC_HIGH_W = ACC_W - LOW_W;

  logic [LOW_W:0]    low_product_i;
  logic [LOW_W:0]    low_product_q;
  logic [HIGH_W-1:0] high_sum_i;
  logic [HIGH_W-1:0] high_carry_i;
  logic [HIGH_W-1:0] high_sum_q;
  logic [HIGH_W-1:0] high_carry_q;
  logic              low_valid;
  logic              low_load;

  always_ff @(posedge clk) begin
    low_product_i <= {1'b0, part_sum_i[LOW_W-1:0]} + {1'b0, part_carry_i[LOW_W-1:0]};
    low_product_q <= {1'b0, part_sum_q[LOW_W-1:0]} + {1'b0, part_carry_q[LOW_W-1:0]};
    high_sum_i <= part_sum_i[TREE_W-1:LOW_W];
    high_carry_i <= part_carry_i[TREE_W-1:LOW_W];
    high_sum_q <= part_sum_q[TREE_W-1:LOW_W];
    high_carry_q <= part_carry_q[TREE_W-1:LOW_W];
    low_valid <= part_valid;
    low_load <= part_load;
  end

  // ---------------------------------------------------------------------------
  // High halves resolved, low accumulate
  // ---------------------------------------------------------------------------

  logic signed [HIGH_W-1:0] product_high_i;
  logic signed [HIGH_W-1:0] product_high_q;
  logic [LOW_W-1:0]         acc_low_i;
  logic [LOW_W-1:0]         acc_low_q;
  logic                     acc_carry_i;
  logic                     acc_carry_q;
  logic                     high_valid;
  logic                     high_load;
  logic [LOW_W:0]           low_next_i;
  logic [LOW_W:0]           low_next_q;

  assign low_next_i = {1'b0, low_load ? LOW_W'(0) : acc_low_i} + {1'b0, low_product_i[LOW_W-1:0]};
  assign low_next_q = {1'b0, low_load ? LOW_W'(0) : acc_low_q} + {1'b0, low_product_q[LOW_W-1:0]};

  always_ff @(posedge clk) begin
    product_high_i <= high_sum_i + high_carry_i + HIGH_W'(low_product_i[LOW_W]);
    product_high_q <= high_sum_q + high_carry_q + HIGH_W'(low_product_q[LOW_W]);
    acc_carry_i <= low_next_i[LOW_W];
    acc_carry_q <= low_next_q[LOW_W];
    if (low_valid) begin
      acc_low_i <= low_next_i[LOW_W-1:0];
      acc_low_q <= low_next_q[LOW_W-1:0];
    end
    high_valid <= low_valid;
    high_load <= low_load;
  end

  // ---------------------------------------------------------------------------
  // High accumulate
  // ---------------------------------------------------------------------------

  // An op presented in cycle t is in the accumulator from edge t + 6. The
  // low half is read from a copy taken a cycle late, so that both halves
  // show the same op while the next one is already in the low half.

  logic signed [ACC_HIGH_W-1:0] acc_high_i;
  logic signed [ACC_HIGH_W-1:0] acc_high_q;
  logic [LOW_W-1:0]             acc_low_out_i;
  logic [LOW_W-1:0]             acc_low_out_q;
  logic signed [ACC_HIGH_W-1:0] base_high_i;
  logic signed [ACC_HIGH_W-1:0] base_high_q;

  assign base_high_i = high_load ? '0 : acc_high_i;
  assign base_high_q = high_load ? '0 : acc_high_q;

  always_ff @(posedge clk) begin
    if (high_valid) begin
      acc_high_i <= base_high_i + ACC_HIGH_W'(product_high_i) + ACC_HIGH_W'(acc_carry_i);
      acc_high_q <= base_high_q + ACC_HIGH_W'(product_high_q) + ACC_HIGH_W'(acc_carry_q);
    end
    acc_low_out_i <= acc_low_i;
    acc_low_out_q <= acc_low_q;
  end

  assign acc_i = {acc_high_i, acc_low_out_i};
  assign acc_q = {acc_high_q, acc_low_out_q};

endmodule
