// =============================================================================
// srs_cmac_tb.sv    Multiply-accumulate against exact complex arithmetic
// =============================================================================

module srs_cmac_tb;

  localparam int LATENCY = 6;

  int unsigned cycles;
  int unsigned seed;

  logic               clk;
  logic               op_valid;
  logic               op_load;
  logic               op_negate;
  logic               op_conj;
  logic               op_real;
  logic signed [23:0] a_i;
  logic signed [23:0] a_q;
  logic signed [31:0] b_i;
  logic signed [31:0] b_q;
  logic signed [59:0] acc_i;
  logic signed [59:0] acc_q;

  srs_cmac u_cmac (
    .clk(clk), .op_valid(op_valid), .op_load(op_load), .op_negate(op_negate), .op_conj(op_conj),
    .op_real(op_real), .a_i(a_i), .a_q(a_q), .b_i(b_i), .b_q(b_q), .acc_i(acc_i), .acc_q(acc_q)
  );

  // Operand values: uniform, extreme, small or near full scale
  function automatic logic [31:0] pick(input int width);
    logic [31:0] value;
    logic [31:0] top;
    int          mode;
    top = 32'h1 << (width - 1);
    mode = $urandom_range(0, 9);
    value = $urandom;
    case (mode)
      0, 1, 2, 3: value = value;
      4, 5: begin
        case ($urandom_range(0, 5))
          0: value = top;
          1: value = top - 1;
          2: value = top + 1;
          3: value = '1;
          4: value = '0;
          default: value = 32'd1;
        endcase
      end
      6, 7: value = 32'($signed(value[7:0]));
      default: begin
        if (value[width-1]) begin
          value = value & ~(32'h7 << (width - 4));
        end else begin
          value = value | (32'h7 << (width - 4));
        end
      end
    endcase
    if (width < 32) begin
      value = 32'($signed(value[23:0]));
    end
    return value;
  endfunction

  // Exact model, accumulators wrapping at 60 bits
  logic signed [59:0] model_i;
  logic signed [59:0] model_q;
  logic signed [59:0] history_i [LATENCY];
  logic signed [59:0] history_q [LATENCY];
  int unsigned        compared;
  int unsigned        mismatches;
  int unsigned        wraps;
  int unsigned        ops;
  int unsigned        kinds [16];
  logic               growing;
  logic               grow_negate;

  task automatic step_model();
    logic signed [79:0] real_part;
    logic signed [79:0] imag_part;
    logic signed [79:0] aq;
    logic signed [79:0] bq;
    logic signed [79:0] next_i;
    logic signed [79:0] next_q;
    aq = op_conj ? -80'(a_q) : 80'(a_q);
    bq = op_real ? 80'sd0 : 80'(b_q);
    real_part = 80'(a_i) * 80'(b_i) - aq * bq;
    imag_part = 80'(a_i) * bq + aq * 80'(b_i);
    if (op_negate) begin
      real_part = -real_part;
      imag_part = -imag_part;
    end
    next_i = (op_load ? 80'sd0 : 80'(model_i)) + real_part;
    next_q = (op_load ? 80'sd0 : 80'(model_q)) + imag_part;
    if (next_i != 80'($signed(next_i[59:0])) || next_q != 80'($signed(next_q[59:0]))) begin
      wraps++;
    end
    model_i = next_i[59:0];
    model_q = next_q[59:0];
    ops++;
    kinds[{op_load, op_negate, op_conj, op_real}]++;
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 100000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    clk = 0;
    model_i = '0;
    model_q = '0;
    compared = 0;
    mismatches = 0;
    wraps = 0;
    ops = 0;
    foreach (kinds[k]) kinds[k] = 0;
    growing = 0;
    grow_negate = 0;
    op_valid = 1;
    op_load = 1;
    op_negate = 0;
    op_conj = 0;
    op_real = 0;
    a_i = '0;
    a_q = '0;
    b_i = '0;
    b_q = '0;

    for (int t = 0; t < cycles + LATENCY; t++) begin
      // drive op t
      if (t >= cycles) begin
        op_valid = 0;
      end else if (t > 0) begin
        // a run of 256 cycles is either random or drives the sums past 2^59
        if (t % 256 == 0) begin
          growing = $urandom_range(0, 3) == 0;
          grow_negate = $urandom_range(0, 1);
        end
        op_valid = $urandom_range(0, 9) != 0;
        op_load = $urandom_range(0, 39) == 0;
        op_negate = $urandom_range(0, 1);
        op_conj = $urandom_range(0, 1);
        op_real = $urandom_range(0, 3) == 0;
        a_i = 24'(pick(24));
        a_q = 24'(pick(24));
        b_i = pick(32);
        b_q = pick(32);
        if (growing) begin
          op_load = $urandom_range(0, 199) == 0;
          op_negate = grow_negate;
          op_conj = 1;
          op_real = 0;
          a_i = 24'h800000 + 24'($urandom_range(0, 15));
          a_q = 24'h800000 + 24'($urandom_range(0, 15));
          b_i = 32'h80000000 + $urandom_range(0, 15);
          b_q = 32'h80000000 + $urandom_range(0, 15);
        end
      end
      if (op_valid) begin
        step_model();
      end
      for (int s = LATENCY - 1; s > 0; s--) begin
        history_i[s] = history_i[s-1];
        history_q[s] = history_q[s-1];
      end
      history_i[0] = model_i;
      history_q[0] = model_q;

      #5 clk = 1;
      #5 clk = 0;

      // after edge t + 1 the accumulators hold op t - 5
      if (t >= LATENCY - 1) begin
        compared++;
        if (acc_i !== history_i[LATENCY-1] || acc_q !== history_q[LATENCY-1]) begin
          mismatches++;
          if (mismatches <= 5) begin
            $display("MISMATCH cycle %0d acc %h %h expected %h %h", t, acc_i, acc_q, history_i[LATENCY-1], history_q[LATENCY-1]);
          end
        end
      end
    end

    $display("cycles %0d, ops %0d, compared %0d, wraps %0d", cycles, ops, compared, wraps);
    for (int k = 0; k < 16; k++) begin
      $display("  load %0d negate %0d conj %0d real %0d: %0d ops", k[3], k[2], k[1], k[0], kinds[k]);
    end
    if (mismatches == 0 && compared == cycles + 1 && wraps > 0) begin
      $display("BENCH PASS %0d accumulator values", compared);
    end else begin
      $display("BENCH FAIL %0d mismatches in %0d values, %0d wraps", mismatches, compared, wraps);
    end
    $finish;
  end

endmodule
