// =============================================================================
// srs_chest.sv    Acanthus-CE SRS channel estimator top
// =============================================================================

module srs_chest
  import srs_pkg::*;
(
  // spectra stream, west
  input  logic [127:0]              s_axis_tdata,
  input  logic                      s_axis_tvalid,
  output logic                      s_axis_tready,
  input  logic                      s_axis_tlast,

  // estimate stream, east
  output logic [63:0]               m_axis_tdata,
  output logic                      m_axis_tvalid,
  input  logic                      m_axis_tready,
  output logic                      m_axis_tlast,

  // register port, south
  input  logic                      cfg_req,
  input  logic                      cfg_we,
  input  logic [7:0]                cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_ack,
  output logic [31:0]               cfg_rdata,

  // clocks and resets, south
  input  logic                      clk_core,
  input  logic                      clk_cfg,
  input  logic                      rst_core_n,
  input  logic                      rst_cfg_n,

  // test, south
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [16:0]               scan_in,
  output logic [16:0]               scan_out
);

endmodule
