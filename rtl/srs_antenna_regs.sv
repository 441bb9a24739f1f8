// =============================================================================
// srs_antenna_regs.sv    Hold, best-value, tap and gain registers of one antenna
// =============================================================================

module srs_antenna_regs
  import srs_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,

  // from the lane
  input  logic [2*CORR_W-1:0]       correlation,
  input  logic                      hold_load,

  // tile west pins
  input  logic                      best_strobe,
  input  logic                      tap_write,
  input  logic [RING_W-1:0]         ring_ptr,

  // tap slot read on the gain read-out, decoded by the tile
  input  logic [RING-1:0]           read_hit,

  // to the lane and the read-out
  output logic [2*GAIN_W-1:0]       gain,
  output logic [2*CORR_W-1:0]       tap_read
);

  // The gain is c x 131586 / 2^24 = c x 65793 / 2^23, rounded half up.
  localparam int SCALE_W    = CORR_W + 17;
  localparam int SCALE_DROP = GAIN_SHIFT - 1;
  localparam int SCALED_W   = SCALE_W - SCALE_DROP;

  localparam logic [SCALE_W-1:0] SCALE_HALF = SCALE_W'(1) << (SCALE_DROP - 1);

  // ===========================================================================
  // Input register
  // ===========================================================================

  // Every antenna keeps its own copy of the west inputs.
  (* keep *) logic                    best_strobe_1;
  (* keep *) logic                    tap_write_1;
  (* keep *) logic [RING_W-1:0]       ring_1;

  always_ff @(posedge clk) begin
    best_strobe_1 <= best_strobe;
    tap_write_1   <= tap_write;
    ring_1        <= ring_ptr;
  end

  // ===========================================================================
  // Hold and best-value registers
  // ===========================================================================

  logic [2*CORR_W-1:0]      hold;
  logic [2*CORR_W-1:0]      best;
  logic                     hold_clk;
  logic                     best_clk;

  srs_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  srs_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (best_strobe_1),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= correlation;
  end

  always_ff @(posedge best_clk) begin
    best <= hold;
  end

  // ===========================================================================
  // Tap ring
  // ===========================================================================

  logic [2*CORR_W-1:0]      tap_masked [RING];

  for (genvar i = 0; i < RING; i++) begin : ring_slot
    logic [2*CORR_W-1:0]  tap;
    logic                 tap_clk;

    srs_clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (tap_write_1 && ring_1 == RING_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      tap <= best;
    end

    assign tap_masked[i] = tap & {(2*CORR_W){read_hit[i]}};
  end

  always_comb begin
    tap_read = '0;
    for (int i = 0; i < RING; i++) begin
      tap_read = tap_read | tap_masked[i];
    end
  end

  // ===========================================================================
  // Gain
  // ===========================================================================

  // The scaled product runs free and settles one cycle after the best-value
  // register, which is why tap_write must trail the last best_strobe by two
  // cycles.
  logic [SCALE_W-1:0]           product_i;
  logic [SCALE_W-1:0]           product_q;
  logic signed [SCALED_W-1:0]   scaled_i;
  logic signed [SCALED_W-1:0]   scaled_q;

  assign product_i = (SCALE_W'($signed(best[CORR_W-1:0])) << 16)
                   + (SCALE_W'($signed(best[CORR_W-1:0])) << 8)
                   + SCALE_W'($signed(best[CORR_W-1:0]))
                   + SCALE_HALF;
  assign product_q = (SCALE_W'($signed(best[2*CORR_W-1:CORR_W])) << 16)
                   + (SCALE_W'($signed(best[2*CORR_W-1:CORR_W])) << 8)
                   + SCALE_W'($signed(best[2*CORR_W-1:CORR_W]))
                   + SCALE_HALF;

  always_ff @(posedge clk) begin
    scaled_i <= product_i[SCALE_W-1:SCALE_DROP];
    scaled_q <= product_q[SCALE_W-1:SCALE_DROP];
  end

  // saturate and load on tap_write
  logic [GAIN_W-1:0]            gain_i;
  logic [GAIN_W-1:0]            gain_q;
  logic                         gain_clk;

  assign gain_i = (scaled_i[SCALED_W-1:GAIN_W-1] == {(SCALED_W-GAIN_W+1){scaled_i[SCALED_W-1]}})
                ? scaled_i[GAIN_W-1:0]
                : {scaled_i[SCALED_W-1], {(GAIN_W-1){~scaled_i[SCALED_W-1]}}};
  assign gain_q = (scaled_q[SCALED_W-1:GAIN_W-1] == {(SCALED_W-GAIN_W+1){scaled_q[SCALED_W-1]}})
                ? scaled_q[GAIN_W-1:0]
                : {scaled_q[SCALED_W-1], {(GAIN_W-1){~scaled_q[SCALED_W-1]}}};

  srs_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (tap_write_1),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain <= {gain_q, gain_i};
  end

endmodule
