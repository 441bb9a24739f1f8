// =============================================================================
// four_state_tb.sv    Unknown control outputs after reset, Icarus
// =============================================================================

module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_HALF        = 0.452;
  localparam real CFG_HALF         = 2.0;
  localparam int  CORE_RESET_MIN   = 16;
  localparam int  CFG_RESET_MIN    = 3;
  localparam int  QUIET_CYCLES     = 3000;
  localparam int  PORT_BEATS       = 512;
  localparam int  ESTIMATE_BEATS   = 97;
  localparam int  ESTIMATE_TIMEOUT = 40000;
  localparam int  TAIL_CYCLES      = 500;
  localparam int  BURST_TAPS       = 2;

  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic         cfg_req;
  logic         cfg_we;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         clk_core;
  logic         clk_cfg;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic [16:0]  scan_out;

  srs_chest dut (
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks, unrelated in phase
  // ---------------------------------------------------------------------------
  initial begin
    clk_core = 1'b0;
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  initial begin
    clk_cfg = 1'b0;
    #(1.337);
    forever #(CFG_HALF) clk_cfg = ~clk_cfg;
  end

  // ---------------------------------------------------------------------------
  // Output watch, every falling edge once both resets are released
  // ---------------------------------------------------------------------------
  logic checking;
  int   core_cycles;
  int   cfg_cycles;
  int   unknown_tready;
  int   unknown_tvalid;
  int   unknown_tlast;
  int   unknown_tdata;
  int   unknown_ack;
  int   unknown_rdata;
  int   estimate_beats;
  int   valid_cycles;
  logic accepted;

  task automatic note_first(string name, int count, logic [63:0] value);
    if (count == 1) begin
      $display("UNKNOWN %s = %h at %0t ps, core cycle %0d", name, value, $time, core_cycles);
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      core_cycles++;
      if ($isunknown(s_axis_tready)) begin
        unknown_tready++;
        note_first("s_axis_tready", unknown_tready, 64'(s_axis_tready));
      end
      if ($isunknown(m_axis_tvalid)) begin
        unknown_tvalid++;
        note_first("m_axis_tvalid", unknown_tvalid, 64'(m_axis_tvalid));
      end
      if ($isunknown(m_axis_tlast)) begin
        unknown_tlast++;
        note_first("m_axis_tlast", unknown_tlast, 64'(m_axis_tlast));
      end
      if (m_axis_tvalid === 1'b1) begin
        valid_cycles++;
        if ($isunknown(m_axis_tdata)) begin
          unknown_tdata++;
          note_first("m_axis_tdata", unknown_tdata, m_axis_tdata);
        end
      end
      if ($isunknown(cfg_ack)) begin
        unknown_ack++;
        note_first("cfg_ack", unknown_ack, 64'(cfg_ack));
      end
    end
  end

  always @(negedge clk_cfg) begin
    if (checking) begin
      cfg_cycles++;
      if ($isunknown(cfg_ack)) begin
        unknown_ack++;
        note_first("cfg_ack", unknown_ack, 64'(cfg_ack));
      end
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) begin
        unknown_rdata++;
        note_first("cfg_rdata", unknown_rdata, 64'(cfg_rdata));
      end
    end
  end

  always @(posedge clk_core) begin
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      estimate_beats++;
    end
  end

  // ---------------------------------------------------------------------------
  // Register access, four-phase on clk_cfg
  // ---------------------------------------------------------------------------
  task automatic cfg_access(logic write, logic [7:0] address, logic [31:0] data);
    @(posedge clk_cfg);
    cfg_we    <= write;
    cfg_addr  <= address;
    cfg_wdata <= data;
    cfg_req   <= 1'b1;
    while (cfg_ack !== 1'b1) begin
      @(posedge clk_cfg);
    end
    cfg_req <= 1'b0;
    while (cfg_ack !== 1'b0) begin
      @(posedge clk_cfg);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    checking      = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    m_axis_tready = 1'b1;
    cfg_req       = 1'b0;
    cfg_we        = 1'b0;
    cfg_addr      = '0;
    cfg_wdata     = '0;
    rst_core_n    = 1'b1;
    rst_cfg_n     = 1'b1;

    // Both resets at their minimum lengths, asserted between edges
    #(3.1);
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    fork
      begin
        repeat (CORE_RESET_MIN) @(posedge clk_core);
        #(0.2);
        rst_core_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_MIN) @(posedge clk_cfg);
        #(0.3);
        rst_cfg_n = 1'b1;
      end
    join
    checking = 1'b1;
    $display("note: resets released at %0t ps", $time);

    // Quiet inputs
    repeat (QUIET_CYCLES) @(posedge clk_core);

    // A read, a short tap count, then one port of spectra
    cfg_access(1'b0, 8'h00, '0);
    cfg_access(1'b1, 8'h01, 32'(BURST_TAPS));
    // Beats change at falling edges; tready is read mid-cycle, after the
    // beat has settled, and the rising edge in between takes the beat
    @(negedge clk_core);
    for (int beat = 0; beat < PORT_BEATS; beat++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tlast  = (beat == PORT_BEATS - 1);
      s_axis_tdata  = {$urandom, $urandom, $urandom, $urandom};
      do begin
        #(0.1);
        accepted = (s_axis_tready === 1'b1);
        @(negedge clk_core);
      end while (!accepted);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;

    // Estimates out, then quiet again
    for (int cycle = 0; cycle < ESTIMATE_TIMEOUT && estimate_beats < ESTIMATE_BEATS; cycle++) begin
      @(posedge clk_core);
    end
    repeat (TAIL_CYCLES) @(posedge clk_core);

    $display("FOUR_STATE core_cycles %0d cfg_cycles %0d estimate_beats %0d valid_cycles %0d",
             core_cycles, cfg_cycles, estimate_beats, valid_cycles);
    $display("FOUR_STATE unknown s_axis_tready %0d m_axis_tvalid %0d m_axis_tlast %0d m_axis_tdata %0d cfg_ack %0d cfg_rdata %0d",
             unknown_tready, unknown_tvalid, unknown_tlast, unknown_tdata, unknown_ack, unknown_rdata);
    $finish;
  end

endmodule
