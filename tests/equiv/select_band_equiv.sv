// The SAO selection and its mutant side by side. The mutant also loads cr_band_cost from the luma
// band window, so the two differ from a luma window result up to the next Cr one. The proof assumes
// that chroma never reads a band sum taken in that span, which select-band-order states for the design.
module select_band_equiv (
  input logic        clk,
  input logic        reset,
  input logic [15:0] lambda,
  input logic        luma_enable,
  input logic        chroma_enable,
  input logic        result_valid,
  input logic [7:0]  result_tag,
  input logic [47:0] result_cost,
  input logic        finish
);

  logic [1:0]  gold_luma_type;
  logic [1:0]  gate_luma_type;
  logic [1:0]  gold_luma_direction;
  logic [1:0]  gate_luma_direction;
  logic [4:0]  gold_luma_position;
  logic [4:0]  gate_luma_position;
  logic [47:0] gold_luma_cost;
  logic [47:0] gate_luma_cost;
  logic [1:0]  gold_chroma_type;
  logic [1:0]  gate_chroma_type;
  logic [1:0]  gold_chroma_direction;
  logic [1:0]  gate_chroma_direction;
  logic [4:0]  gold_cb_position;
  logic [4:0]  gate_cb_position;
  logic [4:0]  gold_cr_position;
  logic [4:0]  gate_cr_position;
  logic [47:0] gold_chroma_cost;
  logic [47:0] gate_chroma_cost;

  logic        window_valid;
  logic [1:0]  window_group;
  logic [2:0]  finish_stage;
  logic        luma_since_cr;
  logic        luma_summed;

  gold u_gold (.clk, .reset, .lambda, .luma_enable, .chroma_enable, .result_valid, .result_tag, .result_cost, .finish,
               .luma_type(gold_luma_type), .luma_direction(gold_luma_direction), .luma_position(gold_luma_position),
               .luma_cost(gold_luma_cost), .chroma_type(gold_chroma_type), .chroma_direction(gold_chroma_direction),
               .cb_position(gold_cb_position), .cr_position(gold_cr_position), .chroma_cost(gold_chroma_cost),
               .probe_window_valid(window_valid), .probe_window_group(window_group),
               .probe_finish_stage(finish_stage));
  gate u_gate (.clk, .reset, .lambda, .luma_enable, .chroma_enable, .result_valid, .result_tag, .result_cost, .finish,
               .luma_type(gate_luma_type), .luma_direction(gate_luma_direction), .luma_position(gate_luma_position),
               .luma_cost(gate_luma_cost), .chroma_type(gate_chroma_type), .chroma_direction(gate_chroma_direction),
               .cb_position(gate_cb_position), .cr_position(gate_cr_position), .chroma_cost(gate_chroma_cost));

  // Luma window result since the last Cr one, and whether the chroma band sum took it
  always @(posedge clk) begin
    if (window_valid && window_group == 2'd0)
      luma_since_cr <= 1'b1;
    else if (window_valid && window_group[1])
      luma_since_cr <= 1'b0;
    if (finish_stage[0])
      luma_summed <= luma_since_cr;
  end

`ifndef UNGUARDED
  always @* if (finish_stage[1] && chroma_enable) assume (!luma_summed);
`endif

  always @* assert ({gold_luma_type, gold_luma_direction, gold_luma_position, gold_luma_cost, gold_chroma_type,
                     gold_chroma_direction, gold_cb_position, gold_cr_position, gold_chroma_cost}
                    == {gate_luma_type, gate_luma_direction, gate_luma_position, gate_luma_cost, gate_chroma_type,
                        gate_chroma_direction, gate_cb_position, gate_cr_position, gate_chroma_cost});

endmodule
