// The design with a second classifier behind the mutant's gate. Edge statistics and band banks read
// the events only at edges where their gates are open, and the stream activity enters the gates only
// together with luma_enable or chroma_enable, so the two classifiers must agree in those cycles. An
// event's data count only where its valid bit is set, as in both readers. A reader in reset drops
// the valid bits, and the data registers it may load then are loaded again with the next event
// before they are used.
module classifier_shadow (
  input logic clk
);

  logic                 observed;
  logic                 events_equal;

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

  logic [1:0]           shadow_luma_band_valid;
  logic [1:0][4:0]      shadow_luma_band_index;
  logic [1:0][10:0]     shadow_luma_band_error;
  logic [1:0][3:0]      shadow_luma_edge_valid;
  logic [1:0][3:0][1:0] shadow_luma_edge_category;
  logic [1:0][10:0]     shadow_luma_edge_error;
  logic                 shadow_chroma_band_valid;
  logic                 shadow_chroma_band_component;
  logic [4:0]           shadow_chroma_band_index;
  logic [10:0]          shadow_chroma_band_error;
  logic [3:0]           shadow_chroma_edge_valid;
  logic                 shadow_chroma_edge_component;
  logic [3:0][1:0]      shadow_chroma_edge_category;
  logic [10:0]          shadow_chroma_edge_error;

  logic                 gate_edge_stats;
  logic                 gate_band_luma;
  logic                 gate_band_chroma;
  logic [7:0]           active_enable;
  logic [10:0]          reset;

  gate u_gate (
    .clk,
    .probe_luma_band_valid(luma_band_valid), .probe_luma_band_index(luma_band_index),
    .probe_luma_band_error(luma_band_error), .probe_luma_edge_valid(luma_edge_valid),
    .probe_luma_edge_category(luma_edge_category), .probe_luma_edge_error(luma_edge_error),
    .probe_chroma_band_valid(chroma_band_valid), .probe_chroma_band_component(chroma_band_component),
    .probe_chroma_band_index(chroma_band_index), .probe_chroma_band_error(chroma_band_error),
    .probe_chroma_edge_valid(chroma_edge_valid), .probe_chroma_edge_component(chroma_edge_component),
    .probe_chroma_edge_category(chroma_edge_category), .probe_chroma_edge_error(chroma_edge_error),
    .probe_shadow_luma_band_valid(shadow_luma_band_valid), .probe_shadow_luma_band_index(shadow_luma_band_index),
    .probe_shadow_luma_band_error(shadow_luma_band_error), .probe_shadow_luma_edge_valid(shadow_luma_edge_valid),
    .probe_shadow_luma_edge_category(shadow_luma_edge_category),
    .probe_shadow_luma_edge_error(shadow_luma_edge_error),
    .probe_shadow_chroma_band_valid(shadow_chroma_band_valid),
    .probe_shadow_chroma_band_component(shadow_chroma_band_component),
    .probe_shadow_chroma_band_index(shadow_chroma_band_index),
    .probe_shadow_chroma_band_error(shadow_chroma_band_error),
    .probe_shadow_chroma_edge_valid(shadow_chroma_edge_valid),
    .probe_shadow_chroma_edge_component(shadow_chroma_edge_component),
    .probe_shadow_chroma_edge_category(shadow_chroma_edge_category),
    .probe_shadow_chroma_edge_error(shadow_chroma_edge_error),
    .probe_gate_edge_stats(gate_edge_stats), .probe_gate_band_luma(gate_band_luma),
    .probe_gate_band_chroma(gate_band_chroma), .probe_active_enable(active_enable), .probe_reset(reset));

  // Events as the readers see them
  always @* begin
    observed = active_enable[0] | active_enable[1] | (gate_edge_stats & ~reset[2])
             | (gate_band_luma & ~(reset[3] & reset[4])) | (gate_band_chroma & ~reset[5]);
    events_equal = luma_band_valid == shadow_luma_band_valid
                 && luma_edge_valid == shadow_luma_edge_valid
                 && chroma_band_valid == shadow_chroma_band_valid
                 && chroma_edge_valid == shadow_chroma_edge_valid;
    for (int lane = 0; lane < 2; lane++) begin
      if (luma_band_valid[lane])
        events_equal &= luma_band_index[lane] == shadow_luma_band_index[lane]
                      && luma_band_error[lane] == shadow_luma_band_error[lane];
      for (int direction = 0; direction < 4; direction++)
        if (luma_edge_valid[lane][direction])
          events_equal &= luma_edge_category[lane][direction] == shadow_luma_edge_category[lane][direction]
                        && luma_edge_error[lane] == shadow_luma_edge_error[lane];
    end
    if (chroma_band_valid)
      events_equal &= chroma_band_component == shadow_chroma_band_component
                    && chroma_band_index == shadow_chroma_band_index
                    && chroma_band_error == shadow_chroma_band_error;
    for (int direction = 0; direction < 4; direction++)
      if (chroma_edge_valid[direction])
        events_equal &= chroma_edge_component == shadow_chroma_edge_component
                      && chroma_edge_category[direction] == shadow_chroma_edge_category[direction]
                      && chroma_edge_error == shadow_chroma_edge_error;
  end

  always @* assert (!observed || events_equal);

endmodule
