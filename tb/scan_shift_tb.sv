// =============================================================================
// scan_shift_tb.sv    Scan shift bench for the stitched netlists
// =============================================================================

module scan_shift_tb #(
  parameter int CHAINS = 4,
  parameter int CYCLES = 1024,
  parameter bit TOP    = 1'b0
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 10.0;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  // Shift mode: both clocks on the scan clock, resets released, every
  // functional input quiet
  if (TOP) begin : chest
    srs_chest dut (
      .s_axis_tdata  ('0),
      .s_axis_tvalid (1'b0),
      .s_axis_tready (),
      .s_axis_tlast  (1'b0),
      .m_axis_tdata  (),
      .m_axis_tvalid (),
      .m_axis_tready (1'b0),
      .m_axis_tlast  (),
      .cfg_req       (1'b0),
      .cfg_we        (1'b0),
      .cfg_addr      ('0),
      .cfg_wdata     ('0),
      .cfg_ack       (),
      .cfg_rdata     (),
      .clk_core      (clk),
      .clk_cfg       (clk),
      .rst_core_n    (1'b1),
      .rst_cfg_n     (1'b1),
      .scan_en       (1'b1),
      .test_mode     (1'b1),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
    );
  end else begin : tile
    srs_tile dut (
      .clk_core       (clk),
      .rst_n          (1'b1),
      .rd_data        ('0),
      .basis_i        ('0),
      .basis_q        ('0),
      .sample_valid   (1'b0),
      .cand_first     (1'b0),
      .cand_last      (1'b0),
      .update_mode    ('0),
      .best_strobe    (1'b0),
      .tap_write      (1'b0),
      .ring_ptr       ('0),
      .gain_sel       ('0),
      .scan_en        (1'b1),
      .test_mode      (1'b1),
      .scan_in        (scan_in),
      .wr_data        (),
      .wr_valid       (),
      .tile_sum       (),
      .tile_sum_valid (),
      .best_ack       (),
      .gain_data      (),
      .scan_out       (scan_out)
    );
  end

  // Random bits in at each falling edge, outputs recorded just before
  int    dump;
  string dump_name;

  initial begin
    if (!$value$plusargs("dump=%s", dump_name)) begin
      dump_name = "shift.txt";
    end
    dump = $fopen(dump_name, "w");
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1, 0);
      end
      $fwrite(dump, "%b %b\n", scan_in, scan_out);
    end
    $fclose(dump);
    $display("SHIFT DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
