// RTL bench for the scan outputs of sao_top. The RTL has no scan chains, so
// scan_out is 0 in every cycle, through reset and traffic, whatever scan_in
// does (interface specification, Ports). The chains are stitched in layout,
// where scan_out carries the last flop of each chain: this bench is for the
// RTL alone and the main bench runs on the netlists.
`timescale 1ns/1ps

module scan_tie_tb;

  localparam int CYCLES = 4000;
  localparam int RESET_CYCLES = 8;
  localparam int SECOND_RESET = 2500;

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
  logic        m_axis_tready = 1'b0;
  logic [7:0]  scan_in = 8'h00;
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
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int          cycle = 0;
  int          beats_in = 0;
  int          beats_out = 0;
  bit          failed = 1'b0;
  bit          moved = 1'b1;
  logic [31:0] random = 32'h2545f491;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (cycle %0d, %t)", reason, cycle, $realtime);
      $finish(0);
    end
  endtask

  initial begin : options
    logic [31:0] seed;
    if ($value$plusargs("seed=%d", seed))
      random = xorshift(seed ^ 32'h9e3779b9);
    if (random == 32'd0)
      random = 32'd1;
  end

  initial begin : clock_source
    real period_ns;
    int  period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps < 2)
      fail($sformatf("clock period %f ns is too short", period_ns));
    forever begin
      #((period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
      #((period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  // Inputs change at the falling edge. Reset is held for the first cycles and
  // again in the middle of the traffic; scan_in and the streams change at random.
  always @(negedge clk) begin : stimulus
    random = xorshift(random);
    rst_n = !(cycle < RESET_CYCLES || (cycle >= SECOND_RESET && cycle < SECOND_RESET + RESET_CYCLES));
    scan_in = random[7:0];
    m_axis_tready = random[8] | random[9];
    if (!s_axis_tvalid || moved) begin
      s_axis_tvalid = random[10] | random[11];
      s_axis_tuser = random[12:11] == 2'b11;
      s_axis_tlast = random[20:13] == 8'd0;
      s_axis_tdata = {random, xorshift(random ^ 32'h9e3779b9)};
    end
  end

  always @(posedge clk) begin : monitor
    cycle++;
    if (scan_out !== 8'd0)
      fail($sformatf("scan_out is %b, not 0, in the RTL", scan_out));
    moved = s_axis_tvalid && s_axis_tready;
    if (moved)
      beats_in++;
    if (m_axis_tvalid && m_axis_tready)
      beats_out++;
    if (cycle == CYCLES) begin
      if (beats_in == 0)
        fail("no input beat was accepted");
      $display("scan_out stayed 0 for %0d cycles, %0d beats in, %0d out", cycle, beats_in, beats_out);
      $display("BENCH PASS");
      $finish(0);
    end
  end

endmodule
