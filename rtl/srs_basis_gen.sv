// =============================================================================
// srs_basis_gen.sv    Delay basis from a quarter-wave table
// =============================================================================

module srs_basis_gen
  import srs_pkg::*;
(
  input  logic                  clk,

  // sample issued by the sequencer
  input  logic                  sample_valid,
  input  logic                  sample_first,
  input  logic [DELAY_W-1:0]    delay,

  // basis, two cycles later
  output logic [BASIS_W-1:0]    basis_i,
  output logic [BASIS_W-1:0]    basis_q
);

  logic [6:0]   phase;
  logic         cosine_mirror;
  logic         cosine_negate;
  logic         sine_mirror;
  logic         sine_negate;

  // Table entry of one quadrant
  function automatic logic [BASIS_W-1:0] quarter_wave(input logic [4:0] offset,
                                                      input logic mirror,
                                                      input logic negate);
    logic [5:0]         index;
    logic [BASIS_W-1:0] value;
    index = mirror ? 6'd32 - {1'b0, offset} : {1'b0, offset};
    value = srs_tables_pkg::QUARTER_WAVE[10*index +: 10];
    return negate ? -value : value;
  endfunction

  // Phase accumulator, p = (k d) mod 128
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      if (sample_first) begin
        phase <= '0;
      end else begin
        phase <= phase + {2'b00, delay};
      end
    end
  end

  // Quadrant of C(p) and of -S(p) = -C(p - 32)
  assign cosine_mirror = phase[5];
  assign cosine_negate = phase[6] ^ phase[5];
  assign sine_mirror   = ~phase[5];
  assign sine_negate   = ~phase[6];

  // Basis register
  always_ff @(posedge clk) begin
    basis_i <= quarter_wave(phase[4:0], cosine_mirror, cosine_negate);
    basis_q <= quarter_wave(phase[4:0], sine_mirror, sine_negate);
  end

endmodule
