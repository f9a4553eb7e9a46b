// Front end of the statistics block. The input register takes every beat, configuration beats write
// the pending registers, and each sample beat becomes one luma column (two rows) and one chroma sample.
// Two line buffers return the rows of the previous pass, so a three-column luma window and a five-sample
// window over the interleaved Cb and Cr stream present every edge centre with its neighbours one column
// after it arrived. After the CTU's last beat two flush steps shift empty columns in to classify the
// remaining centres, and the CCSAO broadcast sends Cb and Cr of a chroma column once the luma column to
// the right of the co-located luma sample has arrived.
module sao_ingest #(
  parameter int CCSAO_CANDIDATES = 4
) (
  input  logic                               clk,
  input  logic                               reset,
  // Raw reset pin, so that s_axis_tready drops at the first edge where rst_n is sampled low
  input  logic                               rst_n,

  // Input stream
  input  logic [63:0]                        s_axis_tdata,
  input  logic                               s_axis_tuser,
  input  logic                               s_axis_tlast,
  input  logic                               s_axis_tvalid,
  output logic                               s_axis_tready,

  // CTU control
  input  logic                               decision_done,
  output logic                               ctu_start,
  output logic                               ctu_end,
  output logic                               ctu_busy,
  output logic [7:0]                         active_width,
  output logic [7:0]                         active_height,
  output logic [7:0]                         active_enable,
  output logic [15:0]                        active_lambda,
  output logic [CCSAO_CANDIDATES-1:0][15:0]  active_candidate,
  output logic [15:0]                        ctu_sequence,
  output logic [5:0]                         ctu_flags,

  // Band operands, the samples of the column that arrived
  output logic                               band_luma_valid,
  output logic [1:0][9:0]                    band_luma_reconstructed,
  output logic [1:0][9:0]                    band_luma_original,
  output logic                               band_chroma_valid,
  output logic                               band_chroma_component,
  output logic [9:0]                         band_chroma_reconstructed,
  output logic [9:0]                         band_chroma_original,

  // Edge operands, [lane][direction][a, b] for luma
  output logic [1:0][3:0]                    edge_luma_count,
  output logic [1:0][9:0]                    edge_luma_centre,
  output logic [1:0][9:0]                    edge_luma_original,
  output logic [1:0][3:0][1:0][9:0]          edge_luma_neighbour,
  output logic [3:0]                         edge_chroma_count,
  output logic                               edge_chroma_component,
  output logic [9:0]                         edge_chroma_centre,
  output logic [9:0]                         edge_chroma_original,
  output logic [3:0][1:0][9:0]               edge_chroma_neighbour,

  // CCSAO broadcast
  output logic                               ccsao_valid,
  output logic                               ccsao_component,
  output logic [9:0]                         ccsao_chroma,
  output logic [10:0]                        ccsao_error,
  output logic [9:0]                         ccsao_luma,
  output logic [3:0][1:0][9:0]               ccsao_neighbour,

  // Column stage or flush step in progress, for the coarse clock gates
  output logic                               column_active
);

  localparam int N = CCSAO_CANDIDATES;
  localparam int ENABLE_WIDTH = 2 + N;

  // Register indices
  localparam logic [7:0] INDEX_SIZE = 8'h00;
  localparam logic [7:0] INDEX_ENABLE = 8'h01;
  localparam logic [7:0] INDEX_LAMBDA = 8'h02;
  localparam logic [7:0] INDEX_CANDIDATE = 8'h10;

  // Window slots
  localparam int LEFT = 0;
  localparam int MIDDLE = 1;
  localparam int RIGHT = 2;

  // Input register
  logic                     rst_n_q;
  logic                     beat_accept;
  logic                     beat_valid;
  logic [63:0]              beat_data;
  logic                     beat_user;
  logic                     beat_last;

  // Beat decode
  logic                     waiting;
  logic                     in_ctu;
  logic                     dropping;
  logic                     beat_process;
  logic                     sample_process;
  logic                     config_process;
  logic                     config_write;
  logic                     config_ignored;
  logic                     ctu_first;
  logic                     ctu_last;
  logic                     beat_early;
  logic                     beat_late;
  logic                     decision_accept;
  logic                     held_single;
  logic                     next_is_last;
  logic                     ready_next;

  // Position of the next sample beat
  logic [6:0]               column;
  logic [5:0]               row_pass;
  logic [6:0]               column_final;
  logic [5:0]               pass_final;
  logic                     column_at_end;
  logic                     pass_at_end;
  logic                     position_last;
  logic                     position_before_last;

  // Configuration
  logic [7:0]               config_index;
  logic [15:0]              config_value;
  logic                     size_legal;
  logic                     candidate_legal;
  logic                     size_write;
  logic                     enable_write;
  logic                     lambda_write;
  logic [N-1:0]             candidate_write;
  logic                     size_load;
  logic                     enable_load;
  logic                     lambda_load;
  logic [N-1:0]             candidate_load;
  logic                     active_load;
  logic                     position_load;
  logic [7:0]               pending_width;
  logic [7:0]               pending_height;
  logic [ENABLE_WIDTH-1:0]  pending_enable;
  logic [15:0]              pending_lambda;
  logic [N-1:0][15:0]       pending_candidate;
  logic                     written_size;
  logic                     written_enable;
  logic                     written_lambda;
  logic [N-1:0]             written_candidate;
  logic                     unconfigured;
  logic                     size_rejected;
  logic                     candidate_rejected;
  logic [15:0]              sequence_next;

  // Flush and CTU end
  logic [3:0]               end_pipe;

  // Line buffers
  logic                     buffer_read;
  logic [6:0]               chroma_read_address;
  // Only the low 30 bits of a line buffer word are used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]              luma_buffer_data;
  logic [63:0]              chroma_buffer_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]              luma_buffer_write_data;
  logic [63:0]              chroma_buffer_write_data;
  logic [6:0]               chroma_write_address;

  // Column stage
  logic                     column_valid;
  logic                     flush_first;
  logic                     flush_second;
  logic [59:0]              column_samples;
  logic [6:0]               column_address;
  logic                     column_first;
  logic                     column_last;
  logic                     column_odd;
  logic                     column_chroma_first;
  logic                     column_chroma_last;
  logic                     column_upper;
  logic                     column_top;
  logic                     luma_shift;
  logic                     chroma_shift;

  // Luma window, rows 2j-2 to 2j+1 of columns x-2, x-1 and x
  logic [2:0][3:0][9:0]     luma_rec;
  logic [2:0][3:1][9:0]     luma_org;
  logic                     right_valid;
  logic                     right_first;
  logic                     right_last;
  logic                     right_odd;
  logic                     right_upper;

  // Chroma window, rows j-2 to j of the last five chroma samples (slot 0 newest)
  logic [4:0][2:0][9:0]     chroma_rec;
  logic [4:0][2:1][9:0]     chroma_org;
  logic [1:0]               chroma_valid;
  logic [1:0]               chroma_first;
  logic [1:0]               chroma_last;
  logic [1:0]               chroma_odd;
  logic [1:0]               chroma_upper;
  logic [1:0]               chroma_top;

  // Edge counts at the shift
  logic                     luma_left;
  logic                     luma_right;
  logic                     luma_centre_odd;
  logic                     luma_centre_even;
  logic                     chroma_left;
  logic                     chroma_right;
  logic                     chroma_centre;

  // CCSAO issue
  logic                     ccsao_on;
  logic                     cb_issue;
  logic                     cb_left;
  logic                     cb_right;
  logic                     cb_upper;
  logic                     cr_follow;
  logic                     cr_pending;
  logic [9:0]               cr_chroma;
  logic [10:0]              cr_error;
  logic [9:0]               centre_luma;
  logic [3:0][1:0][9:0]     cb_neighbour;

  // Input register
  // Data load only on a transfer, so the register holds a beat that waits for the decision.
  assign beat_accept = s_axis_tvalid & s_axis_tready & rst_n;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_accept | (beat_valid & ~beat_process);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_accept) begin
      beat_data <= s_axis_tdata;
      beat_user <= s_axis_tuser;
      beat_last <= s_axis_tlast;
    end
  end

  // Position of the next sample beat
  assign column_final = 7'(active_width - 8'd1);
  assign pass_final = 6'(active_height[7:1] - 7'd1);
  assign column_at_end = column == column_final;
  assign pass_at_end = row_pass == pass_final;
  assign position_last = in_ctu & column_at_end & pass_at_end;
  assign position_before_last = in_ctu & (column == 7'(column_final - 7'd1)) & pass_at_end;

  // Beat decode
  // A beat waits in the input register from the CTU's last beat until the decision ends. In a drop
  // after a missing TLAST every beat is discarded up to the next one with TLAST.
  assign beat_process = beat_valid & ~waiting;
  assign sample_process = beat_process & ~dropping & ~beat_user;
  assign config_process = beat_process & ~dropping & beat_user;
  assign config_write = config_process & ~in_ctu;
  assign config_ignored = config_process & in_ctu;
  assign ctu_first = sample_process & ~in_ctu;
  assign ctu_last = sample_process & (beat_last | position_last);
  assign beat_early = beat_last & ~position_last;
  assign beat_late = ~beat_last & position_last;

  assign decision_accept = decision_done & waiting & rst_n_q;
  assign held_single = beat_valid & ~beat_user & beat_last & ~dropping;

  always_ff @(posedge clk) begin
    if (reset || !rst_n_q) begin
      waiting <= 1'b1;
    end else if (ctu_last) begin
      waiting <= 1'b1;
    end else if (decision_accept) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_ctu <= 1'b0;
    end else begin
      in_ctu <= (in_ctu | ctu_first) & ~ctu_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dropping <= 1'b0;
    end else if (ctu_last) begin
      dropping <= beat_late;
    end else if (beat_process & dropping & beat_last) begin
      dropping <= 1'b0;
    end
  end

  // Position counters
  // Reset and load share one enable here and in the configuration registers below, so that these
  // registers are placed behind a clock gate. Synthesis maps a reset with a separate enable to a flop
  // with a feedback mux on the free clock.
  assign position_load = reset | ctu_last | sample_process;

  always_ff @(posedge clk) begin
    if (position_load) begin
      if (reset || ctu_last) begin
        column <= 7'd0;
        row_pass <= 6'd0;
      end else if (column_at_end) begin
        column <= 7'd0;
        row_pass <= row_pass + 6'd1;
      end else begin
        column <= column + 7'd1;
      end
    end
  end

  // Input ready
  // Low in the cycle after one in which the next sample beat would be the CTU's last one, so a source
  // that waits sees it high in every other cycle. Low from the CTU's last beat until the decision ends,
  // and also after it when the held beat is a one-beat CTU of its own.
  assign next_is_last = sample_process ? position_before_last : position_last;

  always_comb begin
    ready_next = 1'b1;
    if (!rst_n || !rst_n_q) begin
      ready_next = 1'b0;
    end else if (ctu_last) begin
      ready_next = 1'b0;
    end else if (waiting && (!decision_accept || held_single)) begin
      ready_next = 1'b0;
    end else if (s_axis_tready && next_is_last) begin
      ready_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  // Configuration decode
  assign config_index = beat_data[63:56];
  assign config_value = beat_data[15:0];

  function automatic logic legal_size(input logic [7:0] size);
    return size[2:0] == 3'd0 && size >= 8'd8 && size <= 8'd128;
  endfunction

  assign size_legal = legal_size(config_value[7:0]) & legal_size(config_value[15:8]);

  // With the edge comparison on, NY * NC * 9 must not exceed 64, so NY * NC is at most 7.
  function automatic logic legal_candidate(input logic [6:0] value);
    logic [3:0] luma_limit;
    case (value[5:4])
      2'd0: luma_limit = 4'd6;
      2'd1: luma_limit = 4'd2;
      2'd2: luma_limit = 4'd1;
      default: luma_limit = 4'd0;
    endcase
    return !value[6] || value[3:0] <= luma_limit;
  endfunction

  assign candidate_legal = legal_candidate(config_value[6:0]);

  assign size_write = config_write & (config_index == INDEX_SIZE);
  assign enable_write = config_write & (config_index == INDEX_ENABLE);
  assign lambda_write = config_write & (config_index == INDEX_LAMBDA);

  always_comb begin
    for (int k = 0; k < N; k++) begin
      candidate_write[k] = config_write & (config_index == INDEX_CANDIDATE + 8'(k));
    end
  end

  // Pending registers
  assign size_load = reset | (size_write & size_legal);
  assign enable_load = reset | enable_write;
  assign lambda_load = reset | lambda_write;
  assign candidate_load = {N{reset}} | (candidate_write & {N{candidate_legal}});

  always_ff @(posedge clk) begin
    if (size_load) begin
      pending_width <= reset ? 8'd128 : config_value[7:0];
      pending_height <= reset ? 8'd128 : config_value[15:8];
    end
  end

  always_ff @(posedge clk) begin
    if (enable_load) begin
      pending_enable <= reset ? ENABLE_WIDTH'(3) : config_value[ENABLE_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (lambda_load) begin
      pending_lambda <= reset ? 16'd0 : config_value[15:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < N; k++) begin
      if (candidate_load[k]) begin
        pending_candidate[k] <= reset ? 16'd0 : config_value[15:0];
      end
    end
  end

  // Written and rejected flags
  always_ff @(posedge clk) begin
    if (reset) begin
      written_size <= 1'b0;
      written_enable <= 1'b0;
      written_lambda <= 1'b0;
      written_candidate <= '0;
    end else begin
      written_size <= written_size | (size_write & size_legal);
      written_enable <= written_enable | enable_write;
      written_lambda <= written_lambda | lambda_write;
      written_candidate <= written_candidate | (candidate_write & {N{candidate_legal}});
    end
  end

  assign unconfigured = ~(written_size & written_enable & written_lambda & (&written_candidate));

  always_ff @(posedge clk) begin
    if (reset) begin
      size_rejected <= 1'b0;
      candidate_rejected <= 1'b0;
    end else if (ctu_first) begin
      size_rejected <= 1'b0;
      candidate_rejected <= 1'b0;
    end else begin
      size_rejected <= size_rejected | (size_write & ~size_legal);
      candidate_rejected <= candidate_rejected | ((|candidate_write) & ~candidate_legal);
    end
  end

  // Active registers, sequence number and flags
  assign active_load = reset | ctu_first;

  always_ff @(posedge clk) begin
    if (active_load) begin
      if (reset) begin
        active_width <= 8'd128;
        active_height <= 8'd128;
        active_enable <= 8'd3;
        active_lambda <= 16'd0;
        active_candidate <= '0;
        sequence_next <= 16'd0;
        ctu_sequence <= 16'd0;
      end else begin
        active_width <= pending_width;
        active_height <= pending_height;
        active_enable <= 8'(pending_enable);
        active_lambda <= pending_lambda;
        active_candidate <= pending_candidate;
        sequence_next <= sequence_next + 16'd1;
        ctu_sequence <= sequence_next;
      end
    end
  end

  // Flags: 0 unconfigured, 1 early TLAST, 2 missing TLAST, 3 configuration inside, 4 and 5 rejected writes
  always_ff @(posedge clk) begin
    if (reset) begin
      ctu_flags <= 6'd0;
    end else if (ctu_first) begin
      ctu_flags <= {candidate_rejected, size_rejected, 1'b0, 1'b0, beat_last, unconfigured};
    end else begin
      if (config_ignored) begin
        ctu_flags[3] <= 1'b1;
      end
      if (ctu_last) begin
        ctu_flags[1] <= beat_early;
        ctu_flags[2] <= beat_late;
      end
    end
  end

  // CTU start, flush and end
  // The last update event leaves the classifier four cycles after the flush steps start.
  always_ff @(posedge clk) begin
    if (reset) begin
      ctu_start <= 1'b0;
      end_pipe <= 4'd0;
      ctu_end <= 1'b0;
      ctu_busy <= 1'b0;
    end else begin
      ctu_start <= ctu_first;
      end_pipe <= {end_pipe[2:0], ctu_last};
      ctu_end <= end_pipe[3];
      ctu_busy <= ctu_first | (ctu_busy & ~ctu_end);
    end
  end

  // Line buffer reads
  // Word x of the luma buffer holds rows 2j-2 and 2j-1 and the original of row 2j-1 for pass j.
  // Word {component, x} of the chroma buffer holds rows j-2 and j-1 and the original of row j-1.
  assign buffer_read = sample_process & (row_pass != 6'd0);
  assign chroma_read_address = {column[0], column[6:1]};

  sao_sram_128x64 u_lb_luma (
    .clk           (clk),
    .read_enable   (buffer_read),
    .read_address  (column),
    .read_data     (luma_buffer_data),
    .write_enable  (column_valid),
    .write_address (column_address),
    .write_data    (luma_buffer_write_data)
  );

  sao_sram_128x64 u_lb_chroma (
    .clk           (clk),
    .read_enable   (buffer_read),
    .read_address  (chroma_read_address),
    .read_data     (chroma_buffer_data),
    .write_enable  (column_valid),
    .write_address (chroma_write_address),
    .write_data    (chroma_buffer_write_data)
  );

  // Column stage
  always_ff @(posedge clk) begin
    if (reset) begin
      column_valid <= 1'b0;
      flush_first <= 1'b0;
      flush_second <= 1'b0;
    end else begin
      column_valid <= sample_process;
      flush_first <= end_pipe[0];
      flush_second <= end_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    if (sample_process) begin
      column_samples <= beat_data[59:0];
      column_address <= column;
      column_first <= column == 7'd0;
      column_last <= column_at_end;
      column_odd <= column[0];
      column_chroma_first <= column[6:1] == 6'd0;
      column_chroma_last <= column[6:1] == column_final[6:1];
      column_upper <= row_pass != 6'd0;
      column_top <= row_pass > 6'd1;
    end
  end

  // Line buffer writes
  // The buffers are rewritten one cycle after the read of the same word, with the rows the next pass needs.
  assign chroma_write_address = {column_address[0], column_address[6:1]};
  assign luma_buffer_write_data = {34'd0, column_samples[39:30], column_samples[29:20], column_samples[9:0]};
  assign chroma_buffer_write_data = {34'd0, column_samples[59:50], column_samples[49:40], chroma_buffer_data[19:10]};

  assign luma_shift = column_valid | flush_first;
  assign chroma_shift = column_valid | flush_first | flush_second;
  assign column_active = column_valid | flush_first | flush_second;

  // Luma window
  // A flush step shifts the window without new data, and the flags mark the empty column.
  always_ff @(posedge clk) begin
    if (luma_shift) begin
      luma_rec[LEFT] <= luma_rec[MIDDLE];
      luma_rec[MIDDLE] <= luma_rec[RIGHT];
      luma_org[LEFT] <= luma_org[MIDDLE];
      luma_org[MIDDLE] <= luma_org[RIGHT];
    end
    if (column_valid) begin
      luma_rec[RIGHT] <= {column_samples[29:20], column_samples[9:0], luma_buffer_data[19:10], luma_buffer_data[9:0]};
      luma_org[RIGHT] <= {column_samples[39:30], column_samples[19:10], luma_buffer_data[29:20]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      right_valid <= 1'b0;
    end else if (luma_shift) begin
      right_valid <= column_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (column_valid) begin
      right_first <= column_first;
      right_last <= column_last;
      right_odd <= column_odd;
      right_upper <= column_upper;
    end
  end

  // Chroma window
  always_ff @(posedge clk) begin
    if (chroma_shift) begin
      for (int slot = 4; slot > 0; slot--) begin
        chroma_rec[slot] <= chroma_rec[slot-1];
        chroma_org[slot] <= chroma_org[slot-1];
      end
    end
    if (column_valid) begin
      chroma_rec[0] <= {column_samples[49:40], chroma_buffer_data[19:10], chroma_buffer_data[9:0]};
      chroma_org[0] <= {column_samples[59:50], chroma_buffer_data[29:20]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      chroma_valid <= 2'd0;
    end else if (chroma_shift) begin
      chroma_valid <= {chroma_valid[0], column_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (chroma_shift) begin
      chroma_first[1] <= chroma_first[0];
      chroma_last[1] <= chroma_last[0];
      chroma_odd[1] <= chroma_odd[0];
      chroma_upper[1] <= chroma_upper[0];
      chroma_top[1] <= chroma_top[0];
    end
    if (column_valid) begin
      chroma_first[0] <= column_chroma_first;
      chroma_last[0] <= column_chroma_last;
      chroma_odd[0] <= column_odd;
      chroma_upper[0] <= column_upper;
      chroma_top[0] <= column_top;
    end
  end

  // Edge counts
  // The centre after a shift is the column that was on the right before it. A neighbour column
  // counts when it lies inside the CTU and arrived, so the right one must be a new column of the
  // same pass.
  assign luma_left = ~right_first;
  assign luma_right = column_valid & ~right_last;
  assign luma_centre_odd = right_valid & right_upper;
  assign luma_centre_even = right_valid;

  assign chroma_left = ~chroma_first[1];
  assign chroma_right = column_valid & ~chroma_last[1];
  assign chroma_centre = chroma_valid[1] & chroma_upper[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      edge_luma_count <= '0;
      edge_chroma_count <= 4'd0;
      band_luma_valid <= 1'b0;
      band_chroma_valid <= 1'b0;
    end else begin
      edge_luma_count[0][0] <= luma_shift & luma_centre_odd & luma_left & luma_right;
      edge_luma_count[0][1] <= luma_shift & luma_centre_odd;
      edge_luma_count[0][2] <= luma_shift & luma_centre_odd & luma_left & luma_right;
      edge_luma_count[0][3] <= luma_shift & luma_centre_odd & luma_left & luma_right;
      edge_luma_count[1][0] <= luma_shift & luma_centre_even & luma_left & luma_right;
      edge_luma_count[1][1] <= luma_shift & luma_centre_even & right_upper;
      edge_luma_count[1][2] <= luma_shift & luma_centre_even & right_upper & luma_left & luma_right;
      edge_luma_count[1][3] <= luma_shift & luma_centre_even & right_upper & luma_left & luma_right;
      edge_chroma_count[0] <= chroma_shift & chroma_centre & chroma_left & chroma_right;
      edge_chroma_count[1] <= chroma_shift & chroma_centre & chroma_top[1];
      edge_chroma_count[2] <= chroma_shift & chroma_centre & chroma_top[1] & chroma_left & chroma_right;
      edge_chroma_count[3] <= chroma_shift & chroma_centre & chroma_top[1] & chroma_left & chroma_right;
      band_luma_valid <= column_valid;
      band_chroma_valid <= column_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (chroma_shift) begin
      edge_chroma_component <= chroma_odd[1];
    end
    if (column_valid) begin
      band_chroma_component <= column_odd;
    end
  end

  // Classifier operands
  // Lane 0 takes row 2j-1 of the middle column and lane 1 row 2j. Neighbour order per direction is
  // a then b: horizontal (x-1, x+1), vertical (y-1, y+1), 135 degrees (x-1 y-1, x+1 y+1) and
  // 45 degrees (x+1 y-1, x-1 y+1).
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign edge_luma_centre[lane] = luma_rec[MIDDLE][lane+1];
    assign edge_luma_original[lane] = luma_org[MIDDLE][lane+1];
    assign edge_luma_neighbour[lane][0][0] = luma_rec[LEFT][lane+1];
    assign edge_luma_neighbour[lane][0][1] = luma_rec[RIGHT][lane+1];
    assign edge_luma_neighbour[lane][1][0] = luma_rec[MIDDLE][lane];
    assign edge_luma_neighbour[lane][1][1] = luma_rec[MIDDLE][lane+2];
    assign edge_luma_neighbour[lane][2][0] = luma_rec[LEFT][lane];
    assign edge_luma_neighbour[lane][2][1] = luma_rec[RIGHT][lane+2];
    assign edge_luma_neighbour[lane][3][0] = luma_rec[RIGHT][lane];
    assign edge_luma_neighbour[lane][3][1] = luma_rec[LEFT][lane+2];
  end

  assign edge_chroma_centre = chroma_rec[2][1];
  assign edge_chroma_original = chroma_org[2][1];
  assign edge_chroma_neighbour[0][0] = chroma_rec[4][1];
  assign edge_chroma_neighbour[0][1] = chroma_rec[0][1];
  assign edge_chroma_neighbour[1][0] = chroma_rec[2][0];
  assign edge_chroma_neighbour[1][1] = chroma_rec[2][2];
  assign edge_chroma_neighbour[2][0] = chroma_rec[4][0];
  assign edge_chroma_neighbour[2][1] = chroma_rec[0][2];
  assign edge_chroma_neighbour[3][0] = chroma_rec[0][0];
  assign edge_chroma_neighbour[3][1] = chroma_rec[4][2];

  assign band_luma_reconstructed[0] = luma_rec[RIGHT][2];
  assign band_luma_reconstructed[1] = luma_rec[RIGHT][3];
  assign band_luma_original[0] = luma_org[RIGHT][2];
  assign band_luma_original[1] = luma_org[RIGHT][3];
  assign band_chroma_reconstructed = chroma_rec[0][2];
  assign band_chroma_original = chroma_org[0][2];

  // CCSAO issue
  // Cb of chroma column x' goes out once luma column 2x'+1 has arrived, which is the Cr beat, and Cr
  // follows in the next cycle with the same luma. When the CTU ends on a Cb beat, the first flush step
  // sends that Cb with the right-hand luma column missing. With every candidate off nothing is sent,
  // so the broadcast registers hold.
  assign ccsao_on = |active_enable[2 +: N];

  always_ff @(posedge clk) begin
    if (reset) begin
      cb_issue <= 1'b0;
      cr_follow <= 1'b0;
    end else begin
      cb_issue <= ccsao_on & ((column_valid & column_odd) | (flush_first & right_valid & ~right_odd));
      cr_follow <= column_valid & column_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (luma_shift) begin
      cb_left <= ~right_first;
      cb_right <= column_valid;
      cb_upper <= right_upper;
    end
  end

  // Co-located luma Y(2x', 2j) is row 2j of the middle column, with rows 2j-1 and 2j+1 around it.
  // A missing neighbour takes the centre's value.
  assign centre_luma = luma_rec[MIDDLE][2];

  assign cb_neighbour[0][0] = cb_left ? luma_rec[LEFT][2] : centre_luma;
  assign cb_neighbour[0][1] = cb_right ? luma_rec[RIGHT][2] : centre_luma;
  assign cb_neighbour[1][0] = cb_upper ? luma_rec[MIDDLE][1] : centre_luma;
  assign cb_neighbour[1][1] = luma_rec[MIDDLE][3];
  assign cb_neighbour[2][0] = (cb_left & cb_upper) ? luma_rec[LEFT][1] : centre_luma;
  assign cb_neighbour[2][1] = cb_right ? luma_rec[RIGHT][3] : centre_luma;
  assign cb_neighbour[3][0] = (cb_right & cb_upper) ? luma_rec[RIGHT][1] : centre_luma;
  assign cb_neighbour[3][1] = cb_left ? luma_rec[LEFT][3] : centre_luma;

  always_ff @(posedge clk) begin
    if (reset) begin
      ccsao_valid <= 1'b0;
      cr_pending <= 1'b0;
    end else begin
      ccsao_valid <= cb_issue | cr_pending;
      cr_pending <= cb_issue & cr_follow;
    end
  end

  always_ff @(posedge clk) begin
    if (cb_issue) begin
      ccsao_component <= 1'b0;
      ccsao_chroma <= chroma_rec[1][2];
      ccsao_error <= {1'b0, chroma_org[1][2]} - {1'b0, chroma_rec[1][2]};
      ccsao_luma <= centre_luma;
      ccsao_neighbour <= cb_neighbour;
    end else if (cr_pending) begin
      ccsao_component <= 1'b1;
      ccsao_chroma <= cr_chroma;
      ccsao_error <= cr_error;
    end
  end

  always_ff @(posedge clk) begin
    if (cb_issue & cr_follow) begin
      cr_chroma <= chroma_rec[0][2];
      cr_error <= {1'b0, chroma_org[0][2]} - {1'b0, chroma_rec[0][2]};
    end
  end

endmodule
