// SAO and CCSAO statistics block. The ingest unit turns the input stream into update events for the
// band banks and edge statistics and into the CCSAO broadcast for the candidate lanes. After each CTU
// the decision unit reads every statistic, chooses the SAO and CCSAO parameters and hands the
// record to the record unit, which drives m_axis. Scan chains are inserted by the flow, so scan_in
// is unused here and scan_out is tied low.
module sao_top #(
  parameter int CCSAO_CANDIDATES = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int N = CCSAO_CANDIDATES;

  // Reset copies, one per unit
  localparam int RESET_INGEST = 0;
  localparam int RESET_CLASSIFIER = 1;
  localparam int RESET_EDGE_STATS = 2;
  localparam int RESET_BAND_LUMA0 = 3;
  localparam int RESET_BAND_LUMA1 = 4;
  localparam int RESET_BAND_CHROMA = 5;
  localparam int RESET_DECISION = 6;
  localparam int RESET_RECORD = 7;
  localparam int RESET_LANE = 8;
  localparam int RESET_COPIES = RESET_LANE + N;

  // Reset
  logic                       reset_request;
  logic                       reset_early;
  logic [RESET_COPIES-1:0]    reset;
  logic                       reset_clear_start;

  // CTU control
  logic                       decision_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                       ctu_start;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                       ctu_end;
  logic                       ctu_busy;
  logic [7:0]                 active_width;
  logic [7:0]                 active_height;
  logic [7:0]                 active_enable;
  logic [15:0]                active_lambda;
  logic [N-1:0][15:0]         active_candidate;
  logic [15:0]                ctu_sequence;
  logic [5:0]                 ctu_flags;

  // Classifier operands
  logic                       band_luma_valid;
  logic [1:0][9:0]            band_luma_reconstructed;
  logic [1:0][9:0]            band_luma_original;
  logic                       band_chroma_valid;
  logic                       band_chroma_component;
  logic [9:0]                 band_chroma_reconstructed;
  logic [9:0]                 band_chroma_original;
  logic [1:0][3:0]            edge_luma_count;
  logic [1:0][9:0]            edge_luma_centre;
  logic [1:0][9:0]            edge_luma_original;
  logic [1:0][3:0][1:0][9:0]  edge_luma_neighbour;
  logic [3:0]                 edge_chroma_count;
  logic                       edge_chroma_component;
  logic [9:0]                 edge_chroma_centre;
  logic [9:0]                 edge_chroma_original;
  logic [3:0][1:0][9:0]       edge_chroma_neighbour;

  // Update events
  logic [1:0]                 luma_band_valid;
  logic [1:0][4:0]            luma_band_index;
  logic [1:0][10:0]           luma_band_error;
  logic [1:0][3:0]            luma_edge_valid;
  logic [1:0][3:0][1:0]       luma_edge_category;
  logic [1:0][10:0]           luma_edge_error;
  logic                       chroma_band_valid;
  logic                       chroma_band_component;
  logic [4:0]                 chroma_band_index;
  logic [10:0]                chroma_band_error;
  logic [3:0]                 chroma_edge_valid;
  logic                       chroma_edge_component;
  logic [3:0][1:0]            chroma_edge_category;
  logic [10:0]                chroma_edge_error;

  // CCSAO broadcast
  logic                       ccsao_valid;
  logic                       ccsao_component;
  logic [9:0]                 ccsao_chroma;
  logic [10:0]                ccsao_error;
  logic [9:0]                 ccsao_luma;
  logic [3:0][1:0][9:0]       ccsao_neighbour;

  // Coarse clock gates
  logic                       gate_classifier;
  logic                       gate_edge_stats;
  logic                       gate_band_luma;
  logic                       gate_band_chroma;
  logic                       gate_datapath;
  logic [N-1:0]               gate_lane;
  logic                       classifier_clk;
  logic                       edge_stats_clk;
  logic                       band_luma_clk;
  logic                       band_chroma_clk;
  logic                       decision_clk;

  // Stream activity for the coarse gates
  logic                       column_active;
  logic                       luma0_busy;
  logic                       luma1_busy;
  logic                       chroma_busy;
  logic                       classifier_active;
  logic                       edge_stats_active;
  logic                       band_luma_active;
  logic                       band_chroma_active;

  // Statistics access
  logic                       luma_access_valid;
  logic [4:0]                 luma_access_address;
  logic                       luma_access_clear;
  logic [23:0]                luma0_read_sum;
  logic [13:0]                luma0_read_count;
  logic [23:0]                luma1_read_sum;
  logic [13:0]                luma1_read_count;
  logic                       chroma_access_valid;
  logic [5:0]                 chroma_access_address;
  logic                       chroma_access_clear;
  logic [22:0]                chroma_read_sum;
  logic [12:0]                chroma_read_count;
  logic                       edge_read_valid;
  logic [5:0]                 edge_read_index;
  logic                       edge_clear;
  logic [24:0]                edge_read_sum;
  logic [14:0]                edge_read_count;

  // Lanes
  logic                       lane_access_valid;
  logic [6:0]                 lane_access_address;
  logic                       lane_access_clear;
  logic                       lane_access_cost;
  logic                       lane_access_offset;
  logic [N-1:0]               lane_offset_cb;
  logic [N-1:0]               lane_offset_cr;
  logic [N-1:0][47:0]         lane_cost_cb;
  logic [N-1:0][47:0]         lane_cost_cr;
  logic [N-1:0]               lane_offset_valid;
  logic [N-1:0][4:0]          lane_offset;

  // Record
  logic                       record_free;
  logic                       record_presented;
  logic                       record_start;
  logic                       record_commit;
  logic                       sao_offset_valid;
  logic [3:0]                 sao_offset_slot;
  logic [5:0]                 sao_offset;
  logic                       ccsao_offset_valid;
  logic [4:0]                 ccsao_offset;
  logic [1:0]                 luma_type;
  logic [1:0]                 luma_direction;
  logic [4:0]                 luma_position;
  logic [47:0]                luma_cost;
  logic [1:0]                 chroma_type;
  logic [1:0]                 chroma_direction;
  logic [4:0]                 cb_position;
  logic [4:0]                 cr_position;
  logic [47:0]                chroma_cost;
  logic                       cb_ccsao_on;
  logic [2:0]                 cb_ccsao_candidate;
  logic [47:0]                cb_ccsao_cost;
  logic                       cr_ccsao_on;
  logic [2:0]                 cr_ccsao_candidate;
  logic [47:0]                cr_ccsao_cost;

  assign scan_out = 8'd0;

  // Reset
  sao_reset #(.COPIES(RESET_COPIES)) u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .reset_request     (reset_request),
    .reset_early       (reset_early),
    .reset             (reset),
    .reset_clear_start (reset_clear_start)
  );

  // Ingest
  sao_ingest #(.CCSAO_CANDIDATES(N)) u_ingest (
    .clk                       (clk),
    .reset                     (reset[RESET_INGEST]),
    .rst_n                     (rst_n),
    .s_axis_tdata              (s_axis_tdata),
    .s_axis_tuser              (s_axis_tuser),
    .s_axis_tlast              (s_axis_tlast),
    .s_axis_tvalid             (s_axis_tvalid),
    .s_axis_tready             (s_axis_tready),
    .decision_done             (decision_done),
    .ctu_start                 (ctu_start),
    .ctu_end                   (ctu_end),
    .ctu_busy                  (ctu_busy),
    .active_width              (active_width),
    .active_height             (active_height),
    .active_enable             (active_enable),
    .active_lambda             (active_lambda),
    .active_candidate          (active_candidate),
    .ctu_sequence              (ctu_sequence),
    .ctu_flags                 (ctu_flags),
    .band_luma_valid           (band_luma_valid),
    .band_luma_reconstructed   (band_luma_reconstructed),
    .band_luma_original        (band_luma_original),
    .band_chroma_valid         (band_chroma_valid),
    .band_chroma_component     (band_chroma_component),
    .band_chroma_reconstructed (band_chroma_reconstructed),
    .band_chroma_original      (band_chroma_original),
    .edge_luma_count           (edge_luma_count),
    .edge_luma_centre          (edge_luma_centre),
    .edge_luma_original        (edge_luma_original),
    .edge_luma_neighbour       (edge_luma_neighbour),
    .edge_chroma_count         (edge_chroma_count),
    .edge_chroma_component     (edge_chroma_component),
    .edge_chroma_centre        (edge_chroma_centre),
    .edge_chroma_original      (edge_chroma_original),
    .edge_chroma_neighbour     (edge_chroma_neighbour),
    .ccsao_valid               (ccsao_valid),
    .ccsao_component           (ccsao_component),
    .ccsao_chroma              (ccsao_chroma),
    .ccsao_error               (ccsao_error),
    .ccsao_luma                (ccsao_luma),
    .ccsao_neighbour           (ccsao_neighbour),
    .column_active             (column_active)
  );

  // Stream activity
  // Each term is set in the cycle before the unit's next edge that moves or clears a beat.
  assign classifier_active = column_active | band_luma_valid | band_chroma_valid
                           | (|edge_luma_count) | (|edge_chroma_count);
  assign edge_stats_active = (|edge_luma_count) | (|edge_chroma_count)
                           | (|luma_edge_valid) | (|chroma_edge_valid);
  assign band_luma_active = band_luma_valid | (|luma_band_valid) | luma0_busy | luma1_busy;
  assign band_chroma_active = band_chroma_valid | chroma_band_valid | chroma_busy;

  // SAO classifier
  sao_clock_gate u_cg_classifier (
    .clk         (clk),
    .enable      (gate_classifier),
    .test_enable (scan_en),
    .gated_clk   (classifier_clk)
  );

  sao_classifier u_classifier (
    .clk                       (classifier_clk),
    .reset                     (reset[RESET_CLASSIFIER]),
    .band_luma_valid           (band_luma_valid),
    .band_luma_reconstructed   (band_luma_reconstructed),
    .band_luma_original        (band_luma_original),
    .band_chroma_valid         (band_chroma_valid),
    .band_chroma_component     (band_chroma_component),
    .band_chroma_reconstructed (band_chroma_reconstructed),
    .band_chroma_original      (band_chroma_original),
    .edge_luma_count           (edge_luma_count),
    .edge_luma_centre          (edge_luma_centre),
    .edge_luma_original        (edge_luma_original),
    .edge_luma_neighbour       (edge_luma_neighbour),
    .edge_chroma_count         (edge_chroma_count),
    .edge_chroma_component     (edge_chroma_component),
    .edge_chroma_centre        (edge_chroma_centre),
    .edge_chroma_original      (edge_chroma_original),
    .edge_chroma_neighbour     (edge_chroma_neighbour),
    .luma_band_valid           (luma_band_valid),
    .luma_band_index           (luma_band_index),
    .luma_band_error           (luma_band_error),
    .luma_edge_valid           (luma_edge_valid),
    .luma_edge_category        (luma_edge_category),
    .luma_edge_error           (luma_edge_error),
    .chroma_band_valid         (chroma_band_valid),
    .chroma_band_component     (chroma_band_component),
    .chroma_band_index         (chroma_band_index),
    .chroma_band_error         (chroma_band_error),
    .chroma_edge_valid         (chroma_edge_valid),
    .chroma_edge_component     (chroma_edge_component),
    .chroma_edge_category      (chroma_edge_category),
    .chroma_edge_error         (chroma_edge_error)
  );

  // Edge statistics
  sao_clock_gate u_cg_edge_stats (
    .clk         (clk),
    .enable      (gate_edge_stats),
    .test_enable (scan_en),
    .gated_clk   (edge_stats_clk)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  sao_edge_stats u_edge_stats (
    .clk                   (edge_stats_clk),
    .reset                 (reset[RESET_EDGE_STATS]),
    .luma_edge_valid       (luma_edge_valid),
    .luma_edge_category    (luma_edge_category),
    .luma_edge_error       (luma_edge_error),
    .chroma_edge_valid     (chroma_edge_valid),
    .chroma_edge_component (chroma_edge_component),
    .chroma_edge_category  (chroma_edge_category),
    .chroma_edge_error     (chroma_edge_error),
    .clear                 (edge_clear),
    .read_valid_in         (edge_read_valid),
    .read_index            (edge_read_index),
    .read_valid_out        (),
    .read_sum              (edge_read_sum),
    .read_count            (edge_read_count)
  );

  // Band banks
  // The decision times its reads itself, so the banks' read_valid is left open.
  sao_clock_gate u_cg_band_luma (
    .clk         (clk),
    .enable      (gate_band_luma),
    .test_enable (scan_en),
    .gated_clk   (band_luma_clk)
  );

  sao_bin_bank #(
    .DEPTH         (32),
    .ADDRESS_WIDTH (5),
    .SUM_WIDTH     (24),
    .COUNT_WIDTH   (14)
  ) u_band_luma0 (
    .clk            (band_luma_clk),
    .reset          (reset[RESET_BAND_LUMA0]),
    .update_valid   (luma_band_valid[0]),
    .update_address (luma_band_index[0]),
    .update_error   (luma_band_error[0]),
    .access_valid   (luma_access_valid),
    .access_address (luma_access_address),
    .access_clear   (luma_access_clear),
    .read_valid     (),
    .read_sum       (luma0_read_sum),
    .read_count     (luma0_read_count),
    .busy           (luma0_busy)
  );

  sao_bin_bank #(
    .DEPTH         (32),
    .ADDRESS_WIDTH (5),
    .SUM_WIDTH     (24),
    .COUNT_WIDTH   (14)
  ) u_band_luma1 (
    .clk            (band_luma_clk),
    .reset          (reset[RESET_BAND_LUMA1]),
    .update_valid   (luma_band_valid[1]),
    .update_address (luma_band_index[1]),
    .update_error   (luma_band_error[1]),
    .access_valid   (luma_access_valid),
    .access_address (luma_access_address),
    .access_clear   (luma_access_clear),
    .read_valid     (),
    .read_sum       (luma1_read_sum),
    .read_count     (luma1_read_count),
    .busy           (luma1_busy)
  );

  sao_clock_gate u_cg_band_chroma (
    .clk         (clk),
    .enable      (gate_band_chroma),
    .test_enable (scan_en),
    .gated_clk   (band_chroma_clk)
  );

  sao_bin_bank #(
    .DEPTH         (64),
    .ADDRESS_WIDTH (6),
    .SUM_WIDTH     (23),
    .COUNT_WIDTH   (13)
  ) u_band_chroma (
    .clk            (band_chroma_clk),
    .reset          (reset[RESET_BAND_CHROMA]),
    .update_valid   (chroma_band_valid),
    .update_address ({chroma_band_component, chroma_band_index}),
    .update_error   (chroma_band_error),
    .access_valid   (chroma_access_valid),
    .access_address (chroma_access_address),
    .access_clear   (chroma_access_clear),
    .read_valid     (),
    .read_sum       (chroma_read_sum),
    .read_count     (chroma_read_count),
    .busy           (chroma_busy)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // CCSAO lanes
  for (genvar lane = 0; lane < N; lane++) begin : g_lane
    ccsao_lane #(.CANDIDATES(N)) u_lane (
      .clk              (clk),
      .reset            (reset[RESET_LANE + lane]),
      .test_enable      (scan_en),
      .gate_enable      (gate_lane[lane]),
      .candidate_enable (active_enable[2 + lane]),
      .settings         (active_candidate[lane]),
      .lambda           (active_lambda),
      .ccsao_valid      (ccsao_valid),
      .ccsao_component  (ccsao_component),
      .ccsao_chroma     (ccsao_chroma),
      .ccsao_error      (ccsao_error),
      .ccsao_luma       (ccsao_luma),
      .ccsao_neighbour  (ccsao_neighbour),
      .access_valid     (lane_access_valid),
      .access_address   (lane_access_address),
      .access_clear     (lane_access_clear),
      .access_cost      (lane_access_cost),
      .access_offset    (lane_access_offset),
      .offset_cb        (lane_offset_cb[lane]),
      .offset_cr        (lane_offset_cr[lane]),
      .cost_cb          (lane_cost_cb[lane]),
      .cost_cr          (lane_cost_cr[lane]),
      .offset_valid     (lane_offset_valid[lane]),
      .offset           (lane_offset[lane])
    );
  end

  // Decision
  sao_clock_gate u_cg_decision (
    .clk         (clk),
    .enable      (gate_datapath),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  sao_decision #(.CANDIDATES(N)) u_decision (
    .clk                   (clk),
    .datapath_clk          (decision_clk),
    .reset                 (reset[RESET_DECISION]),
    .reset_early           (reset_early),
    .reset_clear_start     (reset_clear_start),
    .ctu_busy              (ctu_busy),
    .ctu_end               (ctu_end),
    .luma_enable           (active_enable[0]),
    .chroma_enable         (active_enable[1]),
    .candidate_enable      (active_enable[2 +: N]),
    .active_lambda         (active_lambda),
    .decision_done         (decision_done),
    .classifier_active     (classifier_active),
    .edge_stats_active     (edge_stats_active),
    .band_luma_active      (band_luma_active),
    .band_chroma_active    (band_chroma_active),
    .gate_classifier       (gate_classifier),
    .gate_edge_stats       (gate_edge_stats),
    .gate_band_luma        (gate_band_luma),
    .gate_band_chroma      (gate_band_chroma),
    .gate_datapath         (gate_datapath),
    .gate_lane             (gate_lane),
    .luma_access_valid     (luma_access_valid),
    .luma_access_address   (luma_access_address),
    .luma_access_clear     (luma_access_clear),
    .luma0_read_sum        (luma0_read_sum),
    .luma0_read_count      (luma0_read_count),
    .luma1_read_sum        (luma1_read_sum),
    .luma1_read_count      (luma1_read_count),
    .chroma_access_valid   (chroma_access_valid),
    .chroma_access_address (chroma_access_address),
    .chroma_access_clear   (chroma_access_clear),
    .chroma_read_sum       (chroma_read_sum),
    .chroma_read_count     (chroma_read_count),
    .edge_read_valid       (edge_read_valid),
    .edge_read_index       (edge_read_index),
    .edge_clear            (edge_clear),
    .edge_read_sum         (edge_read_sum),
    .edge_read_count       (edge_read_count),
    .lane_access_valid     (lane_access_valid),
    .lane_access_address   (lane_access_address),
    .lane_access_clear     (lane_access_clear),
    .lane_access_cost      (lane_access_cost),
    .lane_access_offset    (lane_access_offset),
    .lane_offset_cb        (lane_offset_cb),
    .lane_offset_cr        (lane_offset_cr),
    .lane_cost_cb          (lane_cost_cb),
    .lane_cost_cr          (lane_cost_cr),
    .lane_offset_valid     (lane_offset_valid),
    .lane_offset           (lane_offset),
    .record_free           (record_free),
    .record_presented      (record_presented),
    .record_start          (record_start),
    .record_commit         (record_commit),
    .sao_offset_valid      (sao_offset_valid),
    .sao_offset_slot       (sao_offset_slot),
    .sao_offset            (sao_offset),
    .ccsao_offset_valid    (ccsao_offset_valid),
    .ccsao_offset          (ccsao_offset),
    .luma_type             (luma_type),
    .luma_direction        (luma_direction),
    .luma_position         (luma_position),
    .luma_cost             (luma_cost),
    .chroma_type           (chroma_type),
    .chroma_direction      (chroma_direction),
    .cb_position           (cb_position),
    .cr_position           (cr_position),
    .chroma_cost           (chroma_cost),
    .cb_ccsao_on           (cb_ccsao_on),
    .cb_ccsao_candidate    (cb_ccsao_candidate),
    .cb_ccsao_cost         (cb_ccsao_cost),
    .cr_ccsao_on           (cr_ccsao_on),
    .cr_ccsao_candidate    (cr_ccsao_candidate),
    .cr_ccsao_cost         (cr_ccsao_cost)
  );

  // Record
  sao_record u_record (
    .clk                (clk),
    .reset              (reset[RESET_RECORD]),
    .reset_request      (reset_request),
    .ctu_sequence       (ctu_sequence),
    .ctu_flags          (ctu_flags),
    .active_width       (active_width),
    .active_height      (active_height),
    .active_enable      (active_enable),
    .active_lambda      (active_lambda),
    .record_start       (record_start),
    .sao_offset_valid   (sao_offset_valid),
    .sao_offset_slot    (sao_offset_slot),
    .sao_offset         (sao_offset),
    .ccsao_offset_valid (ccsao_offset_valid),
    .ccsao_offset       (ccsao_offset),
    .record_commit      (record_commit),
    .luma_type          (luma_type),
    .luma_direction     (luma_direction),
    .luma_position      (luma_position),
    .luma_cost          (luma_cost),
    .chroma_type        (chroma_type),
    .chroma_direction   (chroma_direction),
    .cb_position        (cb_position),
    .cr_position        (cr_position),
    .chroma_cost        (chroma_cost),
    .cb_ccsao_on        (cb_ccsao_on),
    .cb_ccsao_candidate (cb_ccsao_candidate),
    .cb_ccsao_cost      (cb_ccsao_cost),
    .cr_ccsao_on        (cr_ccsao_on),
    .cr_ccsao_candidate (cr_ccsao_candidate),
    .cr_ccsao_cost      (cr_ccsao_cost),
    .record_free        (record_free),
    .record_presented   (record_presented),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready)
  );

endmodule
