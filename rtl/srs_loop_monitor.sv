// =============================================================================
// srs_loop_monitor.sv    Decision loop count and late acknowledge check
// =============================================================================

module srs_loop_monitor
  import srs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // high in the cycle of the last search read of a candidate
  input  logic              last_read,
  input  logic [TILES-1:0]  best_ack,

  // to the register bank
  output logic [7:0]        loop_count,
  output logic              loop_error_set
);

  logic [7:0]   count;
  logic         any_ack;
  logic         all_ack;

  // Cycles since the last read, held at 255
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (last_read) begin
      count <= 8'd1;
    end else if (count != 8'hFF) begin
      count <= count + 1'b1;
    end
  end

  assign any_ack = |best_ack;
  assign all_ack = &best_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_count     <= '0;
      loop_error_set <= 1'b0;
    end else begin
      if (any_ack) begin
        loop_count <= count;
      end
      loop_error_set <= any_ack & (~all_ack | (count != 8'(LOOP_LATENCY)));
    end
  end

endmodule
