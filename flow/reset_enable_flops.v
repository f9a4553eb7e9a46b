// Reset-over-enable flops as enable flops that also load on reset, so that clock gating keeps them
(* techmap_celltype = "$_SDFFE_PP0P_ $_SDFFE_PP1P_ $_SDFFE_PN0P_ $_SDFFE_PN1P_ $_SDFFE_PP0N_ $_SDFFE_PP1N_ $_SDFFE_PN0N_ $_SDFFE_PN1N_" *)
module reset_enable_flop (
  input  C,
  input  R,
  input  E,
  input  D,
  output Q
);
  parameter _TECHMAP_CELLTYPE_ = "";

  localparam RESET_LOW  = _TECHMAP_CELLTYPE_[3*8 +: 8] == "N";
  localparam RESET_ONE  = _TECHMAP_CELLTYPE_[2*8 +: 8] == "1";
  localparam ENABLE_LOW = _TECHMAP_CELLTYPE_[1*8 +: 8] == "N";

  wire reset  = RESET_LOW ? !R : R;
  wire enable = ENABLE_LOW ? !E : E;

  \$_DFFE_PP_ _TECHMAP_REPLACE_ (
    .C (C),
    .E (enable | reset),
    .D (reset ? RESET_ONE : D),
    .Q (Q)
  );
endmodule
