// =============================================================================
// rtsa_channel.v : two SLVT cells in five, over the 35% share
// =============================================================================
module rtsa_channel (clk_core, data_in, data_out);
 input clk_core;
 input data_in;
 output data_out;
 wire clock;
 wire stage_a;
 wire stage_b;
 wire stage_c;

 BUFx4_ASAP7_75t_SL clkbuf (.A(clk_core),
    .Y(clock));
 DFFHQNx1_ASAP7_75t_R \first$_DFF_P_  (.CLK(clock),
    .D(data_in),
    .QN(stage_a));
 INVx1_ASAP7_75t_SL inverter (.A(stage_a),
    .Y(stage_b));
 BUFx2_ASAP7_75t_L buffer (.A(stage_b),
    .Y(stage_c));
 DFFHQNx1_ASAP7_75t_R \second$_DFF_P_  (.CLK(clock),
    .D(stage_c),
    .QN(data_out));
 TAPCELL_ASAP7_75t_L tap_1 ();
 TAPCELL_ASAP7_75t_L tap_2 ();
endmodule
