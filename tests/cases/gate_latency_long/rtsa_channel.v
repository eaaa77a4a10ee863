// =============================================================================
// rtsa_channel.v : partition with two extra stages on gate_valid
// =============================================================================
module rtsa_channel (clk_core, gate_valid, sym_valid);
 input clk_core;
 input gate_valid;
 output sym_valid;
 wire captured;
 wire delayed;
 wire retimed;
 wire decided;

 DFFHQNx1_ASAP7_75t_R \gate_valid_q$_SDFF_PP0_  (.CLK(clk_core),
    .D(gate_valid),
    .QN(captured));
 DFFHQNx1_ASAP7_75t_R \gate_valid_extra[0]$_DFF_P_  (.CLK(clk_core),
    .D(captured),
    .QN(delayed));
 DFFHQNx1_ASAP7_75t_R \gate_valid_extra[1]$_DFF_P_  (.CLK(clk_core),
    .D(delayed),
    .QN(retimed));
 INVx1_ASAP7_75t_R inverter (.A(retimed),
    .Y(decided));
 DFFHQNx1_ASAP7_75t_R \u_sequencer.decided[0]$_SDFFE_PP0P_  (.CLK(clk_core),
    .D(decided),
    .QN(sym_valid));
endmodule
