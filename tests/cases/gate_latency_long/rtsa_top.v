// =============================================================================
// rtsa_top.v : gate decision path of the top, for the latency check
// =============================================================================
module rtsa_top (clk_core, ready);
 input clk_core;
 output ready;
 wire clock;
 wire reply;
 wire repeated;

 BUFx4_ASAP7_75t_R clock_buffer (.A(clk_core),
    .Y(clock));
 DFFHQNx1_ASAP7_75t_R \u_gate.g_channel[0].reply_valid$_SDFF_PP0_  (.CLK(clock),
    .D(ready),
    .QN(reply));
 DFFHQNx1_ASAP7_75t_R \u_gate.gate_valid[0]$_SDFF_PP0_  (.CLK(clock),
    .D(reply),
    .QN(repeated));
 rtsa_channel u_chan0 (.clk_core(clock),
    .gate_valid(repeated),
    .sym_valid(ready));
endmodule
