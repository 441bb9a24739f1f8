// =============================================================================
// srs_est_packer.sv    Estimate beat packing and output FIFO
// =============================================================================

module srs_est_packer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_state_n,

  // estimate items
  input  logic          est_valid,
  output logic          est_ready,
  input  logic          est_is_header,
  input  logic [63:0]   est_data,

  // estimate stream
  output logic [63:0]   m_axis_tdata,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic          m_axis_tlast
);

  // Three stored beats behind the output register make the four-beat FIFO
  localparam int ENTRIES    = 3;
  localparam int GAIN_BEATS = 96;

  logic [63:0]  entry_data [ENTRIES];
  logic         entry_last [ENTRIES];
  logic [1:0]   write_index;
  logic [1:0]   read_index;
  logic [1:0]   stored;

  logic         second_half;
  logic [6:0]   gain_beat;

  logic         take;
  logic         push;
  logic         advance;
  logic [31:0]  upper_data;
  logic         push_last;
  logic         valid;

  // Item intake
  assign est_ready = ~(stored == 2'(ENTRIES));
  assign take      = est_valid & est_ready;
  assign push      = take & (est_is_header | second_half);

  assign upper_data = est_is_header ? est_data[63:32] : est_data[31:0];
  assign push_last  = ~est_is_header & (gain_beat == 7'(GAIN_BEATS - 1));

  // Gain pairing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      gain_beat   <= '0;
    end else if (take) begin
      if (est_is_header) begin
        second_half <= 1'b0;
        gain_beat   <= '0;
      end else begin
        second_half <= ~second_half;
        if (second_half) begin
          gain_beat <= gain_beat + 1'b1;
        end
      end
    end
  end

  // Stored beats
  // The first gain of a pair goes straight into the free entry at
  // write_index, which stays free until the second gain pushes it.
  always_ff @(posedge clk) begin
    if (take & ~second_half) begin
      entry_data[write_index][31:0] <= est_data[31:0];
    end
    if (push) begin
      entry_data[write_index][63:32] <= upper_data;
      entry_last[write_index]        <= push_last;
    end
  end

  assign advance = (stored != '0) & (~valid | m_axis_tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      stored      <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == 2'(ENTRIES - 1)) ? '0 : write_index + 1'b1;
      end
      if (advance) begin
        read_index <= (read_index == 2'(ENTRIES - 1)) ? '0 : read_index + 1'b1;
      end
      stored <= stored + {1'b0, push} - {1'b0, advance};
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (advance) begin
      m_axis_tdata <= entry_data[read_index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid        <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (advance) begin
      valid        <= 1'b1;
      m_axis_tlast <= entry_last[read_index];
    end else if (m_axis_tready) begin
      valid        <= 1'b0;
    end
  end

  assign m_axis_tvalid = valid & rst_state_n;

endmodule
