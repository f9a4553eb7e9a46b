// The edge statistics and their mutant side by side. The read result may differ only while
// read_valid_out is low, and edge-read-sampled shows that the decision never samples it then.
module edge_read_equiv (
  input logic                    clk,
  input logic                    reset,
  input logic [1:0][3:0]         luma_edge_valid,
  input logic [1:0][3:0][1:0]    luma_edge_category,
  input logic [1:0][10:0]        luma_edge_error,
  input logic [3:0]              chroma_edge_valid,
  input logic                    chroma_edge_component,
  input logic [3:0][1:0]         chroma_edge_category,
  input logic [10:0]             chroma_edge_error,
  input logic                    clear,
  input logic                    read_valid_in,
  input logic [5:0]              read_index
);

  logic               gold_valid;
  logic               gate_valid;
  logic signed [24:0] gold_sum;
  logic signed [24:0] gate_sum;
  logic [14:0]        gold_count;
  logic [14:0]        gate_count;

  gold u_gold (.clk, .reset, .luma_edge_valid, .luma_edge_category, .luma_edge_error, .chroma_edge_valid,
               .chroma_edge_component, .chroma_edge_category, .chroma_edge_error, .clear, .read_valid_in,
               .read_index, .read_valid_out(gold_valid), .read_sum(gold_sum), .read_count(gold_count));
  gate u_gate (.clk, .reset, .luma_edge_valid, .luma_edge_category, .luma_edge_error, .chroma_edge_valid,
               .chroma_edge_component, .chroma_edge_category, .chroma_edge_error, .clear, .read_valid_in,
               .read_index, .read_valid_out(gate_valid), .read_sum(gate_sum), .read_count(gate_count));

`ifdef UNGUARDED
  always @* assert (gold_valid == gate_valid && gold_count == gate_count && gold_sum == gate_sum);
`else
  always @* assert (gold_valid == gate_valid && gold_count == gate_count && (!gold_valid || gold_sum == gate_sum));
`endif

endmodule
