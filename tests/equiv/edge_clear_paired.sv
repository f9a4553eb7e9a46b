// The edge statistics' clear of the design beside the clear that the mutant would issue, which comes
// in the reset state instead of the first step of the post-reset clear. A clear zeroes every class,
// so after a clear of the mutant that the design has not yet made, the two differ only until the
// design's own clear. In that span the edge statistics must see no event and no read, and the design
// must never clear alone outside it.
module edge_clear_paired (
  input logic clk
);

  localparam logic [3:0] STATE_RESET = 4'd0;
  localparam logic [3:0] STATE_IDLE = 4'd2;
  localparam logic [3:0] STATE_PASS2 = 4'd7;

  logic [3:0]      state;
  logic [7:0]      step;
  logic [10:0]     reset;
  logic            edge_clear;
  logic            gate_edge_stats;
  logic [1:0][3:0] luma_edge_valid;
  logic [3:0]      chroma_edge_valid;
  logic            edge_read_valid;
  logic            reading;
  logic            mutant_clear;
  logic            diverged;

  gold u_gold (
    .clk,
    .probe_state(state), .probe_step(step), .probe_reset(reset), .probe_edge_clear(edge_clear),
    .probe_gate_edge_stats(gate_edge_stats), .probe_luma_edge_valid(luma_edge_valid),
    .probe_chroma_edge_valid(chroma_edge_valid), .probe_edge_read_valid(edge_read_valid),
    .probe_reading(reading));

  // Clear of the mutant, registered as in the decision
  always @(posedge clk) begin
    if (reset[6])
      mutant_clear <= 1'b0;
`ifdef IDLE_CLEAR
    else
      mutant_clear <= ((state == STATE_RESET || state == STATE_IDLE) && step == 8'd0)
                   || (state == STATE_PASS2 && step == 8'd112);
`else
    else
      mutant_clear <= (state == STATE_RESET && step == 8'd0) || (state == STATE_PASS2 && step == 8'd112);
`endif
  end

  // A clear acts at every edge of the unit's clock, reset or not
  always @(posedge clk) begin
    if (gate_edge_stats) begin
      if (mutant_clear && !edge_clear)
        diverged <= 1'b1;
      else if (edge_clear)
        diverged <= 1'b0;
    end
  end

  always @* begin
    assert (!diverged || (!(|luma_edge_valid) && !(|chroma_edge_valid) && !edge_read_valid && !reading));
    assert (!(gate_edge_stats && edge_clear && !mutant_clear) || diverged);
  end

endmodule
