// =============================================================================
// srs_reg_bank.sv    Register bank and handshake, core side
// =============================================================================

module srs_reg_bank (
  input  logic          clk,
  input  logic          rst_n,

  // crossing from the register port
  input  logic          req_level,
  input  logic          we_held,
  input  logic [7:0]    addr_held,
  input  logic [31:0]   wdata_held,
  output logic          ack_level,
  output logic [31:0]   rdata_held,

  // register values
  output logic [2:0]    taps,
  output logic [31:0]   threshold,

  // status sources
  input  logic [7:0]    loop_count,
  input  logic          loop_error_set,
  input  logic          frame_error_set,
  input  logic [15:0]   port_seq
);

  localparam logic [7:0]  ADDR_ID        = 8'h00;
  localparam logic [7:0]  ADDR_TAPS      = 8'h01;
  localparam logic [7:0]  ADDR_THRESHOLD = 8'h02;
  localparam logic [7:0]  ADDR_STATUS    = 8'h03;
  localparam logic [31:0] ID_VALUE       = 32'h4143_0001;
  localparam logic [2:0]  TAPS_RESET     = 3'd6;

  logic         request;
  logic         execute;
  logic         write;
  logic         loop_error;
  logic         frame_error;
  logic         clear_loop_error;
  logic         clear_frame_error;
  logic [31:0]  status;
  logic [31:0]  read_value;

  // Request crossing
  srs_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req_level),
    .q     (request)
  );

  // Handshake
  // The acknowledge is held low in reset, so a request still high after the
  // reset executes once more, against the reset values.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else begin
      ack_level <= request;
    end
  end

  // Nothing executes in reset, so the read data of an access acknowledged as
  // the reset arrives stays intact while the cfg side takes it.
  assign execute = request & ~ack_level & rst_n;
  assign write   = execute & we_held;

  // Writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taps      <= TAPS_RESET;
      threshold <= '0;
    end else if (write) begin
      if (addr_held == ADDR_TAPS) begin
        taps <= wdata_held[2:0];
      end
      if (addr_held == ADDR_THRESHOLD) begin
        threshold <= wdata_held;
      end
    end
  end

  // Sticky status bits
  // A set in the cycle of a clearing write wins, so no event is lost.
  assign clear_loop_error  = write & (addr_held == ADDR_STATUS) & wdata_held[8];
  assign clear_frame_error = write & (addr_held == ADDR_STATUS) & wdata_held[9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_error  <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      loop_error  <= loop_error_set | (loop_error & ~clear_loop_error);
      frame_error <= frame_error_set | (frame_error & ~clear_frame_error);
    end
  end

  // Read data
  assign status = {port_seq, 6'b0, frame_error, loop_error, loop_count};

  always_comb begin
    case (addr_held)
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_TAPS:      read_value = {29'b0, taps};
      ADDR_THRESHOLD: read_value = threshold;
      ADDR_STATUS:    read_value = status;
      default:        read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      rdata_held <= read_value;
    end
  end

endmodule
