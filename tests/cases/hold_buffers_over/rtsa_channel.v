// =============================================================================
// rtsa_channel.v : one hold buffer of each kind, far over budget
// =============================================================================
module rtsa_channel (clk_core, clk_smp, start_valid, scan_en, sym_valid);
 input clk_core;
 input clk_smp;
 input start_valid;
 input scan_en;
 output sym_valid;
 wire core_clock;
 wire sample_clock;
 wire launch;
 wire sample;
 wire delayed_data;
 wire delayed_enable;
 wire delayed_scan;
 wire delayed_sample;
 wire delayed_start;
 wire unused_a;
 wire unused_b;

 BUFx4_ASAP7_75t_R clkbuf_core (.A(clk_core),
    .Y(core_clock));
 BUFx4_ASAP7_75t_R clkbuf_smp (.A(clk_smp),
    .Y(sample_clock));

 SDFHx1_ASAP7_75t_R \launch$_DFF_P_  (.CLK(core_clock),
    .D(delayed_sample),
    .SE(scan_en),
    .SI(delayed_start),
    .QN(launch));
 SDFHx1_ASAP7_75t_R \capture$_DFF_P_  (.CLK(core_clock),
    .D(delayed_data),
    .SE(scan_en),
    .SI(delayed_scan),
    .QN(sym_valid));
 SDFHx1_ASAP7_75t_R \sample$_DFF_P_  (.CLK(sample_clock),
    .D(launch),
    .SE(scan_en),
    .SI(launch),
    .QN(sample));
 SDFHx1_ASAP7_75t_R \start$_DFF_P_  (.CLK(core_clock),
    .D(delayed_start),
    .SE(scan_en),
    .SI(sample),
    .QN(unused_a));
 fakeram_256x64 \u_ram  (.clk(core_clock),
    .ce_in(delayed_enable),
    .we_in(unused_b));

 BUFx2_ASAP7_75t_R hold1 (.A(launch),
    .Y(delayed_data));
 BUFx2_ASAP7_75t_R hold2 (.A(launch),
    .Y(delayed_enable));
 BUFx2_ASAP7_75t_R hold3 (.A(launch),
    .Y(delayed_scan));
 BUFx2_ASAP7_75t_R hold4 (.A(sample),
    .Y(delayed_sample));
 BUFx2_ASAP7_75t_R hold5 (.A(start_valid),
    .Y(delayed_start));
endmodule
