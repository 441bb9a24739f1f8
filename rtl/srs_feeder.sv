// =============================================================================
// srs_feeder.sv    Per-tile broadcast register at the channel mouth
// =============================================================================

module srs_feeder
  import srs_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // broadcast from the sequencer, basis generator, argmax and solver
  input  logic                      read_enable,
  input  logic [6:0]                read_address,
  input  logic [BASIS_W-1:0]        basis_i,
  input  logic [BASIS_W-1:0]        basis_q,
  input  logic                      sample_valid,
  input  logic                      cand_first,
  input  logic                      cand_last,
  input  logic                      update_mode,
  input  logic                      best_strobe,
  input  logic                      tap_write,
  input  logic [RING_W-1:0]         ring_ptr,
  input  logic [GAIN_SEL_W-1:0]     gain_sel,
  input  logic                      writeback_window,
  input  logic                      work_half,

  // SRAM pair read port
  output logic                      ram_read_enable,
  output logic [6:0]                ram_read_address,

  // tile west edge
  output logic                      tile_rst_n,
  output logic [LANES*BASIS_W-1:0]  tile_basis_i,
  output logic [LANES*BASIS_W-1:0]  tile_basis_q,
  output logic                      tile_sample_valid,
  output logic                      tile_cand_first,
  output logic                      tile_cand_last,
  output logic [UPDATE_COPIES-1:0]  tile_update_mode,
  output logic                      tile_best_strobe,
  output logic                      tile_tap_write,
  output logic [RING_W-1:0]         tile_ring_ptr,
  output logic [GAIN_SEL_W-1:0]     tile_gain_sel,

  // write port mux
  output logic                      mux_writeback,
  output logic                      mux_half
);

  logic                     read_enable_q;
  logic [6:0]               read_address_q;
  logic                     rst_n_q;
  logic                     sample_valid_q;
  logic                     cand_first_q;
  logic                     cand_last_q;
  logic                     best_strobe_q;
  logic                     tap_write_q;
  logic [RING_W-1:0]        ring_ptr_q;
  logic [GAIN_SEL_W-1:0]    gain_sel_q;
  logic                     writeback_q;
  logic                     half_q;

  // copies of the tile pins that serve one lane or one operand component
  (* keep *) logic [LANES*BASIS_W-1:0]  basis_i_q;
  (* keep *) logic [LANES*BASIS_W-1:0]  basis_q_q;
  (* keep *) logic [UPDATE_COPIES-1:0]  update_mode_q;

  // Feeder reset
  // rst_n is already a registered copy of the core reset, shared by a band.
  // The tile reset and the feeder's controls each take one more register.
  (* keep *) logic          rst_control_n;

  (* keep *) always_ff @(posedge clk) begin
    rst_control_n <= rst_n;
  end

  // Strobes and valids, kept per tile so that synthesis cannot merge the
  // eight feeders into one register
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_control_n) begin
      read_enable_q  <= 1'b0;
      sample_valid_q <= 1'b0;
      cand_first_q   <= 1'b0;
      cand_last_q    <= 1'b0;
      update_mode_q  <= '0;
      best_strobe_q  <= 1'b0;
      tap_write_q    <= 1'b0;
      writeback_q    <= 1'b0;
    end else begin
      read_enable_q  <= read_enable;
      sample_valid_q <= sample_valid;
      cand_first_q   <= cand_first;
      cand_last_q    <= cand_last;
      update_mode_q  <= {UPDATE_COPIES{update_mode}};
      best_strobe_q  <= best_strobe;
      tap_write_q    <= tap_write;
      writeback_q    <= writeback_window;
    end
  end

  // Data copies and the tile reset, kept likewise
  (* keep *) always_ff @(posedge clk) begin
    rst_n_q         <= rst_n;
    read_address_q  <= read_address;
    basis_i_q       <= {LANES{basis_i}};
    basis_q_q       <= {LANES{basis_q}};
    ring_ptr_q      <= ring_ptr;
    gain_sel_q      <= gain_sel;
    half_q          <= work_half;
  end

  assign ram_read_enable   = read_enable_q;
  assign ram_read_address  = read_address_q;

  assign tile_rst_n        = rst_n_q;
  assign tile_basis_i      = basis_i_q;
  assign tile_basis_q      = basis_q_q;
  assign tile_sample_valid = sample_valid_q;
  assign tile_cand_first   = cand_first_q;
  assign tile_cand_last    = cand_last_q;
  assign tile_update_mode  = update_mode_q;
  assign tile_best_strobe  = best_strobe_q;
  assign tile_tap_write    = tap_write_q;
  assign tile_ring_ptr     = ring_ptr_q;
  assign tile_gain_sel     = gain_sel_q;

  assign mux_writeback     = writeback_q;
  assign mux_half          = half_q;

endmodule
