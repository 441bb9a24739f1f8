// =============================================================================
// srs_sequencer.sv    Port and tap schedule, half swap, solver interlock
// =============================================================================

module srs_sequencer
  import srs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // fill
  input  logic                          fill_full,
  output logic                          fill_take,
  output logic                          writeback_window,
  output logic                          fill_block,
  output logic                          work_half,

  // registers
  input  logic [2:0]                    taps,
  input  logic [31:0]                   threshold,
  output logic [15:0]                   port_seq,

  // basis generator, sample in issue
  output logic                          issue_valid,
  output logic                          issue_first,
  output logic [DELAY_W-1:0]            issue_delay,

  // SRAM read and tile controls, to the feeders
  output logic                          read_enable,
  output logic [6:0]                    read_address,
  output logic                          sample_valid,
  output logic                          cand_first,
  output logic                          cand_last,
  output logic                          update_mode,
  output logic                          tap_write,
  output logic [RING_W-1:0]             ring_ptr,

  // loop monitor
  output logic                          last_read,

  // argmax
  input  logic [PORT_POWER_W-1:0]       best_power,
  input  logic [DELAY_W-1:0]            best_delay,
  output logic [MAX_TAPS*DELAY_W-1:0]   support_delays,
  output logic [MAX_TAPS-1:0]           support_taken,

  // solver record
  output logic                          rec_valid,
  input  logic                          rec_ready,
  output logic [15:0]                   rec_seq,
  output logic [2:0]                    rec_taps,
  output logic [MAX_TAPS*DELAY_W-1:0]   rec_delays,
  output logic [2:0]                    rec_base,
  input  logic [RING-1:0]               ring_hold
);

  // ---------------------------------------------------------------------------
  // Schedule constants
  // ---------------------------------------------------------------------------

  // Samples of one candidate or update pass, over all antenna slots
  localparam int PASS_W = (SLOTS == 2) ? 7 : 6;
  localparam int STEP_W = PASS_W + DELAY_W;

  // A sample issued in cycle c is read from the SRAM in c + 3. The last
  // search sample is issued in R - 3, so DECIDE starts in R - 2 and its last
  // step falls in R + 15, when the threshold test of the final P(d*) is
  // registered. WRITE then puts tap_write in R + 17 and the first update
  // sample in issue, which reads in U = R + 20.
  localparam int DECIDE_LAST = DECISION_TAIL - 3;

  // The next search reads one cycle after the last write-back write
  localparam int DRAIN_LAST  = WRITE_LATENCY - 1;

  // The write-back window reaches the write port's select two cycles later.
  // A fill beat reaches the staged hit three cycles after the fill_block
  // that stops it (s_axis_tready, the fill bus and the stage), so fill_block
  // is taken one cycle earlier from the same line.
  localparam int WINDOW_DELAY = 6;
  localparam int BLOCK_DELAY  = WINDOW_DELAY - 1;

  typedef enum logic [2:0] {
    IDLE,
    START,
    SEARCH,
    DECIDE,
    WRITE,
    UPDATE,
    DRAIN,
    FINISH
  } state_t;

  state_t                     state;
  logic [STEP_W-1:0]          step;
  logic                       port_start;
  logic                       config_clk;
  logic [2:0]                 tap_limit;
  logic [31:0]                threshold_q;
  logic                       threshold_met;
  logic [2:0]                 support_count;
  logic [MAX_TAPS-1:0]        support_next;
  logic [RING_W-1:0]          ring_slot;
  logic [2:0]                 slot_distance;
  logic [RING-1:0]            record_slots;
  logic [RING-1:0]            pending_hold;
  logic                       blocked;
  logic                       write_now;
  logic                       record_load;
  logic                       record_next;
  logic                       record_enable;
  logic                       finish_next;
  logic                       record_clk;

  logic                       issue_update;
  logic                       issue_candidate_end;
  logic                       s1_first;
  logic                       s1_last;
  logic                       s1_update;
  logic                       s1_candidate_end;
  logic                       s2_candidate_end;
  logic [WINDOW_DELAY-1:0]    window_line;

  // (to - from) mod 7 for ring slots
  function automatic logic [2:0] ring_distance(input logic [2:0] to, input logic [2:0] from);
    logic [3:0] difference;
    difference = {1'b0, to} - {1'b0, from};
    return difference[3] ? 3'(difference + 4'd7) : difference[2:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Port and tap state machine
  // ---------------------------------------------------------------------------

  assign port_start = (state == IDLE) & fill_full;
  assign write_now  = (state == WRITE) & ~blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (fill_full) begin
            state <= START;
          end
        end
        START: begin
          step <= '0;
          if (tap_limit == '0) begin
            state <= FINISH;
          end else begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          step <= step + 1'b1;
          if (&step) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          step <= step + 1'b1;
          if (step == STEP_W'(DECIDE_LAST)) begin
            step <= '0;
            if (threshold_met) begin
              state <= WRITE;
            end else begin
              state <= FINISH;
            end
          end
        end
        WRITE: begin
          if (write_now) begin
            state <= UPDATE;
          end
        end
        UPDATE: begin
          step <= step + 1'b1;
          if (&step[PASS_W-1:0]) begin
            step  <= '0;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          step <= step + 1'b1;
          if (step == STEP_W'(DRAIN_LAST)) begin
            step <= '0;
            if (support_count < tap_limit) begin
              state <= SEARCH;
            end else begin
              state <= FINISH;
            end
          end
        end
        default: begin
          if (!rec_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Half swap and port configuration
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_take <= 1'b0;
      work_half <= 1'b0;
      port_seq  <= '0;
    end else begin
      fill_take <= port_start;
      if (port_start) begin
        work_half <= ~work_half;
        port_seq  <= port_seq + 1'b1;
      end
    end
  end

  srs_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (port_start),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    tap_limit   <= (taps == 3'd7) ? 3'(MAX_TAPS) : taps;
    threshold_q <= threshold;
  end

  // Threshold test on floor(P(d*) / 32)
  always_ff @(posedge clk) begin
    threshold_met <= best_power[PORT_POWER_W-1:THRESH_SHIFT] >= threshold_q;
  end

  // ---------------------------------------------------------------------------
  // Support and ring
  // ---------------------------------------------------------------------------

  // Tap bookkeeping, done as the write is decided so that tap_write itself
  // drives only the feeders
  assign support_next = {support_taken[MAX_TAPS-2:0], 1'b1} & ~support_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      support_count  <= '0;
      support_taken  <= '0;
      support_delays <= '0;
    end else if (port_start) begin
      support_count  <= '0;
      support_taken  <= '0;
      support_delays <= '0;
    end else if (write_now) begin
      support_count <= support_count + 1'b1;
      support_taken <= {support_taken[MAX_TAPS-2:0], 1'b1};
      for (int i = 0; i < MAX_TAPS; i++) begin
        if (support_next[i]) begin
          support_delays[DELAY_W*i +: DELAY_W] <= best_delay;
        end
      end
    end
  end

  // Ring slot of the next tap write, and the slot written for the feeders
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_slot <= '0;
    end else if (write_now) begin
      ring_slot <= (ring_slot == RING_W'(RING - 1)) ? '0 : ring_slot + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      ring_ptr <= ring_slot;
    end
  end

  // Solver interlock
  // A tap register may be written only when neither the pending record nor
  // the solver's record still needs it. Both masks are flops, and the
  // pending one lasts through the cycle of the take while the solver's
  // starts in the next, so no cycle leaves a slot of either record open.
  always_ff @(posedge clk) begin
    blocked <= pending_hold[ring_slot] | ring_hold[ring_slot];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_write <= 1'b0;
    end else begin
      tap_write <= write_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Pending record
  // ---------------------------------------------------------------------------

  assign record_load = (state == FINISH) & ~rec_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (record_load) begin
      rec_valid <= 1'b1;
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

  // Slots written by the finished port, the support_count slots before
  // ring_slot
  always_comb begin
    for (int s = 0; s < RING; s++) begin
      slot_distance = ring_distance(ring_slot, 3'(s));
      record_slots[s] = (slot_distance != '0) & (slot_distance <= support_count);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_hold <= '0;
    end else if (record_load) begin
      pending_hold <= record_slots;
    end else if (rec_ready) begin
      pending_hold <= '0;
    end
  end

  // Record gate enable
  // The gate's enable is a flop that loads, one cycle early, the condition
  // that record_load will hold, so that it can be placed beside the gate
  // wherever the clock tree puts it. The FINISH entries repeat the state
  // machine's, and the assertion at the end compares the two every cycle.
  assign finish_next = ((state == START) & (tap_limit == '0))
                     | ((state == DECIDE) & (step == STEP_W'(DECIDE_LAST)) & ~threshold_met)
                     | ((state == DRAIN) & (step == STEP_W'(DRAIN_LAST)) & (support_count >= tap_limit))
                     | ((state == FINISH) & rec_valid);

  assign record_next = finish_next & (~rec_valid | rec_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_enable <= 1'b0;
    end else begin
      record_enable <= record_next;
    end
  end

  srs_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_enable),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  // The sequence counter has already moved on to the next port
  always_ff @(posedge record_clk) begin
    rec_seq    <= port_seq - 1'b1;
    rec_taps   <= support_count;
    rec_delays <= support_delays;
    rec_base   <= ring_distance(ring_slot, support_count);
  end

  // ---------------------------------------------------------------------------
  // Sample issue and read pipeline
  // ---------------------------------------------------------------------------

  assign issue_valid         = (state == SEARCH) | (state == UPDATE);
  assign issue_update        = state == UPDATE;
  assign issue_first         = step[5:0] == '0;
  assign issue_delay         = issue_update ? best_delay : step[STEP_W-1:PASS_W];
  assign issue_candidate_end = (state == SEARCH) & (&step[PASS_W-1:0]);

  // Read address
  always_ff @(posedge clk) begin
    read_address <= {work_half, step[5:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable      <= 1'b0;
      s1_first         <= 1'b0;
      s1_last          <= 1'b0;
      s1_update        <= 1'b0;
      s1_candidate_end <= 1'b0;
    end else begin
      read_enable      <= issue_valid;
      s1_first         <= issue_valid & issue_first;
      s1_last          <= issue_valid & (&step[5:0]);
      s1_update        <= issue_update;
      s1_candidate_end <= issue_candidate_end;
    end
  end

  // Tile controls, in step with the basis
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid     <= 1'b0;
      cand_first       <= 1'b0;
      cand_last        <= 1'b0;
      update_mode      <= 1'b0;
      s2_candidate_end <= 1'b0;
      last_read        <= 1'b0;
    end else begin
      sample_valid     <= read_enable;
      cand_first       <= s1_first;
      cand_last        <= s1_last;
      update_mode      <= s1_update;
      s2_candidate_end <= s1_candidate_end;
      last_read        <= s2_candidate_end;
    end
  end

  // Write-back window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_line <= '0;
    end else begin
      window_line <= {window_line[WINDOW_DELAY-2:0], update_mode};
    end
  end

  assign writeback_window = window_line[WINDOW_DELAY-1];
  assign fill_block       = window_line[BLOCK_DELAY-1];

  // ---------------------------------------------------------------------------
  // Assertion guard
  // ---------------------------------------------------------------------------

  // The check starts once a reset has been seen, so that a random start
  // state before the first reset is not judged. The flop drives only the
  // assertion and is removed in synthesis.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // The registered record gate enable follows record_load in every cycle
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (record_enable == record_load);
    end
  end

endmodule
