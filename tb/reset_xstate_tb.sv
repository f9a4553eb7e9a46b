// Four-state reset of the sao_top netlist from an all-unknown start, then one small CTU
`timescale 1ns/1ps

module reset_xstate_tb;

  localparam real PERIOD_NS = 10.0;
  localparam int  RECORD_BEATS = 20;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] s_axis_tdata = 64'd0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  wire  [7:0]  scan_out;

  sao_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // The models have no delays, so the period only sets the time scale of the log.
  always #(PERIOD_NS / 2) clk = ~clk;

  // Control outputs, checked after every rising edge from the first one, at which rst_n is low.
  // cycle counts the rising edges so far.
  int  cycle = 0;
  int  reset_cycles;
  int  unknown_cycles [3];
  int  first_unknown [3];
  int  ready_cycle = -1;
  int  record_beats = 0;
  int  record_unknown_bits = 0;
  string names [3] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast"};

  always @(negedge clk) begin
    logic [2:0] values;
    cycle++;
    values = {m_axis_tlast, m_axis_tvalid, s_axis_tready};
    for (int index = 0; index < 3; index++) begin
      if (values[index] !== 1'b0 && values[index] !== 1'b1) begin
        if (unknown_cycles[index] == 0)
          first_unknown[index] = cycle;
        unknown_cycles[index]++;
      end
    end
    if (ready_cycle < 0 && cycle > reset_cycles && s_axis_tready === 1'b1)
      ready_cycle = cycle;
    // m_axis_tready is held high, so every valid beat moves at the next edge.
    if (m_axis_tvalid === 1'b1) begin
      for (int bit_index = 0; bit_index < 64; bit_index++)
        if (m_axis_tdata[bit_index] !== 1'b0 && m_axis_tdata[bit_index] !== 1'b1)
          record_unknown_bits++;
      record_beats++;
    end
  end

  // One beat, held until accepted; s_axis_tready is a register, so its value at the falling edge
  // is the one seen at the next rising edge.
  task automatic send(input logic [63:0] data, input logic user, input logic last, input int limit);
    bit accepted;
    int waited = 0;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do begin
      accepted = s_axis_tready === 1'b1;
      @(negedge clk);
      waited++;
    end while (!accepted && waited < limit);
    s_axis_tvalid = 1'b0;
    if (!accepted) begin
      $display("XSTATE ERROR beat not accepted within %0d cycles", limit);
      finish_run();
    end
  endtask

  task automatic configure(input logic [7:0] index, input logic [31:0] value, input int limit);
    send({index, 24'd0, value}, 1'b1, 1'b0, limit);
  endtask

  task automatic finish_run();
    for (int index = 0; index < 3; index++) begin
      if (unknown_cycles[index] == 0)
        $display("XSTATE KNOWN %s on all %0d cycles", names[index], cycle);
      else
        $display("XSTATE UNKNOWN %s on %0d cycles, first at cycle %0d", names[index], unknown_cycles[index],
                 first_unknown[index]);
    end
    // Edges from the first one with rst_n sampled high to the one that raised s_axis_tready
    $display("XSTATE READY %0d", ready_cycle < 0 ? -1 : ready_cycle - reset_cycles - 1);
    $display("XSTATE RECORD %0d beats, %0d unknown data bits", record_beats, record_unknown_bits);
    $display("XSTATE DONE %0d cycles", cycle);
    $finish;
  endtask

  initial begin : stimulus
    int idle_cycles;
    int record_timeout;
    logic [31:0] sample_state;

    if (!$value$plusargs("reset_cycles=%d", reset_cycles) || !$value$plusargs("idle_cycles=%d", idle_cycles)
        || !$value$plusargs("record_timeout=%d", record_timeout)) begin
      $display("XSTATE ERROR +reset_cycles, +idle_cycles and +record_timeout are required");
      $finish;
    end

    // rst_n is low for the first reset_cycles rising edges.
    repeat (reset_cycles)
      @(negedge clk);
    rst_n = 1'b1;

    // Idle, through the post-reset clear
    repeat (idle_cycles)
      @(negedge clk);

    // One 8x8 CTU with every unit enabled
    configure(8'h00, 32'h0000_0808, idle_cycles);
    configure(8'h01, 32'h0000_001f, 4);
    configure(8'h02, 32'h0000_0100, 4);
    configure(8'h10, 32'h0000_0013, 4);
    configure(8'h11, 32'h0000_08c1, 4);
    configure(8'h12, 32'h0000_003f, 4);
    sample_state = 32'h1357_9bdf;
    for (int beat = 0; beat < 32; beat++) begin
      sample_state = sample_state ^ (sample_state << 13);
      sample_state = sample_state ^ (sample_state >> 17);
      sample_state = sample_state ^ (sample_state << 5);
      send({4'd0, sample_state[29:20], sample_state[31:22], sample_state[19:10], sample_state[21:12],
            sample_state[9:0], sample_state[11:2]}, 1'b0, beat == 31, 4);
    end

    // Record, then a short idle
    for (int waited = 0; waited < record_timeout && record_beats < RECORD_BEATS; waited++)
      @(negedge clk);
    repeat (50)
      @(negedge clk);
    finish_run();
  end

endmodule
