// Scan shift of the sao_top netlist: random bits into every chain, scan_in and scan_out traced per cycle
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 10.0;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               s_axis_tready;
  wire  [63:0]       m_axis_tdata;
  wire               m_axis_tlast;
  wire               m_axis_tvalid;

  sao_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (64'd0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // One xorshift generator per chain, each from its own seed
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin : shift
    int    cycles;
    int    trace;
    string trace_path;

    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_path)) begin
      $display("SHIFT ERROR +cycles and +trace are required");
      $finish;
    end
    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      $display("SHIFT ERROR cannot write %s", trace_path);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h2545_f491 * (chain + 1) ^ 32'h9e37_79b9;

    // Each line holds the cycle, scan_out as sampled before this cycle's scan_in changes, and the
    // new scan_in. Both change and are sampled at the falling edge, away from the capturing edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [CHAINS-1:0] sampled;
      @(negedge clk);
      sampled = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = xorshift(state[chain]);
        scan_in[chain] = state[chain][31];
      end
      $fdisplay(trace, "%0d %b %b", cycle, sampled, scan_in);
    end
    $fclose(trace);
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
