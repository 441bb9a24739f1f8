// =============================================================================
// srs_cfg_port.sv    Register port handshake, clk_cfg side
// =============================================================================

module srs_cfg_port (
  input  logic          clk_cfg,
  input  logic          rst_cfg_n,
  input  logic          core_in_reset,

  // register port
  input  logic          cfg_req,
  input  logic          cfg_we,
  input  logic [7:0]    cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic [31:0]   cfg_rdata,

  // crossing to the register bank
  output logic          req_level,
  output logic          we_held,
  output logic [7:0]    addr_held,
  output logic [31:0]   wdata_held,
  input  logic          ack_level,
  input  logic [31:0]   rdata_held
);

  logic  core_ack_sync;
  logic  core_ack;
  logic  core_reset_sampled;
  logic  port_running;
  logic  ack;
  logic  accept;
  logic  take;

  // Acknowledge crossing
  // The synchronizer is never cleared, so that after a cfg reset it still
  // shows whether the core has dropped the acknowledge of an earlier access.
  // A plain register follows it and carries the handshake's loads, because
  // the synchronizer flops are never cloned.
  srs_sync u_ack_sync (
    .clk   (clk_cfg),
    .rst_n (1'b1),
    .d     (ack_level),
    .q     (core_ack_sync)
  );

  always_ff @(posedge clk_cfg) begin
    core_ack <= core_ack_sync;
  end

  // Both resets assert asynchronously. Sample them in one flop each so that
  // the request flop and the captured bus never disagree on an accept, and
  // no request is accepted before the acknowledge of the core is current.
  always_ff @(posedge clk_cfg) begin
    core_reset_sampled <= core_in_reset;
    port_running       <= rst_cfg_n;
  end

  // Handshake
  assign accept = cfg_req & port_running & ~req_level & ~ack & ~core_ack;
  assign take   = req_level & ~ack & core_ack & ~core_reset_sampled;

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      req_level <= 1'b0;
      ack       <= 1'b0;
    end else begin
      req_level <= req_level ? ~ack : accept;
      ack       <= ack ? cfg_req : take;
    end
  end

  assign cfg_ack = ack & rst_cfg_n;

  // Captured bus, no reset
  always_ff @(posedge clk_cfg) begin
    if (accept) begin
      we_held    <= cfg_we;
      addr_held  <= cfg_addr;
      wdata_held <= cfg_wdata;
    end
  end

  // Read data
  always_ff @(posedge clk_cfg) begin
    if (take) begin
      cfg_rdata <= rdata_held;
    end
  end

endmodule
