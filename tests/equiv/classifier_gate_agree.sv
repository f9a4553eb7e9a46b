// The design with a second classifier behind the mutant's clock gate. Wherever a unit can take the
// classifier's events (its own clock gate is open, or luma or chroma is on and the events steer the
// gates), both classifiers give the same valid bits, and the same data for every valid bit.
module classifier_gate_agree (
  input logic clk
);

  logic [1:0]           luma_band_valid;
  logic [1:0][4:0]      luma_band_index;
  logic [1:0][10:0]     luma_band_error;
  logic [1:0][3:0]      luma_edge_valid;
  logic [1:0][3:0][1:0] luma_edge_category;
  logic [1:0][10:0]     luma_edge_error;
  logic                 chroma_band_valid;
  logic                 chroma_band_component;
  logic [4:0]           chroma_band_index;
  logic [10:0]          chroma_band_error;
  logic [3:0]           chroma_edge_valid;
  logic                 chroma_edge_component;
  logic [3:0][1:0]      chroma_edge_category;
  logic [10:0]          chroma_edge_error;

  logic [1:0]           twin_luma_band_valid;
  logic [1:0][4:0]      twin_luma_band_index;
  logic [1:0][10:0]     twin_luma_band_error;
  logic [1:0][3:0]      twin_luma_edge_valid;
  logic [1:0][3:0][1:0] twin_luma_edge_category;
  logic [1:0][10:0]     twin_luma_edge_error;
  logic                 twin_chroma_band_valid;
  logic                 twin_chroma_band_component;
  logic [4:0]           twin_chroma_band_index;
  logic [10:0]          twin_chroma_band_error;
  logic [3:0]           twin_chroma_edge_valid;
  logic                 twin_chroma_edge_component;
  logic [3:0][1:0]      twin_chroma_edge_category;
  logic [10:0]          twin_chroma_edge_error;

  logic                 gate_edge_stats;
  logic                 gate_band_luma;
  logic                 gate_band_chroma;
  logic [7:0]           active_enable;
  logic                 observed;
  logic                 agree;

  gold u_gold (
    .clk,
    .probe_luma_band_valid(luma_band_valid), .probe_luma_band_index(luma_band_index),
    .probe_luma_band_error(luma_band_error), .probe_luma_edge_valid(luma_edge_valid),
    .probe_luma_edge_category(luma_edge_category), .probe_luma_edge_error(luma_edge_error),
    .probe_chroma_band_valid(chroma_band_valid), .probe_chroma_band_component(chroma_band_component),
    .probe_chroma_band_index(chroma_band_index), .probe_chroma_band_error(chroma_band_error),
    .probe_chroma_edge_valid(chroma_edge_valid), .probe_chroma_edge_component(chroma_edge_component),
    .probe_chroma_edge_category(chroma_edge_category), .probe_chroma_edge_error(chroma_edge_error),
    .probe_twin_luma_band_valid(twin_luma_band_valid), .probe_twin_luma_band_index(twin_luma_band_index),
    .probe_twin_luma_band_error(twin_luma_band_error), .probe_twin_luma_edge_valid(twin_luma_edge_valid),
    .probe_twin_luma_edge_category(twin_luma_edge_category), .probe_twin_luma_edge_error(twin_luma_edge_error),
    .probe_twin_chroma_band_valid(twin_chroma_band_valid),
    .probe_twin_chroma_band_component(twin_chroma_band_component),
    .probe_twin_chroma_band_index(twin_chroma_band_index), .probe_twin_chroma_band_error(twin_chroma_band_error),
    .probe_twin_chroma_edge_valid(twin_chroma_edge_valid),
    .probe_twin_chroma_edge_component(twin_chroma_edge_component),
    .probe_twin_chroma_edge_category(twin_chroma_edge_category),
    .probe_twin_chroma_edge_error(twin_chroma_edge_error),
    .probe_gate_edge_stats(gate_edge_stats), .probe_gate_band_luma(gate_band_luma),
    .probe_gate_band_chroma(gate_band_chroma), .probe_active_enable(active_enable)
  );

  always @* begin
    agree = luma_band_valid == twin_luma_band_valid && luma_edge_valid == twin_luma_edge_valid
         && chroma_band_valid == twin_chroma_band_valid && chroma_edge_valid == twin_chroma_edge_valid;
    for (int lane = 0; lane < 2; lane++) begin
      if (luma_band_valid[lane])
        agree = agree && luma_band_index[lane] == twin_luma_band_index[lane]
                      && luma_band_error[lane] == twin_luma_band_error[lane];
      if (|luma_edge_valid[lane])
        agree = agree && luma_edge_error[lane] == twin_luma_edge_error[lane];
      for (int direction = 0; direction < 4; direction++)
        if (luma_edge_valid[lane][direction])
          agree = agree && luma_edge_category[lane][direction] == twin_luma_edge_category[lane][direction];
    end
    if (chroma_band_valid)
      agree = agree && chroma_band_component == twin_chroma_band_component
                    && chroma_band_index == twin_chroma_band_index && chroma_band_error == twin_chroma_band_error;
    if (|chroma_edge_valid)
      agree = agree && chroma_edge_component == twin_chroma_edge_component
                    && chroma_edge_error == twin_chroma_edge_error;
    for (int direction = 0; direction < 4; direction++)
      if (chroma_edge_valid[direction])
        agree = agree && chroma_edge_category[direction] == twin_chroma_edge_category[direction];
  end

`ifdef ALWAYS
  assign observed = 1'b1;
`else
  assign observed = gate_edge_stats | gate_band_luma | gate_band_chroma | active_enable[0] | active_enable[1];
`endif

  always @* assert (!observed || agree);

endmodule
