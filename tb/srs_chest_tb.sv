// =============================================================================
// srs_chest_tb.sv    Self-checking top-level testbench of the estimator
// =============================================================================

module srs_chest_tb;

  import srs_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int PASS_SLOTS      = TILE_ANTENNAS / LANES;
  localparam int WINDOW_CYCLES   = 64 * PASS_SLOTS;
  localparam int TAP_PERIOD      = 2112 * PASS_SLOTS + 28;
  localparam int PORT_BUDGET     = 6 * (2112 * PASS_SLOTS + 29) + 200;
  localparam int ESTIMATE_BEATS  = 97;
  localparam int VECTOR_PORTS    = 19;
  localparam int RECORD_CAP      = 64;
  localparam int GENERATED_CAP   = 40;
  localparam int EXPECTED_CAP    = 32;
  localparam int LOG_CAP         = 256;
  localparam int CORE_RESET_MIN  = 16;
  localparam int CFG_RESET_MIN   = 3;
  localparam int CFG_TIMEOUT     = 400;
  localparam int LOOP_CYCLES     = 17;
  localparam logic [31:0] ID_VALUE = 32'h41430001;

  localparam logic [7:0] ADDRESS_ID        = 8'h00;
  localparam logic [7:0] ADDRESS_TAPS      = 8'h01;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS    = 8'h03;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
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
  logic         scan_en;
  logic         test_mode;
  logic [16:0]  scan_in;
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run control and reporting
  // ---------------------------------------------------------------------------
  string test_name;
  int    seed;
  real   period_ns;
  real   cfg_period_ns;
  real   cfg_offset_ns;
  int    errors;
  int    printed;

  // Loop bounds are variables so that the simulator keeps the loops rolled
  int groups;
  int beat_antennas;
  int all_antennas;
  int candidates;
  int port_beats;
  int estimate_beats;
  int vector_ports;

  // ---------------------------------------------------------------------------
  // State shared by the stream monitor, the register requester and the runs
  // ---------------------------------------------------------------------------
  longint core_cycle;
  int     core_release_edges;
  logic   core_checks_on;
  logic   held_valid;
  logic [63:0] held_data;
  logic   held_last;
  logic   run_open;
  logic   run_full;
  logic   run_in_reset;
  longint run_start;
  int     run_sequence;
  int     window_count;
  longint last_window_start;
  longint window_spacing;
  int     beats_near_window;
  logic   accepted_at   [256];
  longint count_after_until;

  int     shadow_taps;
  longint shadow_threshold;
  logic   cfg_saw_ack;
  int     cfg_hold_limit;

  function automatic void fail(string message);
    errors++;
    if (printed < 40) begin
      $display("BENCH FAIL %0t ns: %s", $realtime, message);
      printed++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Reference arithmetic
  // ---------------------------------------------------------------------------
  int     quarter_wave [0:32];
  longint gram_i       [0:31];
  longint gram_q       [0:31];

  function automatic longint rnd(longint x, int s);
    return (x + (longint'(1) <<< (s - 1))) >>> s;
  endfunction

  function automatic longint sat(longint x, int w);
    longint high;
    longint low;
    high = (longint'(1) <<< (w - 1)) - 1;
    low  = -(longint'(1) <<< (w - 1));
    if (x > high) begin
      return high;
    end
    if (x < low) begin
      return low;
    end
    return x;
  endfunction

  function automatic int cosine(int p);
    if (p <= 32) begin
      return quarter_wave[p];
    end
    if (p <= 64) begin
      return -quarter_wave[64 - p];
    end
    if (p <= 96) begin
      return -quarter_wave[p - 64];
    end
    return quarter_wave[128 - p];
  endfunction

  function automatic void build_tables();
    real re;
    real im;
    real angle;
    for (int i = 0; i <= 32; i++) begin
      quarter_wave[i] = $rtoi($floor(511.0 * $cos(6.283185307179586 * real'(i) / 128.0) + 0.5));
    end
    for (int d = 0; d < candidates; d++) begin
      re = 0.0;
      im = 0.0;
      for (int k = 0; k < groups; k++) begin
        angle = -6.283185307179586 * real'(k * d) / 128.0;
        re += $cos(angle);
        im += $sin(angle);
      end
      gram_i[d] = longint'($rtoi($floor(261121.0 * re / 512.0 + 0.5)));
      gram_q[d] = longint'($rtoi($floor(261121.0 * im / 512.0 + 0.5)));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Reference model of one port: search, stopping rule, update, LDL refit
  // ---------------------------------------------------------------------------
  // The bench's own ports are checked against this model, and the workload run
  // checks the model against every vector port.
  logic [127:0] model_beats     [512];
  logic [63:0]  model_estimates [ESTIMATE_BEATS];
  int           model_taps_found;
  int           model_support   [6];
  longint       model_power     [6];

  int     residual_i  [32][64];
  int     residual_q  [32][64];
  int     basis_i     [64];
  int     basis_q     [64];
  longint corr_i      [32][32];
  longint corr_q      [32][32];
  longint tap_corr_i  [6][32];
  longint tap_corr_q  [6][32];
  logic   in_support  [32];
  longint factor_v_i  [6][6];
  longint factor_v_q  [6][6];
  longint factor_l_i  [6][6];
  longint factor_l_q  [6][6];
  longint factor_r    [6];
  longint solve_g_i   [6];
  longint solve_g_q   [6];
  longint solve_z_i   [6];
  longint solve_z_q   [6];
  longint solve_x_i   [6];
  longint solve_x_q   [6];
  longint estimate_i  [32][6];
  longint estimate_q  [32][6];

  function automatic void load_basis(int d);
    int p;
    for (int k = 0; k < groups; k++) begin
      p = (k * d) % 128;
      basis_i[k] = cosine(p);
      basis_q[k] = -cosine((p + 96) % 128);
    end
  endfunction

  // G(i, j) from the Gram table by delay difference
  function automatic void gram_entry(int i, int j, output longint value_i, output longint value_q);
    int difference;
    difference = model_support[j] - model_support[i];
    if (difference >= 0) begin
      value_i = gram_i[difference];
      value_q = gram_q[difference];
    end else begin
      value_i = gram_i[-difference];
      value_q = -gram_q[-difference];
    end
  endfunction

  function automatic void model_search(int taps_register, longint threshold_register);
    int     limit;
    int     best_delay;
    longint best;
    longint power;
    longint acc_i;
    longint acc_q;
    longint mag_i;
    longint mag_q;
    longint gain_i;
    longint gain_q;
    longint product_i;
    longint product_q;

    for (int b = 0; b < port_beats; b++) begin
      for (int m = 0; m < beat_antennas; m++) begin
        residual_i[4 * (b % 8) + m][b / 8] = int'(signed'(model_beats[b][32*m +: 16]));
        residual_q[4 * (b % 8) + m][b / 8] = int'(signed'(model_beats[b][32*m + 16 +: 16]));
      end
    end
    for (int d = 0; d < candidates; d++) begin
      in_support[d] = 1'b0;
    end
    limit = (taps_register > 6) ? 6 : taps_register;
    model_taps_found = 0;

    for (int i = 0; i < limit; i++) begin
      best = -1;
      best_delay = 0;
      for (int d = 0; d < candidates; d++) begin
        if (in_support[d]) begin
          continue;
        end
        load_basis(d);
        power = 0;
        for (int a = 0; a < all_antennas; a++) begin
          acc_i = 0;
          acc_q = 0;
          for (int k = 0; k < groups; k++) begin
            acc_i += longint'(residual_i[a][k]) * basis_i[k] + longint'(residual_q[a][k]) * basis_q[k];
            acc_q += longint'(residual_q[a][k]) * basis_i[k] - longint'(residual_i[a][k]) * basis_q[k];
          end
          corr_i[d][a] = sat(rnd(acc_i, CORR_SHIFT), CORR_W);
          corr_q[d][a] = sat(rnd(acc_q, CORR_SHIFT), CORR_W);
          mag_i = sat(rnd(corr_i[d][a], MAG_SHIFT), MAG_W);
          mag_q = sat(rnd(corr_q[d][a], MAG_SHIFT), MAG_W);
          power += mag_i * mag_i + mag_q * mag_q;
        end
        // the first candidate searched starts the running best, a tie keeps it
        if (power > best) begin
          best = power;
          best_delay = d;
        end
      end
      model_power[i] = best;
      if ((best >>> THRESH_SHIFT) < threshold_register) begin
        break;
      end

      model_support[i] = best_delay;
      in_support[best_delay] = 1'b1;
      model_taps_found++;
      load_basis(best_delay);
      for (int a = 0; a < all_antennas; a++) begin
        tap_corr_i[i][a] = corr_i[best_delay][a];
        tap_corr_q[i][a] = corr_q[best_delay][a];
        gain_i = sat(rnd(tap_corr_i[i][a] * GAIN_SCALE, GAIN_SHIFT), GAIN_W);
        gain_q = sat(rnd(tap_corr_q[i][a] * GAIN_SCALE, GAIN_SHIFT), GAIN_W);
        for (int k = 0; k < groups; k++) begin
          product_i = gain_i * basis_i[k] - gain_q * basis_q[k];
          product_q = gain_i * basis_q[k] + gain_q * basis_i[k];
          residual_i[a][k] = int'(sat(rnd((longint'(residual_i[a][k]) <<< UPDATE_SHIFT) - product_i, UPDATE_SHIFT), SAMPLE_W));
          residual_q[a][k] = int'(sat(rnd((longint'(residual_q[a][k]) <<< UPDATE_SHIFT) - product_q, UPDATE_SHIFT), SAMPLE_W));
        end
      end
    end
  endfunction

  function automatic void model_factorise();
    int     taps;
    longint value_i;
    longint value_q;
    longint acc_i;
    longint acc_q;
    longint diagonal;
    taps = model_taps_found;
    for (int j = 0; j < taps; j++) begin
      for (int i = j; i < taps; i++) begin
        gram_entry(i, j, value_i, value_q);
        acc_i = value_i <<< 24;
        acc_q = value_q <<< 24;
        for (int k = 0; k < j; k++) begin
          acc_i -= factor_v_i[i][k] * factor_l_i[j][k] + factor_v_q[i][k] * factor_l_q[j][k];
          acc_q -= factor_v_q[i][k] * factor_l_i[j][k] - factor_v_i[i][k] * factor_l_q[j][k];
        end
        if (i == j) begin
          diagonal = rnd(acc_i, 16);
          if (diagonal < 1) begin
            diagonal = 1;
          end
          if (diagonal > (longint'(1) <<< 23) - 1) begin
            diagonal = (longint'(1) <<< 23) - 1;
          end
          factor_r[j] = (((longint'(1) <<< 40) / diagonal) + 1) >>> 1;
          if (factor_r[j] > (longint'(1) <<< 31) - 1) begin
            factor_r[j] = (longint'(1) <<< 31) - 1;
          end
        end else begin
          factor_v_i[i][j] = sat(rnd(acc_i, 16), 24);
          factor_v_q[i][j] = sat(rnd(acc_q, 16), 24);
          factor_l_i[i][j] = sat(rnd(factor_v_i[i][j] * factor_r[j], 23), 24);
          factor_l_q[i][j] = sat(rnd(factor_v_q[i][j] * factor_r[j], 23), 24);
        end
      end
    end
  endfunction

  function automatic void model_solve(int a);
    int     taps;
    longint value_i;
    longint value_q;
    longint acc_i;
    longint acc_q;
    longint scaled_i;
    longint scaled_q;
    taps = model_taps_found;
    for (int i = 0; i < taps; i++) begin
      solve_g_i[i] = sat(rnd(tap_corr_i[i][a] * GAIN_SCALE, GAIN_SHIFT), GAIN_W);
      solve_g_q[i] = sat(rnd(tap_corr_q[i][a] * GAIN_SCALE, GAIN_SHIFT), GAIN_W);
    end

    // forward
    for (int i = 0; i < taps; i++) begin
      acc_i = tap_corr_i[i][a] <<< 24;
      acc_q = tap_corr_q[i][a] <<< 24;
      for (int j = 0; j < i; j++) begin
        gram_entry(i, j, value_i, value_q);
        acc_i += value_i * (solve_g_i[j] <<< 16) - value_q * (solve_g_q[j] <<< 16);
        acc_q += value_i * (solve_g_q[j] <<< 16) + value_q * (solve_g_i[j] <<< 16);
        acc_i -= factor_l_i[i][j] * solve_z_i[j] - factor_l_q[i][j] * solve_z_q[j];
        acc_q -= factor_l_i[i][j] * solve_z_q[j] + factor_l_q[i][j] * solve_z_i[j];
      end
      solve_z_i[i] = sat(rnd(acc_i, 16), 32);
      solve_z_q[i] = sat(rnd(acc_q, 16), 32);
    end

    // scale and back
    for (int i = taps - 1; i >= 0; i--) begin
      scaled_i = sat(rnd(sat(rnd(solve_z_i[i], 8), 24) * factor_r[i], 23), 24);
      scaled_q = sat(rnd(sat(rnd(solve_z_q[i], 8), 24) * factor_r[i], 23), 24);
      acc_i = scaled_i <<< 16;
      acc_q = scaled_q <<< 16;
      for (int j = i + 1; j < taps; j++) begin
        acc_i -= factor_l_i[j][i] * solve_x_i[j] + factor_l_q[j][i] * solve_x_q[j];
        acc_q -= factor_l_i[j][i] * solve_x_q[j] - factor_l_q[j][i] * solve_x_i[j];
      end
      solve_x_i[i] = sat(rnd(acc_i, 16), 24);
      solve_x_q[i] = sat(rnd(acc_q, 16), 24);
    end

    for (int i = 0; i < 6; i++) begin
      estimate_i[a][i] = (i < taps) ? sat(solve_x_i[i], 16) : 0;
      estimate_q[a][i] = (i < taps) ? sat(solve_x_q[i], 16) : 0;
    end
  endfunction

  // Estimates with sequence number 0 in the header
  function automatic void model_run(int taps_register, longint threshold_register);
    logic [63:0] header;
    model_search(taps_register, threshold_register);
    model_factorise();
    for (int a = 0; a < all_antennas; a++) begin
      model_solve(a);
    end
    header = 64'(model_taps_found) << 16;
    for (int i = 0; i < model_taps_found; i++) begin
      header |= 64'(model_support[i]) << (24 + 5 * i);
    end
    model_estimates[0] = header;
    for (int a = 0; a < all_antennas; a++) begin
      for (int n = 0; n < 3; n++) begin
        model_estimates[1 + 3 * a + n] = {16'(estimate_q[a][2*n+1]), 16'(estimate_i[a][2*n+1]),
                                          16'(estimate_q[a][2*n]),   16'(estimate_i[a][2*n])};
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Vector ports: smoke 0, workload 1-4, mixed 5-14, illcond 15, saturate 16-18
  // ---------------------------------------------------------------------------
  logic [127:0] vector_spectra   [VECTOR_PORTS * 512];
  logic [31:0]  vector_config    [VECTOR_PORTS * 2];
  logic [63:0]  vector_estimates [VECTOR_PORTS * ESTIMATE_BEATS];

  localparam int SMOKE_BASE    = 0;
  localparam int WORKLOAD_BASE = 1;
  localparam int MIXED_BASE    = 5;
  localparam int ILLCOND_BASE  = 15;
  localparam int SATURATE_BASE = 16;

  function automatic void load_case(string name, int base, int ports);
    $readmemh({"tests/cases/", name, "_spectra.hex"}, vector_spectra, base * 512, (base + ports) * 512 - 1);
    $readmemh({"tests/cases/", name, "_config.hex"}, vector_config, base * 2, (base + ports) * 2 - 1);
    $readmemh({"tests/cases/", name, "_estimates.hex"}, vector_estimates,
              base * ESTIMATE_BEATS, (base + ports) * ESTIMATE_BEATS - 1);
  endfunction

  // A word left at its fill pattern means a short or missing file
  function automatic void load_vectors();
    for (int i = 0; i < VECTOR_PORTS * 512; i++) begin
      vector_spectra[i] = {4{32'hdeadbeef}};
    end
    for (int i = 0; i < VECTOR_PORTS * 2; i++) begin
      vector_config[i] = 32'hdeadbeef;
    end
    for (int i = 0; i < VECTOR_PORTS * ESTIMATE_BEATS; i++) begin
      vector_estimates[i] = {2{32'hdeadbeef}};
    end
    load_case("smoke", SMOKE_BASE, 1);
    load_case("workload", WORKLOAD_BASE, 4);
    load_case("mixed", MIXED_BASE, 10);
    load_case("illcond", ILLCOND_BASE, 1);
    load_case("saturate", SATURATE_BASE, 3);
    for (int i = 0; i < VECTOR_PORTS * 512; i++) begin
      if (vector_spectra[i] == {4{32'hdeadbeef}}) begin
        fail($sformatf("vector spectra word %0d missing", i));
        return;
      end
    end
    for (int i = 0; i < VECTOR_PORTS * 2; i++) begin
      if (vector_config[i] == 32'hdeadbeef) begin
        fail($sformatf("vector config word %0d missing", i));
        return;
      end
    end
    for (int i = 0; i < VECTOR_PORTS * ESTIMATE_BEATS; i++) begin
      if (vector_estimates[i] == {2{32'hdeadbeef}}) begin
        fail($sformatf("vector estimate word %0d missing", i));
        return;
      end
    end
  endfunction

  // The bench model must agree with every vector port
  function automatic void check_model_against_vectors();
    int mismatched;
    for (int p = 0; p < vector_ports; p++) begin
      for (int b = 0; b < port_beats; b++) begin
        model_beats[b] = vector_spectra[p * 512 + b];
      end
      model_run(int'(vector_config[2 * p]), longint'(vector_config[2 * p + 1]));
      mismatched = 0;
      for (int b = 0; b < estimate_beats; b++) begin
        if (b == 0 && model_estimates[0][63:16] != vector_estimates[p * ESTIMATE_BEATS][63:16]) begin
          mismatched++;
        end
        if (b > 0 && model_estimates[b] != vector_estimates[p * ESTIMATE_BEATS + b]) begin
          mismatched++;
        end
      end
      if (mismatched != 0) begin
        fail($sformatf("bench model and vector port %0d disagree in %0d of 97 beats (header %h, vector %h)",
                       p, mismatched, model_estimates[0], vector_estimates[p * ESTIMATE_BEATS]));
      end
    end
    $display("note: bench model checked against %0d vector ports", VECTOR_PORTS);
  endfunction

  // ---------------------------------------------------------------------------
  // Port records: what the source sends and how its estimates are expected
  // ---------------------------------------------------------------------------
  int     records;
  logic   record_vector    [RECORD_CAP];
  int     record_index     [RECORD_CAP];
  int     record_taps      [RECORD_CAP];
  longint record_threshold [RECORD_CAP];
  int     record_length    [RECORD_CAP];
  int     record_last_at   [RECORD_CAP];

  logic [127:0] generated_spectra [GENERATED_CAP * 512];
  int           generated;

  function automatic logic [127:0] record_beat(int r, int b);
    if (record_vector[r]) begin
      return vector_spectra[record_index[r] * 512 + b % 512];
    end
    return generated_spectra[record_index[r] * 512 + b % 512];
  endfunction

  function automatic int new_record(logic vector, int index, int taps, longint threshold);
    int r;
    r = records;
    if (r >= RECORD_CAP) begin
      fail("bench: out of port records");
      return 0;
    end
    records++;
    record_vector[r]    = vector;
    record_index[r]     = index;
    record_taps[r]      = taps;
    record_threshold[r] = threshold;
    record_length[r]    = 512;
    record_last_at[r]   = 511;
    return r;
  endfunction

  function automatic int vector_record(int port);
    int r;
    r = new_record(1'b1, port, int'(vector_config[2 * port]), longint'(vector_config[2 * port + 1]));
    return r;
  endfunction

  // Strong paths sit at delays of one parity, which are orthogonal over the
  // 64 groups, so every tap removes one path and the tap count is set by the
  // number of paths above the threshold.
  function automatic void generate_spectra(int slot, int paths, int noise);
    int  delay [6];
    real weight_i [6][32];
    real weight_q [6][32];
    real value_i;
    real value_q;
    real phase;
    real amplitude;
    int  parity;
    logic unique_delay;
    int  a;
    parity = $urandom_range(0, 1);
    for (int n = 0; n < paths; n++) begin
      do begin
        delay[n] = parity + 2 * $urandom_range(0, 15);
        unique_delay = 1'b1;
        for (int j = 0; j < n; j++) begin
          if (delay[j] == delay[n]) begin
            unique_delay = 1'b0;
          end
        end
      end while (!unique_delay);
      amplitude = real'($urandom_range(1500, 4000));
      for (int x = 0; x < all_antennas; x++) begin
        phase = 6.283185307179586 * real'($urandom_range(0, 9999)) / 10000.0;
        weight_i[n][x] = amplitude * real'($urandom_range(40, 100)) / 100.0 * $cos(phase);
        weight_q[n][x] = amplitude * real'($urandom_range(40, 100)) / 100.0 * $sin(phase);
      end
    end
    for (int b = 0; b < port_beats; b++) begin
      for (int m = 0; m < beat_antennas; m++) begin
        a = 4 * (b % 8) + m;
        value_i = real'($urandom_range(0, 2 * noise)) - real'(noise);
        value_q = real'($urandom_range(0, 2 * noise)) - real'(noise);
        for (int n = 0; n < paths; n++) begin
          phase = -6.283185307179586 * real'((b / 8) * delay[n]) / 128.0;
          value_i += weight_i[n][a] * $cos(phase) - weight_q[n][a] * $sin(phase);
          value_q += weight_i[n][a] * $sin(phase) + weight_q[n][a] * $cos(phase);
        end
        generated_spectra[slot * 512 + b][32*m +: 16]      = 16'(sat(longint'($rtoi($floor(value_i + 0.5))), SAMPLE_W));
        generated_spectra[slot * 512 + b][32*m + 16 +: 16] = 16'(sat(longint'($rtoi($floor(value_q + 0.5))), SAMPLE_W));
      end
    end
  endfunction

  // A port of the bench's own whose model run takes exactly the wanted taps
  function automatic int generated_record(int wanted, int taps, longint threshold);
    int slot;
    int r;
    if (generated >= GENERATED_CAP) begin
      fail("bench: out of generated ports");
      return 0;
    end
    slot = generated;
    generated++;
    for (int attempt = 0; attempt < 20; attempt++) begin
      generate_spectra(slot, wanted, (wanted == 0) ? 300 : 60);
      for (int b = 0; b < port_beats; b++) begin
        model_beats[b] = generated_spectra[slot * 512 + b];
      end
      model_search(taps, threshold);
      if (model_taps_found == wanted) begin
        break;
      end
    end
    if (model_taps_found != wanted) begin
      fail($sformatf("bench: no generated port takes %0d taps", wanted));
    end
    r = new_record(1'b0, slot, taps, threshold);
    return r;
  endfunction

  // ---------------------------------------------------------------------------
  // Spectra source: AXI4-Stream master, a beat once offered stays until taken
  // ---------------------------------------------------------------------------
  localparam int SOURCE_FULL   = 0;
  localparam int SOURCE_RANDOM = 1;
  localparam int SOURCE_PACED  = 2;

  int   source_queue [$];
  int   source_mode;
  int   source_percent;
  int   source_pace;
  int   source_credit;
  logic source_offering;
  int   source_entry;

  function automatic void send_record(int r);
    for (int b = 0; b < record_length[r]; b++) begin
      source_queue.push_back(r * 1024 + b);
    end
  endfunction

  function automatic logic source_in_burst();
    int predicted;
    if (last_window_start < 0) begin
      return 1'b0;
    end
    predicted = last_window_start + window_spacing;
    return (core_cycle >= predicted - 8) && (core_cycle <= predicted + WINDOW_CYCLES + 8);
  endfunction

  always @(negedge clk_core) begin
    if (source_mode == SOURCE_PACED && source_credit < 4 * source_pace) begin
      source_credit++;
    end
    if (!source_offering) begin
      if (source_queue.size() > 0 &&
          (source_mode == SOURCE_FULL ||
           (source_mode == SOURCE_RANDOM && $urandom_range(1, 100) <= source_percent) ||
           (source_mode == SOURCE_PACED && (source_credit >= 0 || source_in_burst())))) begin
        source_entry    = source_queue[0];
        s_axis_tdata    = record_beat(source_entry / 1024, source_entry % 1024);
        s_axis_tlast    = (record_last_at[source_entry / 1024] == source_entry % 1024);
        s_axis_tvalid   = 1'b1;
        source_offering = 1'b1;
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata  = {$urandom, $urandom, $urandom, $urandom};
        s_axis_tlast  = 1'($urandom);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fill tracker: the framing rules, applied to the accepted beats
  // ---------------------------------------------------------------------------
  int           fill_count;
  logic         fill_dropping;
  logic [127:0] fill_beats [512];
  int           next_sequence;
  int           good_ports;
  int           discarded_ports;
  logic         frame_error_expected;
  longint       last_good_tlast_edge;
  int           last_good_sequence;

  logic [63:0]  expected_beats    [EXPECTED_CAP][ESTIMATE_BEATS];
  int           expected_sequence [EXPECTED_CAP];
  int           expected_record   [EXPECTED_CAP];
  int           expected_head;
  int           expected_tail;

  longint       port_start_edge   [LOG_CAP];
  longint       header_edge       [LOG_CAP];
  int           port_found        [LOG_CAP];

  function automatic void good_port(int r);
    int slot;
    int sequence_number;
    if (expected_tail - expected_head >= EXPECTED_CAP) begin
      fail("bench: too many ports awaiting estimates");
      return;
    end
    for (int b = 0; b < port_beats; b++) begin
      if (fill_beats[b] != record_beat(r, b)) begin
        fail($sformatf("bench: assembled port differs from record %0d at beat %0d", r, b));
        break;
      end
    end
    sequence_number = next_sequence;
    next_sequence = (next_sequence + 1) % 65536;
    slot = expected_tail % EXPECTED_CAP;
    if (record_vector[r]) begin
      for (int b = 0; b < estimate_beats; b++) begin
        expected_beats[slot][b] = vector_estimates[record_index[r] * ESTIMATE_BEATS + b];
      end
    end else begin
      for (int b = 0; b < port_beats; b++) begin
        model_beats[b] = fill_beats[b];
      end
      model_run(record_taps[r], record_threshold[r]);
      for (int b = 0; b < estimate_beats; b++) begin
        expected_beats[slot][b] = model_estimates[b];
      end
    end
    expected_beats[slot][0][15:0] = 16'(sequence_number);
    expected_sequence[slot] = sequence_number;
    expected_record[slot]   = r;
    expected_tail++;
    good_ports++;
    if (sequence_number < LOG_CAP) begin
      port_found[sequence_number]      = int'(expected_beats[slot][0][18:16]);
      port_start_edge[sequence_number] = -1;
      header_edge[sequence_number]     = -1;
    end
    last_good_tlast_edge = core_cycle;
    last_good_sequence   = sequence_number;
  endfunction

  function automatic void discard_port();
    discarded_ports++;
    frame_error_expected = 1'b1;
  endfunction

  function automatic void track_beat(int entry, logic [127:0] data, logic last);
    if (fill_dropping) begin
      if (last) begin
        fill_dropping = 1'b0;
      end
      return;
    end
    fill_beats[fill_count] = data;
    if (last) begin
      if (fill_count == 511) begin
        good_port(entry / 1024);
      end else begin
        discard_port();
      end
      fill_count = 0;
    end else if (fill_count == 511) begin
      discard_port();
      fill_dropping = 1'b1;
      fill_count = 0;
    end else begin
      fill_count++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Estimate consumer and checker
  // ---------------------------------------------------------------------------
  localparam int CONSUMER_READY  = 0;
  localparam int CONSUMER_RANDOM = 1;
  localparam int CONSUMER_HELD   = 2;

  int   consumer_mode;
  int   consumer_percent;
  int   consumer_beat;
  int   consumer_port_errors;
  int   completed_ports;

  always @(negedge clk_core) begin
    case (consumer_mode)
      CONSUMER_READY:  m_axis_tready = 1'b1;
      CONSUMER_RANDOM: m_axis_tready = ($urandom_range(1, 100) <= consumer_percent);
      default:         m_axis_tready = 1'b0;
    endcase
  end

  function automatic void take_estimate(logic [63:0] data, logic last);
    int slot;
    logic [63:0] expected;
    if (expected_head == expected_tail) begin
      fail($sformatf("estimate beat %h with no port expected", data));
      return;
    end
    slot = expected_head % EXPECTED_CAP;
    expected = expected_beats[slot][consumer_beat];
    if (data != expected || last != (consumer_beat == ESTIMATE_BEATS - 1)) begin
      consumer_port_errors++;
      if (consumer_port_errors <= 4) begin
        fail($sformatf("port %0d (record %0d) beat %0d: %h tlast %0b, expected %h tlast %0b",
                       expected_sequence[slot], expected_record[slot], consumer_beat, data, last,
                       expected, consumer_beat == ESTIMATE_BEATS - 1));
      end
    end
    if (consumer_beat == 0 && expected_sequence[slot] < LOG_CAP) begin
      header_edge[expected_sequence[slot]] = core_cycle;
    end
    consumer_beat++;
    if (consumer_beat == ESTIMATE_BEATS) begin
      if (consumer_port_errors > 4) begin
        fail($sformatf("port %0d: %0d beats wrong in all", expected_sequence[slot], consumer_port_errors));
      end
      consumer_beat = 0;
      consumer_port_errors = 0;
      expected_head++;
      completed_ports++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock monitor: handshakes, reset gating, AXI rules, tready runs
  // ---------------------------------------------------------------------------

  always @(posedge clk_core) begin
    logic gated;
    // test_mode drives the resets straight from their pins
    gated = !rst_core_n || (!test_mode && core_release_edges < 2);

    if (gated) begin
      if (s_axis_tready) begin
        fail("s_axis_tready high while the core is in reset");
      end
      if (m_axis_tvalid) begin
        fail("m_axis_tvalid high while the core is in reset");
      end
      held_valid = 1'b0;
      if (run_open) begin
        run_in_reset = 1'b1;
      end
    end else begin
      if (core_checks_on) begin
        assert (!$isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast}))
          else $error("stream control output unknown");
      end

      // AXI: a valid estimate beat stays, unchanged, until taken
      if (held_valid && (!m_axis_tvalid || m_axis_tdata != held_data || m_axis_tlast != held_last)) begin
        fail("m_axis beat changed or withdrawn before it was taken");
      end
      held_valid = m_axis_tvalid && !m_axis_tready;
      held_data  = m_axis_tdata;
      held_last  = m_axis_tlast;

      if (s_axis_tvalid && s_axis_tready) begin
        void'(source_queue.pop_front());
        source_offering = 1'b0;
        if (source_mode == SOURCE_PACED) begin
          source_credit -= source_pace;
        end
        if (core_cycle < count_after_until) begin
          beats_near_window++;
        end
        track_beat(source_entry, s_axis_tdata, s_axis_tlast);
      end
      if (m_axis_tvalid && m_axis_tready) begin
        take_estimate(m_axis_tdata, m_axis_tlast);
      end

      // tready low runs: a full half waiting for its swap, or a write-back window
      if (!s_axis_tready && !run_open) begin
        run_open     = 1'b1;
        run_start    = core_cycle;
        run_in_reset = (core_release_edges < 8);
        run_full     = (last_good_tlast_edge == core_cycle - 1);
        run_sequence = last_good_sequence;
      end
      if (s_axis_tready && run_open) begin
        run_open = 1'b0;
        if (run_in_reset) begin
          // cut by a reset, not judged
        end else if (run_full) begin
          if (run_sequence < LOG_CAP) begin
            port_start_edge[run_sequence] = core_cycle;
          end
        end else if (core_cycle - run_start != WINDOW_CYCLES) begin
          fail($sformatf("s_axis_tready low for %0d cycles from edge %0d, not a %0d-cycle window",
                         core_cycle - run_start, run_start, WINDOW_CYCLES));
        end else begin
          window_count++;
          // beats taken in the 6 cycles on either side of the window
          for (longint e = run_start - 6; e < run_start; e++) begin
            beats_near_window += int'(accepted_at[e % 256]);
          end
          beats_near_window += int'(s_axis_tvalid);
          count_after_until = core_cycle + 6;
          if (last_window_start >= 0 && run_start - last_window_start < 2 * TAP_PERIOD) begin
            window_spacing = run_start - last_window_start;
          end
          last_window_start = run_start;
        end
      end
      if (last_good_tlast_edge == core_cycle - 1 && s_axis_tready) begin
        fail($sformatf("s_axis_tready high in the cycle after the last beat of port %0d", last_good_sequence));
      end
    end

    accepted_at[core_cycle % 256] = s_axis_tvalid && s_axis_tready && !gated;
    if (rst_core_n && core_release_edges < 1000) begin
      core_release_edges++;
    end
    core_cycle++;
  end

  // ---------------------------------------------------------------------------
  // Register clock monitor: reset gating and acknowledge only on request
  // ---------------------------------------------------------------------------
  int   cfg_release_edges;
  logic cfg_ack_before;
  logic cfg_req_before;
  int   cfg_ack_rises;
  int   cfg_reset_serial;

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n || cfg_release_edges < 2) begin
      if (cfg_ack) begin
        fail("cfg_ack high while the register port is in reset");
      end
      cfg_ack_before = 1'b0;
      cfg_req_before = 1'b0;
    end else begin
      if (core_checks_on) begin
        assert (!$isunknown(cfg_ack))
          else $error("cfg_ack unknown");
      end
      if (cfg_ack && !cfg_ack_before) begin
        cfg_ack_rises++;
        if (!cfg_req_before) begin
          fail("cfg_ack rose without a request");
        end
      end
      cfg_ack_before = cfg_ack;
      cfg_req_before = cfg_req;
    end
    if (rst_cfg_n && cfg_release_edges < 1000) begin
      cfg_release_edges++;
    end
  end

  // ---------------------------------------------------------------------------
  // Resets: pins fall at a chosen phase, bookkeeping follows the specification
  // ---------------------------------------------------------------------------
  int     core_resets;
  int     cfg_resets;
  int     ready_cut;
  int     valid_cut;
  int     ack_cut;

  // Everything in the core and behind it is lost, and the sequence_number restarts
  function automatic void core_reset_now();
    if (core_checks_on) begin
      ready_cut += int'(s_axis_tready);
      valid_cut += int'(m_axis_tvalid);
    end
    rst_core_n = 1'b0;
    core_release_edges = 0;
    core_resets++;
    expected_head = expected_tail;
    consumer_beat = 0;
    consumer_port_errors = 0;
    fill_count = 0;
    fill_dropping = 1'b0;
    next_sequence = 0;
    frame_error_expected = 1'b0;
    shadow_taps = 6;
    shadow_threshold = 0;
    last_good_tlast_edge = -10;
    last_window_start = -1;
    held_valid = 1'b0;
    for (int s = 0; s < LOG_CAP; s++) begin
      port_start_edge[s] = -1;
      header_edge[s] = -1;
    end
  endfunction

  function automatic void cfg_reset_now();
    if (core_checks_on) begin
      ack_cut += int'(cfg_ack);
    end
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    cfg_release_edges = 0;
    cfg_reset_serial++;
    cfg_resets++;
  endfunction

  task automatic check_gated_now(logic core, logic cfg);
    #0.001;
    if (core && (s_axis_tready || m_axis_tvalid)) begin
      fail("a stream handshake output stayed high after rst_core_n fell");
    end
    if (cfg && cfg_ack) begin
      fail("cfg_ack stayed high after rst_cfg_n fell");
    end
  endtask

  task automatic core_reset_pulse(real phase, int cycles);
    @(posedge clk_core);
    #(phase * period_ns);
    core_reset_now();
    check_gated_now(1'b1, 1'b0);
    #(real'(cycles) * period_ns - 0.001);
    rst_core_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(real phase, int cycles);
    @(posedge clk_cfg);
    #(phase * cfg_period_ns);
    cfg_reset_now();
    check_gated_now(1'b0, 1'b1);
    #(real'(cycles) * cfg_period_ns - 0.001);
    rst_cfg_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Register port requester: four-phase, bus changed only while idle
  // ---------------------------------------------------------------------------

  task automatic cfg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic completed);
    int          serial;
    int          waited;
    int          rises;
    int          hold;
    logic [31:0] first_data;
    completed = 1'b0;
    read_data = '0;
    serial = cfg_reset_serial;
    @(negedge clk_cfg);
    waited = 0;
    while (cfg_ack || !rst_cfg_n) begin
      @(negedge clk_cfg);
      waited++;
      if (waited > CFG_TIMEOUT) begin
        fail("register port never returned to idle");
        return;
      end
    end
    serial      = cfg_reset_serial;
    rises       = cfg_ack_rises;
    cfg_we      = write;
    cfg_addr    = address;
    cfg_wdata   = data;
    cfg_req     = 1'b1;
    cfg_saw_ack = 1'b0;

    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
      if (cfg_reset_serial != serial) begin
        return;
      end
      if (waited > CFG_TIMEOUT) begin
        fail($sformatf("no cfg_ack for the %s of address %h", write ? "write" : "read", address));
        cfg_req = 1'b0;
        return;
      end
    end while (!cfg_ack);

    cfg_saw_ack = 1'b1;
    first_data = cfg_rdata;
    read_data = cfg_rdata;
    hold = $urandom_range(0, cfg_hold_limit);
    for (int h = 0; h < hold; h++) begin
      @(negedge clk_cfg);
      if (cfg_reset_serial != serial) begin
        return;
      end
      if (!cfg_ack) begin
        fail("cfg_ack fell while cfg_req was high");
      end
      if (cfg_rdata != first_data) begin
        fail("cfg_rdata changed while cfg_ack was high");
      end
    end
    cfg_req = 1'b0;

    waited = 0;
    while (cfg_ack) begin
      @(negedge clk_cfg);
      waited++;
      if (cfg_reset_serial != serial) begin
        return;
      end
      if (waited > CFG_TIMEOUT) begin
        fail("cfg_ack stuck high after cfg_req fell");
        return;
      end
    end
    if (cfg_ack_rises - rises != 1) begin
      fail($sformatf("one access acknowledged %0d times", cfg_ack_rises - rises));
    end
    completed = 1'b1;

    // The bus may change now; the port must hold what it captured
    cfg_we    = 1'($urandom);
    cfg_addr  = 8'($urandom);
    cfg_wdata = $urandom;
  endtask

  // A write returns the register's value from before the write
  task automatic write_register(logic [7:0] address, logic [31:0] value);
    logic [31:0] previous;
    logic [31:0] returned;
    logic        known;
    logic        completed;
    known = 1'b1;
    case (address)
      ADDRESS_ID:        previous = ID_VALUE;
      ADDRESS_TAPS:      previous = 32'(shadow_taps);
      ADDRESS_THRESHOLD: previous = 32'(shadow_threshold);
      ADDRESS_STATUS: begin
        previous = '0;
        known = 1'b0;
      end
      default:           previous = '0;
    endcase
    cfg_access(1'b1, address, value, returned, completed);
    if (!completed) begin
      fail($sformatf("write of %h to address %h did not complete", value, address));
      return;
    end
    if (known && returned != previous) begin
      fail($sformatf("write to address %h returned %h, the value before the write was %h", address, returned, previous));
    end
    if (address == ADDRESS_TAPS) begin
      shadow_taps = int'(value[2:0]);
    end
    if (address == ADDRESS_THRESHOLD) begin
      shadow_threshold = longint'(value);
    end
    if (address == ADDRESS_STATUS && value[9]) begin
      frame_error_expected = 1'b0;
    end
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    logic completed;
    cfg_access(1'b0, address, 32'h0, value, completed);
    if (!completed) begin
      fail($sformatf("read of address %h did not complete", address));
    end
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: address %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
    end
  endtask

  // STATUS fields; a negative argument is not judged
  task automatic expect_status(int loop_count, int loop_error, int frame_error, int port_sequence, string what);
    logic [31:0] value;
    read_register(ADDRESS_STATUS, value);
    if (loop_count >= 0 && value[7:0] != 8'(loop_count)) begin
      fail($sformatf("%s: LOOP_COUNT %0d, expected %0d", what, value[7:0], loop_count));
    end
    if (loop_error >= 0 && value[8] != 1'(loop_error)) begin
      fail($sformatf("%s: LOOP_ERROR %0d, expected %0d", what, value[8], loop_error));
    end
    if (frame_error >= 0 && value[9] != 1'(frame_error)) begin
      fail($sformatf("%s: FRAME_ERROR %0d, expected %0d", what, value[9], frame_error));
    end
    if (value[15:10] != 6'b0) begin
      fail($sformatf("%s: STATUS[15:10] reads %h", what, value[15:10]));
    end
    if (port_sequence >= 0 && value[31:16] != 16'(port_sequence)) begin
      fail($sformatf("%s: PORT_SEQ %0d, expected %0d", what, value[31:16], port_sequence));
    end
  endtask

  // Every register against the bench's view
  task automatic expect_registers(string what);
    expect_register(ADDRESS_ID, ID_VALUE, '1, what);
    expect_register(ADDRESS_TAPS, 32'(shadow_taps), '1, what);
    expect_register(ADDRESS_THRESHOLD, 32'(shadow_threshold), '1, what);
  endtask

  // ---------------------------------------------------------------------------
  // Waits with their own time limits
  // ---------------------------------------------------------------------------
  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_cfg(int cycles);
    repeat (cycles) @(negedge clk_cfg);
  endtask

  // Until every queued beat is taken and every expected port has come out
  task automatic wait_quiet(int limit, string what);
    int waited;
    waited = 0;
    while (source_queue.size() != 0 || source_offering || expected_head != expected_tail || consumer_beat != 0) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not done after %0d cycles (%0d beats queued, %0d ports awaited, beat %0d)",
                       what, limit, source_queue.size(), expected_tail - expected_head, consumer_beat));
        return;
      end
    end
    // estimates of a port that is not expected would show up here
    wait_core(200);
  endtask

  task automatic wait_port_start(int sequence_number, int limit, string what);
    int waited;
    waited = 0;
    while (port_start_edge[sequence_number] < 0) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: port %0d did not start within %0d cycles", what, sequence_number, limit));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run helpers
  // ---------------------------------------------------------------------------
  function automatic logic near_cfg_edge();
    real position;
    position = $realtime - cfg_offset_ns;
    position = position - cfg_period_ns * $floor(position / cfg_period_ns);
    return (position < 0.05) || (position > cfg_period_ns - 0.05);
  endfunction

  // Registers to the values a vector or generated port was made for
  task automatic configure_for(int r);
    if (record_taps[r] != shadow_taps) begin
      write_register(ADDRESS_TAPS, 32'(record_taps[r]));
    end
    if (record_threshold[r] != shadow_threshold) begin
      write_register(ADDRESS_THRESHOLD, 32'(record_threshold[r]));
    end
  endtask

  // A source reset with the core: it drops its queue and starts a new port
  function automatic void restart_source();
    source_queue.delete();
    source_offering = 1'b0;
    s_axis_tvalid = 1'b0;
  endfunction

  task automatic queue_generated(int count, int wanted, int taps, longint threshold);
    for (int n = 0; n < count; n++) begin
      send_record(generated_record(wanted, taps, threshold));
    end
  endtask

  // Until the estimates of a port are being taken and the source is in a port
  task automatic wait_mid_traffic(int limit, string what);
    int waited;
    waited = 0;
    while (!(consumer_beat >= 5 && consumer_beat <= 90 && fill_count >= 50 && fill_count <= 450 && !fill_dropping &&
             s_axis_tready && m_axis_tvalid)) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: traffic never reached mid-port and mid-packet together", what));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // workload: four six-tap ports back to back, the port time and STATUS
  // ---------------------------------------------------------------------------
  task automatic run_workload();
    longint interval;
    longint longest;
    int     measured;
    int     port;
    check_model_against_vectors();
    expect_registers("after reset");
    expect_status(0, 0, 0, 0, "after reset");
    source_mode   = SOURCE_FULL;
    consumer_mode = CONSUMER_READY;
    for (int p = 0; p < 4; p++) begin
      port = vector_record(WORKLOAD_BASE + p);
      configure_for(port);
      send_record(port);
    end
    wait_quiet(6 * PORT_BUDGET, "workload");
    expect_status(LOOP_CYCLES, 0, 0, 4, "after the workload");

    // A port starts when its half is swapped into work, and the fill of the
    // next port then resumes at once, so the distance between the ends of
    // two waits for a swap is the time of the first of the two ports.
    longest  = 0;
    measured = 0;
    for (int s = 0; s < 3; s++) begin
      if (port_found[s] == 6 && port_start_edge[s] >= 0 && port_start_edge[s + 1] >= 0) begin
        interval = port_start_edge[s + 1] - port_start_edge[s];
        $display("note: port %0d took %0d cycles, header to header %0d", s, interval,
                 header_edge[s + 1] - header_edge[s]);
        if (interval > longest) begin
          longest = interval;
        end
        measured++;
      end
    end
    if (measured == 0) begin
      fail("no two successive six-tap ports to time");
    end else begin
      $display("FIGURE port_cycles %0d", longest);
      if (longest > PORT_BUDGET) begin
        fail($sformatf("port time %0d cycles over the plan's %0d", longest, PORT_BUDGET));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // continuous: the next port paced across every update pass of the first
  // ---------------------------------------------------------------------------
  task automatic run_continuous();
    int first;
    int second;
    first  = vector_record(WORKLOAD_BASE);
    second = vector_record(WORKLOAD_BASE + 1);
    source_mode   = SOURCE_FULL;
    consumer_mode = CONSUMER_READY;
    send_record(first);
    while (source_queue.size() != 0 || source_offering) begin
      @(negedge clk_core);
    end

    // The paced fill lasts longer than the first port, so no full half hides
    // a window. Around each expected window the source offers every cycle.
    source_pace   = PORT_BUDGET * 14 / 10 / 512;
    source_credit = 0;
    source_mode   = SOURCE_PACED;
    send_record(second);
    wait_quiet(5 * PORT_BUDGET, "continuous");
    $display("note: %0d write-back windows of %0d cycles, %0d cycles apart, %0d beats taken within 6 cycles of one",
             window_count, WINDOW_CYCLES, window_spacing, beats_near_window);
    if (window_count != 12) begin
      fail($sformatf("%0d write-back windows seen for two six-tap ports, expected 12", window_count));
    end
    if (beats_near_window == 0) begin
      fail("no beat was taken next to a write-back window");
    end
    expect_status(LOOP_CYCLES, 0, 0, 2, "after the continuous run");
  endtask

  // ---------------------------------------------------------------------------
  // reset_core: core reset at four phases with both streams busy
  // ---------------------------------------------------------------------------
  task automatic run_reset_core();
    real phase [4];
    phase[0] = 0.13;
    phase[1] = 0.38;
    phase[2] = 0.62;
    phase[3] = 0.87;
    write_register(ADDRESS_TAPS, 32'd1);
    source_mode      = SOURCE_RANDOM;
    source_percent   = 35;
    consumer_mode    = CONSUMER_RANDOM;
    consumer_percent = 60;
    for (int i = 0; i < 4; i++) begin
      queue_generated(3, 1, 1, 0);
      wait_mid_traffic(12 * PORT_BUDGET / 6, "reset_core");
      core_reset_pulse(phase[i], 20);

      // the first access right after the reset, and the source carries on
      write_register(ADDRESS_TAPS, 32'd1);
      expect_register(ADDRESS_TAPS, 32'd1, '1, "after a core reset");
    end
    queue_generated(2, 1, 1, 0);
    wait_quiet(4 * PORT_BUDGET, "reset_core");
    expect_status(LOOP_CYCLES, 0, 1, next_sequence, "after the last core reset");
    write_register(ADDRESS_STATUS, 32'h0000_0200);
    expect_status(-1, 0, 0, -1, "after clearing FRAME_ERROR");
    $display("note: %0d core resets, %0d ports discarded by framing after them", core_resets - 1, discarded_ports);
    if (discarded_ports < 4) begin
      fail("a core reset in mid-port did not discard the rest of that port");
    end
  endtask

  // ---------------------------------------------------------------------------
  // reset_cfg: register port reset with traffic, then across a crossing write
  // ---------------------------------------------------------------------------
  task automatic run_reset_cfg();
    real         phase [4];
    logic [31:0] unused;
    logic        completed;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [7:0]  target;
    int          landed;
    phase[0] = 0.11;
    phase[1] = 0.36;
    phase[2] = 0.63;
    phase[3] = 0.90;
    write_register(ADDRESS_TAPS, 32'd1);
    source_mode      = SOURCE_FULL;
    consumer_mode    = CONSUMER_RANDOM;
    consumer_percent = 70;
    cfg_hold_limit   = 4;
    queue_generated(3, 1, 1, 0);
    for (int i = 0; i < 4; i++) begin
      wait_core(600);
      fork
        cfg_access(1'b0, ADDRESS_ID, 32'h0, unused, completed);
        begin
          wait (cfg_req);
          if (i[0]) begin
            wait (cfg_ack);
          end else begin
            wait_cfg(1 + i);
          end
          cfg_reset_pulse(phase[i], CFG_RESET_MIN + i);
        end
      join
      expect_register(ADDRESS_ID, ID_VALUE, '1, "first access after a register port reset");
      expect_register(ADDRESS_TAPS, 32'd1, '1, "after a register port reset");
    end
    wait_quiet(4 * PORT_BUDGET, "reset_cfg");
    expect_status(LOOP_CYCLES, 0, 0, 3, "after register port resets");

    // every cycle of a crossing write, core idle
    landed = 0;
    for (int offset = 0; offset < 18; offset++) begin
      target    = offset[0] ? ADDRESS_TAPS : ADDRESS_THRESHOLD;
      old_value = offset[0] ? 32'(shadow_taps) : 32'(shadow_threshold);
      new_value = offset[0] ? 32'((shadow_taps + 1 + $urandom_range(0, 5)) % 8) : $urandom;
      fork
        cfg_access(1'b1, target, new_value, unused, completed);
        begin
          wait (cfg_req);
          if (offset == 0) begin
            // before the clk_cfg edge that would capture the request
            #(0.25 * cfg_period_ns);
            cfg_reset_now();
            check_gated_now(1'b0, 1'b1);
            #(real'(CFG_RESET_MIN) * cfg_period_ns - 0.001);
            rst_cfg_n = 1'b1;
          end else begin
            wait_cfg(offset - 1);
            cfg_reset_pulse(0.2 + 0.6 * real'(offset % 3) / 2.0, CFG_RESET_MIN);
          end
        end
      join
      read_register(target, value);
      if (value == new_value) begin
        landed++;
      end else if (value != old_value) begin
        fail($sformatf("crossing write at offset %0d: register %h reads %h, neither %h nor %h",
                       offset, target, value, old_value, new_value));
      end
      if (target == ADDRESS_TAPS) begin
        shadow_taps = int'(value[2:0]);
      end else begin
        shadow_threshold = longint'(value);
      end
      expect_registers("after a reset across a write");
      expect_status(-1, 0, 0, 3, "after a reset across a write");
    end
    $display("note: %0d of 18 writes cut by a register port reset still landed", landed);
  endtask

  // ---------------------------------------------------------------------------
  // reg_reset: a core reset at every core cycle of a register read and write
  // ---------------------------------------------------------------------------
  task automatic run_reg_reset();
    logic [31:0] value;
    logic        completed;
    logic        acknowledged;
    real         start;
    int          length;
    int          outcome [2][2];
    string       access_name;
    string       outcome_name;
    outcome = '{'{0, 0}, '{0, 0}};
    cfg_hold_limit = 3;
    start = $realtime;
    expect_register(ADDRESS_TAPS, 32'd6, '1, "access timing");
    length = $rtoi(($realtime - start) / period_ns);
    $display("note: one register access takes %0d core cycles here", length);
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < length + 20; offset++) begin
        write_register(ADDRESS_TAPS, 32'd3);
        acknowledged = 1'b0;
        fork
          cfg_access(kind == 1, ADDRESS_TAPS, 32'd5, value, completed);
          begin
            wait (cfg_req);
            #(real'(offset) * period_ns + 0.37);
            if (near_cfg_edge()) begin
              #0.1;
            end
            core_reset_now();
            check_gated_now(1'b1, 1'b0);

            // the acknowledge still counts at the first clk_cfg edge of the reset
            @(posedge clk_cfg);
            #0.01;
            acknowledged = cfg_saw_ack || cfg_ack;
            #(real'(CORE_RESET_MIN) * period_ns);
            rst_core_n = 1'b1;
          end
        join
        if (!completed) begin
          fail($sformatf("access of kind %0d cut by a core reset at offset %0d never completed", kind, offset));
        end
        outcome[kind][acknowledged]++;
        wait_core(8);
        access_name = (kind == 1) ? "write" : "read";
        outcome_name = acknowledged ? "acknowledged" : "pending";
        if (kind == 0) begin
          if (value != (acknowledged ? 32'd3 : 32'd6)) begin
            fail($sformatf("read cut by a core reset at offset %0d (%s) returned %0d", offset, outcome_name, value));
          end
        end else begin
          if (value != (acknowledged ? 32'd3 : 32'd6)) begin
            fail($sformatf("write cut by a core reset at offset %0d (%s) returned %0d as the old value",
                           offset, outcome_name, value));
          end
          shadow_taps = acknowledged ? 6 : 5;
        end
        expect_registers($sformatf("%s with a core reset at offset %0d (%s)", access_name, offset, outcome_name));
        expect_status(0, 0, 0, 0, "after a core reset during an access");

        // one miss must not carry into the next trial
        read_register(ADDRESS_TAPS, value);
        shadow_taps = int'(value[2:0]);
      end
    end
    $display("note: reads %0d pending and %0d acknowledged, writes %0d pending and %0d acknowledged at the reset",
             outcome[0][0], outcome[0][1], outcome[1][0], outcome[1][1]);
    if (outcome[0][0] == 0 || outcome[0][1] == 0 || outcome[1][0] == 0 || outcome[1][1] == 0) begin
      fail("the offsets did not reach both outcomes for reads and writes");
    end
  endtask

  // ---------------------------------------------------------------------------
  // stall: ports of 6, 2, 0, 1 and 0 taps behind a 10,000-cycle output stall
  // ---------------------------------------------------------------------------
  task automatic run_stall();
    longint threshold;
    int     blocked;
    threshold = 20000;
    write_register(ADDRESS_THRESHOLD, 32'(threshold));
    source_mode   = SOURCE_FULL;
    consumer_mode = CONSUMER_READY;
    send_record(generated_record(6, 6, threshold));
    send_record(generated_record(2, 6, threshold));
    send_record(generated_record(0, 6, threshold));
    send_record(generated_record(1, 6, threshold));
    send_record(generated_record(0, 6, threshold));
    while (consumer_beat == 0 && completed_ports == 0) begin
      @(negedge clk_core);
    end
    consumer_mode = CONSUMER_HELD;
    blocked = 0;
    for (int c = 0; c < 10000; c++) begin
      @(negedge clk_core);
      if (s_axis_tvalid && !s_axis_tready) begin
        blocked++;
      end
    end
    $display("note: the source waited %0d of the 10,000 stalled cycles, %0d beats still queued",
             blocked, source_queue.size());
    consumer_mode = CONSUMER_READY;
    wait_quiet(3 * PORT_BUDGET, "stall");
    expect_status(LOOP_CYCLES, 0, 0, 5, "after the stall");
  endtask

  // ---------------------------------------------------------------------------
  // record_wait: a port ends while the previous port's record is still held,
  // so the sequencer waits for the solver before its next port
  // ---------------------------------------------------------------------------
  task automatic run_record_wait();
    longint threshold;
    threshold = 20000;
    write_register(ADDRESS_THRESHOLD, 32'(threshold));
    source_mode   = SOURCE_FULL;
    consumer_mode = CONSUMER_HELD;
    send_record(generated_record(6, 6, threshold));
    send_record(generated_record(0, 6, threshold));
    send_record(generated_record(0, 6, threshold));
    send_record(generated_record(1, 6, threshold));
    // The six-tap port's estimates fill the FIFO and stop the solver, the
    // first zero-tap record stays untaken and the second port ends behind it
    wait_core(40000);
    consumer_mode = CONSUMER_READY;
    wait_quiet(3 * PORT_BUDGET, "record_wait");
    expect_status(LOOP_CYCLES, 0, 0, 4, "after the record wait");
  endtask

  // ---------------------------------------------------------------------------
  // test_reset: with test_mode high the core reset bypasses its synchronizers,
  // so the fill, behind two of them, leaves reset four clk_core edges sooner
  // ---------------------------------------------------------------------------
  task automatic run_test_reset();
    int ready_edge [2];
    for (int mode = 0; mode < 2; mode++) begin
      test_mode = 1'(mode);
      wait_core(4);
      core_reset_pulse(0.5, CORE_RESET_MIN);
      ready_edge[mode] = 0;
      while (!s_axis_tready && ready_edge[mode] < 100) begin
        @(negedge clk_core);
        ready_edge[mode]++;
      end
      wait_core(20);
    end
    test_mode = 1'b0;
    $display("note: s_axis_tready rose %0d edges after the reset in operation, %0d with test_mode high",
             ready_edge[0], ready_edge[1]);
    if (ready_edge[0] >= 100 || ready_edge[1] != ready_edge[0] - 4) begin
      fail($sformatf("test_mode reset bypass: s_axis_tready after %0d edges, %0d without the bypass",
                     ready_edge[1], ready_edge[0]));
    end

    // operation goes on normally after test_mode falls
    write_register(ADDRESS_TAPS, 32'd1);
    queue_generated(1, 1, 1, 0);
    wait_quiet(2 * PORT_BUDGET, "test_reset");
    expect_status(LOOP_CYCLES, 0, 0, 1, "after the test_mode resets");
  endtask

  // ---------------------------------------------------------------------------
  // backpressure: random gaps on both streams
  // ---------------------------------------------------------------------------
  task automatic run_backpressure();
    longint threshold;
    threshold = 20000;
    write_register(ADDRESS_TAPS, 32'd2);
    write_register(ADDRESS_THRESHOLD, 32'(threshold));
    source_mode      = SOURCE_RANDOM;
    source_percent   = 60;
    consumer_mode    = CONSUMER_RANDOM;
    consumer_percent = 40;
    send_record(generated_record(2, 2, threshold));
    send_record(generated_record(1, 2, threshold));
    send_record(generated_record(0, 2, threshold));
    send_record(generated_record(2, 2, threshold));
    send_record(generated_record(1, 2, threshold));
    wait_quiet(4 * PORT_BUDGET, "backpressure");
    expect_status(LOOP_CYCLES, 0, 0, 5, "after backpressure");
  endtask

  // ---------------------------------------------------------------------------
  // config: one TAPS and THRESHOLD per port, written while the previous port
  // is in work, so each applies from the next port that starts
  // ---------------------------------------------------------------------------
  task automatic send_configured(int r, int sequence_number);
    if (sequence_number > 0) begin
      wait_port_start(sequence_number - 1, 2 * PORT_BUDGET, "config");
      wait_core(300);
    end
    configure_for(r);
    expect_registers("read back while the previous port is in work");
    send_record(r);
  endtask

  task automatic run_config();
    int     equal_port;
    int     above_port;
    longint threshold;
    source_mode   = SOURCE_FULL;
    consumer_mode = CONSUMER_READY;
    for (int p = 0; p < 10; p++) begin
      send_configured(vector_record(MIXED_BASE + p), p);
    end

    // the threshold at equality takes the tap, one above it does not
    equal_port = generated_record(2, 2, 0);
    threshold  = model_power[1] >>> THRESH_SHIFT;
    record_threshold[equal_port] = threshold;
    above_port = new_record(1'b0, record_index[equal_port], 2, threshold + 1);
    for (int b = 0; b < port_beats; b++) begin
      model_beats[b] = generated_spectra[record_index[equal_port] * 512 + b];
    end
    model_search(2, threshold + 1);
    if (model_taps_found != 1) begin
      fail("bench: the threshold above equality does not stop the port");
    end
    model_search(2, threshold);
    if (model_taps_found != 2) begin
      fail("bench: the threshold at equality does not take both taps");
    end
    send_configured(equal_port, 10);
    send_configured(above_port, 11);
    wait_quiet(4 * PORT_BUDGET, "config");
    if (port_found[10] != 2 || port_found[11] != 1) begin
      fail("the ports at the threshold did not take 2 and 1 taps");
    end
    expect_status(LOOP_CYCLES, 0, 0, 12, "after the configured ports");
  endtask

  // ---------------------------------------------------------------------------
  // framing: early and missing tlast, FRAME_ERROR, and the register map
  // ---------------------------------------------------------------------------
  task automatic run_framing();
    int          early;
    int          missing;
    int          missing_whole;
    int          single;
    logic [7:0]  unlisted [4];
    unlisted[0] = 8'h04;
    unlisted[1] = 8'h10;
    unlisted[2] = 8'h80;
    unlisted[3] = 8'hff;

    // register map
    expect_register(ADDRESS_ID, ID_VALUE, '1, "ID");
    for (int i = 0; i < 4; i++) begin
      expect_register(unlisted[i], 32'h0, '1, "unlisted address");
      write_register(unlisted[i], 32'hffff_ffff);
    end
    write_register(ADDRESS_ID, 32'h0);
    write_register(ADDRESS_STATUS, 32'hffff_fcff);
    write_register(ADDRESS_TAPS, 32'hffff_fff9);
    expect_registers("after writes to read-only and unlisted addresses");
    expect_status(0, 0, 0, 0, "after writes to read-only bits");

    source_mode      = SOURCE_RANDOM;
    source_percent   = 80;
    consumer_mode    = CONSUMER_READY;
    early   = generated_record(1, 1, 0);
    missing = generated_record(1, 1, 0);
    single  = generated_record(1, 1, 0);
    record_length[early]    = 300;
    record_last_at[early]   = 299;
    record_length[missing]  = 600;
    record_last_at[missing] = 599;
    // The dropped tail of this one is a whole port with tlast on its beat 511,
    // which must still be dropped and take no sequence number.
    missing_whole = new_record(1'b0, record_index[missing], 1, 0);
    record_length[missing_whole]  = 1024;
    record_last_at[missing_whole] = 1023;
    record_length[single]   = 1;
    record_last_at[single]  = 0;

    send_record(generated_record(1, 1, 0));
    send_record(early);
    send_record(generated_record(1, 1, 0));
    wait_quiet(3 * PORT_BUDGET, "framing, early tlast");
    expect_status(LOOP_CYCLES, 0, 1, 2, "after an early tlast");
    write_register(ADDRESS_STATUS, 32'h0000_0200);
    expect_status(LOOP_CYCLES, 0, 0, 2, "after clearing FRAME_ERROR");

    send_record(missing);
    send_record(missing_whole);
    send_record(generated_record(1, 1, 0));
    wait_quiet(3 * PORT_BUDGET, "framing, missing tlast");
    expect_status(LOOP_CYCLES, 0, 1, 3, "after a missing tlast");
    write_register(ADDRESS_STATUS, 32'h0000_0200);

    send_record(single);
    send_record(generated_record(1, 1, 0));
    wait_quiet(3 * PORT_BUDGET, "framing, tlast on beat 0");
    expect_status(LOOP_CYCLES, 0, 1, 4, "after a tlast on beat 0");
    if (discarded_ports != 4) begin
      fail($sformatf("bench: %0d ports discarded, expected 4", discarded_ports));
    end
  endtask

  // ---------------------------------------------------------------------------
  // min_reset: both resets at their minimum length, alone and together
  // ---------------------------------------------------------------------------
  task automatic one_short_port(string what);
    write_register(ADDRESS_TAPS, 32'd1);
    send_record(generated_record(1, 1, 0));
    wait_quiet(2 * PORT_BUDGET, what);
  endtask

  task automatic run_min_reset();
    logic [31:0] unused;
    logic        completed;
    expect_registers("after reset from a random state");
    expect_status(0, 0, 0, 0, "after reset from a random state");
    source_mode      = SOURCE_FULL;
    consumer_mode    = CONSUMER_RANDOM;
    consumer_percent = 50;
    one_short_port("first port");

    // core alone
    queue_generated(3, 1, 1, 0);
    wait_mid_traffic(2 * PORT_BUDGET, "min_reset");
    core_reset_pulse(0.29, CORE_RESET_MIN);
    write_register(ADDRESS_TAPS, 32'd1);
    expect_registers("after a minimum core reset");
    expect_status(-1, 0, -1, -1, "after a minimum core reset");
    one_short_port("after a minimum core reset");

    // register port alone, in the middle of a read
    fork
      cfg_access(1'b0, ADDRESS_TAPS, 32'h0, unused, completed);
      begin
        wait (cfg_req);
        wait_cfg(2);
        cfg_reset_pulse(0.47, CFG_RESET_MIN);
      end
    join
    expect_registers("after a minimum register port reset");

    // both at once, each at its own minimum
    queue_generated(2, 1, 1, 0);
    wait_core(700);
    @(posedge clk_core);
    #(0.61 * period_ns);
    core_reset_now();
    cfg_reset_now();
    restart_source();
    check_gated_now(1'b1, 1'b1);
    fork
      begin
        #(real'(CORE_RESET_MIN) * period_ns - 0.001);
        rst_core_n = 1'b1;
      end
      begin
        #(real'(CFG_RESET_MIN) * cfg_period_ns - 0.001);
        rst_cfg_n = 1'b1;
      end
    join
    expect_registers("after both resets together");
    expect_status(0, 0, 0, 0, "after both resets together");
    one_short_port("after both resets together");

    // both, overlapping
    queue_generated(2, 1, 1, 0);
    wait_core(900);
    fork
      begin
        @(posedge clk_core);
        #(0.83 * period_ns);
        core_reset_now();
        restart_source();
        check_gated_now(1'b1, 1'b0);
        #(real'(CORE_RESET_MIN) * period_ns - 0.001);
        rst_core_n = 1'b1;
      end
      begin
        @(posedge clk_core);
        #(0.83 * period_ns + 5.3);
        cfg_reset_now();
        check_gated_now(1'b0, 1'b1);
        #(real'(CFG_RESET_MIN) * cfg_period_ns - 0.001);
        rst_cfg_n = 1'b1;
      end
    join
    expect_registers("after overlapping resets");
    expect_status(0, 0, 0, 0, "after overlapping resets");
    one_short_port("after overlapping resets");
  endtask

  // ---------------------------------------------------------------------------
  // Power-on and main
  // ---------------------------------------------------------------------------
  task automatic power_on(int core_cycles, int cfg_cycles);
    #0.1;
    core_reset_now();
    cfg_reset_now();
    fork
      begin
        #(real'(core_cycles) * period_ns - 0.001);
        rst_core_n = 1'b1;
      end
      begin
        #(real'(cfg_cycles) * cfg_period_ns - 0.001);
        rst_cfg_n = 1'b1;
      end
    join
    wait_cfg(3);
    wait_core(4);
    core_checks_on = 1'b1;
  endtask

  function automatic int name_salt(string name);
    int salt;
    salt = 0;
    for (int i = 0; i < name.len(); i++) begin
      salt = salt * 31 + int'(name[i]);
    end
    return salt;
  endfunction

  initial begin
    real fraction;

    // every bench variable starts defined, whatever the simulator's start state
    errors = 0;
    printed = 0;
    groups = GROUPS;
    beat_antennas = TILE_ANTENNAS;
    all_antennas = ANTENNAS;
    candidates = CANDIDATES;
    port_beats = PORT_BEATS;
    estimate_beats = ESTIMATE_BEATS;
    vector_ports = VECTOR_PORTS;
    records = 0;
    generated = 0;
    source_mode = SOURCE_FULL;
    source_percent = 100;
    source_pace = 1;
    source_credit = 0;
    source_offering = 1'b0;
    source_entry = 0;
    fill_count = 0;
    fill_dropping = 1'b0;
    next_sequence = 0;
    good_ports = 0;
    discarded_ports = 0;
    frame_error_expected = 1'b0;
    last_good_tlast_edge = -10;
    last_good_sequence = 0;
    expected_head = 0;
    expected_tail = 0;
    consumer_mode = CONSUMER_READY;
    consumer_percent = 100;
    consumer_beat = 0;
    consumer_port_errors = 0;
    completed_ports = 0;
    core_cycle = 0;
    core_release_edges = 0;
    core_checks_on = 1'b0;
    held_valid = 1'b0;
    held_data = '0;
    held_last = 1'b0;
    run_open = 1'b0;
    run_full = 1'b0;
    run_in_reset = 1'b0;
    run_start = 0;
    run_sequence = 0;
    window_count = 0;
    last_window_start = -1;
    window_spacing = TAP_PERIOD;
    beats_near_window = 0;
    count_after_until = 0;
    for (int e = 0; e < 256; e++) begin
      accepted_at[e] = 1'b0;
    end
    cfg_release_edges = 0;
    cfg_ack_before = 1'b0;
    cfg_req_before = 1'b0;
    cfg_ack_rises = 0;
    cfg_reset_serial = 0;
    core_resets = 0;
    cfg_resets = 0;
    ready_cut = 0;
    valid_cut = 0;
    ack_cut = 0;
    shadow_taps = 6;
    shadow_threshold = 0;
    cfg_saw_ack = 1'b0;
    cfg_hold_limit = 2;
    for (int s = 0; s < LOG_CAP; s++) begin
      port_start_edge[s] = -1;
      header_edge[s] = -1;
      port_found[s] = -1;
    end

    clk_core      = 1'b0;
    clk_cfg       = 1'b0;
    rst_core_n    = 1'b1;
    rst_cfg_n     = 1'b1;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tlast  = 1'b0;
    m_axis_tready = 1'b0;
    cfg_req       = 1'b0;
    cfg_we        = 1'b0;
    cfg_addr      = '0;
    cfg_wdata     = '0;

    test_name = "workload";
    seed      = 1;
    period_ns = 0.904;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed * 7919 + name_salt(test_name)));

    // the register clock is asynchronous, with an offset that differs per run
    cfg_period_ns = 4.0;
    fraction = 0.6180339887 * real'(name_salt(test_name) % 1000) + 0.4142135623 * real'(seed);
    cfg_offset_ns = 0.3 + 3.4 * (fraction - $floor(fraction));

    build_tables();
    load_vectors();
    $display("note: test %s, seed %0d, %0d lanes, clk_core %0.3f ns, clk_cfg 4.0 ns from %0.4f ns",
             test_name, seed, LANES, period_ns, cfg_offset_ns);

    fork
      forever begin
        #(period_ns / 2.0) clk_core = ~clk_core;
      end
      begin
        #(cfg_offset_ns) clk_cfg = 1'b1;
        forever begin
          #(cfg_period_ns / 2.0) clk_cfg = ~clk_cfg;
        end
      end
      begin
        #(real'(16 * PORT_BUDGET) * period_ns);
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL %0d checks failed", errors);
        $finish;
      end
    join_none

    if (test_name == "min_reset") begin
      power_on(CORE_RESET_MIN, CFG_RESET_MIN);
    end else begin
      power_on(24, 4);
    end

    // workload     four six-tap vector ports back to back, port time, STATUS
    // continuous   paced spectra across every update pass, write-back windows
    // reset_core   core reset at four clock phases, the source carries on
    // reset_cfg    register port reset with traffic and across a crossing write
    // reg_reset    core reset at every cycle offset of a register read and write
    // stall        estimates held for 10,000 cycles behind a six-tap port
    // backpressure random gaps on both streams
    // record_wait  a port ends while the solver still holds the previous record
    // test_reset   core reset with test_mode high, bypassing its synchronizers
    // config       mixed vector ports with their own settings, threshold equality
    // framing      early and missing tlast, FRAME_ERROR, the register map
    // min_reset    both resets at their minimum length, alone and together
    case (test_name)
      "workload":     run_workload();
      "continuous":   run_continuous();
      "reset_core":   run_reset_core();
      "reset_cfg":    run_reset_cfg();
      "reg_reset":    run_reg_reset();
      "stall":        run_stall();
      "backpressure": run_backpressure();
      "record_wait":  run_record_wait();
      "test_reset":   run_test_reset();
      "config":       run_config();
      "framing":      run_framing();
      "min_reset":    run_min_reset();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet(2 * PORT_BUDGET, "end of run");

    $display("note: %0d good ports, %0d discarded, %0d estimate ports checked, %0d core and %0d register resets, %0d cycles",
             good_ports, discarded_ports, completed_ports, core_resets, cfg_resets, core_cycle);
    $display("note: high when their reset fell: s_axis_tready %0d times, m_axis_tvalid %0d, cfg_ack %0d",
             ready_cut, valid_cut, ack_cut);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", errors);
    end
    $finish;
  end

endmodule
