// =============================================================================
// srs_tile_tb.sv    Self-checking datapath and latency testbench of the tile
// =============================================================================

module srs_tile_tb;

  import srs_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Specified latencies and run sizes
  // ---------------------------------------------------------------------------
  localparam int RESIDUAL_CYCLES = 7;
  localparam int SUM_CYCLES      = 8;
  localparam int ACK_CYCLES      = 2;
  localparam int GAIN_CYCLES     = 2;
  localparam int MAX_OFFSET      = 16;
  localparam int MAX_CYCLES      = 40000;
  localparam int PASS_SLOTS      = TILE_ANTENNAS / LANES;
  localparam int RESET_CYCLES    = 16;
  localparam int UPDATE_GAP      = 9;

  // ---------------------------------------------------------------------------
  // Clock and device under test
  // ---------------------------------------------------------------------------
  real period_ns;
  logic clk_core;

  logic                  rst_n;
  logic [127:0]          rd_data;
  logic [BASIS_W-1:0]    basis_i;
  logic [BASIS_W-1:0]    basis_q;
  logic                  sample_valid;
  logic                  cand_first;
  logic                  cand_last;
  logic                  update_mode;
  logic                  best_strobe;
  logic                  tap_write;
  logic [RING_W-1:0]     ring_ptr;
  logic [GAIN_SEL_W-1:0] gain_sel;
  logic                  scan_en;
  logic                  test_mode;
  logic [3:0]            scan_in;

  logic [127:0]          wr_data;
  logic                  wr_valid;
  logic [TILE_SUM_W-1:0] tile_sum;
  logic                  tile_sum_valid;
  logic                  best_ack;
  logic [2*CORR_W-1:0]   gain_data;
  logic [3:0]            scan_out;

  srs_tile dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .rd_data        (rd_data),
    .basis_i        ({LANES{basis_i}}),
    .basis_q        ({LANES{basis_q}}),
    .sample_valid   (sample_valid),
    .cand_first     (cand_first),
    .cand_last      (cand_last),
    .update_mode    ({UPDATE_COPIES{update_mode}}),
    .best_strobe    (best_strobe),
    .tap_write      (tap_write),
    .ring_ptr       (ring_ptr),
    .gain_sel       (gain_sel),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .wr_data        (wr_data),
    .wr_valid       (wr_valid),
    .tile_sum       (tile_sum),
    .tile_sum_valid (tile_sum_valid),
    .best_ack       (best_ack),
    .gain_data      (gain_data),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Stimulus, expectations and observations by cycle
  // ---------------------------------------------------------------------------
  // A run's stimulus is generated in full before time zero, with each expected
  // output stored at the cycle of the input that causes it.
  logic [127:0]          stim_data         [MAX_CYCLES];
  logic [BASIS_W-1:0]    stim_basis_i      [MAX_CYCLES];
  logic [BASIS_W-1:0]    stim_basis_q      [MAX_CYCLES];
  logic                  stim_valid        [MAX_CYCLES];
  logic                  stim_first        [MAX_CYCLES];
  logic                  stim_last         [MAX_CYCLES];
  logic                  stim_update       [MAX_CYCLES];
  logic                  stim_strobe       [MAX_CYCLES];
  logic                  stim_tap_write    [MAX_CYCLES];
  logic [RING_W-1:0]     stim_ring         [MAX_CYCLES];
  logic [GAIN_SEL_W-1:0] stim_gain_sel     [MAX_CYCLES];
  logic                  stim_rst_n        [MAX_CYCLES];

  logic                  expect_wr_valid   [MAX_CYCLES];
  logic [3:0]            expect_wr_mask    [MAX_CYCLES];
  logic [127:0]          expect_wr_data    [MAX_CYCLES];
  logic [1:0]            expect_sum_state  [MAX_CYCLES];
  logic [TILE_SUM_W-1:0] expect_sum        [MAX_CYCLES];
  logic                  expect_ack        [MAX_CYCLES];
  logic                  expect_gain_care  [MAX_CYCLES];
  logic [2*CORR_W-1:0]   expect_gain       [MAX_CYCLES];
  logic                  ignore_output     [MAX_CYCLES];

  logic                  seen_wr_valid     [MAX_CYCLES];
  logic [127:0]          seen_wr_data      [MAX_CYCLES];
  logic                  seen_sum_valid    [MAX_CYCLES];
  logic [TILE_SUM_W-1:0] seen_sum          [MAX_CYCLES];
  logic                  seen_ack          [MAX_CYCLES];
  logic [2*CORR_W-1:0]   seen_gain         [MAX_CYCLES];

  localparam logic [1:0] SUM_NONE   = 2'd0;
  localparam logic [1:0] SUM_VALUE  = 2'd1;
  localparam logic [1:0] SUM_IGNORE = 2'd2;

  // ---------------------------------------------------------------------------
  // Reference arithmetic
  // ---------------------------------------------------------------------------
  int quarter_wave [0:32];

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

  function automatic int basis_real(int d, int k);
    return cosine((k * d) % 128);
  endfunction

  function automatic int basis_imag(int d, int k);
    return -cosine(((k * d) % 128 + 96) % 128);
  endfunction

  function automatic longint gain_of(longint c);
    return sat(rnd(c * GAIN_SCALE, GAIN_SHIFT), GAIN_W);
  endfunction

  // ---------------------------------------------------------------------------
  // Generator state
  // ---------------------------------------------------------------------------
  // Loop bounds are variables so that the simulator keeps the loops rolled
  int    groups;
  int    antennas;
  int    gap_percent;
  int    offset_limit              = MAX_OFFSET;
  int    datapath_taps             = 10;
  int    corner_styles             = 3;
  int    candidates_before_reset   = 3;
  int    taps_after_reset          = 3;

  string test_name;
  int    seed;
  int    generated_cycles;
  int    gen_cycle;
  int    check_from;

  int     resid_i  [4][64];
  int     resid_q  [4][64];
  int     pass_basis_i [64];
  int     pass_basis_q [64];
  longint corr_i   [4];
  longint corr_q   [4];
  longint best_i   [4];
  longint best_q   [4];
  longint gain_i   [4];
  longint gain_q   [4];

  // tap writes in order, replayed for the gain read-out expectations
  int     tap_events;
  int     tap_cycle    [64];
  int     tap_ring     [64];
  longint tap_i        [64][4];
  longint tap_q        [64][4];
  int     reset_events;
  int     reset_start  [4];
  int     reset_end    [4];

  int gain_saturations;
  int update_saturations;
  int last_update_cycle;

  function automatic logic [31:0] pack_sample(int i, int q);
    logic [15:0] i16;
    logic [15:0] q16;
    i16 = i[15:0];
    q16 = q[15:0];
    return {q16, i16};
  endfunction

  function automatic void clear_arrays();
    for (int c = 0; c < MAX_CYCLES; c++) begin
      stim_data[c]        = {$urandom, $urandom, $urandom, $urandom};
      stim_basis_i[c]     = BASIS_W'($urandom);
      stim_basis_q[c]     = BASIS_W'($urandom);
      stim_valid[c]       = 1'b0;
      stim_first[c]       = 1'b0;
      stim_last[c]        = 1'b0;
      stim_update[c]      = 1'b0;
      stim_strobe[c]      = 1'b0;
      stim_tap_write[c]   = 1'b0;
      stim_ring[c]        = RING_W'($urandom);
      stim_gain_sel[c]    = {2'($urandom), 3'($urandom_range(0, RING - 1))};
      stim_rst_n[c]       = 1'b1;
      expect_wr_valid[c]  = 1'b0;
      expect_wr_mask[c]   = 4'b0;
      expect_wr_data[c]   = '0;
      expect_sum_state[c] = SUM_NONE;
      expect_sum[c]       = '0;
      expect_ack[c]       = 1'b0;
      expect_gain_care[c] = 1'b0;
      expect_gain[c]      = '0;
      ignore_output[c]    = 1'b0;
      seen_wr_valid[c]    = 1'b0;
      seen_wr_data[c]     = '0;
      seen_sum_valid[c]   = 1'b0;
      seen_sum[c]         = '0;
      seen_ack[c]         = 1'b0;
      seen_gain[c]        = '0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Residual sets
  // ---------------------------------------------------------------------------
  function automatic void residual_multipath(int paths, int amplitude, int noise);
    int    delay [8];
    real   weight_i [8][4];
    real   weight_q [8][4];
    real   phase;
    real   value_i;
    real   value_q;
    for (int n = 0; n < paths; n++) begin
      delay[n] = $urandom_range(0, 63);
      for (int m = 0; m < antennas; m++) begin
        phase = 6.283185307179586 * real'($urandom_range(0, 9999)) / 10000.0;
        weight_i[n][m] = real'($urandom_range(amplitude / 4, amplitude)) * $cos(phase);
        weight_q[n][m] = real'($urandom_range(amplitude / 4, amplitude)) * $sin(phase);
      end
    end
    for (int m = 0; m < antennas; m++) begin
      for (int k = 0; k < groups; k++) begin
        value_i = 0.0;
        value_q = 0.0;
        for (int n = 0; n < paths; n++) begin
          phase = -6.283185307179586 * real'(k * delay[n]) / 256.0;
          value_i += weight_i[n][m] * $cos(phase) - weight_q[n][m] * $sin(phase);
          value_q += weight_i[n][m] * $sin(phase) + weight_q[n][m] * $cos(phase);
        end
        value_i += real'($urandom_range(0, 2 * noise)) - real'(noise);
        value_q += real'($urandom_range(0, 2 * noise)) - real'(noise);
        resid_i[m][k] = int'(sat(longint'($rtoi($floor(value_i + 0.5))), SAMPLE_W));
        resid_q[m][k] = int'(sat(longint'($rtoi($floor(value_q + 0.5))), SAMPLE_W));
      end
    end
  endfunction

  // full-scale values of every kind, including the most negative sample
  function automatic int extreme_sample();
    case ($urandom_range(0, 5))
      0: return 32767;
      1: return -32768;
      2: return -32767;
      3: return $urandom_range(0, 65535) - 32768;
      4: return $urandom_range(30000, 32767);
      default: return -$urandom_range(30000, 32768);
    endcase
  endfunction

  function automatic void residual_extreme(int style);
    for (int m = 0; m < antennas; m++) begin
      for (int k = 0; k < groups; k++) begin
        case (style)
          0: begin
            resid_i[m][k] = (m % 2 == 0) ? 32767 : -32768;
            resid_q[m][k] = (m / 2 == 0) ? -32768 : 32767;
          end
          1: begin
            resid_i[m][k] = ((k + m) % 2 == 0) ? 32767 : -32768;
            resid_q[m][k] = ((k + m) % 2 == 0) ? -32768 : 32767;
          end
          default: begin
            resid_i[m][k] = extreme_sample();
            resid_q[m][k] = extreme_sample();
          end
        endcase
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Candidate basis
  // ---------------------------------------------------------------------------
  function automatic void basis_of_delay(int d);
    for (int k = 0; k < groups; k++) begin
      pass_basis_i[k] = basis_real(d, k);
      pass_basis_q[k] = basis_imag(d, k);
    end
  endfunction

  // values the table never holds, to reach the saturation of gain and update
  function automatic void basis_extreme(int style);
    for (int k = 0; k < groups; k++) begin
      case (style)
        0: begin
          pass_basis_i[k] = 511;
          pass_basis_q[k] = 511;
        end
        1: begin
          pass_basis_i[k] = -511;
          pass_basis_q[k] = -511;
        end
        2: begin
          pass_basis_i[k] = 511;
          pass_basis_q[k] = -511;
        end
        default: begin
          pass_basis_i[k] = $urandom_range(0, 1022) - 511;
          pass_basis_q[k] = $urandom_range(0, 1022) - 511;
        end
      endcase
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Pass generators
  // ---------------------------------------------------------------------------
  function automatic logic antenna_in_slot(int m, int slot);
    return (PASS_SLOTS == 1) || (m % PASS_SLOTS == slot);
  endfunction

  // sample_valid marks every sample cycle, so a pass may hold idle cycles
  function automatic int drive_sample(int k, logic update);
    int c;
    while ($urandom_range(1, 100) <= gap_percent) begin
      gen_cycle++;
    end
    c = gen_cycle;
    for (int m = 0; m < antennas; m++) begin
      stim_data[c][32*m +: 32] = pack_sample(resid_i[m][k], resid_q[m][k]);
    end
    stim_basis_i[c] = BASIS_W'(pass_basis_i[k]);
    stim_basis_q[c] = BASIS_W'(pass_basis_q[k]);
    stim_valid[c]   = 1'b1;
    stim_first[c]   = (k == 0);
    stim_last[c]    = (k == 63);
    stim_update[c]  = update;
    gen_cycle++;
    return c;
  endfunction

  // One candidate, every slot; returns the cycle of its last read
  function automatic int search_candidate();
    longint acc_i;
    longint acc_q;
    longint mag_i;
    longint mag_q;
    longint power;
    int     last;
    power = 0;
    for (int slot = 0; slot < PASS_SLOTS; slot++) begin
      for (int k = 0; k < groups; k++) begin
        last = drive_sample(k, 1'b0);
      end
    end
    for (int m = 0; m < antennas; m++) begin
      acc_i = 0;
      acc_q = 0;
      for (int k = 0; k < groups; k++) begin
        acc_i += longint'(resid_i[m][k]) * pass_basis_i[k] + longint'(resid_q[m][k]) * pass_basis_q[k];
        acc_q += longint'(resid_q[m][k]) * pass_basis_i[k] - longint'(resid_i[m][k]) * pass_basis_q[k];
      end
      corr_i[m] = sat(rnd(acc_i, CORR_SHIFT), CORR_W);
      corr_q[m] = sat(rnd(acc_q, CORR_SHIFT), CORR_W);
      mag_i = sat(rnd(corr_i[m], MAG_SHIFT), MAG_W);
      mag_q = sat(rnd(corr_q[m], MAG_SHIFT), MAG_W);
      power += mag_i * mag_i + mag_q * mag_q;
    end
    expect_sum_state[last] = SUM_VALUE;
    expect_sum[last]       = TILE_SUM_W'(power);
    return last;
  endfunction

  function automatic void strobe(int cycle);
    stim_strobe[cycle] = 1'b1;
    expect_ack[cycle]  = 1'b1;
    for (int m = 0; m < antennas; m++) begin
      best_i[m] = corr_i[m];
      best_q[m] = corr_q[m];
    end
  endfunction

  function automatic void write_tap(int cycle, int ring);
    stim_tap_write[cycle] = 1'b1;
    stim_ring[cycle]      = RING_W'(ring);
    tap_cycle[tap_events] = cycle;
    tap_ring[tap_events]  = ring;
    for (int m = 0; m < antennas; m++) begin
      tap_i[tap_events][m] = best_i[m];
      tap_q[tap_events][m] = best_q[m];
      gain_i[m] = gain_of(best_i[m]);
      gain_q[m] = gain_of(best_q[m]);
      if (gain_i[m] != rnd(best_i[m] * GAIN_SCALE, GAIN_SHIFT) ||
          gain_q[m] != rnd(best_q[m] * GAIN_SCALE, GAIN_SHIFT)) begin
        gain_saturations++;
      end
    end
    tap_events++;
  endfunction

  // r' = sat16(rnd((r << 8) - g * b, 8)), slot by slot
  function automatic void update_pass();
    longint product_i;
    longint product_q;
    longint next_i;
    longint next_q;
    int     c;
    int     sample_cycle [64];
    for (int slot = 0; slot < PASS_SLOTS; slot++) begin
      for (int k = 0; k < groups; k++) begin
        c = drive_sample(k, 1'b1);
        sample_cycle[k] = c;
        last_update_cycle = c;
        expect_wr_valid[c] = 1'b1;
        if (k == 63) begin
          expect_sum_state[c] = SUM_IGNORE;
        end
        for (int m = 0; m < antennas; m++) begin
          if (antenna_in_slot(m, slot)) begin
            product_i = gain_i[m] * pass_basis_i[k] - gain_q[m] * pass_basis_q[k];
            product_q = gain_i[m] * pass_basis_q[k] + gain_q[m] * pass_basis_i[k];
            next_i = rnd((longint'(resid_i[m][k]) <<< UPDATE_SHIFT) - product_i, UPDATE_SHIFT);
            next_q = rnd((longint'(resid_q[m][k]) <<< UPDATE_SHIFT) - product_q, UPDATE_SHIFT);
            if (next_i != sat(next_i, SAMPLE_W) || next_q != sat(next_q, SAMPLE_W)) begin
              update_saturations++;
            end
            expect_wr_data[c][32*m +: 32] = pack_sample(int'(sat(next_i, SAMPLE_W)), int'(sat(next_q, SAMPLE_W)));
            expect_wr_mask[c][m] = 1'b1;
          end
        end
      end
      // write back the slot before the next slot reads the same words
      for (int k = 0; k < groups; k++) begin
        for (int m = 0; m < antennas; m++) begin
          if (antenna_in_slot(m, slot)) begin
            resid_i[m][k] = int'(signed'(expect_wr_data[sample_cycle[k]][32*m +: 16]));
            resid_q[m][k] = int'(signed'(expect_wr_data[sample_cycle[k]][32*m + 16 +: 16]));
          end
        end
      end
    end
  endfunction


  // ---------------------------------------------------------------------------
  // One tap: candidates, strobes as the argmax would give them, tap write and
  // update, on the sequencer's schedule or at the minimum spacing
  // ---------------------------------------------------------------------------
  int strobe_basis_i [64];
  int strobe_basis_q [64];

  function automatic void choose_basis(int candidates, int n, int style);
    if (style < 0) begin
      basis_of_delay((candidates == CANDIDATES) ? n : $urandom_range(0, CANDIDATES - 1));
    end else begin
      basis_extreme((style + n) % 4);
    end
  endfunction

  function automatic void tap(int candidates, int ring, int style, logic tight);
    int     last;
    int     write_cycle;
    longint running;
    longint power;
    running = -1;
    last = gen_cycle;
    for (int n = 0; n < candidates; n++) begin
      choose_basis(candidates, n, style);
      last = search_candidate();
      power = longint'(expect_sum[last]);
      // a new maximum is strobed as the argmax does, other candidates now and then
      if (power > running || $urandom_range(0, 5) == 0) begin
        if (power > running) begin
          running = power;
        end
        strobe(last + 15);
        strobe_basis_i = pass_basis_i;
        strobe_basis_q = pass_basis_q;
      end
    end
    write_cycle = tight ? last + 17 : last + 18;
    write_tap(write_cycle, ring);
    gen_cycle = write_cycle + 2;
    pass_basis_i = strobe_basis_i;
    pass_basis_q = strobe_basis_q;
    update_pass();
    gen_cycle += UPDATE_GAP;
  endfunction

  // An update pass must leave the hold registers alone, so a strobe after it
  // copies the last candidate searched before the tap.
  function automatic void strobe_after_update(int ring);
    strobe(last_update_cycle + 15);
    write_tap(last_update_cycle + 17, ring);
    if (gen_cycle < last_update_cycle + 20) begin
      gen_cycle = last_update_cycle + 20;
    end
  endfunction

  // A candidate cut short in its last slot, for the reset run
  function automatic void partial_candidate();
    for (int slot = 0; slot < PASS_SLOTS; slot++) begin
      for (int k = 0; k < ((slot == PASS_SLOTS - 1) ? groups / 2 : groups); k++) begin
        void'(drive_sample(k, 1'b0));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Run set-up
  // ---------------------------------------------------------------------------
  function automatic void reset_at(int cycle);
    reset_start[reset_events] = cycle;
    reset_end[reset_events]   = cycle + RESET_CYCLES - 1;
    for (int c = cycle; c < cycle + RESET_CYCLES; c++) begin
      stim_rst_n[c]  = 1'b0;
      stim_valid[c]  = 1'b0;
      stim_first[c]  = 1'b0;
      stim_last[c]   = 1'b0;
      stim_update[c] = 1'b0;
    end
    // Outputs are not judged during the reset and one cycle after, because the
    // specification does not say on which edge a tile output follows rst_n.
    for (int c = cycle; c <= cycle + RESET_CYCLES + 1; c++) begin
      ignore_output[c] = 1'b1;
    end
    reset_events++;
  endfunction

  function automatic void start_run();
    tap_events         = 0;
    reset_events       = 0;
    gain_saturations   = 0;
    update_saturations = 0;
    reset_at(0);
    gen_cycle  = RESET_CYCLES + 4;
    check_from = RESET_CYCLES + 2;
  endfunction

  function automatic void generate_datapath();
    int ring;
    residual_multipath(5, 6000, 200);
    ring = $urandom_range(0, RING - 1);
    for (int t = 0; t < datapath_taps; t++) begin
      tap((t < 2) ? CANDIDATES : 6, ring, -1, t[0]);
      strobe_after_update((ring + 3) % RING);
      ring = (ring + 1) % RING;
    end
  endfunction

  function automatic void generate_corner();
    int ring;
    ring = $urandom_range(0, RING - 1);
    for (int style = 0; style < corner_styles; style++) begin
      residual_extreme(style);
      tap(6, ring, style, 1'b1);
      ring = (ring + 1) % RING;
      tap(4, ring, style + 1, 1'b0);
      ring = (ring + 1) % RING;
      tap(4, ring, -1, 1'b1);
      ring = (ring + 1) % RING;
    end
  endfunction

  function automatic void generate_reset();
    int ring;
    residual_multipath(4, 5000, 100);
    ring = $urandom_range(0, RING - 1);
    tap(6, ring, -1, 1'b0);
    ring = (ring + 1) % RING;
    for (int n = 0; n < candidates_before_reset; n++) begin
      basis_of_delay($urandom_range(0, CANDIDATES - 1));
      void'(search_candidate());
    end
    partial_candidate();
    reset_at(gen_cycle);
    gen_cycle += RESET_CYCLES + 3;
    for (int t = 0; t < taps_after_reset; t++) begin
      tap(6, ring, -1, t[0]);
      ring = (ring + 1) % RING;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Gain read-out expectations from the tap writes and resets in time order
  // ---------------------------------------------------------------------------
  function automatic void expect_gains();
    longint model_i [4][RING];
    longint model_q [4][RING];
    logic   known   [RING];
    int     next_tap;
    int     next_reset;
    int     antenna;
    int     slot;
    logic   near;
    for (int r = 0; r < RING; r++) begin
      known[r] = 1'b0;
    end
    next_tap = 0;
    next_reset = 0;
    for (int c = 0; c < generated_cycles; c++) begin
      if (next_reset < reset_events && reset_start[next_reset] == c) begin
        for (int r = 0; r < RING; r++) begin
          known[r] = 1'b0;
        end
        next_reset++;
      end
      if (next_tap < tap_events && tap_cycle[next_tap] + 4 == c) begin
        for (int m = 0; m < antennas; m++) begin
          model_i[m][tap_ring[next_tap]] = tap_i[next_tap][m];
          model_q[m][tap_ring[next_tap]] = tap_q[next_tap][m];
        end
        known[tap_ring[next_tap]] = 1'b1;
        next_tap++;
      end
      antenna = int'(stim_gain_sel[c][4:3]);
      slot    = int'(stim_gain_sel[c][2:0]);
      // a slot is not judged from 3 cycles before its write to 3 after
      near = 1'b0;
      for (int n = 0; n < tap_events; n++) begin
        if (tap_ring[n] == slot && c >= tap_cycle[n] - 3 && c <= tap_cycle[n] + 3) begin
          near = 1'b1;
        end
      end
      for (int n = 0; n < reset_events; n++) begin
        if (c >= reset_start[n] - 3 && c <= reset_end[n] + 3) begin
          near = 1'b1;
        end
      end
      if (slot < RING && known[slot] && !near) begin
        expect_gain_care[c] = 1'b1;
        expect_gain[c] = {CORR_W'(model_q[antenna][slot]), CORR_W'(model_i[antenna][slot])};
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Playback and recording
  // ---------------------------------------------------------------------------
  int cycle;
  int errors;
  int unknown_outputs;

  function automatic void drive(int c);
    rst_n        = stim_rst_n[c];
    rd_data      = stim_data[c];
    basis_i      = stim_basis_i[c];
    basis_q      = stim_basis_q[c];
    sample_valid = stim_valid[c];
    cand_first   = stim_first[c];
    cand_last    = stim_last[c];
    update_mode  = stim_update[c];
    best_strobe  = stim_strobe[c];
    tap_write    = stim_tap_write[c];
    ring_ptr     = stim_ring[c];
    gain_sel     = stim_gain_sel[c];
  endfunction

  always @(posedge clk_core) begin
    cycle = cycle + 1;
  end

  always @(negedge clk_core) begin
    if (cycle < MAX_CYCLES) begin
      drive(cycle);
      seen_wr_valid[cycle]  = wr_valid;
      seen_wr_data[cycle]   = wr_data;
      seen_sum_valid[cycle] = tile_sum_valid;
      seen_sum[cycle]       = tile_sum;
      seen_ack[cycle]       = best_ack;
      seen_gain[cycle]      = gain_data;
      if (cycle >= check_from && !ignore_output[cycle] &&
          $isunknown({wr_valid, tile_sum_valid, best_ack})) begin
        unknown_outputs++;
      end
    end
  end

  // no control output of the tile may be unknown once reset has acted
  always @(negedge clk_core) begin
    if (cycle >= check_from && cycle < MAX_CYCLES && !ignore_output[cycle]) begin
      assert (!$isunknown({wr_valid, tile_sum_valid, best_ack}))
        else $error("tile control output unknown in cycle %0d", cycle);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks: mismatches at one offset between input and output cycle
  // ---------------------------------------------------------------------------
  localparam int KIND_WR_VALID = 0;
  localparam int KIND_SUM      = 1;
  localparam int KIND_ACK      = 2;
  localparam int KIND_GAIN     = 3;

  function automatic int mismatches(int kind, int antenna, int offset, logic report);
    int count;
    int out_cycle;
    logic bad;
    count = 0;
    for (int c = check_from; c < generated_cycles; c++) begin
      out_cycle = c + offset;
      if (ignore_output[out_cycle]) begin
        continue;
      end
      bad = 1'b0;
      case (kind)
        KIND_WR_VALID: begin
          if (antenna < 0) begin
            bad = (seen_wr_valid[out_cycle] != expect_wr_valid[c]);
          end else if (expect_wr_mask[c][antenna]) begin
            bad = !seen_wr_valid[out_cycle] ||
                  (seen_wr_data[out_cycle][32*antenna +: 32] != expect_wr_data[c][32*antenna +: 32]);
          end
        end
        KIND_SUM: begin
          if (expect_sum_state[c] == SUM_NONE) begin
            bad = seen_sum_valid[out_cycle];
          end else if (expect_sum_state[c] == SUM_VALUE) begin
            bad = !seen_sum_valid[out_cycle] || (seen_sum[out_cycle] != expect_sum[c]);
          end
        end
        KIND_ACK: begin
          bad = (seen_ack[out_cycle] != expect_ack[c]);
        end
        default: begin
          if (expect_gain_care[c]) begin
            bad = (seen_gain[out_cycle] != expect_gain[c]);
          end
        end
      endcase
      if (bad) begin
        count++;
        if (report && count <= 5) begin
          case (kind)
            KIND_WR_VALID: $display("BENCH FAIL residual antenna %0d input cycle %0d: wr_valid %0b data %h, expected %0b %h",
                                    antenna, c, seen_wr_valid[out_cycle],
                                    (antenna < 0) ? 32'h0 : seen_wr_data[out_cycle][32*((antenna < 0) ? 0 : antenna) +: 32],
                                    expect_wr_valid[c],
                                    (antenna < 0) ? 32'h0 : expect_wr_data[c][32*((antenna < 0) ? 0 : antenna) +: 32]);
            KIND_SUM: $display("BENCH FAIL tile_sum input cycle %0d: valid %0b sum %0d, expected state %0d sum %0d",
                               c, seen_sum_valid[out_cycle], seen_sum[out_cycle], expect_sum_state[c], expect_sum[c]);
            KIND_ACK: $display("BENCH FAIL best_ack input cycle %0d: %0b, expected %0b",
                               c, seen_ack[out_cycle], expect_ack[c]);
            default: $display("BENCH FAIL gain_data input cycle %0d select %0d/%0d: %h, expected %h",
                              c, stim_gain_sel[c][4:3], stim_gain_sel[c][2:0], seen_gain[out_cycle], expect_gain[c]);
          endcase
        end
      end
    end
    return count;
  endfunction

  function automatic int events(int kind, int antenna);
    int count;
    count = 0;
    for (int c = check_from; c < generated_cycles; c++) begin
      case (kind)
        KIND_WR_VALID: count += (antenna < 0) ? int'(expect_wr_valid[c]) : int'(expect_wr_mask[c][antenna]);
        KIND_SUM:      count += int'(expect_sum_state[c] == SUM_VALUE);
        KIND_ACK:      count += int'(expect_ack[c]);
        default:       count += int'(expect_gain_care[c]);
      endcase
    end
    return count;
  endfunction

  // A latency is measured as the one offset at which every recorded output
  // matches its input, and then compared with the specified value. The result
  // is -1 when no offset matches and -2 when several do.
  function automatic int measure(int kind, int antenna);
    int found;
    found = -1;
    for (int offset = 0; offset <= offset_limit; offset++) begin
      if (mismatches(kind, antenna, offset, 1'b0) == 0) begin
        if (found >= 0) begin
          return -2;
        end
        found = offset;
      end
    end
    return found;
  endfunction

  function automatic void judge(string name, int kind, int antenna, int specified, int measured);
    int count;
    if (events(kind, antenna) == 0) begin
      $display("BENCH FAIL %s: the run produced no event to measure", name);
      errors++;
      return;
    end
    if (measured != specified) begin
      $display("BENCH FAIL %s: measured latency %0d, specified %0d (-1 none matches, -2 ambiguous)",
               name, measured, specified);
      errors++;
      count = mismatches(kind, antenna, specified, 1'b1);
      $display("BENCH FAIL %s: %0d mismatches at the specified latency", name, count);
    end
  endfunction

  function automatic void check_all();
    int lane_latency [4];
    int flag_latency;
    int residual_latency;
    int sum_latency;
    int ack_latency;
    int gain_latency;
    string name;

    flag_latency = measure(KIND_WR_VALID, -1);
    judge("wr_valid", KIND_WR_VALID, -1, RESIDUAL_CYCLES, flag_latency);
    residual_latency = RESIDUAL_CYCLES;
    for (int m = 0; m < antennas; m++) begin
      lane_latency[m] = measure(KIND_WR_VALID, m);
      name = $sformatf("residual lane %0d antenna %0d", (LANES == 4) ? m : m / 2, m);
      judge(name, KIND_WR_VALID, m, RESIDUAL_CYCLES, lane_latency[m]);
      if (lane_latency[m] != RESIDUAL_CYCLES) begin
        residual_latency = lane_latency[m];
      end
    end
    sum_latency = measure(KIND_SUM, 0);
    judge("tile_sum", KIND_SUM, 0, SUM_CYCLES, sum_latency);
    ack_latency = measure(KIND_ACK, 0);
    judge("best_ack", KIND_ACK, 0, ACK_CYCLES, ack_latency);
    gain_latency = measure(KIND_GAIN, 0);
    judge("gain_data", KIND_GAIN, 0, GAIN_CYCLES, gain_latency);

    $display("LATENCY residual %0d", residual_latency);
    $display("LATENCY tile_sum %0d", sum_latency);
    $display("LATENCY best_ack %0d", ack_latency);
    $display("LATENCY gain_data %0d", gain_latency);
    $display("note: %0d update samples, %0d candidate sums, %0d strobes, %0d tap writes, %0d gain reads judged",
             events(KIND_WR_VALID, -1), events(KIND_SUM, 0), events(KIND_ACK, 0), tap_events,
             events(KIND_GAIN, 0));
    $display("note: %0d saturated gains, %0d saturated residual samples", gain_saturations, update_saturations);

    if (test_name == "corner" && (gain_saturations == 0 || update_saturations == 0)) begin
      $display("BENCH FAIL corner: the stimulus reached no gain or no update saturation");
      errors++;
    end
    if (unknown_outputs != 0) begin
      $display("BENCH FAIL %0d cycles with an unknown control output", unknown_outputs);
      errors++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin
    clk_core  = 1'b0;
    cycle     = 0;
    errors    = 0;
    unknown_outputs = 0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = 4'b0;
    check_from = MAX_CYCLES;
    generated_cycles = 0;

    groups    = GROUPS;
    gap_percent = 0;
    antennas  = TILE_ANTENNAS;
    period_ns = 0.904;
    seed      = 1;
    test_name = "datapath";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($urandom(seed));

    for (int i = 0; i <= 32; i++) begin
      quarter_wave[i] = $rtoi($floor(511.0 * $cos(6.283185307179586 * real'(i) / 128.0) + 0.5));
    end

    clear_arrays();
    start_run();
    // datapath  realistic residuals, full and short sweeps, the ring wraps,
    //           a strobe and tap write after every update pass
    // gaps      the same with idle cycles inside every pass
    // corner    full-scale residuals and basis, gain and update saturation
    // reset     reset inside the last slot of a candidate, then reuse
    case (test_name)
      "datapath": generate_datapath();
      "gaps": begin
        gap_percent = 20;
        generate_datapath();
      end
      "corner":   generate_corner();
      "reset":    generate_reset();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    generated_cycles = gen_cycle + 4;
    if (generated_cycles + MAX_OFFSET + 8 > MAX_CYCLES) begin
      $display("BENCH FAIL the run needs %0d cycles, more than the bench holds", generated_cycles);
      $finish;
    end
    expect_gains();
    drive(0);
    $display("note: test %s, seed %0d, %0d lanes, %0d cycles, clock %0.3f ns",
             test_name, seed, LANES, generated_cycles, period_ns);

    fork
      forever begin
        #(period_ns / 2.0) clk_core = ~clk_core;
      end
    join_none

    wait (cycle == generated_cycles + MAX_OFFSET + 4);
    @(negedge clk_core);
    check_all();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(100000.0);
    $display("BENCH FAIL watchdog: the run did not finish");
    $finish;
  end

endmodule
