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

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  // resets
  logic                                 rst_n;
  logic                                 rst_fill_n;
  logic                                 rst_packer_n;
  logic                                 rst_cfg_sync_n;
  logic                                 core_reset_cfg_n;
  logic                                 core_in_reset;
  logic                                 rst_units_n;
  logic                                 rst_north_n;
  logic                                 rst_south_n;
  logic                                 rst_sequencer_n;
  logic                                 rst_argmax_n;
  logic                                 rst_solver_n;
  logic                                 rst_bank_n;

  // fill
  logic                                 fill_block;
  logic                                 fill_take;
  logic                                 fill_full;
  logic                                 frame_error;
  logic                                 fill_ready;
  logic                                 fill_valid;
  logic [2:0]                           fill_tile;
  logic [5:0]                           fill_group;
  logic [127:0]                         fill_data;

  // registers
  logic                                 req_level;
  logic                                 we_held;
  logic [7:0]                           addr_held;
  logic [31:0]                          wdata_held;
  logic                                 ack_level;
  logic [31:0]                          rdata_held;
  logic [2:0]                           taps;
  logic [31:0]                          threshold;
  logic [7:0]                           loop_count;
  logic                                 loop_error_set;
  logic [15:0]                          port_seq;

  // sequencer and basis
  logic                                 writeback_window;
  logic                                 work_half;
  logic                                 issue_valid;
  logic                                 issue_first;
  logic [DELAY_W-1:0]                   issue_delay;
  logic                                 read_enable;
  logic [6:0]                           read_address;
  logic                                 sample_valid;
  logic                                 cand_first;
  logic                                 cand_last;
  logic                                 update_mode;
  logic                                 tap_write;
  logic [RING_W-1:0]                    ring_ptr;
  logic                                 last_read;
  logic [BASIS_W-1:0]                   basis_i;
  logic [BASIS_W-1:0]                   basis_q;

  // argmax
  logic                                 best_strobe;
  logic [PORT_POWER_W-1:0]              best_power;
  logic [DELAY_W-1:0]                   best_delay;
  logic [MAX_TAPS*DELAY_W-1:0]          support_delays;
  logic [MAX_TAPS-1:0]                  support_taken;

  // solver
  logic                                 rec_valid;
  logic                                 rec_ready;
  logic [15:0]                          rec_seq;
  logic [2:0]                           rec_taps;
  logic [MAX_TAPS*DELAY_W-1:0]          rec_delays;
  logic [2:0]                           rec_base;
  logic [RING-1:0]                      ring_hold;
  logic                                 tap_sel_valid;
  logic [4:0]                           tap_sel_antenna;
  logic [2:0]                           tap_sel_slot;
  logic [2*CORR_W-1:0]                  tap_data;
  logic [GAIN_SEL_W-1:0]                gain_sel;
  logic [2:0]                           tap_tile_1;
  logic [2:0]                           tap_tile_2;
  logic [2:0][TILES-1:0]                tap_tile_select;
  logic [2*CORR_W-1:0]                  tap_data_next;
  logic                                 est_valid;
  logic                                 est_ready;
  logic                                 est_is_header;
  logic [63:0]                          est_data;

  // per tile
  logic [TILES-1:0]                     ram_read_enable;
  logic [TILES-1:0][6:0]                ram_read_address;
  logic [TILES-1:0]                     ram_write_enable;
  logic [TILES-1:0][6:0]                ram_write_address;
  logic [TILES-1:0][63:0]               ram_write_data_a;
  logic [TILES-1:0][63:0]               ram_write_data_b;
  logic [TILES-1:0][63:0]               ram_write_mask_a;
  logic [TILES-1:0][63:0]               ram_write_mask_b;
  logic [TILES-1:0]                     mux_writeback;
  logic [TILES-1:0]                     mux_half;
  logic [TILES-1:0]                     tile_rst_n;
  logic [TILES-1:0][127:0]              tile_rd_data;
  logic [TILES-1:0][LANES*BASIS_W-1:0]  tile_basis_i;
  logic [TILES-1:0][LANES*BASIS_W-1:0]  tile_basis_q;
  logic [TILES-1:0]                     tile_sample_valid;
  logic [TILES-1:0]                     tile_cand_first;
  logic [TILES-1:0]                     tile_cand_last;
  logic [TILES-1:0][UPDATE_COPIES-1:0]  tile_update_mode;
  logic [TILES-1:0]                     tile_best_strobe;
  logic [TILES-1:0]                     tile_tap_write;
  logic [TILES-1:0][RING_W-1:0]         tile_ring_ptr;
  logic [TILES-1:0][GAIN_SEL_W-1:0]     tile_gain_sel;
  logic [TILES-1:0][127:0]              tile_wr_data;
  logic [TILES-1:0]                     tile_wr_valid;
  logic [TILES-1:0][TILE_SUM_W-1:0]     tile_sum;
  logic [TILES-1:0]                     tile_sum_valid;
  logic [TILES-1:0]                     tile_best_ack;
  logic [TILES-1:0][2*CORR_W-1:0]       tile_gain_data;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  srs_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // The fill and the packer each have a core reset synchronizer of their own,
  // placed at their edge, because the reset state that gates s_axis_tready
  // and m_axis_tvalid cannot cross the die within the output budget. Each
  // unit takes rst_n and rst_state_n from its own copy so that the two never
  // differ.
  // The fill's copy follows rst_n instead of the pin, so it always releases
  // two cycles after rst_n. Copies on the pin can release a cycle apart, and
  // a fill released first would lose its first write in the port mux and its
  // first frame error in the register bank, both still in registered reset.
  srs_reset_sync u_reset_core_fill (
    .clk       (clk_core),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_fill_n)
  );

  srs_reset_sync u_reset_core_packer (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_packer_n)
  );

  srs_reset_sync u_reset_cfg (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_cfg_sync_n)
  );

  srs_reset_sync u_reset_core_cfg (
    .clk       (clk_cfg),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_cfg_n)
  );

  assign core_in_reset = ~core_reset_cfg_n;

  // Core reset tree
  // The synchronizer's bypass gate drives only the fill's synchronizer and
  // three registers, and every unit, feeder and tile takes a second register
  // of its own. Placement clones a heavy reset register onto the register
  // before it, so the gate never carries clones.
  (* keep *) always_ff @(posedge clk_core) begin
    rst_units_n <= rst_n;
  end

  (* keep *) always_ff @(posedge clk_core) begin
    rst_north_n <= rst_n;
  end

  (* keep *) always_ff @(posedge clk_core) begin
    rst_south_n <= rst_n;
  end

  (* keep *) always_ff @(posedge clk_core) begin
    rst_sequencer_n <= rst_units_n;
  end

  (* keep *) always_ff @(posedge clk_core) begin
    rst_argmax_n <= rst_units_n;
  end

  (* keep *) always_ff @(posedge clk_core) begin
    rst_solver_n <= rst_north_n;
  end

  (* keep *) always_ff @(posedge clk_core) begin
    rst_bank_n <= rst_units_n;
  end

  // ---------------------------------------------------------------------------
  // Streams and registers
  // ---------------------------------------------------------------------------

  srs_spectra_fill u_spectra_fill (
    .clk           (clk_core),
    .rst_n         (rst_fill_n),
    .rst_state_n   (rst_fill_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .fill_block    (fill_block),
    .fill_take     (fill_take),
    .fill_full     (fill_full),
    .frame_error   (frame_error),
    .fill_ready    (fill_ready),
    .fill_valid    (fill_valid),
    .fill_tile     (fill_tile),
    .fill_group    (fill_group),
    .fill_data     (fill_data)
  );

  srs_est_packer u_est_packer (
    .clk           (clk_core),
    .rst_n         (rst_packer_n),
    .rst_state_n   (rst_packer_n),
    .est_valid     (est_valid),
    .est_ready     (est_ready),
    .est_is_header (est_is_header),
    .est_data      (est_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast)
  );

  srs_cfg_port u_cfg_port (
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_sync_n),
    .core_in_reset (core_in_reset),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .req_level     (req_level),
    .we_held       (we_held),
    .addr_held     (addr_held),
    .wdata_held    (wdata_held),
    .ack_level     (ack_level),
    .rdata_held    (rdata_held)
  );

  srs_reg_bank u_reg_bank (
    .clk             (clk_core),
    .rst_n           (rst_bank_n),
    .req_level       (req_level),
    .we_held         (we_held),
    .addr_held       (addr_held),
    .wdata_held      (wdata_held),
    .ack_level       (ack_level),
    .rdata_held      (rdata_held),
    .taps            (taps),
    .threshold       (threshold),
    .loop_count      (loop_count),
    .loop_error_set  (loop_error_set),
    .frame_error_set (frame_error),
    .port_seq        (port_seq)
  );

  // ---------------------------------------------------------------------------
  // Sequencer, basis and decision
  // ---------------------------------------------------------------------------

  srs_sequencer u_sequencer (
    .clk              (clk_core),
    .rst_n            (rst_sequencer_n),
    .scan_en          (scan_en),
    .fill_full        (fill_full),
    .fill_take        (fill_take),
    .writeback_window (writeback_window),
    .fill_block       (fill_block),
    .work_half        (work_half),
    .taps             (taps),
    .threshold        (threshold),
    .port_seq         (port_seq),
    .issue_valid      (issue_valid),
    .issue_first      (issue_first),
    .issue_delay      (issue_delay),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .sample_valid     (sample_valid),
    .cand_first       (cand_first),
    .cand_last        (cand_last),
    .update_mode      (update_mode),
    .tap_write        (tap_write),
    .ring_ptr         (ring_ptr),
    .last_read        (last_read),
    .best_power       (best_power),
    .best_delay       (best_delay),
    .support_delays   (support_delays),
    .support_taken    (support_taken),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_seq          (rec_seq),
    .rec_taps         (rec_taps),
    .rec_delays       (rec_delays),
    .rec_base         (rec_base),
    .ring_hold        (ring_hold)
  );

  srs_basis_gen u_basis_gen (
    .clk          (clk_core),
    .sample_valid (issue_valid),
    .sample_first (issue_first),
    .delay        (issue_delay),
    .basis_i      (basis_i),
    .basis_q      (basis_q)
  );

  srs_argmax u_argmax (
    .clk            (clk_core),
    .rst_n          (rst_argmax_n),
    .scan_en        (scan_en),
    .tile_sum       (tile_sum),
    .tile_sum_valid (tile_sum_valid),
    .support_delays (support_delays),
    .support_taken  (support_taken),
    .best_strobe    (best_strobe),
    .best_power     (best_power),
    .best_delay     (best_delay)
  );

  srs_loop_monitor u_loop_monitor (
    .clk            (clk_core),
    .rst_n          (rst_sequencer_n),
    .last_read      (last_read),
    .best_ack       (tile_best_ack),
    .loop_count     (loop_count),
    .loop_error_set (loop_error_set)
  );

  // ---------------------------------------------------------------------------
  // Solver and its tap register reads
  // ---------------------------------------------------------------------------

  srs_ldl_solver u_solver (
    .clk             (clk_core),
    .rst_n           (rst_solver_n),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_seq         (rec_seq),
    .rec_taps        (rec_taps),
    .rec_delays      (rec_delays),
    .rec_base        (rec_base),
    .ring_hold       (ring_hold),
    .tap_sel_valid   (tap_sel_valid),
    .tap_sel_antenna (tap_sel_antenna),
    .tap_sel_slot    (tap_sel_slot),
    .tap_data        (tap_data),
    .est_valid       (est_valid),
    .est_ready       (est_ready),
    .est_is_header   (est_is_header),
    .est_data        (est_data)
  );

  // Every tile reads the same antenna and slot, and the return register
  // keeps the tile of the antenna. The feeders take the select in c + 1,
  // the tiles answer in c + 3 and tap_data follows in c + 4.
  assign gain_sel = {tap_sel_antenna[1:0], tap_sel_slot};

  always_ff @(posedge clk_core) begin
    tap_tile_1 <= tap_sel_antenna[4:2];
    tap_tile_2 <= tap_tile_1;
  end

  // One one-hot tile select per 16 bits of tap_data, kept apart in synthesis
  for (genvar c = 0; c < 3; c++) begin : tap_chunk
    logic [TILES-1:0][15:0] term;
    logic [15:0]            chunk;

    (* keep *) always_ff @(posedge clk_core) begin
      tap_tile_select[c] <= TILES'(1) << tap_tile_2;
    end

    for (genvar t = 0; t < TILES; t++) begin : tile_term
      assign term[t] = tile_gain_data[t][16*c +: 16] & {16{tap_tile_select[c][t]}};
    end

    always_comb begin
      chunk = '0;
      for (int t = 0; t < TILES; t++) begin
        chunk = chunk | term[t];
      end
    end

    assign tap_data_next[16*c +: 16] = chunk;
  end

  always_ff @(posedge clk_core) begin
    tap_data <= tap_data_next;
  end

  // ---------------------------------------------------------------------------
  // Tile 0, north row
  // ---------------------------------------------------------------------------

  // The eight tile groups are written out rather than generated, so that each
  // tile, SRAM and feeder keeps a plain instance name for the floorplan and
  // placement scripts.

  srs_feeder u_feeder_0 (
    .clk               (clk_core),
    .rst_n             (rst_north_n),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .basis_i           (basis_i),
    .basis_q           (basis_q),
    .sample_valid      (sample_valid),
    .cand_first        (cand_first),
    .cand_last         (cand_last),
    .update_mode       (update_mode),
    .best_strobe       (best_strobe),
    .tap_write         (tap_write),
    .ring_ptr          (ring_ptr),
    .gain_sel          (gain_sel),
    .writeback_window  (writeback_window),
    .work_half         (work_half),
    .ram_read_enable   (ram_read_enable[0]),
    .ram_read_address  (ram_read_address[0]),
    .tile_rst_n        (tile_rst_n[0]),
    .tile_basis_i      (tile_basis_i[0]),
    .tile_basis_q      (tile_basis_q[0]),
    .tile_sample_valid (tile_sample_valid[0]),
    .tile_cand_first   (tile_cand_first[0]),
    .tile_cand_last    (tile_cand_last[0]),
    .tile_update_mode  (tile_update_mode[0]),
    .tile_best_strobe  (tile_best_strobe[0]),
    .tile_tap_write    (tile_tap_write[0]),
    .tile_ring_ptr     (tile_ring_ptr[0]),
    .tile_gain_sel     (tile_gain_sel[0]),
    .mux_writeback     (mux_writeback[0]),
    .mux_half          (mux_half[0])
  );

  srs_resid_ram u_ram_a_0 (
    .clk           (clk_core),
    .read_enable   (ram_read_enable[0]),
    .read_address  (ram_read_address[0]),
    .read_data     (tile_rd_data[0][63:0]),
    .write_enable  (ram_write_enable[0]),
    .write_address (ram_write_address[0]),
    .write_data    (ram_write_data_a[0]),
    .write_mask    (ram_write_mask_a[0])
  );

  srs_resid_ram u_ram_b_0 (
    .clk           (clk_core),
    .read_enable   (ram_read_enable[0]),
    .read_address  (ram_read_address[0]),
    .read_data     (tile_rd_data[0][127:64]),
    .write_enable  (ram_write_enable[0]),
    .write_address (ram_write_address[0]),
    .write_data    (ram_write_data_b[0]),
    .write_mask    (ram_write_mask_b[0])
  );

  srs_tile u_tile_0 (
    .clk_core       (clk_core),
    .rst_n          (tile_rst_n[0]),
    .rd_data        (tile_rd_data[0]),
    .basis_i        (tile_basis_i[0]),
    .basis_q        (tile_basis_q[0]),
    .sample_valid   (tile_sample_valid[0]),
    .cand_first     (tile_cand_first[0]),
    .cand_last      (tile_cand_last[0]),
    .update_mode    (tile_update_mode[0]),
    .best_strobe    (tile_best_strobe[0]),
    .tap_write      (tile_tap_write[0]),
    .ring_ptr       (tile_ring_ptr[0]),
    .gain_sel       (tile_gain_sel[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (4'b0000),
    .wr_data        (tile_wr_data[0]),
    .wr_valid       (tile_wr_valid[0]),
    .tile_sum       (tile_sum[0]),
    .tile_sum_valid (tile_sum_valid[0]),
    .best_ack       (tile_best_ack[0]),
    .gain_data      (tile_gain_data[0]),
    .scan_out       ()
  );

  srs_wport_mux #(
    .TILE (0)
  ) u_wport_0 (
    .clk           (clk_core),
    .rst_n         (tile_rst_n[0]),
    .scan_en       (scan_en),
    .writeback     (mux_writeback[0]),
    .half          (mux_half[0]),
    .wr_data       (tile_wr_data[0]),
    .wr_valid      (tile_wr_valid[0]),
    .fill_ready    (fill_ready),
    .fill_valid    (fill_valid),
    .fill_tile     (fill_tile),
    .fill_group    (fill_group),
    .fill_data     (fill_data),
    .write_enable  (ram_write_enable[0]),
    .write_address (ram_write_address[0]),
    .write_data_a  (ram_write_data_a[0]),
    .write_data_b  (ram_write_data_b[0]),
    .write_mask_a  (ram_write_mask_a[0]),
    .write_mask_b  (ram_write_mask_b[0])
  );

  // ---------------------------------------------------------------------------
  // Tile 1, north row
  // ---------------------------------------------------------------------------

  srs_feeder u_feeder_1 (
    .clk               (clk_core),
    .rst_n             (rst_north_n),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .basis_i           (basis_i),
    .basis_q           (basis_q),
    .sample_valid      (sample_valid),
    .cand_first        (cand_first),
    .cand_last         (cand_last),
    .update_mode       (update_mode),
    .best_strobe       (best_strobe),
    .tap_write         (tap_write),
    .ring_ptr          (ring_ptr),
    .gain_sel          (gain_sel),
    .writeback_window  (writeback_window),
    .work_half         (work_half),
    .ram_read_enable   (ram_read_enable[1]),
    .ram_read_address  (ram_read_address[1]),
    .tile_rst_n        (tile_rst_n[1]),
    .tile_basis_i      (tile_basis_i[1]),
    .tile_basis_q      (tile_basis_q[1]),
    .tile_sample_valid (tile_sample_valid[1]),
    .tile_cand_first   (tile_cand_first[1]),
    .tile_cand_last    (tile_cand_last[1]),
    .tile_update_mode  (tile_update_mode[1]),
    .tile_best_strobe  (tile_best_strobe[1]),
    .tile_tap_write    (tile_tap_write[1]),
    .tile_ring_ptr     (tile_ring_ptr[1]),
    .tile_gain_sel     (tile_gain_sel[1]),
    .mux_writeback     (mux_writeback[1]),
    .mux_half          (mux_half[1])
  );

  srs_resid_ram u_ram_a_1 (
    .clk           (clk_core),
    .read_enable   (ram_read_enable[1]),
    .read_address  (ram_read_address[1]),
    .read_data     (tile_rd_data[1][63:0]),
    .write_enable  (ram_write_enable[1]),
    .write_address (ram_write_address[1]),
    .write_data    (ram_write_data_a[1]),
    .write_mask    (ram_write_mask_a[1])
  );

  srs_resid_ram u_ram_b_1 (
    .clk           (clk_core),
    .read_enable   (ram_read_enable[1]),
    .read_address  (ram_read_address[1]),
    .read_data     (tile_rd_data[1][127:64]),
    .write_enable  (ram_write_enable[1]),
    .write_address (ram_write_address[1]),
    .write_data    (ram_write_data_b[1]),
    .write_mask    (ram_write_mask_b[1])
  );

  srs_tile u_tile_1 (
    .clk_core       (clk_core),
    .rst_n          (tile_rst_n[1]),
    .rd_data        (tile_rd_data[1]),
    .basis_i        (tile_basis_i[1]),
    .basis_q        (tile_basis_q[1]),
    .sample_valid   (tile_sample_valid[1]),
    .cand_first     (tile_cand_first[1]),
    .cand_last      (tile_cand_last[1]),
    .update_mode    (tile_update_mode[1]),
    .best_strobe    (tile_best_strobe[1]),
    .tap_write      (tile_tap_write[1]),
    .ring_ptr       (tile_ring_ptr[1]),
    .gain_sel       (tile_gain_sel[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (4'b0000),
    .wr_data        (tile_wr_data[1]),
    .wr_valid       (tile_wr_valid[1]),
    .tile_sum       (tile_sum[1]),
    .tile_sum_valid (tile_sum_valid[1]),
    .best_ack       (tile_best_ack[1]),
    .gain_data      (tile_gain_data[1]),
    .scan_out       ()
  );

  srs_wport_mux #(
    .TILE (1)
  ) u_wport_1 (
    .clk           (clk_core),
    .rst_n         (tile_rst_n[1]),
    .scan_en       (scan_en),
    .writeback     (mux_writeback[1]),
    .half          (mux_half[1]),
    .wr_data       (tile_wr_data[1]),
    .wr_valid      (tile_wr_valid[1]),
    .fill_ready    (fill_ready),
    .fill_valid    (fill_valid),
    .fill_tile     (fill_tile),
    .fill_group    (fill_group),
    .fill_data     (fill_data),
    .write_enable  (ram_write_enable[1]),
    .write_address (ram_write_address[1]),
    .write_data_a  (ram_write_data_a[1]),
    .write_data_b  (ram_write_data_b[1]),
    .write_mask_a  (ram_write_mask_a[1]),
    .write_mask_b  (ram_write_mask_b[1])
  );

  // ---------------------------------------------------------------------------
  // Tile 2, north row
  // ---------------------------------------------------------------------------

  srs_feeder u_feeder_2 (
    .clk               (clk_core),
    .rst_n             (rst_north_n),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .basis_i           (basis_i),
    .basis_q           (basis_q),
    .sample_valid      (sample_valid),
    .cand_first        (cand_first),
    .cand_last         (cand_last),
    .update_mode       (update_mode),
    .best_strobe       (best_strobe),
    .tap_write         (tap_write),
    .ring_ptr          (ring_ptr),
    .gain_sel          (gain_sel),
    .writeback_window  (writeback_window),
    .work_half         (work_half),
    .ram_read_enable   (ram_read_enable[2]),
    .ram_read_address  (ram_read_address[2]),
    .tile_rst_n        (tile_rst_n[2]),
    .tile_basis_i      (tile_basis_i[2]),
    .tile_basis_q      (tile_basis_q[2]),
    .tile_sample_valid (tile_sample_valid[2]),
    .tile_cand_first   (tile_cand_first[2]),
    .tile_cand_last    (tile_cand_last[2]),
    .tile_update_mode  (tile_update_mode[2]),
    .tile_best_strobe  (tile_best_strobe[2]),
    .tile_tap_write    (tile_tap_write[2]),
    .tile_ring_ptr     (tile_ring_ptr[2]),
    .tile_gain_sel     (tile_gain_sel[2]),
    .mux_writeback     (mux_writeback[2]),
    .mux_half          (mux_half[2])
  );

  srs_resid_ram u_ram_a_2 (
    .clk           (clk_core),
    .read_enable   (ram_read_enable[2]),
    .read_address  (ram_read_address[2]),
    .read_data     (tile_rd_data[2][63:0]),
    .write_enable  (ram_write_enable[2]),
    .write_address (ram_write_address[2]),
    .write_data    (ram_write_data_a[2]),
    .write_mask    (ram_write_mask_a[2])
  );

  srs_resid_ram u_ram_b_2 (
    .clk           (clk_core),
    .read_enable   (ram_read_enable[2]),
    .read_address  (ram_read_address[2]),
    .read_data     (tile_rd_data[2][127:64]),
    .write_enable  (ram_write_enable[2]),
    .write_address (ram_write_address[2]),
    .write_data    (ram_write_data_b[2]),
    .write_mask    (ram_write_mask_b[2])
  );

  srs_tile u_tile_2 (
    .clk_core       (clk_core),
    .rst_n          (tile_rst_n[2]),
    .rd_data        (tile_rd_data[2]),
    .basis_i        (tile_basis_i[2]),
    .basis_q        (tile_basis_q[2]),
    .sample_valid   (tile_sample_valid[2]),
    .cand_first     (tile_cand_first[2]),
    .cand_last      (tile_cand_last[2]),
    .update_mode    (tile_update_mode[2]),
    .best_strobe    (tile_best_strobe[2]),
    .tap_write      (tile_tap_write[2]),
    .ring_ptr       (tile_ring_ptr[2]),
    .gain_sel       (tile_gain_sel[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (4'b0000),
    .wr_data        (tile_wr_data[2]),
    .wr_valid       (tile_wr_valid[2]),
    .tile_sum       (tile_sum[2]),
    .tile_sum_valid (tile_sum_valid[2]),
    .best_ack       (tile_best_ack[2]),
    .gain_data      (tile_gain_data[2]),
    .scan_out       ()
  );

  srs_wport_mux #(
    .TILE (2)
  ) u_wport_2 (
    .clk           (clk_core),
    .rst_n         (tile_rst_n[2]),
    .scan_en       (scan_en),
    .writeback     (mux_writeback[2]),
    .half          (mux_half[2]),
    .wr_data       (tile_wr_data[2]),
    .wr_valid      (tile_wr_valid[2]),
    .fill_ready    (fill_ready),
    .fill_valid    (fill_valid),
    .fill_tile     (fill_tile),
    .fill_group    (fill_group),
    .fill_data     (fill_data),
    .write_enable  (ram_write_enable[2]),
    .write_address (ram_write_address[2]),
    .write_data_a  (ram_write_data_a[2]),
    .write_data_b  (ram_write_data_b[2]),
    .write_mask_a  (ram_write_mask_a[2]),
    .write_mask_b  (ram_write_mask_b[2])
  );

  // ---------------------------------------------------------------------------
  // Tile 3, north row
  // ---------------------------------------------------------------------------

  srs_feeder u_feeder_3 (
    .clk               (clk_core),
    .rst_n             (rst_north_n),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .basis_i           (basis_i),
    .basis_q           (basis_q),
    .sample_valid      (sample_valid),
    .cand_first        (cand_first),
    .cand_last         (cand_last),
    .update_mode       (update_mode),
    .best_strobe       (best_strobe),
    .tap_write         (tap_write),
    .ring_ptr          (ring_ptr),
    .gain_sel          (gain_sel),
    .writeback_window  (writeback_window),
    .work_half         (work_half),
    .ram_read_enable   (ram_read_enable[3]),
    .ram_read_address  (ram_read_address[3]),
    .tile_rst_n        (tile_rst_n[3]),
    .tile_basis_i      (tile_basis_i[3]),
    .tile_basis_q      (tile_basis_q[3]),
    .tile_sample_valid (tile_sample_valid[3]),
    .tile_cand_first   (tile_cand_first[3]),
    .tile_cand_last    (tile_cand_last[3]),
    .tile_update_mode  (tile_update_mode[3]),
    .tile_best_strobe  (tile_best_strobe[3]),
    .tile_tap_write    (tile_tap_write[3]),
    .tile_ring_ptr     (tile_ring_ptr[3]),
    .tile_gain_sel     (tile_gain_sel[3]),
    .mux_writeback     (mux_writeback[3]),
    .mux_half          (mux_half[3])
  );

  srs_resid_ram u_ram_a_3 (
    .clk           (clk_core),
    .read_enable   (ram_read_enable[3]),
    .read_address  (ram_read_address[3]),
    .read_data     (tile_rd_data[3][63:0]),
    .write_enable  (ram_write_enable[3]),
    .write_address (ram_write_address[3]),
    .write_data    (ram_write_data_a[3]),
    .write_mask    (ram_write_mask_a[3])
  );

  srs_resid_ram u_ram_b_3 (
    .clk           (clk_core),
    .read_enable   (ram_read_enable[3]),
    .read_address  (ram_read_address[3]),
    .read_data     (tile_rd_data[3][127:64]),
    .write_enable  (ram_write_enable[3]),
    .write_address (ram_write_address[3]),
    .write_data    (ram_write_data_b[3]),
    .write_mask    (ram_write_mask_b[3])
  );

  srs_tile u_tile_3 (
    .clk_core       (clk_core),
    .rst_n          (tile_rst_n[3]),
    .rd_data        (tile_rd_data[3]),
    .basis_i        (tile_basis_i[3]),
    .basis_q        (tile_basis_q[3]),
    .sample_valid   (tile_sample_valid[3]),
    .cand_first     (tile_cand_first[3]),
    .cand_last      (tile_cand_last[3]),
    .update_mode    (tile_update_mode[3]),
    .best_strobe    (tile_best_strobe[3]),
    .tap_write      (tile_tap_write[3]),
    .ring_ptr       (tile_ring_ptr[3]),
    .gain_sel       (tile_gain_sel[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (4'b0000),
    .wr_data        (tile_wr_data[3]),
    .wr_valid       (tile_wr_valid[3]),
    .tile_sum       (tile_sum[3]),
    .tile_sum_valid (tile_sum_valid[3]),
    .best_ack       (tile_best_ack[3]),
    .gain_data      (tile_gain_data[3]),
    .scan_out       ()
  );

  srs_wport_mux #(
    .TILE (3)
  ) u_wport_3 (
    .clk           (clk_core),
    .rst_n         (tile_rst_n[3]),
    .scan_en       (scan_en),
    .writeback     (mux_writeback[3]),
    .half          (mux_half[3]),
    .wr_data       (tile_wr_data[3]),
    .wr_valid      (tile_wr_valid[3]),
    .fill_ready    (fill_ready),
    .fill_valid    (fill_valid),
    .fill_tile     (fill_tile),
    .fill_group    (fill_group),
    .fill_data     (fill_data),
    .write_enable  (ram_write_enable[3]),
    .write_address (ram_write_address[3]),
    .write_data_a  (ram_write_data_a[3]),
    .write_data_b  (ram_write_data_b[3]),
    .write_mask_a  (ram_write_mask_a[3]),
    .write_mask_b  (ram_write_mask_b[3])
  );

  // ---------------------------------------------------------------------------
  // Tile 4, south row
  // ---------------------------------------------------------------------------

  srs_feeder u_feeder_4 (
    .clk               (clk_core),
    .rst_n             (rst_south_n),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .basis_i           (basis_i),
    .basis_q           (basis_q),
    .sample_valid      (sample_valid),
    .cand_first        (cand_first),
    .cand_last         (cand_last),
    .update_mode       (update_mode),
    .best_strobe       (best_strobe),
    .tap_write         (tap_write),
    .ring_ptr          (ring_ptr),
    .gain_sel          (gain_sel),
    .writeback_window  (writeback_window),
    .work_half         (work_half),
    .ram_read_enable   (ram_read_enable[4]),
    .ram_read_address  (ram_read_address[4]),
    .tile_rst_n        (tile_rst_n[4]),
    .tile_basis_i      (tile_basis_i[4]),
    .tile_basis_q      (tile_basis_q[4]),
    .tile_sample_valid (tile_sample_valid[4]),
    .tile_cand_first   (tile_cand_first[4]),
    .tile_cand_last    (tile_cand_last[4]),
    .tile_update_mode  (tile_update_mode[4]),
    .tile_best_strobe  (tile_best_strobe[4]),
    .tile_tap_write    (tile_tap_write[4]),
    .tile_ring_ptr     (tile_ring_ptr[4]),
    .tile_gain_sel     (tile_gain_sel[4]),
    .mux_writeback     (mux_writeback[4]),
    .mux_half          (mux_half[4])
  );

  srs_resid_ram u_ram_a_4 (
    .clk           (clk_core),
    .read_enable   (ram_read_enable[4]),
    .read_address  (ram_read_address[4]),
    .read_data     (tile_rd_data[4][63:0]),
    .write_enable  (ram_write_enable[4]),
    .write_address (ram_write_address[4]),
    .write_data    (ram_write_data_a[4]),
    .write_mask    (ram_write_mask_a[4])
  );

  srs_resid_ram u_ram_b_4 (
    .clk           (clk_core),
    .read_enable   (ram_read_enable[4]),
    .read_address  (ram_read_address[4]),
    .read_data     (tile_rd_data[4][127:64]),
    .write_enable  (ram_write_enable[4]),
    .write_address (ram_write_address[4]),
    .write_data    (ram_write_data_b[4]),
    .write_mask    (ram_write_mask_b[4])
  );

  srs_tile u_tile_4 (
    .clk_core       (clk_core),
    .rst_n          (tile_rst_n[4]),
    .rd_data        (tile_rd_data[4]),
    .basis_i        (tile_basis_i[4]),
    .basis_q        (tile_basis_q[4]),
    .sample_valid   (tile_sample_valid[4]),
    .cand_first     (tile_cand_first[4]),
    .cand_last      (tile_cand_last[4]),
    .update_mode    (tile_update_mode[4]),
    .best_strobe    (tile_best_strobe[4]),
    .tap_write      (tile_tap_write[4]),
    .ring_ptr       (tile_ring_ptr[4]),
    .gain_sel       (tile_gain_sel[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (4'b0000),
    .wr_data        (tile_wr_data[4]),
    .wr_valid       (tile_wr_valid[4]),
    .tile_sum       (tile_sum[4]),
    .tile_sum_valid (tile_sum_valid[4]),
    .best_ack       (tile_best_ack[4]),
    .gain_data      (tile_gain_data[4]),
    .scan_out       ()
  );

  srs_wport_mux #(
    .TILE (4)
  ) u_wport_4 (
    .clk           (clk_core),
    .rst_n         (tile_rst_n[4]),
    .scan_en       (scan_en),
    .writeback     (mux_writeback[4]),
    .half          (mux_half[4]),
    .wr_data       (tile_wr_data[4]),
    .wr_valid      (tile_wr_valid[4]),
    .fill_ready    (fill_ready),
    .fill_valid    (fill_valid),
    .fill_tile     (fill_tile),
    .fill_group    (fill_group),
    .fill_data     (fill_data),
    .write_enable  (ram_write_enable[4]),
    .write_address (ram_write_address[4]),
    .write_data_a  (ram_write_data_a[4]),
    .write_data_b  (ram_write_data_b[4]),
    .write_mask_a  (ram_write_mask_a[4]),
    .write_mask_b  (ram_write_mask_b[4])
  );

  // ---------------------------------------------------------------------------
  // Tile 5, south row
  // ---------------------------------------------------------------------------

  srs_feeder u_feeder_5 (
    .clk               (clk_core),
    .rst_n             (rst_south_n),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .basis_i           (basis_i),
    .basis_q           (basis_q),
    .sample_valid      (sample_valid),
    .cand_first        (cand_first),
    .cand_last         (cand_last),
    .update_mode       (update_mode),
    .best_strobe       (best_strobe),
    .tap_write         (tap_write),
    .ring_ptr          (ring_ptr),
    .gain_sel          (gain_sel),
    .writeback_window  (writeback_window),
    .work_half         (work_half),
    .ram_read_enable   (ram_read_enable[5]),
    .ram_read_address  (ram_read_address[5]),
    .tile_rst_n        (tile_rst_n[5]),
    .tile_basis_i      (tile_basis_i[5]),
    .tile_basis_q      (tile_basis_q[5]),
    .tile_sample_valid (tile_sample_valid[5]),
    .tile_cand_first   (tile_cand_first[5]),
    .tile_cand_last    (tile_cand_last[5]),
    .tile_update_mode  (tile_update_mode[5]),
    .tile_best_strobe  (tile_best_strobe[5]),
    .tile_tap_write    (tile_tap_write[5]),
    .tile_ring_ptr     (tile_ring_ptr[5]),
    .tile_gain_sel     (tile_gain_sel[5]),
    .mux_writeback     (mux_writeback[5]),
    .mux_half          (mux_half[5])
  );

  srs_resid_ram u_ram_a_5 (
    .clk           (clk_core),
    .read_enable   (ram_read_enable[5]),
    .read_address  (ram_read_address[5]),
    .read_data     (tile_rd_data[5][63:0]),
    .write_enable  (ram_write_enable[5]),
    .write_address (ram_write_address[5]),
    .write_data    (ram_write_data_a[5]),
    .write_mask    (ram_write_mask_a[5])
  );

  srs_resid_ram u_ram_b_5 (
    .clk           (clk_core),
    .read_enable   (ram_read_enable[5]),
    .read_address  (ram_read_address[5]),
    .read_data     (tile_rd_data[5][127:64]),
    .write_enable  (ram_write_enable[5]),
    .write_address (ram_write_address[5]),
    .write_data    (ram_write_data_b[5]),
    .write_mask    (ram_write_mask_b[5])
  );

  srs_tile u_tile_5 (
    .clk_core       (clk_core),
    .rst_n          (tile_rst_n[5]),
    .rd_data        (tile_rd_data[5]),
    .basis_i        (tile_basis_i[5]),
    .basis_q        (tile_basis_q[5]),
    .sample_valid   (tile_sample_valid[5]),
    .cand_first     (tile_cand_first[5]),
    .cand_last      (tile_cand_last[5]),
    .update_mode    (tile_update_mode[5]),
    .best_strobe    (tile_best_strobe[5]),
    .tap_write      (tile_tap_write[5]),
    .ring_ptr       (tile_ring_ptr[5]),
    .gain_sel       (tile_gain_sel[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (4'b0000),
    .wr_data        (tile_wr_data[5]),
    .wr_valid       (tile_wr_valid[5]),
    .tile_sum       (tile_sum[5]),
    .tile_sum_valid (tile_sum_valid[5]),
    .best_ack       (tile_best_ack[5]),
    .gain_data      (tile_gain_data[5]),
    .scan_out       ()
  );

  srs_wport_mux #(
    .TILE (5)
  ) u_wport_5 (
    .clk           (clk_core),
    .rst_n         (tile_rst_n[5]),
    .scan_en       (scan_en),
    .writeback     (mux_writeback[5]),
    .half          (mux_half[5]),
    .wr_data       (tile_wr_data[5]),
    .wr_valid      (tile_wr_valid[5]),
    .fill_ready    (fill_ready),
    .fill_valid    (fill_valid),
    .fill_tile     (fill_tile),
    .fill_group    (fill_group),
    .fill_data     (fill_data),
    .write_enable  (ram_write_enable[5]),
    .write_address (ram_write_address[5]),
    .write_data_a  (ram_write_data_a[5]),
    .write_data_b  (ram_write_data_b[5]),
    .write_mask_a  (ram_write_mask_a[5]),
    .write_mask_b  (ram_write_mask_b[5])
  );

  // ---------------------------------------------------------------------------
  // Tile 6, south row
  // ---------------------------------------------------------------------------

  srs_feeder u_feeder_6 (
    .clk               (clk_core),
    .rst_n             (rst_south_n),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .basis_i           (basis_i),
    .basis_q           (basis_q),
    .sample_valid      (sample_valid),
    .cand_first        (cand_first),
    .cand_last         (cand_last),
    .update_mode       (update_mode),
    .best_strobe       (best_strobe),
    .tap_write         (tap_write),
    .ring_ptr          (ring_ptr),
    .gain_sel          (gain_sel),
    .writeback_window  (writeback_window),
    .work_half         (work_half),
    .ram_read_enable   (ram_read_enable[6]),
    .ram_read_address  (ram_read_address[6]),
    .tile_rst_n        (tile_rst_n[6]),
    .tile_basis_i      (tile_basis_i[6]),
    .tile_basis_q      (tile_basis_q[6]),
    .tile_sample_valid (tile_sample_valid[6]),
    .tile_cand_first   (tile_cand_first[6]),
    .tile_cand_last    (tile_cand_last[6]),
    .tile_update_mode  (tile_update_mode[6]),
    .tile_best_strobe  (tile_best_strobe[6]),
    .tile_tap_write    (tile_tap_write[6]),
    .tile_ring_ptr     (tile_ring_ptr[6]),
    .tile_gain_sel     (tile_gain_sel[6]),
    .mux_writeback     (mux_writeback[6]),
    .mux_half          (mux_half[6])
  );

  srs_resid_ram u_ram_a_6 (
    .clk           (clk_core),
    .read_enable   (ram_read_enable[6]),
    .read_address  (ram_read_address[6]),
    .read_data     (tile_rd_data[6][63:0]),
    .write_enable  (ram_write_enable[6]),
    .write_address (ram_write_address[6]),
    .write_data    (ram_write_data_a[6]),
    .write_mask    (ram_write_mask_a[6])
  );

  srs_resid_ram u_ram_b_6 (
    .clk           (clk_core),
    .read_enable   (ram_read_enable[6]),
    .read_address  (ram_read_address[6]),
    .read_data     (tile_rd_data[6][127:64]),
    .write_enable  (ram_write_enable[6]),
    .write_address (ram_write_address[6]),
    .write_data    (ram_write_data_b[6]),
    .write_mask    (ram_write_mask_b[6])
  );

  srs_tile u_tile_6 (
    .clk_core       (clk_core),
    .rst_n          (tile_rst_n[6]),
    .rd_data        (tile_rd_data[6]),
    .basis_i        (tile_basis_i[6]),
    .basis_q        (tile_basis_q[6]),
    .sample_valid   (tile_sample_valid[6]),
    .cand_first     (tile_cand_first[6]),
    .cand_last      (tile_cand_last[6]),
    .update_mode    (tile_update_mode[6]),
    .best_strobe    (tile_best_strobe[6]),
    .tap_write      (tile_tap_write[6]),
    .ring_ptr       (tile_ring_ptr[6]),
    .gain_sel       (tile_gain_sel[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (4'b0000),
    .wr_data        (tile_wr_data[6]),
    .wr_valid       (tile_wr_valid[6]),
    .tile_sum       (tile_sum[6]),
    .tile_sum_valid (tile_sum_valid[6]),
    .best_ack       (tile_best_ack[6]),
    .gain_data      (tile_gain_data[6]),
    .scan_out       ()
  );

  srs_wport_mux #(
    .TILE (6)
  ) u_wport_6 (
    .clk           (clk_core),
    .rst_n         (tile_rst_n[6]),
    .scan_en       (scan_en),
    .writeback     (mux_writeback[6]),
    .half          (mux_half[6]),
    .wr_data       (tile_wr_data[6]),
    .wr_valid      (tile_wr_valid[6]),
    .fill_ready    (fill_ready),
    .fill_valid    (fill_valid),
    .fill_tile     (fill_tile),
    .fill_group    (fill_group),
    .fill_data     (fill_data),
    .write_enable  (ram_write_enable[6]),
    .write_address (ram_write_address[6]),
    .write_data_a  (ram_write_data_a[6]),
    .write_data_b  (ram_write_data_b[6]),
    .write_mask_a  (ram_write_mask_a[6]),
    .write_mask_b  (ram_write_mask_b[6])
  );

  // ---------------------------------------------------------------------------
  // Tile 7, south row
  // ---------------------------------------------------------------------------

  srs_feeder u_feeder_7 (
    .clk               (clk_core),
    .rst_n             (rst_south_n),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .basis_i           (basis_i),
    .basis_q           (basis_q),
    .sample_valid      (sample_valid),
    .cand_first        (cand_first),
    .cand_last         (cand_last),
    .update_mode       (update_mode),
    .best_strobe       (best_strobe),
    .tap_write         (tap_write),
    .ring_ptr          (ring_ptr),
    .gain_sel          (gain_sel),
    .writeback_window  (writeback_window),
    .work_half         (work_half),
    .ram_read_enable   (ram_read_enable[7]),
    .ram_read_address  (ram_read_address[7]),
    .tile_rst_n        (tile_rst_n[7]),
    .tile_basis_i      (tile_basis_i[7]),
    .tile_basis_q      (tile_basis_q[7]),
    .tile_sample_valid (tile_sample_valid[7]),
    .tile_cand_first   (tile_cand_first[7]),
    .tile_cand_last    (tile_cand_last[7]),
    .tile_update_mode  (tile_update_mode[7]),
    .tile_best_strobe  (tile_best_strobe[7]),
    .tile_tap_write    (tile_tap_write[7]),
    .tile_ring_ptr     (tile_ring_ptr[7]),
    .tile_gain_sel     (tile_gain_sel[7]),
    .mux_writeback     (mux_writeback[7]),
    .mux_half          (mux_half[7])
  );

  srs_resid_ram u_ram_a_7 (
    .clk           (clk_core),
    .read_enable   (ram_read_enable[7]),
    .read_address  (ram_read_address[7]),
    .read_data     (tile_rd_data[7][63:0]),
    .write_enable  (ram_write_enable[7]),
    .write_address (ram_write_address[7]),
    .write_data    (ram_write_data_a[7]),
    .write_mask    (ram_write_mask_a[7])
  );

  srs_resid_ram u_ram_b_7 (
    .clk           (clk_core),
    .read_enable   (ram_read_enable[7]),
    .read_address  (ram_read_address[7]),
    .read_data     (tile_rd_data[7][127:64]),
    .write_enable  (ram_write_enable[7]),
    .write_address (ram_write_address[7]),
    .write_data    (ram_write_data_b[7]),
    .write_mask    (ram_write_mask_b[7])
  );

  srs_tile u_tile_7 (
    .clk_core       (clk_core),
    .rst_n          (tile_rst_n[7]),
    .rd_data        (tile_rd_data[7]),
    .basis_i        (tile_basis_i[7]),
    .basis_q        (tile_basis_q[7]),
    .sample_valid   (tile_sample_valid[7]),
    .cand_first     (tile_cand_first[7]),
    .cand_last      (tile_cand_last[7]),
    .update_mode    (tile_update_mode[7]),
    .best_strobe    (tile_best_strobe[7]),
    .tap_write      (tile_tap_write[7]),
    .ring_ptr       (tile_ring_ptr[7]),
    .gain_sel       (tile_gain_sel[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (4'b0000),
    .wr_data        (tile_wr_data[7]),
    .wr_valid       (tile_wr_valid[7]),
    .tile_sum       (tile_sum[7]),
    .tile_sum_valid (tile_sum_valid[7]),
    .best_ack       (tile_best_ack[7]),
    .gain_data      (tile_gain_data[7]),
    .scan_out       ()
  );

  srs_wport_mux #(
    .TILE (7)
  ) u_wport_7 (
    .clk           (clk_core),
    .rst_n         (tile_rst_n[7]),
    .scan_en       (scan_en),
    .writeback     (mux_writeback[7]),
    .half          (mux_half[7]),
    .wr_data       (tile_wr_data[7]),
    .wr_valid      (tile_wr_valid[7]),
    .fill_ready    (fill_ready),
    .fill_valid    (fill_valid),
    .fill_tile     (fill_tile),
    .fill_group    (fill_group),
    .fill_data     (fill_data),
    .write_enable  (ram_write_enable[7]),
    .write_address (ram_write_address[7]),
    .write_data_a  (ram_write_data_a[7]),
    .write_data_b  (ram_write_data_b[7]),
    .write_mask_a  (ram_write_mask_a[7]),
    .write_mask_b  (ram_write_mask_b[7])
  );

endmodule
