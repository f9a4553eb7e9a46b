// The edge statistics' gate of the design beside the gate that the mutant would load, which leaves
// out luma_edge_valid[1][0] from the stream activity. Where only the design's gate is open, the
// edge statistics must see no event, read request or clear, so that edge only makes the write still
// pending from lane 1 and finishes a read in flight. The mutant does both at the next edge on which
// its gate opens, from the same class registers and selects. read_valid_out also moves one edge
// later there, and the top leaves it open.
module edge_gate_quiet (
  input logic clk
);

  logic                 clear_next;
  logic                 active_next;
  logic                 reset_early;
  logic [10:0]          reset;
  logic [7:0]           active_enable;
  logic [1:0][3:0]      edge_luma_count;
  logic [3:0]           edge_chroma_count;
  logic [1:0][3:0]      luma_edge_valid;
  logic [3:0]           chroma_edge_valid;
  logic                 edge_read_valid;
  logic                 edge_clear;
  logic                 gate_edge_stats;
  logic                 mutant_activity;
  logic                 mutant_gate;
  logic                 quiet;

  gold u_gold (
    .clk,
    .probe_clear_next(clear_next), .probe_active_next(active_next), .probe_reset_early(reset_early),
    .probe_reset(reset), .probe_active_enable(active_enable), .probe_edge_luma_count(edge_luma_count),
    .probe_edge_chroma_count(edge_chroma_count), .probe_luma_edge_valid(luma_edge_valid),
    .probe_chroma_edge_valid(chroma_edge_valid), .probe_edge_read_valid(edge_read_valid),
    .probe_edge_clear(edge_clear), .probe_gate_edge_stats(gate_edge_stats));

  // Gate of the mutant, registered as in the decision
`ifdef WITHOUT_COUNTS
  assign mutant_activity = (|(luma_edge_valid & 8'hef)) | (|chroma_edge_valid);
`else
  assign mutant_activity = (|edge_luma_count) | (|edge_chroma_count) | (|(luma_edge_valid & 8'hef))
                         | (|chroma_edge_valid);
`endif

  always @(posedge clk) begin
    if (reset[6] || reset_early)
      mutant_gate <= 1'b1;
    else
      mutant_gate <= clear_next | ((active_enable[0] | active_enable[1]) & (active_next | mutant_activity));
  end

  assign quiet = !(|luma_edge_valid) && !(|chroma_edge_valid) && !edge_read_valid && !edge_clear && !reset[2];

  always @* assert (!(gate_edge_stats && !mutant_gate) || quiet);

endmodule
