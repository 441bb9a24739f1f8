// =============================================================================
// fakeregfile_128x64.sv    Behavioural model of the 128x64 register file
// =============================================================================

// Pins and edges follow the macro's Liberty view: read data changes after the
// rising edge of rclk that samples ren_in and raddr_in, and a write with
// wen_in stores the bits selected by wmask_in at the rising edge of wclk.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
