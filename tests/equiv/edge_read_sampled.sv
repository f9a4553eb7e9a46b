// Whenever the decision takes edge_read_sum into the evaluator, the edge statistics hold a read
// result: read_valid_out is high
module edge_read_sampled (
  input logic clk
);

  localparam logic [1:0] SOURCE_EDGE = 2'd2;

  // request_valid[4:1] and request_source[1:4], stage 4 in the low bits
  logic [3:0] request_valid;
  logic [7:0] request_source;
  logic       read_valid_out;

  gold u_gold (.clk, .probe_request_valid(request_valid), .probe_request_source(request_source),
               .probe_read_valid_out(read_valid_out));

`ifdef ANY_SOURCE
  always @* assert (!request_valid[3] || read_valid_out);
`else
  always @* assert (!(request_valid[3] && request_source[1:0] == SOURCE_EDGE) || read_valid_out);
`endif

endmodule
