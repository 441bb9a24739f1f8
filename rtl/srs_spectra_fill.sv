// =============================================================================
// srs_spectra_fill.sv    Spectra stream framing and fill writes
// =============================================================================

module srs_spectra_fill
  import srs_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_state_n,

  // spectra stream
  input  logic [127:0]  s_axis_tdata,
  input  logic          s_axis_tvalid,
  input  logic          s_axis_tlast,
  output logic          s_axis_tready,

  // sequencer
  input  logic          fill_block,
  input  logic          fill_take,
  output logic          fill_full,
  output logic          frame_error,

  // fill write
  output logic          fill_ready,
  output logic          fill_valid,
  output logic [2:0]    fill_tile,
  output logic [5:0]    fill_group,
  output logic [127:0]  fill_data
);

  localparam int BEAT_W = $clog2(PORT_BEATS);

  logic [BEAT_W-1:0]  beat;
  logic               dropping;
  logic               ready;
  logic               accept;
  logic               last_beat;
  logic               complete;
  logic               early_last;
  logic               missing_last;
  logic               full_next;

  // Beat classes
  assign accept       = s_axis_tvalid & ready;
  assign last_beat    = &beat;
  assign complete     = accept & ~dropping & s_axis_tlast & last_beat;
  assign early_last   = accept & ~dropping & s_axis_tlast & ~last_beat;
  assign missing_last = accept & ~dropping & ~s_axis_tlast & last_beat;

  assign full_next = complete | (fill_full & ~fill_take);

  // Beat counter and drop state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat     <= '0;
      dropping <= 1'b0;
    end else if (accept) begin
      if (dropping) begin
        dropping <= ~s_axis_tlast;
      end else begin
        beat     <= s_axis_tlast ? '0 : beat + 1'b1;
        dropping <= missing_last;
      end
    end
  end

  // Full flag, ready and discard pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_full   <= 1'b0;
      ready       <= 1'b1;
      frame_error <= 1'b0;
    end else begin
      fill_full   <= full_next;
      ready       <= ~full_next & ~fill_block;
      frame_error <= early_last | missing_last;
    end
  end

  assign s_axis_tready = ready & rst_state_n;
  assign fill_ready    = ready;

  // Input register, which is also the fill write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= accept & ~dropping;
    end
  end

  always_ff @(posedge clk) begin
    fill_tile  <= beat[2:0];
    fill_group <= beat[BEAT_W-1:3];
    fill_data  <= s_axis_tdata;
  end

endmodule
