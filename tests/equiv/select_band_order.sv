// In the design, whenever the chroma choice reads the chroma band sum, a Cr band window result came
// after the last luma one before the sum was taken. The selection runs on the datapath clock, so the
// monitor moves only at its edges.
module select_band_order (
  input logic clk
);

  logic       datapath_edge;
  logic       window_valid;
  logic [1:0] window_group;
  logic [2:0] finish_stage;
  logic [7:0] active_enable;
  logic       luma_since_cr;
  logic       luma_summed;

  gold u_gold (.clk, .probe_datapath_gate(datapath_edge), .probe_window_valid(window_valid),
               .probe_window_group(window_group), .probe_finish_stage(finish_stage),
               .probe_active_enable(active_enable));

  always @(posedge clk) begin
    if (datapath_edge) begin
      if (window_valid && window_group == 2'd0)
        luma_since_cr <= 1'b1;
      else if (window_valid && window_group[1])
        luma_since_cr <= 1'b0;
      if (finish_stage[0])
        luma_summed <= luma_since_cr;
    end
  end

  always @* assert (!(datapath_edge && finish_stage[1] && active_enable[1]) || !luma_summed);

endmodule
