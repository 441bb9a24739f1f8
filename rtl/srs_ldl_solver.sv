// =============================================================================
// srs_ldl_solver.sv    LDL least-squares refit of a port
// =============================================================================

module srs_ldl_solver
  import srs_pkg::*;
  import srs_tables_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // port record
  input  logic                 rec_valid,
  output logic                 rec_ready,
  input  logic [15:0]          rec_seq,
  input  logic [2:0]           rec_taps,
  input  logic [29:0]          rec_delays,
  input  logic [RING_W-1:0]    rec_base,
  output logic [RING-1:0]      ring_hold,

  // tap register reads
  output logic                 tap_sel_valid,
  output logic [4:0]           tap_sel_antenna,
  output logic [RING_W-1:0]    tap_sel_slot,
  input  logic [47:0]          tap_data,

  // estimate items
  output logic                 est_valid,
  input  logic                 est_ready,
  output logic                 est_is_header,
  output logic [63:0]          est_data
);

  localparam int PAIRS = MAX_TAPS * (MAX_TAPS - 1) / 2;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_FACTOR,
    PHASE_LOWER,
    PHASE_FORWARD,
    PHASE_SCALE,
    PHASE_BACK,
    PHASE_DONE
  } phase_t;

  typedef enum logic [2:0] {
    OPERAND_A_GRAM,
    OPERAND_A_LOWER,
    OPERAND_A_SCALED,
    OPERAND_A_CORRELATION,
    OPERAND_A_FORWARD,
    OPERAND_A_SOLUTION
  } operand_a_t;

  typedef enum logic [2:0] {
    OPERAND_B_SHIFT24,
    OPERAND_B_SHIFT16,
    OPERAND_B_SCALED,
    OPERAND_B_RECIPROCAL,
    OPERAND_B_GAIN,
    OPERAND_B_SOLUTION
  } operand_b_t;

  typedef enum logic [1:0] {
    STORE_SCALED,
    STORE_LOWER,
    STORE_SOLUTION,
    STORE_DIAGONAL
  } store_t;

  // Index of the strictly lower pair (high, low) in the 15-entry arrays
  function automatic logic [3:0] pair_index(input logic [2:0] high, input logic [2:0] low);
    logic [3:0] offset;
    case (high)
      3'd2:    offset = 4'd1;
      3'd3:    offset = 4'd3;
      3'd4:    offset = 4'd6;
      3'd5:    offset = 4'd10;
      default: offset = 4'd0;
    endcase
    return offset + 4'(low);
  endfunction

  // Ring slots (base + i) mod 7 for i < taps
  function automatic logic [RING-1:0] slot_mask(input logic [2:0] base, input logic [2:0] taps);
    logic [RING-1:0] mask;
    logic [2:0]      offset;
    for (int s = 0; s < RING; s++) begin
      offset = (3'(s) >= base) ? 3'(s) - base : 3'(s) + 3'd7 - base;
      mask[s] = offset < taps;
    end
    return mask;
  endfunction

  // rnd(x, s) = (F + 1) >> 1 with F = x >> (s - 1). The limits
  // are read off F itself, so only the bits that survive are incremented:
  // the result exceeds 2^(w-1) - 1 when F >= 2^w - 1, and it is -2^(w-1) or
  // less when F < -2^w.
  function automatic logic signed [23:0] narrow_to_24(input logic signed [45:0] field);
    logic [23:0] low_sum;
    logic        above;
    logic        below;
    low_sum = field[24:1] + 24'(field[0]);
    above = !field[45] && (|field[44:24] || &field[23:0]);
    below = field[45] && !(&field[44:24]);
    if (above) begin
      return 24'sh7fffff;
    end
    if (below) begin
      return 24'sh800000;
    end
    return low_sum;
  endfunction

  function automatic logic signed [31:0] narrow_to_32(input logic signed [45:0] field);
    logic [31:0] low_sum;
    logic        above;
    logic        below;
    low_sum = field[32:1] + 32'(field[0]);
    above = !field[45] && (|field[44:32] || &field[31:0]);
    below = field[45] && !(&field[44:32]);
    if (above) begin
      return 32'sh7fffffff;
    end
    if (below) begin
      return 32'sh80000000;
    end
    return low_sum;
  endfunction

  // ===========================================================================
  // Record
  // ===========================================================================

  logic                 take;
  logic [15:0]          record_seq;
  logic [2:0]           record_taps;
  logic [2:0]           record_last_tap;
  logic [DELAY_W-1:0]   record_delay [MAX_TAPS];
  logic [RING_W-1:0]    record_base;
  logic [MAX_TAPS-1:0]  tap_mask;
  logic                 record_done;

  assign take = rec_valid && rec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_ready <= 1'b1;
    end else if (take) begin
      rec_ready <= 1'b0;
    end else if (record_done) begin
      rec_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      record_seq <= rec_seq;
      record_taps <= rec_taps;
      record_last_tap <= rec_taps - 3'd1;
      record_base <= rec_base;
      for (int i = 0; i < MAX_TAPS; i++) begin
        record_delay[i] <= rec_delays[DELAY_W*i +: DELAY_W];
        tap_mask[i] <= 3'(i) < rec_taps;
      end
    end
  end

  // ===========================================================================
  // Storage
  // ===========================================================================

  // Factors of the port, V = L D and L in pair order, then the antenna in work
  logic signed [23:0]  scaled_i [PAIRS];
  logic signed [23:0]  scaled_q [PAIRS];
  logic signed [23:0]  lower_i [PAIRS];
  logic signed [23:0]  lower_q [PAIRS];
  logic [30:0]         reciprocal [MAX_TAPS];
  logic [MAX_TAPS-1:0] reciprocal_ready;
  logic signed [23:0]  correlation_i [MAX_TAPS];
  logic signed [23:0]  correlation_q [MAX_TAPS];
  logic signed [15:0]  gain_i [MAX_TAPS];
  logic signed [15:0]  gain_q [MAX_TAPS];
  logic [MAX_TAPS-1:0] tap_ready;

  // z(i), then w(i), then x(i) of the antenna in work
  logic signed [31:0]  solution_i [MAX_TAPS];
  logic signed [31:0]  solution_q [MAX_TAPS];

  // ===========================================================================
  // Issue sequence
  // ===========================================================================

  // One operation enters the multiply-accumulate per cycle, in program order.
  // A row loads the accumulator with its first term and narrows on its last.
  phase_t      phase;
  logic [2:0]  column;
  logic [2:0]  row;
  logic [2:0]  partner;
  logic        row_start;
  logic        forward_terms;
  logic [4:0]  antenna;
  logic [5:0]  forward_done;
  logic        issue;
  logic        last_term;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      column <= '0;
      row <= '0;
      partner <= '0;
      row_start <= 1'b1;
      forward_terms <= 1'b0;
      antenna <= '0;
      forward_done <= '0;
    end else if (take) begin
      if (rec_taps == '0) begin
        phase <= PHASE_DONE;
      end else begin
        phase <= PHASE_FACTOR;
      end
      column <= '0;
      row <= '0;
      partner <= '0;
      row_start <= 1'b1;
      forward_terms <= 1'b0;
      antenna <= '0;
      forward_done <= '0;
    end else if (record_done) begin
      phase <= PHASE_IDLE;
    end else if (issue) begin
      if (!last_term) begin
        row_start <= 1'b0;
        if (row_start) begin
          partner <= (phase == PHASE_BACK) ? record_last_tap : 3'd0;
        end else if (phase == PHASE_BACK) begin
          partner <= partner - 3'd1;
        end else if (phase == PHASE_FORWARD && !forward_terms && partner == row - 3'd1) begin
          partner <= '0;
          forward_terms <= 1'b1;
        end else begin
          partner <= partner + 3'd1;
        end
      end else begin
        row_start <= 1'b1;
        forward_terms <= 1'b0;
        case (phase)
          PHASE_FACTOR: begin
            if (row != record_last_tap) begin
              row <= row + 3'd1;
            end else if (column == record_last_tap) begin
              phase <= PHASE_FORWARD;
              row <= '0;
            end else begin
              phase <= PHASE_LOWER;
              row <= column + 3'd1;
            end
          end
          PHASE_LOWER: begin
            if (row != record_last_tap) begin
              row <= row + 3'd1;
            end else begin
              phase <= PHASE_FACTOR;
              column <= column + 3'd1;
              row <= column + 3'd1;
            end
          end
          PHASE_FORWARD: begin
            if (row != record_last_tap) begin
              row <= row + 3'd1;
            end else begin
              phase <= PHASE_SCALE;
              forward_done <= forward_done + 6'd1;
            end
          end
          PHASE_SCALE: begin
            if (row != '0) begin
              row <= row - 3'd1;
            end else begin
              phase <= PHASE_BACK;
              row <= record_last_tap;
            end
          end
          PHASE_BACK: begin
            if (row != '0) begin
              row <= row - 3'd1;
            end else if (antenna == 5'(ANTENNAS - 1)) begin
              phase <= PHASE_DONE;
            end else begin
              phase <= PHASE_FORWARD;
              antenna <= antenna + 5'd1;
            end
          end
          default: begin
            phase <= phase;
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operation decode
  // ---------------------------------------------------------------------------

  logic        op_load;
  logic        op_negate;
  logic        op_conj;
  logic        op_real;
  operand_a_t  select_a;
  operand_b_t  select_b;
  logic [2:0]  gram_row;
  logic [2:0]  gram_column;
  logic [2:0]  lower_high;
  logic [2:0]  lower_low;
  logic [3:0]  lower_pair;
  logic [3:0]  scaled_a_pair;
  logic [3:0]  scaled_b_pair;
  logic [2:0]  reciprocal_index;
  logic        check_a;
  store_t      kind_a;
  logic [3:0]  index_a;
  logic        check_b;
  store_t      kind_b;
  logic [3:0]  index_b;
  store_t      store_kind;
  logic [3:0]  store_index;
  logic        store_shift23;
  logic        store_wide;
  logic        store_antenna_end;
  logic        operands_ready;
  logic        gram_conj;

  assign lower_pair = pair_index(lower_high, lower_low);
  assign scaled_a_pair = pair_index(row, column);
  assign scaled_b_pair = pair_index(row, partner);

  always_comb begin
    op_load = row_start;
    op_negate = 1'b0;
    op_conj = 1'b0;
    op_real = 1'b0;
    select_a = OPERAND_A_GRAM;
    select_b = OPERAND_B_SHIFT24;
    gram_row = row;
    gram_column = column;
    lower_high = column;
    lower_low = partner;
    reciprocal_index = row;
    check_a = 1'b0;
    kind_a = STORE_LOWER;
    index_a = lower_pair;
    check_b = 1'b0;
    kind_b = STORE_SOLUTION;
    index_b = {1'b0, partner};
    last_term = 1'b0;
    store_kind = STORE_SOLUTION;
    store_index = {1'b0, row};
    store_shift23 = 1'b0;
    store_wide = 1'b0;
    store_antenna_end = 1'b0;
    operands_ready = 1'b1;

    case (phase)

      // A(i, j) = (G(i, j) << 24) - sum of V(i, k) conj(L(j, k))
      PHASE_FACTOR: begin
        if (row_start) begin
          op_real = 1'b1;
          op_conj = gram_conj;
        end else begin
          select_a = OPERAND_A_LOWER;
          select_b = OPERAND_B_SCALED;
          op_conj = 1'b1;
          op_negate = 1'b1;
          check_a = 1'b1;
          check_b = 1'b1;
          kind_b = STORE_SCALED;
          index_b = scaled_b_pair;
        end
        last_term = row_start ? (column == '0) : (partner == column - 3'd1);
        if (row == column) begin
          store_kind = STORE_DIAGONAL;
        end else begin
          store_kind = STORE_SCALED;
        end
        store_index = (row == column) ? {1'b0, column} : scaled_a_pair;
      end

      // L(i, j) = V(i, j) R(j)
      PHASE_LOWER: begin
        select_a = OPERAND_A_SCALED;
        select_b = OPERAND_B_RECIPROCAL;
        op_real = 1'b1;
        reciprocal_index = column;
        check_a = 1'b1;
        kind_a = STORE_SCALED;
        index_a = scaled_a_pair;
        operands_ready = reciprocal_ready[column];
        last_term = 1'b1;
        store_kind = STORE_LOWER;
        store_index = scaled_a_pair;
        store_shift23 = 1'b1;
      end

      // z(i) = (c(i) << 24) + sum of G(i, j) (g(j) << 16) - sum of L(i, j) z(j)
      PHASE_FORWARD: begin
        gram_column = partner;
        lower_high = row;
        if (row_start) begin
          select_a = OPERAND_A_CORRELATION;
          op_real = 1'b1;
          operands_ready = tap_ready[row];
        end else if (!forward_terms) begin
          select_b = OPERAND_B_GAIN;
          op_conj = gram_conj;
          operands_ready = tap_ready[partner];
        end else begin
          select_a = OPERAND_A_LOWER;
          select_b = OPERAND_B_SOLUTION;
          op_negate = 1'b1;
          check_a = 1'b1;
          check_b = 1'b1;
        end
        last_term = row_start ? (row == '0) : (forward_terms && partner == row - 3'd1);
        store_wide = 1'b1;
      end

      // w(i) = sat_24(rnd(z(i), 8)) R(i)
      PHASE_SCALE: begin
        select_a = OPERAND_A_FORWARD;
        select_b = OPERAND_B_RECIPROCAL;
        op_real = 1'b1;
        check_a = 1'b1;
        kind_a = STORE_SOLUTION;
        index_a = {1'b0, row};
        operands_ready = reciprocal_ready[row];
        last_term = 1'b1;
        store_shift23 = 1'b1;
      end

      // x(i) = (w(i) << 16) - sum of conj(L(j, i)) x(j)
      PHASE_BACK: begin
        lower_high = partner;
        lower_low = row;
        if (row_start) begin
          select_a = OPERAND_A_SOLUTION;
          select_b = OPERAND_B_SHIFT16;
          op_real = 1'b1;
          check_a = 1'b1;
          kind_a = STORE_SOLUTION;
          index_a = {1'b0, row};
        end else begin
          select_a = OPERAND_A_LOWER;
          select_b = OPERAND_B_SOLUTION;
          op_conj = 1'b1;
          op_negate = 1'b1;
          check_a = 1'b1;
          check_b = 1'b1;
        end
        last_term = row_start ? (row == record_last_tap) : (partner == row + 3'd1);
        store_antenna_end = (row == '0);
      end

      default: begin
        operands_ready = 1'b0;
      end

    endcase
  end

  // ---------------------------------------------------------------------------
  // Hazards
  // ---------------------------------------------------------------------------

  // A result is stored eight cycles after its last term issues and the
  // operands are read one cycle after issue, so a source named by one of
  // the first six of the seven stages in flight is not ready.
  localparam int STAGES = 7;

  logic         stage_store [1:STAGES];
  store_t       stage_kind [1:STAGES];
  logic [3:0]   stage_index [1:STAGES];
  logic         stage_shift23 [1:STAGES];
  logic         stage_wide [1:STAGES];
  logic         stage_antenna_end [1:STAGES];
  logic         conflict;
  logic         output_blocked;
  logic [MAX_TAPS-1:0] emit_pending;

  always_comb begin
    conflict = 1'b0;
    for (int s = 1; s < STAGES; s++) begin
      if (stage_store[s] && check_a && stage_kind[s] == kind_a && stage_index[s] == index_a) begin
        conflict = 1'b1;
      end
      if (stage_store[s] && check_b && stage_kind[s] == kind_b && stage_index[s] == index_b) begin
        conflict = 1'b1;
      end
    end
  end

  // The last term of a solve row overwrites a solution register that may
  // still hold an estimate of the previous antenna not yet sent.
  assign output_blocked = last_term && store_kind == STORE_SOLUTION && emit_pending[row];

  assign issue = operands_ready && !conflict && !output_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= STAGES; s++) begin
        stage_store[s] <= 1'b0;
      end
    end else begin
      stage_store[1] <= issue && last_term;
      for (int s = 2; s <= STAGES; s++) begin
        stage_store[s] <= stage_store[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_kind[1] <= store_kind;
    stage_index[1] <= store_index;
    stage_shift23[1] <= store_shift23;
    stage_wide[1] <= store_wide;
    stage_antenna_end[1] <= store_antenna_end;
    for (int s = 2; s <= STAGES; s++) begin
      stage_kind[s] <= stage_kind[s-1];
      stage_index[s] <= stage_index[s-1];
      stage_shift23[s] <= stage_shift23[s-1];
      stage_wide[s] <= stage_wide[s-1];
      stage_antenna_end[s] <= stage_antenna_end[s-1];
    end
  end

  // ===========================================================================
  // Operands
  // ===========================================================================

  // Gram entry
  logic [DELAY_W-1:0] delay_row;
  logic [DELAY_W-1:0] delay_column;
  logic [DELAY_W:0]   delay_difference;
  logic [DELAY_W-1:0] gram_index;

  assign delay_row = record_delay[gram_row];
  assign delay_column = record_delay[gram_column];
  assign delay_difference = {1'b0, delay_column} - {1'b0, delay_row};
  assign gram_conj = delay_difference[DELAY_W];
  assign gram_index = gram_conj ? delay_row - delay_column : delay_column - delay_row;

  // Operand addresses
  logic [4:0] address_a;
  logic [3:0] address_b;

  always_comb begin
    case (select_a)
      OPERAND_A_LOWER: begin
        address_a = 5'(lower_pair);
      end
      OPERAND_A_SCALED: begin
        address_a = 5'(scaled_a_pair);
      end
      OPERAND_A_CORRELATION, OPERAND_A_FORWARD, OPERAND_A_SOLUTION: begin
        address_a = 5'(row);
      end
      default: begin
        address_a = gram_index;
      end
    endcase

    case (select_b)
      OPERAND_B_SCALED: begin
        address_b = scaled_b_pair;
      end
      OPERAND_B_RECIPROCAL: begin
        address_b = 4'(reciprocal_index);
      end
      default: begin
        address_b = 4'(partner);
      end
    endcase
  end

  // Fetch stage
  // The issued operation is registered with its operand addresses, and its
  // operands are read in the next cycle.
  logic        fetch_valid;
  logic        fetch_load;
  logic        fetch_negate;
  logic        fetch_conj;
  logic        fetch_real;
  operand_a_t  fetch_select_a;
  operand_b_t  fetch_select_b;
  logic [4:0]  fetch_address_a;
  logic [3:0]  fetch_address_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    fetch_load <= op_load;
    fetch_negate <= op_negate;
    fetch_conj <= op_conj;
    fetch_real <= op_real;
    fetch_select_a <= select_a;
    fetch_select_b <= select_b;
    fetch_address_a <= address_a;
    fetch_address_b <= address_b;
  end

  // Operand select
  logic signed [23:0] operand_a_i;
  logic signed [23:0] operand_a_q;
  logic signed [31:0] operand_b_i;
  logic signed [31:0] operand_b_q;

  always_comb begin
    case (fetch_select_a)
      OPERAND_A_LOWER: begin
        operand_a_i = lower_i[fetch_address_a[3:0]];
        operand_a_q = lower_q[fetch_address_a[3:0]];
      end
      OPERAND_A_SCALED: begin
        operand_a_i = scaled_i[fetch_address_a[3:0]];
        operand_a_q = scaled_q[fetch_address_a[3:0]];
      end
      OPERAND_A_CORRELATION: begin
        operand_a_i = correlation_i[fetch_address_a[2:0]];
        operand_a_q = correlation_q[fetch_address_a[2:0]];
      end
      OPERAND_A_FORWARD: begin
        operand_a_i = narrow_to_24(46'($signed(solution_i[fetch_address_a[2:0]][31:7])));
        operand_a_q = narrow_to_24(46'($signed(solution_q[fetch_address_a[2:0]][31:7])));
      end
      OPERAND_A_SOLUTION: begin
        operand_a_i = solution_i[fetch_address_a[2:0]][23:0];
        operand_a_q = solution_q[fetch_address_a[2:0]][23:0];
      end
      default: begin
        operand_a_i = 24'($signed(GRAM_I[16*fetch_address_a +: 16]));
        operand_a_q = 24'($signed(GRAM_Q[16*fetch_address_a +: 16]));
      end
    endcase

    operand_b_q = solution_q[fetch_address_b[2:0]];
    case (fetch_select_b)
      OPERAND_B_SHIFT16: begin
        operand_b_i = 32'h0001_0000;
      end
      OPERAND_B_SCALED: begin
        operand_b_i = 32'(scaled_i[fetch_address_b]);
        operand_b_q = 32'(scaled_q[fetch_address_b]);
      end
      OPERAND_B_RECIPROCAL: begin
        operand_b_i = {1'b0, reciprocal[fetch_address_b[2:0]]};
      end
      OPERAND_B_GAIN: begin
        operand_b_i = {gain_i[fetch_address_b[2:0]], 16'h0000};
        operand_b_q = {gain_q[fetch_address_b[2:0]], 16'h0000};
      end
      OPERAND_B_SOLUTION: begin
        operand_b_i = solution_i[fetch_address_b[2:0]];
      end
      default: begin
        operand_b_i = 32'h0100_0000;
      end
    endcase
  end

  // ===========================================================================
  // Multiply-accumulate
  // ===========================================================================

  logic signed [59:0] acc_i;
  logic signed [59:0] acc_q;

  srs_cmac u_cmac (
    .clk       (clk),
    .op_valid  (fetch_valid),
    .op_load   (fetch_load),
    .op_negate (fetch_negate),
    .op_conj   (fetch_conj),
    .op_real   (fetch_real),
    .a_i       (operand_a_i),
    .a_q       (operand_a_q),
    .b_i       (operand_b_i),
    .b_q       (operand_b_q),
    .acc_i     (acc_i),
    .acc_q     (acc_q)
  );

  // ===========================================================================
  // Narrowing and result store
  // ===========================================================================

  // F = A >> (s - 1) for s = 16 or 23
  logic signed [45:0] narrow_field_i;
  logic signed [45:0] narrow_field_q;
  logic signed [23:0] narrow24_i;
  logic signed [23:0] narrow24_q;
  logic signed [31:0] narrow32_i;
  logic signed [31:0] narrow32_q;
  logic [22:0]        diagonal;
  logic               store;

  assign narrow_field_i = stage_shift23[STAGES] ? 46'(acc_i >>> 22) : 46'(acc_i >>> 15);
  assign narrow_field_q = stage_shift23[STAGES] ? 46'(acc_q >>> 22) : 46'(acc_q >>> 15);
  assign narrow24_i = narrow_to_24(narrow_field_i);
  assign narrow24_q = narrow_to_24(narrow_field_q);
  assign narrow32_i = narrow_to_32(narrow_field_i);
  assign narrow32_q = narrow_to_32(narrow_field_q);

  // D(j) is limited to 1 .. 2^23 - 1, and rnd(A, 16) <= 0 exactly when F <= 0
  assign diagonal = (narrow_field_i[45] || narrow_field_i == '0) ? 23'd1 : narrow24_i[22:0];

  assign store = stage_store[STAGES];

  always_ff @(posedge clk) begin
    if (store && stage_kind[STAGES] == STORE_SCALED) begin
      scaled_i[stage_index[STAGES]] <= narrow24_i;
      scaled_q[stage_index[STAGES]] <= narrow24_q;
    end
    if (store && stage_kind[STAGES] == STORE_LOWER) begin
      lower_i[stage_index[STAGES]] <= narrow24_i;
      lower_q[stage_index[STAGES]] <= narrow24_q;
    end
    if (store && stage_kind[STAGES] == STORE_SOLUTION) begin
      solution_i[stage_index[STAGES][2:0]] <= stage_wide[STAGES] ? narrow32_i : 32'(narrow24_i);
      solution_q[stage_index[STAGES][2:0]] <= stage_wide[STAGES] ? narrow32_q : 32'(narrow24_q);
    end
  end

  // ===========================================================================
  // Reciprocal
  // ===========================================================================

  logic        reciprocal_start;
  logic        reciprocal_busy;
  logic        reciprocal_done;
  logic [30:0] reciprocal_result;
  logic [2:0]  reciprocal_column;

  assign reciprocal_start = store && stage_kind[STAGES] == STORE_DIAGONAL;

  srs_recip u_recip (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (reciprocal_start),
    .divisor (diagonal),
    .busy    (reciprocal_busy),
    .done    (reciprocal_done),
    .result  (reciprocal_result)
  );

  always_ff @(posedge clk) begin
    if (reciprocal_start) begin
      reciprocal_column <= stage_index[STAGES][2:0];
    end
    if (reciprocal_done) begin
      reciprocal[reciprocal_column] <= reciprocal_result;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || take) begin
      reciprocal_ready <= '0;
    end else if (reciprocal_done) begin
      reciprocal_ready[reciprocal_column] <= 1'b1;
    end
  end

  // ===========================================================================
  // Tap register reads
  // ===========================================================================

  // Antenna r is read once the forward rows of antenna r - 1 have issued, so
  // its correlations may replace those of r - 1.
  logic                read_active;
  logic [4:0]          read_antenna;
  logic [2:0]          read_tap;
  logic [RING_W-1:0]   read_slot;
  logic                read_issue;
  logic                read_last;
  logic [RING-1:0]     hold_mask;
  logic [2:0]          tap_sel_tap;
  logic                tap_sel_last;

  assign read_issue = read_active && {1'b0, read_antenna} <= forward_done;
  assign read_last = read_tap == record_last_tap && read_antenna == 5'(ANTENNAS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      tap_sel_valid <= 1'b0;
    end else begin
      tap_sel_valid <= read_issue;
      if (take) begin
        read_active <= rec_taps != '0;
      end else if (read_issue && read_last) begin
        read_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      read_antenna <= '0;
      read_tap <= '0;
      read_slot <= rec_base;
    end else if (read_issue) begin
      if (read_tap == record_last_tap) begin
        read_antenna <= read_antenna + 5'd1;
        read_tap <= '0;
        read_slot <= record_base;
      end else begin
        read_tap <= read_tap + 3'd1;
        read_slot <= (read_slot == RING_W'(RING - 1)) ? '0 : read_slot + 1'b1;
      end
    end
    tap_sel_antenna <= read_antenna;
    tap_sel_slot <= read_slot;
    tap_sel_tap <= read_tap;
    tap_sel_last <= read_last;
  end

  // Slots stay held from the cycle after the take to the last read. The
  // sequencer protects the slots of a pending record up to and including the
  // cycle of its take, and ring_hold stays a flop output for its interlock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_mask <= '0;
    end else if (take) begin
      hold_mask <= slot_mask(rec_base, rec_taps);
    end else if (tap_sel_valid && tap_sel_last) begin
      hold_mask <= '0;
    end
  end

  assign ring_hold = hold_mask;

  // ---------------------------------------------------------------------------
  // Read return and gain
  // ---------------------------------------------------------------------------

  logic                return_valid [1:TAP_READ_LATENCY];
  logic [2:0]          return_tap [1:TAP_READ_LATENCY];
  logic                return_parity [1:TAP_READ_LATENCY];
  logic                held_valid;
  logic [2:0]          held_tap;
  logic                held_parity;
  logic signed [23:0]  held_i;
  logic signed [23:0]  held_q;
  logic                gain_valid;
  logic [2:0]          gain_tap;
  logic                gain_parity;
  logic signed [41:0]  gain_sum_i;
  logic signed [41:0]  gain_sum_q;
  logic [MAX_TAPS-1:0] tap_loaded;
  logic [MAX_TAPS-1:0] tap_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= TAP_READ_LATENCY; s++) begin
        return_valid[s] <= 1'b0;
      end
      held_valid <= 1'b0;
      gain_valid <= 1'b0;
    end else begin
      return_valid[1] <= tap_sel_valid;
      for (int s = 2; s <= TAP_READ_LATENCY; s++) begin
        return_valid[s] <= return_valid[s-1];
      end
      held_valid <= return_valid[TAP_READ_LATENCY];
      gain_valid <= held_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_tap[1] <= tap_sel_tap;
    return_parity[1] <= tap_sel_antenna[0];
    for (int s = 2; s <= TAP_READ_LATENCY; s++) begin
      return_tap[s] <= return_tap[s-1];
      return_parity[s] <= return_parity[s-1];
    end
    held_tap <= return_tap[TAP_READ_LATENCY];
    held_parity <= return_parity[TAP_READ_LATENCY];
    gain_tap <= held_tap;
    gain_parity <= held_parity;
  end

  // g = sat_16(rnd(c x 131586, 24)) with 131586 = 2^17 + 2^9 + 2^1, the
  // rounding half added into the sum
  localparam logic signed [41:0] GAIN_HALF = 42'sd8388608;

  function automatic logic signed [15:0] gain_narrow(input logic signed [41:0] sum);
    logic signed [17:0] rounded;
    rounded = 18'(sum >>> 24);
    if (rounded > 18'sd32767) begin
      return 16'sh7fff;
    end
    if (rounded < -18'sd32768) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (return_valid[TAP_READ_LATENCY]) begin
      correlation_i[return_tap[TAP_READ_LATENCY]] <= tap_data[23:0];
      correlation_q[return_tap[TAP_READ_LATENCY]] <= tap_data[47:24];
    end
    held_i <= tap_data[23:0];
    held_q <= tap_data[47:24];
    gain_sum_i <= (42'(held_i) <<< 17) + (42'(held_i) <<< 9) + (42'(held_i) <<< 1) + GAIN_HALF;
    gain_sum_q <= (42'(held_q) <<< 17) + (42'(held_q) <<< 9) + (42'(held_q) <<< 1) + GAIN_HALF;
    if (gain_valid) begin
      gain_i[gain_tap] <= gain_narrow(gain_sum_i);
      gain_q[gain_tap] <= gain_narrow(gain_sum_q);
      tap_parity[gain_tap] <= gain_parity;
    end
  end

  // A tap is ready once its gain is stored for the antenna in work. The
  // antenna parity tells apart the two antennas that can share the buffer.
  always_ff @(posedge clk) begin
    if (!rst_n || take) begin
      tap_loaded <= '0;
    end else if (gain_valid) begin
      tap_loaded[gain_tap] <= 1'b1;
    end
  end

  always_comb begin
    for (int i = 0; i < MAX_TAPS; i++) begin
      tap_ready[i] = tap_loaded[i] && tap_parity[i] == antenna[0];
    end
  end

  // ===========================================================================
  // Estimate items
  // ===========================================================================

  logic                emit_header;
  logic                emit_active;
  logic [4:0]          emit_antenna;
  logic [2:0]          emit_item;
  logic [5:0]          antennas_done;
  logic                emit_available;
  logic                emit_load;
  logic                emit_last;
  logic                est_last;
  logic [MAX_TAPS-1:0] emit_clear;
  logic [MAX_TAPS-1:0] emit_set;
  logic [63:0]         header;
  logic signed [23:0]  estimate_i;
  logic signed [23:0]  estimate_q;
  logic [15:0]         out_i;
  logic [15:0]         out_q;

  function automatic logic [15:0] saturate_to_16(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'h7fff;
    end
    if (value < -24'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_comb begin
    header = '0;
    header[15:0] = record_seq;
    header[18:16] = record_taps;
    for (int i = 0; i < MAX_TAPS; i++) begin
      header[24 + DELAY_W*i +: DELAY_W] = tap_mask[i] ? record_delay[i] : '0;
    end
  end

  assign estimate_i = solution_i[emit_item][23:0];
  assign estimate_q = solution_q[emit_item][23:0];
  assign out_i = tap_mask[emit_item] ? saturate_to_16(estimate_i) : 16'h0000;
  assign out_q = tap_mask[emit_item] ? saturate_to_16(estimate_q) : 16'h0000;

  assign emit_available = emit_header
                        || (emit_active && (record_taps == '0 || antennas_done > {1'b0, emit_antenna}));
  assign emit_load = emit_available && (!est_valid || est_ready);
  assign emit_last = emit_item == 3'(MAX_TAPS - 1) && emit_antenna == 5'(ANTENNAS - 1);
  assign record_done = est_valid && est_ready && est_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
      est_last <= 1'b0;
      emit_header <= 1'b0;
      emit_active <= 1'b0;
    end else if (take) begin
      emit_header <= 1'b1;
      emit_active <= 1'b1;
    end else if (emit_load) begin
      est_valid <= 1'b1;
      est_last <= !emit_header && emit_last;
      emit_header <= 1'b0;
      if (!emit_header && emit_last) begin
        emit_active <= 1'b0;
      end
    end else if (est_ready) begin
      est_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      emit_antenna <= '0;
      emit_item <= '0;
    end else if (emit_load && !emit_header) begin
      if (emit_item == 3'(MAX_TAPS - 1)) begin
        emit_item <= '0;
        emit_antenna <= emit_antenna + 5'd1;
      end else begin
        emit_item <= emit_item + 3'd1;
      end
    end
    if (emit_load) begin
      est_is_header <= emit_header;
      est_data <= emit_header ? header : {32'h0000_0000, out_q, out_i};
    end
  end

  // Antennas whose last back row is stored, and estimates waiting to go out
  always_comb begin
    emit_clear = '0;
    if (emit_load && !emit_header) begin
      emit_clear[emit_item] = 1'b1;
    end
    emit_set = '0;
    if (issue && phase == PHASE_BACK && last_term && row == '0) begin
      emit_set = tap_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || take) begin
      antennas_done <= '0;
      emit_pending <= '0;
    end else begin
      if (store && stage_kind[STAGES] == STORE_SOLUTION && stage_antenna_end[STAGES]) begin
        antennas_done <= antennas_done + 6'd1;
      end
      emit_pending <= (emit_pending & ~emit_clear) | emit_set;
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  record_taps_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    !take || rec_taps <= 3'(MAX_TAPS));

  reciprocal_free: assert property (@(posedge clk) disable iff (!rst_n)
    !reciprocal_start || !reciprocal_busy);

endmodule
