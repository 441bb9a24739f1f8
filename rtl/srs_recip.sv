// =============================================================================
// srs_recip.sv    Sequential reciprocal of the LDL diagonal
// =============================================================================

module srs_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [22:0] divisor,
  output logic        busy,
  output logic        done,
  output logic [30:0] result
);

  localparam int QUOTIENT_BITS = 31;

  logic [4:0]  count;
  logic [23:0] divisor_double;
  logic [23:0] remainder;
  logic [30:0] quotient;
  logic [24:0] shifted;
  logic [24:0] difference;
  logic        borrow;
  logic        quotient_bit;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        count <= 5'(QUOTIENT_BITS - 1);
      end else if (busy) begin
        count <= count - 5'd1;
        if (count == '0) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Restoring division, one quotient bit per cycle
  // ---------------------------------------------------------------------------

  // (floor(2^40 / D) + 1) >> 1 equals floor((2^40 + D) / 2D), so the
  // quotient comes out rounded. The part of the dividend above the 31
  // quotient bits is 512, a valid first remainder only for D above 256;
  // every smaller D saturates. The low dividend bits (D itself) shift out of
  // the quotient register as the quotient bits shift in.
  assign shifted = {remainder, quotient[QUOTIENT_BITS-1]};
  assign {borrow, difference} = {1'b0, shifted} - {2'b00, divisor_double};
  assign quotient_bit = !borrow;

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_double <= {divisor, 1'b0};
      remainder <= 24'd512;
      quotient <= {8'h00, divisor};
    end else if (busy) begin
      remainder <= 24'(quotient_bit ? difference : shifted);
      quotient <= {quotient[QUOTIENT_BITS-2:0], quotient_bit};
    end
  end

  assign result = (divisor_double <= 24'd512) ? 31'h7fff_ffff : quotient;

endmodule
