// ==============================================================================
// rtsa_top.v : failing case of the dead-cell check, one buffer without loads
// ==============================================================================

module rtsa_top (clk_core, axis_tvalid);
  input clk_core;
  output axis_tvalid;
  wire spare;

  BUFx2_ASAP7_75t_R u_used (.A(clk_core), .Y(axis_tvalid));
  BUFx2_ASAP7_75t_R u_unused (.A(clk_core), .Y(spare));
endmodule
