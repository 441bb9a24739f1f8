// =============================================================================
// srs_argmax.sv    Cross-tile power sum and running argmax
// =============================================================================

module srs_argmax
  import srs_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // tile east edges, tiles 0 to 3 north and 4 to 7 south
  input  logic [TILES-1:0][TILE_SUM_W-1:0]      tile_sum,
  input  logic [TILES-1:0]                      tile_sum_valid,

  // support of the port in work, from the sequencer
  input  logic [MAX_TAPS*DELAY_W-1:0]           support_delays,
  input  logic [MAX_TAPS-1:0]                   support_taken,

  // decision
  output logic                                  best_strobe,
  output logic [PORT_POWER_W-1:0]               best_power,
  output logic [DELAY_W-1:0]                    best_delay
);

  localparam int BAND_W = TILE_SUM_W + 1;
  localparam int ROW_W  = TILE_SUM_W + 2;

  logic [3:0][BAND_W-1:0]       band_sum;
  logic [3:0]                   band_valid;
  logic [1:0][ROW_W-1:0]        row_sum;
  logic [1:0]                   row_valid;
  logic [1:0][ROW_W-1:0]        cross_sum;
  logic                         cross_valid;
  logic [PORT_POWER_W-1:0]      total;
  logic                         total_valid;
  logic [DELAY_W-1:0]           candidate;

  logic                         compare_valid;
  logic                         compare_greater;
  logic                         compare_masked;
  logic                         compare_first;
  logic [PORT_POWER_W-1:0]      compare_power;
  logic [DELAY_W-1:0]           compare_delay;

  logic                         in_support;
  logic                         have_best;
  logic                         load;
  logic                         best_clk;

  // Band registers, two tiles each
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      band_sum[b] <= BAND_W'(tile_sum[2*b]) + BAND_W'(tile_sum[2*b+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        band_valid[b] <= tile_sum_valid[2*b] & tile_sum_valid[2*b+1];
      end
    end
  end

  // Row sums of four
  always_ff @(posedge clk) begin
    row_sum[0] <= ROW_W'(band_sum[0]) + ROW_W'(band_sum[1]);
    row_sum[1] <= ROW_W'(band_sum[2]) + ROW_W'(band_sum[3]);
  end

  // Crossing register, the north row sum moves to the south band and the
  // south row sum waits for it
  always_ff @(posedge clk) begin
    cross_sum <= row_sum;
  end

  // Sum of eight
  always_ff @(posedge clk) begin
    total <= PORT_POWER_W'(cross_sum[0]) + PORT_POWER_W'(cross_sum[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid   <= '0;
      cross_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      row_valid[0] <= band_valid[0] & band_valid[1];
      row_valid[1] <= band_valid[2] & band_valid[3];
      cross_valid  <= &row_valid;
      total_valid  <= cross_valid;
    end
  end

  // Support mask of the candidate
  always_comb begin
    in_support = 1'b0;
    for (int i = 0; i < MAX_TAPS; i++) begin
      if (support_taken[i] && support_delays[DELAY_W*i +: DELAY_W] == candidate) begin
        in_support = 1'b1;
      end
    end
  end

  // Compare and mask
  // Every tap visits all 32 candidates, so the index wraps to 0 at the
  // start of each search.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate     <= '0;
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= total_valid;
      if (total_valid) begin
        candidate <= candidate + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    compare_greater <= total > best_power;
    compare_masked  <= in_support;
    compare_first   <= candidate == '0;
    compare_power   <= total;
    compare_delay   <= candidate;
  end

  // Best strobe and running best
  assign load = compare_valid & ~compare_masked & (compare_greater | compare_first | ~have_best);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_strobe <= 1'b0;
      have_best   <= 1'b0;
    end else begin
      best_strobe <= load;
      if (compare_valid) begin
        have_best <= (have_best & ~compare_first) | load;
      end
    end
  end

  srs_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_power <= compare_power;
    best_delay <= compare_delay;
  end

endmodule
