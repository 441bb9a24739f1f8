// =============================================================================
// srs_tile.sv    Four-antenna datapath tile
// =============================================================================

module srs_tile
  import srs_pkg::*;
(
  // west edge
  input  logic                      clk_core,
  input  logic                      rst_n,
  input  logic [127:0]              rd_data,
  input  logic [LANES*BASIS_W-1:0]  basis_i,
  input  logic [LANES*BASIS_W-1:0]  basis_q,
  input  logic                      sample_valid,
  input  logic                      cand_first,
  input  logic                      cand_last,
  input  logic [UPDATE_COPIES-1:0]  update_mode,
  input  logic                      best_strobe,
  input  logic                      tap_write,
  input  logic [RING_W-1:0]         ring_ptr,
  input  logic [GAIN_SEL_W-1:0]     gain_sel,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [3:0]                scan_in,

  // east edge
  output logic [127:0]              wr_data,
  output logic                      wr_valid,
  output logic [TILE_SUM_W-1:0]     tile_sum,
  output logic                      tile_sum_valid,
  output logic                      best_ack,
  output logic [2*CORR_W-1:0]       gain_data,
  output logic [3:0]                scan_out
);

  // ===========================================================================
  // Control input register
  // ===========================================================================

  // Only the first-stage valids, the slot and the east strobes are reset. The
  // later control flags clear while rst_n is held low for at least seven
  // cycles, and best_strobe must be low in the last of them.

  // basis_i and basis_q come in one copy per lane and update_mode in one per
  // lane and operand component. A tile pin may carry only 16 leaf sinks, and
  // the registers behind it are cloned after placement, each clone a load on
  // the pin, so one copy could not serve the whole tile.

  // tile copies, kept apart from the lane and antenna copies
  (* keep *) logic            valid_1;
  (* keep *) logic            last_1;
  (* keep *) logic            update_1;
  (* keep *) logic            best_strobe_1;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= sample_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    last_1        <= cand_last;
    update_1      <= update_mode[UPDATE_COPIES-1];
    best_strobe_1 <= best_strobe;
  end

  // ===========================================================================
  // Output control, edges 2 to 7
  // ===========================================================================

  logic [7:2]                 search_last;
  logic [6:2]                 update_valid;

  always_ff @(posedge clk_core) begin
    search_last  <= {search_last[6:2], valid_1 & last_1 & ~update_1};
    update_valid <= {update_valid[5:2], valid_1 & update_1};
  end

  // ===========================================================================
  // Antenna slot
  // ===========================================================================

  logic                       slot_next;
  logic [TILE_SUM_W-1:0]      slot_sum;
  logic                       tile_sum_done;

  // With two lanes the slot toggles on every cand_last, search or update, and
  // slot_next is the slot of the sample entering the input register. Slot 0
  // leaves its sum in tile_sum, flagged invalid, and slot 1 adds to it.
  if (SLOTS == 2) begin : two_slots
    logic                   slot;
    (* keep *) logic [7:2]  slot_stage;
    (* keep *) logic [2:0]  partial_select;

    assign slot_next = slot ^ (valid_1 & last_1);

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        slot <= 1'b0;
      end else begin
        slot <= slot_next;
      end
    end

    always_ff @(posedge clk_core) begin
      slot_stage     <= {slot_stage[6:2], slot};
      partial_select <= {3{slot_stage[6]}};
    end

    assign slot_sum      = tile_sum & {{(TILE_SUM_W-24){partial_select[2]}}, {12{partial_select[1]}}, {12{partial_select[0]}}};
    assign tile_sum_done = search_last[7] & slot_stage[7];
  end else begin : one_slot
    assign slot_next     = 1'b0;
    assign slot_sum      = '0;
    assign tile_sum_done = search_last[7];
  end

  // ===========================================================================
  // Lanes
  // ===========================================================================

  logic [2*CORR_W-1:0]        lane_correlation [LANES];
  logic [SLOTS-1:0]           lane_hold_load [LANES];
  logic [POWER_W-1:0]         lane_power [LANES];
  logic [2*SAMPLE_W-1:0]      lane_residual [LANES];
  logic [2*GAIN_W-1:0]        antenna_gain [TILE_ANTENNAS];
  logic [2*CORR_W-1:0]        antenna_tap [TILE_ANTENNAS];

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic [SLOTS*2*GAIN_W-1:0] gains;

    for (genvar s = 0; s < SLOTS; s++) begin : slot_gain
      assign gains[s*2*GAIN_W +: 2*GAIN_W] = antenna_gain[l*SLOTS + s];
    end

    srs_lane u_lane (
      .clk          (clk_core),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .samples      (rd_data[l*SLOTS*2*SAMPLE_W +: SLOTS*2*SAMPLE_W]),
      .basis_i      (basis_i[l*BASIS_W +: BASIS_W]),
      .basis_q      (basis_q[l*BASIS_W +: BASIS_W]),
      .sample_valid (sample_valid),
      .cand_first   (cand_first),
      .cand_last    (cand_last),
      .update_mode  (update_mode[2*l +: 2]),
      .slot_next    (slot_next),
      .gains        (gains),
      .correlation  (lane_correlation[l]),
      .hold_load    (lane_hold_load[l]),
      .power        (lane_power[l]),
      .residual     (lane_residual[l])
    );
  end

  // ===========================================================================
  // Antenna registers
  // ===========================================================================

  // The gain read select is decoded here, outside the antenna registers, so
  // that synthesis cannot fold the decoder into their 48-bit read masks and
  // load the select register with hundreds of pins.
  logic [GAIN_SEL_W-1:0]      read_select_1;
  logic [RING-1:0]            read_hit [TILE_ANTENNAS];

  always_ff @(posedge clk_core) begin
    read_select_1 <= gain_sel;
  end

  for (genvar a = 0; a < TILE_ANTENNAS; a++) begin : antenna
    for (genvar i = 0; i < RING; i++) begin : ring_slot
      assign read_hit[a][i] = read_select_1 == {(GAIN_SEL_W-RING_W)'(a), RING_W'(i)};
    end

    srs_antenna_regs u_regs (
      .clk          (clk_core),
      .scan_en      (scan_en),
      .correlation  (lane_correlation[a / SLOTS]),
      .hold_load    (lane_hold_load[a / SLOTS][a % SLOTS]),
      .best_strobe  (best_strobe),
      .tap_write    (tap_write),
      .ring_ptr     (ring_ptr),
      .read_hit     (read_hit[a]),
      .gain         (antenna_gain[a]),
      .tap_read     (antenna_tap[a])
    );
  end

  // ===========================================================================
  // Edge 8: tile sum
  // ===========================================================================

  logic [TILE_SUM_W-1:0]      lane_sum;
  logic                       tile_sum_clk;

  always_comb begin
    lane_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_sum = lane_sum + TILE_SUM_W'(lane_power[l]);
    end
  end

  srs_clock_gate u_tile_sum_gate (
    .clk         (clk_core),
    .enable      (search_last[7]),
    .test_enable (scan_en),
    .gated_clk   (tile_sum_clk)
  );

  always_ff @(posedge tile_sum_clk) begin
    tile_sum <= lane_sum + slot_sum;
  end

  // ===========================================================================
  // East outputs
  // ===========================================================================

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tile_sum_valid <= 1'b0;
      wr_valid       <= 1'b0;
      best_ack       <= 1'b0;
    end else begin
      tile_sum_valid <= tile_sum_done;
      wr_valid       <= update_valid[6];
      best_ack       <= best_strobe_1;
    end
  end

  // With two lanes a lane's residual goes to both of its antennas, and the
  // top writes only the slot's halves through the SRAM write mask.
  always_comb begin
    for (int a = 0; a < TILE_ANTENNAS; a++) begin
      wr_data[a*2*SAMPLE_W +: 2*SAMPLE_W] = lane_residual[a / SLOTS];
    end
  end

  // gain read-out
  logic [2*CORR_W-1:0]        tap_any;

  always_comb begin
    tap_any = '0;
    for (int a = 0; a < TILE_ANTENNAS; a++) begin
      tap_any = tap_any | antenna_tap[a];
    end
  end

  always_ff @(posedge clk_core) begin
    gain_data <= tap_any;
  end

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

endmodule
