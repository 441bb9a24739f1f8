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

endmodule
