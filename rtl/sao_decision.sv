// Decision sequencer and SAO evaluator. After reset it clears every bank and the edge statistics, and
// after each CTU pass 1 streams the 144 SAO classes through the evaluator into the SAO selection while
// every CCSAO lane costs its own 128 entries. Pass 2 waits for the record buffer, reads and clears every
// bank, recomputes the chosen SAO offsets and shifts the chosen lanes' offsets into the record. The
// sequencer, access registers and clock-gate enables run on the free clock, the evaluator and the
// selections on the gated datapath clock.
module sao_decision #(
  parameter int CANDIDATES = 4
) (
  input  logic                         clk,
  input  logic                         datapath_clk,
  input  logic                         reset,
  input  logic                         reset_early,
  input  logic                         reset_clear_start,

  // CTU control
  input  logic                         ctu_busy,
  input  logic                         ctu_end,
  input  logic                         luma_enable,
  input  logic                         chroma_enable,
  input  logic [CANDIDATES-1:0]        candidate_enable,
  input  logic [15:0]                  active_lambda,
  output logic                         decision_done,

  // Stream activity, each term one cycle ahead of the unit edges it needs
  input  logic                         classifier_active,
  input  logic                         edge_stats_active,
  input  logic                         band_luma_active,
  input  logic                         band_chroma_active,

  // Coarse clock-gate enables, registered
  output logic                         gate_classifier,
  output logic                         gate_edge_stats,
  output logic                         gate_band_luma,
  output logic                         gate_band_chroma,
  output logic                         gate_datapath,
  output logic [CANDIDATES-1:0]        gate_lane,

  // Luma band banks, both lanes at the same address
  output logic                         luma_access_valid,
  output logic [4:0]                   luma_access_address,
  output logic                         luma_access_clear,
  input  logic [23:0]                  luma0_read_sum,
  input  logic [13:0]                  luma0_read_count,
  input  logic [23:0]                  luma1_read_sum,
  input  logic [13:0]                  luma1_read_count,

  // Chroma band bank, address {component, band}
  output logic                         chroma_access_valid,
  output logic [5:0]                   chroma_access_address,
  output logic                         chroma_access_clear,
  input  logic [22:0]                  chroma_read_sum,
  input  logic [12:0]                  chroma_read_count,

  // Edge statistics
  output logic                         edge_read_valid,
  output logic [5:0]                   edge_read_index,
  output logic                         edge_clear,
  input  logic [24:0]                  edge_read_sum,
  input  logic [14:0]                  edge_read_count,

  // CCSAO lanes
  output logic                         lane_access_valid,
  output logic [6:0]                   lane_access_address,
  output logic                         lane_access_clear,
  output logic                         lane_access_cost,
  output logic                         lane_access_offset,
  output logic [CANDIDATES-1:0]        lane_offset_cb,
  output logic [CANDIDATES-1:0]        lane_offset_cr,
  input  logic [CANDIDATES-1:0][47:0]  lane_cost_cb,
  input  logic [CANDIDATES-1:0][47:0]  lane_cost_cr,
  input  logic [CANDIDATES-1:0]        lane_offset_valid,
  input  logic [CANDIDATES-1:0][4:0]   lane_offset,

  // Record
  input  logic                         record_free,
  input  logic                         record_presented,
  output logic                         record_start,
  output logic                         record_commit,
  output logic                         sao_offset_valid,
  output logic [3:0]                   sao_offset_slot,
  output logic [5:0]                   sao_offset,
  output logic                         ccsao_offset_valid,
  output logic [4:0]                   ccsao_offset,
  output logic [1:0]                   luma_type,
  output logic [1:0]                   luma_direction,
  output logic [4:0]                   luma_position,
  output logic [47:0]                  luma_cost,
  output logic [1:0]                   chroma_type,
  output logic [1:0]                   chroma_direction,
  output logic [4:0]                   cb_position,
  output logic [4:0]                   cr_position,
  output logic [47:0]                  chroma_cost,
  output logic                         cb_ccsao_on,
  output logic [2:0]                   cb_ccsao_candidate,
  output logic [47:0]                  cb_ccsao_cost,
  output logic                         cr_ccsao_on,
  output logic [2:0]                   cr_ccsao_candidate,
  output logic [47:0]                  cr_ccsao_cost
);

  // Sequencer states
  localparam logic [3:0] STATE_RESET = 4'd0;
  localparam logic [3:0] STATE_CLEAR = 4'd1;
  localparam logic [3:0] STATE_IDLE = 4'd2;
  localparam logic [3:0] STATE_WAIT = 4'd3;
  localparam logic [3:0] STATE_PASS1 = 4'd4;
  localparam logic [3:0] STATE_SELECT = 4'd5;
  localparam logic [3:0] STATE_HOLD = 4'd6;
  localparam logic [3:0] STATE_PASS2 = 4'd7;
  localparam logic [3:0] STATE_COMMIT = 4'd8;

  // Step counts
  // The post-reset clear ends after the last clear write has landed. The wait after ctu_end covers
  // the lane classifier (2), the bank pipeline (3) and a margin. The pass-1 marker follows the last
  // class by 9 cycles, so the band search of Cr has closed its wrap when the marker comes out, and the
  // pass-2 marker follows the last lane access, so every lane offset is out before it.
  localparam logic [7:0] CLEAR_STEPS = 8'd136;
  localparam logic [7:0] WAIT_STEPS = 8'd8;
  localparam logic [7:0] PASS1_MARKER = 8'd152;
  localparam logic [7:0] PASS2_MARKER = 8'd128;
  localparam logic [7:0] EDGE_CLEAR_STEP = 8'd112;
  localparam logic [7:0] SELECT_STEPS = 8'(CANDIDATES + 4);

  // Access to read data, and the request stage that meets the data one cycle after the access
  localparam int BANK_READ_LATENCY = 3;
  localparam int EDGE_READ_LATENCY = 2;
  localparam int EDGE_ISSUE_DELAY = BANK_READ_LATENCY - EDGE_READ_LATENCY;
  localparam int DATA_STAGE = BANK_READ_LATENCY + 1;

  // Evaluator sources, modes and tag groups
  localparam logic [1:0] SOURCE_LUMA = 2'd0;
  localparam logic [1:0] SOURCE_CHROMA = 2'd1;
  localparam logic [1:0] SOURCE_EDGE = 2'd2;
  localparam logic [1:0] SOURCE_NONE = 2'd3;
  localparam logic [1:0] MODE_BAND = 2'd0;
  localparam logic [1:0] MODE_EDGE_LOW = 2'd1;
  localparam logic [1:0] MODE_EDGE_HIGH = 2'd2;
  localparam logic [2:0] GROUP_LUMA_BAND = 3'd0;
  localparam logic [2:0] GROUP_LUMA_EDGE = 3'd1;
  localparam logic [2:0] GROUP_CB_BAND = 3'd2;
  localparam logic [2:0] GROUP_CHROMA_EDGE = 3'd3;
  localparam logic [2:0] GROUP_CR_BAND = 3'd4;
  localparam logic [2:0] GROUP_OFFSET = 3'd5;
  localparam logic [2:0] GROUP_MARKER = 3'd7;
  localparam logic [1:0] TYPE_BAND = 2'd1;
  localparam logic [1:0] TYPE_EDGE = 2'd2;

  // Sequencer
  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [7:0]  step;
  logic [7:0]  step_next;
  logic        marker_seen;
  logic        clear_done;
  logic        select_start;
  logic        active_next;
  logic        clear_next;
  logic        busy_next;

  // Issue decode
  logic        issue_luma;
  logic [4:0]  issue_luma_address;
  logic        issue_chroma;
  logic [5:0]  issue_chroma_address;
  logic        issue_edge;
  logic [5:0]  issue_edge_index;
  logic        issue_edge_clear;
  logic        issue_lane;
  logic        issue_clear;
  logic        issue_eval;
  logic [1:0]  issue_source;
  logic [1:0]  issue_mode;
  logic [7:0]  issue_tag;
  logic [4:0]  pass1_band;
  logic [4:0]  luma_delta;
  logic [4:0]  chroma_delta;
  logic        chroma_component;

  // Evaluator request pipeline, stage 1 is the access cycle
  logic        edge_request_valid [EDGE_ISSUE_DELAY];
  logic [5:0]  edge_request_index [EDGE_ISSUE_DELAY];
  logic [DATA_STAGE:1] request_valid;
  logic [1:0]  request_source [1:DATA_STAGE];
  logic [1:0]  request_mode [1:DATA_STAGE];
  logic [7:0]  request_tag [1:DATA_STAGE];

  // Evaluator input
  logic [24:0] luma_sum;
  logic [14:0] luma_count;
  logic [25:0] source_sum;
  logic [14:0] source_count;
  logic        eval_valid;
  logic [1:0]  eval_mode;
  logic [25:0] eval_sum;
  logic [14:0] eval_count;
  logic [7:0]  eval_tag;

  // Evaluator output
  logic        result_valid;
  logic [5:0]  result_offset;
  logic [47:0] result_cost;
  logic [7:0]  result_tag;

  logic [4:0]  lane_offset_any;

  // Sequencer
  assign marker_seen = result_valid & (result_tag[7:5] == GROUP_MARKER);

  always_comb begin
    state_next = state;
    step_next = step + 8'd1;
    case (state)
      STATE_RESET: begin
        step_next = 8'd0;
        if (reset_clear_start) begin
          state_next = STATE_CLEAR;
        end
      end
      STATE_CLEAR: begin
        if (step == CLEAR_STEPS - 8'd1) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_IDLE: begin
        step_next = 8'd0;
        if (ctu_end) begin
          state_next = STATE_WAIT;
        end
      end
      STATE_WAIT: begin
        if (step == WAIT_STEPS - 8'd1) begin
          state_next = STATE_PASS1;
          step_next = 8'd0;
        end
      end
      STATE_PASS1: begin
        if (step > PASS1_MARKER) begin
          step_next = step;
        end
        if (marker_seen) begin
          state_next = STATE_SELECT;
          step_next = 8'd0;
        end
      end
      STATE_SELECT: begin
        if (step == SELECT_STEPS - 8'd1) begin
          state_next = STATE_HOLD;
        end
      end
      STATE_HOLD: begin
        step_next = 8'd0;
        if (record_free) begin
          state_next = STATE_PASS2;
        end
      end
      STATE_PASS2: begin
        if (step > PASS2_MARKER) begin
          step_next = step;
        end
        if (marker_seen) begin
          state_next = STATE_COMMIT;
        end
      end
      default: begin
        state_next = STATE_IDLE;
        step_next = 8'd0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_RESET;
      step <= 8'd0;
      clear_done <= 1'b0;
      select_start <= 1'b0;
      record_start <= 1'b0;
      record_commit <= 1'b0;
    end else begin
      state <= state_next;
      step <= step_next;
      clear_done <= (state == STATE_CLEAR) & (state_next == STATE_IDLE);
      select_start <= (state == STATE_PASS1) & marker_seen;
      record_start <= (state == STATE_HOLD) & (state_next == STATE_PASS2);
      record_commit <= (state == STATE_PASS2) & marker_seen;
    end
  end

  assign decision_done = clear_done | record_presented;

  // Clock-gate enables
  // Every gate is open in reset and in the clears, and an enabled unit's gate is open while its
  // decision is in progress. While a CTU streams in, the classifier, edge statistics and band banks
  // only get the edges at which one of their stages holds a beat, or at which a stage's valid bit
  // must clear. The lanes stay open for the whole CTU. The enables are registered from the next
  // state and from the stream activity, so a gate opens in the first cycle that needs it.
  assign active_next = state_next != STATE_IDLE;
  assign clear_next = (state_next == STATE_RESET) | (state_next == STATE_CLEAR)
                    | (state_next == STATE_PASS2);
  assign busy_next = ctu_busy | active_next;

  always_ff @(posedge clk) begin
    if (reset || reset_early) begin
      gate_classifier <= 1'b1;
      gate_edge_stats <= 1'b1;
      gate_band_luma <= 1'b1;
      gate_band_chroma <= 1'b1;
      gate_datapath <= 1'b1;
      gate_lane <= '1;
    end else begin
      gate_classifier <= clear_next | ((luma_enable | chroma_enable) & (active_next | classifier_active));
      gate_edge_stats <= clear_next | ((luma_enable | chroma_enable) & (active_next | edge_stats_active));
      gate_band_luma <= clear_next | (luma_enable & (active_next | band_luma_active));
      gate_band_chroma <= clear_next | (chroma_enable & (active_next | band_chroma_active));
      gate_datapath <= active_next;
      gate_lane <= {CANDIDATES{clear_next}} | (candidate_enable & {CANDIDATES{busy_next}});
    end
  end

  // Issue decode
  // Pass 1 order: luma bands, luma edges, Cb bands, chroma edges (Cb and Cr of a direction together),
  // Cr bands. The edge groups give the band search the idle cycles it needs for the wrap.
  assign pass1_band = step[4:0] ^ 5'd16;
  assign luma_delta = step[4:0] - luma_position;
  assign chroma_component = step[5];
  assign chroma_delta = step[4:0] - (chroma_component ? cr_position : cb_position);

  always_comb begin
    issue_luma = 1'b0;
    issue_luma_address = step[4:0];
    issue_chroma = 1'b0;
    issue_chroma_address = step[5:0];
    issue_edge = 1'b0;
    issue_edge_index = 6'd0;
    issue_edge_clear = 1'b0;
    issue_lane = 1'b0;
    issue_clear = 1'b0;
    issue_eval = 1'b0;
    issue_source = SOURCE_NONE;
    issue_mode = MODE_BAND;
    issue_tag = {GROUP_MARKER, 5'd0};
    case (state)
      STATE_CLEAR: begin
        issue_clear = 1'b1;
        issue_lane = step < 8'd128;
        issue_luma = step < 8'd32;
        issue_chroma = step < 8'd64;
        issue_edge_clear = step == 8'd0;
      end
      STATE_PASS1: begin
        issue_lane = step < 8'd128;
        if (step < 8'd32) begin
          issue_luma = luma_enable;
          issue_eval = luma_enable;
          issue_source = SOURCE_LUMA;
          issue_tag = {GROUP_LUMA_BAND, step[4:0]};
        end else if (step < 8'd48) begin
          issue_edge = luma_enable;
          issue_edge_index = {2'd0, step[3:0]};
          issue_eval = luma_enable;
          issue_source = SOURCE_EDGE;
          issue_mode = step[1] ? MODE_EDGE_HIGH : MODE_EDGE_LOW;
          issue_tag = {GROUP_LUMA_EDGE, 1'b0, step[3:0]};
        end else if (step < 8'd80) begin
          issue_chroma = chroma_enable;
          issue_chroma_address = {1'b0, pass1_band};
          issue_eval = chroma_enable;
          issue_source = SOURCE_CHROMA;
          issue_tag = {GROUP_CB_BAND, pass1_band};
        end else if (step < 8'd112) begin
          issue_edge = chroma_enable;
          issue_edge_index = {pass1_band[2] ? 2'd2 : 2'd1, pass1_band[4:3], pass1_band[1:0]};
          issue_eval = chroma_enable;
          issue_source = SOURCE_EDGE;
          issue_mode = pass1_band[1] ? MODE_EDGE_HIGH : MODE_EDGE_LOW;
          issue_tag = {GROUP_CHROMA_EDGE, pass1_band};
        end else if (step < 8'd144) begin
          issue_chroma = chroma_enable;
          issue_chroma_address = {1'b1, pass1_band};
          issue_eval = chroma_enable;
          issue_source = SOURCE_CHROMA;
          issue_tag = {GROUP_CR_BAND, pass1_band};
        end else if (step == PASS1_MARKER) begin
          issue_eval = 1'b1;
        end
      end
      STATE_PASS2: begin
        issue_clear = 1'b1;
        issue_lane = step < 8'd128;
        issue_edge_clear = step == EDGE_CLEAR_STEP;
        if (step < 8'd64) begin
          issue_chroma = 1'b1;
          issue_eval = (chroma_type == TYPE_BAND) & (chroma_delta < 5'd4);
          issue_source = SOURCE_CHROMA;
          issue_tag = {GROUP_OFFSET, 1'b0, chroma_component ? 2'd2 : 2'd1, chroma_delta[1:0]};
        end else if (step < 8'd96) begin
          issue_luma = 1'b1;
          issue_eval = (luma_type == TYPE_BAND) & (luma_delta < 5'd4);
          issue_source = SOURCE_LUMA;
          issue_tag = {GROUP_OFFSET, 1'b0, 2'd0, luma_delta[1:0]};
        end else if (step < 8'd100) begin
          issue_edge = luma_type == TYPE_EDGE;
          issue_edge_index = {2'd0, luma_direction, step[1:0]};
          issue_eval = luma_type == TYPE_EDGE;
          issue_source = SOURCE_EDGE;
          issue_mode = step[1] ? MODE_EDGE_HIGH : MODE_EDGE_LOW;
          issue_tag = {GROUP_OFFSET, 1'b0, 2'd0, step[1:0]};
        end else if (step < 8'd108) begin
          issue_edge = chroma_type == TYPE_EDGE;
          issue_edge_index = {step[3] ? 2'd2 : 2'd1, chroma_direction, step[1:0]};
          issue_eval = chroma_type == TYPE_EDGE;
          issue_source = SOURCE_EDGE;
          issue_mode = step[1] ? MODE_EDGE_HIGH : MODE_EDGE_LOW;
          issue_tag = {GROUP_OFFSET, 1'b0, step[3] ? 2'd2 : 2'd1, step[1:0]};
        end else if (step == PASS2_MARKER) begin
          issue_eval = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // Access registers
  always_ff @(posedge clk) begin
    if (reset) begin
      luma_access_valid <= 1'b0;
      chroma_access_valid <= 1'b0;
      lane_access_valid <= 1'b0;
      edge_clear <= 1'b0;
    end else begin
      luma_access_valid <= issue_luma;
      chroma_access_valid <= issue_chroma;
      lane_access_valid <= issue_lane;
      edge_clear <= issue_edge_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_luma) begin
      luma_access_address <= issue_luma_address;
      luma_access_clear <= issue_clear;
    end
    if (issue_chroma) begin
      chroma_access_address <= issue_chroma_address;
      chroma_access_clear <= issue_clear;
    end
    if (issue_lane) begin
      lane_access_address <= step[6:0];
      lane_access_clear <= issue_clear;
      lane_access_cost <= state == STATE_PASS1;
      lane_access_offset <= state == STATE_PASS2;
    end
  end

  // Edge reads trail the bank accesses so that both return in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      edge_request_valid[0] <= 1'b0;
      edge_read_valid <= 1'b0;
    end else begin
      edge_request_valid[0] <= issue_edge;
      edge_read_valid <= edge_request_valid[EDGE_ISSUE_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    if (issue_edge) begin
      edge_request_index[0] <= issue_edge_index;
    end
    if (edge_request_valid[EDGE_ISSUE_DELAY-1]) begin
      edge_read_index <= edge_request_index[EDGE_ISSUE_DELAY-1];
    end
  end

  for (genvar stage = 1; stage < EDGE_ISSUE_DELAY; stage++) begin : g_edge_delay
    always_ff @(posedge clk) begin
      if (reset) begin
        edge_request_valid[stage] <= 1'b0;
      end else begin
        edge_request_valid[stage] <= edge_request_valid[stage-1];
      end
      if (edge_request_valid[stage-1]) begin
        edge_request_index[stage] <= edge_request_index[stage-1];
      end
    end
  end

  // Evaluator request pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= '0;
    end else begin
      request_valid <= {request_valid[DATA_STAGE-1:1], issue_eval};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_eval) begin
      request_source[1] <= issue_source;
      request_mode[1] <= issue_mode;
      request_tag[1] <= issue_tag;
    end
    for (int stage = 2; stage <= DATA_STAGE; stage++) begin
      if (request_valid[stage-1]) begin
        request_source[stage] <= request_source[stage-1];
        request_mode[stage] <= request_mode[stage-1];
        request_tag[stage] <= request_tag[stage-1];
      end
    end
  end

  // Source select, the two luma lanes summed
  sao_prefix_adder #(.WIDTH(25)) u_luma_sum_adder (
    .a        ({luma0_read_sum[23], luma0_read_sum}),
    .b        ({luma1_read_sum[23], luma1_read_sum}),
    .carry_in (1'b0),
    .sum      (luma_sum)
  );

  sao_prefix_adder #(.WIDTH(15)) u_luma_count_adder (
    .a        ({1'b0, luma0_read_count}),
    .b        ({1'b0, luma1_read_count}),
    .carry_in (1'b0),
    .sum      (luma_count)
  );

  always_comb begin
    case (request_source[DATA_STAGE])
      SOURCE_LUMA: begin
        source_sum = {luma_sum[24], luma_sum};
        source_count = luma_count;
      end
      SOURCE_CHROMA: begin
        source_sum = {{3{chroma_read_sum[22]}}, chroma_read_sum};
        source_count = {2'd0, chroma_read_count};
      end
      SOURCE_EDGE: begin
        source_sum = {edge_read_sum[24], edge_read_sum};
        source_count = edge_read_count;
      end
      default: begin
        source_sum = 26'd0;
        source_count = 15'd0;
      end
    endcase
  end

  // Evaluator input registers, held while no class is read
  always_ff @(posedge clk) begin
    if (reset) begin
      eval_valid <= 1'b0;
    end else begin
      eval_valid <= request_valid[DATA_STAGE];
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid[DATA_STAGE]) begin
      eval_mode <= request_mode[DATA_STAGE];
      eval_sum <= source_sum;
      eval_count <= source_count;
      eval_tag <= request_tag[DATA_STAGE];
    end
  end

  // SAO evaluator
  sao_class_eval u_eval (
    .clk        (datapath_clk),
    .reset      (reset),
    .in_valid   (eval_valid),
    .in_mode    (eval_mode),
    .in_sum     (eval_sum),
    .in_count   (eval_count),
    .lambda     (active_lambda),
    .in_tag     (eval_tag),
    .out_valid  (result_valid),
    .out_offset (result_offset),
    .out_cost   (result_cost),
    .out_tag    (result_tag)
  );

  // SAO selection
  sao_select u_select (
    .clk              (datapath_clk),
    .reset            (reset),
    .lambda           (active_lambda),
    .luma_enable      (luma_enable),
    .chroma_enable    (chroma_enable),
    .result_valid     (result_valid),
    .result_tag       (result_tag),
    .result_cost      (result_cost),
    .finish           (select_start),
    .luma_type        (luma_type),
    .luma_direction   (luma_direction),
    .luma_position    (luma_position),
    .luma_cost        (luma_cost),
    .chroma_type      (chroma_type),
    .chroma_direction (chroma_direction),
    .cb_position      (cb_position),
    .cr_position      (cr_position),
    .chroma_cost      (chroma_cost)
  );

  // CCSAO selection
  sao_ccsao_select #(.CANDIDATES(CANDIDATES)) u_ccsao_select (
    .clk              (datapath_clk),
    .reset            (reset),
    .lambda           (active_lambda),
    .candidate_enable (candidate_enable),
    .cb_lane_cost     (lane_cost_cb),
    .cr_lane_cost     (lane_cost_cr),
    .start            (select_start),
    .cb_on            (cb_ccsao_on),
    .cb_candidate     (cb_ccsao_candidate),
    .cb_cost          (cb_ccsao_cost),
    .cb_select        (lane_offset_cb),
    .cr_on            (cr_ccsao_on),
    .cr_candidate     (cr_ccsao_candidate),
    .cr_cost          (cr_ccsao_cost),
    .cr_select        (lane_offset_cr)
  );

  // Pass-2 record writes
  // Every lane returns its offsets in the same cycles, and only the chosen lane's are nonzero.
  always_comb begin
    lane_offset_any = 5'd0;
    for (int lane = 0; lane < CANDIDATES; lane++) begin
      lane_offset_any = lane_offset_any | lane_offset[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sao_offset_valid <= 1'b0;
      ccsao_offset_valid <= 1'b0;
    end else begin
      sao_offset_valid <= result_valid & (result_tag[7:5] == GROUP_OFFSET);
      ccsao_offset_valid <= |lane_offset_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      sao_offset_slot <= result_tag[3:0];
      sao_offset <= result_offset;
    end
    if (|lane_offset_valid) begin
      ccsao_offset <= lane_offset_any;
    end
  end

endmodule
