#!/usr/bin/env python3
# ==============================================================================
# make_case.py : top and partition with a late partition clock
# ==============================================================================

import sys
from pathlib import Path

DELAY_BUFFERS = 48

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)

# top
buffers = []
net = "clk_core"
for index in range(DELAY_BUFFERS):
    buffers.append(f" BUFx2_ASAP7_75t_R clock_delay_{index} (.A({net}),\n    .Y(clock_{index}));")
    net = f"clock_{index}"
(out / "rtsa_top.v").write_text(f"""module rtsa_top (clk_core, clk_smp0, ready);
 input clk_core;
 input clk_smp0;
 output ready;
{chr(10).join(f' wire clock_{index};' for index in range(DELAY_BUFFERS))}
 wire launch;

{chr(10).join(buffers)}
 DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(clk_core),
    .D(ready),
    .QN(launch));
 rtsa_channel u_chan0 (.clk_core({net}),
    .clk_smp(clk_smp0),
    .gate_valid(launch),
    .sym_valid(ready));
endmodule
""")

# partition
(out / "rtsa_channel.v").write_text("""module rtsa_channel (clk_core, clk_smp, gate_valid, sym_valid);
 input clk_core;
 input clk_smp;
 input gate_valid;
 output sym_valid;
 wire captured;
 wire sampled;

 DFFHQNx1_ASAP7_75t_R capture_reg (.CLK(clk_core),
    .D(gate_valid),
    .QN(captured));
 DFFHQNx1_ASAP7_75t_R sample_reg (.CLK(clk_smp),
    .D(captured),
    .QN(sampled));
 DFFHQNx1_ASAP7_75t_R return_reg (.CLK(clk_core),
    .D(sampled),
    .QN(sym_valid));
endmodule
""")

# parasitics, one small net at each level
header = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE ""
*VENDOR ""
*PROGRAM "make_case.py"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

"""
(out / "rtsa_top.spef").write_text(header.format(design="rtsa_top") + """*D_NET launch 0.0005
*CONN
*I launch_reg:QN O
*I u_chan0:gate_valid I
*CAP
1 launch_reg:QN 0.00025
2 u_chan0:gate_valid 0.00025
*RES
1 launch_reg:QN u_chan0:gate_valid 5.0
*END
""")
(out / "rtsa_channel.spef").write_text(header.format(design="rtsa_channel") + """*PORTS
gate_valid I

*D_NET gate_valid 0.0005
*CONN
*P gate_valid I
*I capture_reg:D I
*CAP
1 gate_valid 0.00025
2 capture_reg:D 0.00025
*RES
1 gate_valid capture_reg:D 5.0
*END
""")
