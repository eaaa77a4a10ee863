// =============================================================================
// rtsa_channel.v : four short chains, one flop of chain 2 never shifts
// =============================================================================
module rtsa_channel (clk_core, clk_smp, scan_en, test_mode, data_in, scan_in, scan_out);
 input clk_core;
 input clk_smp;
 input scan_en;
 input test_mode;
 input data_in;
 input [3:0] scan_in;
 output [3:0] scan_out;
 wire core_clock;
 wire sample_clock;
 wire low;
 wire q00;
 wire q01;
 wire q02;
 wire q10;
 wire q11;
 wire held;
 wire q12;
 wire q20;
 wire q21;
 wire q22;
 wire q30;
 wire buffered;

 BUFx4_ASAP7_75t_R clkbuf_core (.A(clk_core),
    .Y(core_clock));
 BUFx4_ASAP7_75t_R clkbuf_smp (.A(clk_smp),
    .Y(sample_clock));
 TIELOx1_ASAP7_75t_R tie (.L(low));

 SDFHx1_ASAP7_75t_R f00 (.CLK(core_clock), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(q00));
 SDFHx1_ASAP7_75t_R f01 (.CLK(core_clock), .D(q00), .SE(scan_en), .SI(q00), .QN(q01));
 SDFHx2_ASAP7_75t_L f02 (.CLK(core_clock), .D(q01), .SE(scan_en), .SI(q01), .QN(q02));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(q02), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R f10 (.CLK(core_clock), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(q10));
 SDFHx1_ASAP7_75t_SL f11 (.CLK(core_clock), .D(q10), .SE(scan_en), .SI(q10), .QN(q11));
 DLLx1_ASAP7_75t_R scan_lockup_1 (.CLK(core_clock), .D(q11), .Q(held));
 SDFHx1_ASAP7_75t_R f12 (.CLK(sample_clock), .D(q11), .SE(scan_en), .SI(held), .QN(q12));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(q12), .Y(scan_out[1]));

 // SE tied low: the flop takes D in shift and breaks the chain
 SDFHx1_ASAP7_75t_R f20 (.CLK(core_clock), .D(data_in), .SE(scan_en), .SI(scan_in[2]), .QN(q20));
 SDFHx1_ASAP7_75t_R f21 (.CLK(core_clock), .D(data_in), .SE(low), .SI(q20), .QN(q21));
 SDFHx1_ASAP7_75t_R f22 (.CLK(core_clock), .D(q21), .SE(scan_en), .SI(q21), .QN(q22));
 BUFx2_ASAP7_75t_R scan_out_buffer_2 (.A(q22), .Y(scan_out[2]));

 SDFHx1_ASAP7_75t_R f30 (.CLK(core_clock), .D(data_in), .SE(scan_en), .SI(scan_in[3]), .QN(q30));
 BUFx2_ASAP7_75t_R hold1 (.A(q30), .Y(buffered));
 INVx1_ASAP7_75t_R scan_out_inverter_3 (.A(buffered), .Y(scan_out[3]));
endmodule
