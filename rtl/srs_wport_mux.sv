// =============================================================================
// srs_wport_mux.sv    SRAM pair write port, write-back over fill
// =============================================================================

module srs_wport_mux
  import srs_pkg::*;
#(
  parameter int TILE = 0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // from the feeder, one cycle ahead of the write-back on wr_data
  input  logic          writeback,
  input  logic          half,

  // tile east edge
  input  logic [127:0]  wr_data,
  input  logic          wr_valid,

  // fill bus
  input  logic          fill_ready,
  input  logic          fill_valid,
  input  logic [2:0]    fill_tile,
  input  logic [5:0]    fill_group,
  input  logic [127:0]  fill_data,

  // SRAM A and B write ports
  output logic          write_enable,
  output logic [6:0]    write_address,
  output logic [63:0]   write_data_a,
  output logic [63:0]   write_data_b,
  output logic [63:0]   write_mask_a,
  output logic [63:0]   write_mask_b
);

  localparam int COUNT_W = (SLOTS == 2) ? 7 : 6;

  logic [7:0]           data_select;
  logic                 address_select;
  logic                 count_select;
  logic [COUNT_W-1:0]   count;
  logic                 fill_hit;
  logic                 write_next;
  logic                 data_clk;
  logic [127:0]         data_q;
  logic                 stage_ready;
  logic                 stage_clk;
  logic                 stage_valid;
  logic [2:0]           stage_tile;
  logic [5:0]           stage_group;
  logic [127:0]         stage_data;

  // Fill stage
  // The fill bus takes a full cycle to cross the die into these flops, and
  // the hit decode and the data mux start from them.
  always_ff @(posedge clk) begin
    stage_ready <= fill_ready;
  end

  // Gated by a local copy of ready, because an enable from fill_valid would cross the die
  srs_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_ready),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= fill_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_tile  <= fill_tile;
    stage_group <= fill_group;
    stage_data  <= fill_data;
  end

  assign fill_hit   = stage_valid & (stage_tile == 3'(TILE));
  assign write_next = count_select | fill_hit;

  // Write-back window
  // One select register per 16 data bits and one per control group, each in
  // its own kept process so that synthesis does not merge the copies. Only
  // the group behind write_enable is reset, because the feeder's copy is
  // already low throughout a reset.
  for (genvar i = 0; i < 8; i++) begin : data_clone
    (* keep *) always_ff @(posedge clk) begin
      data_select[i] <= writeback;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    address_select <= writeback;
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_select <= 1'b0;
    end else begin
      count_select <= writeback;
    end
  end

  // Write-back group index, restarted by every window
  always_ff @(posedge clk) begin
    if (count_select) begin
      count <= count + 1'b1;
    end else begin
      count <= '0;
    end
  end

  // Return register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_next;
    end
  end

  // A port's last beat takes half one cycle before the swap reaches it, so
  // the fill path to this register has no cycle to spare.
  always_ff @(posedge clk) begin
    if (address_select) begin
      write_address <= {half, count[5:0]};
    end else begin
      write_address <= {~half, stage_group};
    end
  end

  srs_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_next),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    for (int i = 0; i < 8; i++) begin
      data_q[16*i +: 16] <= data_select[i] ? wr_data[16*i +: 16] : stage_data[16*i +: 16];
    end
  end

  assign write_data_a = data_q[63:0];
  assign write_data_b = data_q[127:64];

  // Write mask
  if (SLOTS == 2) begin : half_words
    // Slot 0 writes antennas 0 and 2 in the low halves, slot 1 the high halves.
    // Four copies per half word keep each register at 16 mask pins.
    logic [3:0]   mask_low;
    logic [3:0]   mask_high;

    for (genvar i = 0; i < 4; i++) begin : mask_clone
      (* keep *) always_ff @(posedge clk) begin
        mask_low[i]  <= ~address_select | ~count[6];
        mask_high[i] <= ~address_select | count[6];
      end
    end

    assign write_mask_a = {{16{mask_high[1]}}, {16{mask_high[0]}}, {16{mask_low[1]}}, {16{mask_low[0]}}};
    assign write_mask_b = {{16{mask_high[3]}}, {16{mask_high[2]}}, {16{mask_low[3]}}, {16{mask_low[2]}}};
  end else begin : full_words
    assign write_mask_a = '1;
    assign write_mask_b = '1;
  end

  // Assertion guard
  // The checks start once a reset has been seen, so that a random start
  // state before the first reset is not judged. The flop drives only the
  // assertions and is removed in synthesis.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // The schedule keeps staged fill beats out of the write-back window, the
  // tile's update samples must land exactly in it, and a beat on the fill
  // bus always finds the stage's gate open
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(fill_hit && count_select));
      assert (wr_valid == count_select);
      assert (!fill_valid || stage_ready);
    end
  end

endmodule
