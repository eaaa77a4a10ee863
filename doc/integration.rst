.. ============================================================================
.. integration.rst : Crosswind-RTSA chip integration notes
.. ============================================================================

==================================
Crosswind-RTSA integration notes
==================================

---------
1 Design
---------

Crosswind-RTSA is the real-time spectrogram engine of a mmWave signal
analyzer. It takes four 100 MHz 5G NR carriers on their own sample links,
transforms every symbol and accumulates power per resource block, symbol and
slot into grids that a host reads over AXI4-Stream.

The block is built in ASAP7 at 1.0 GHz. A chip holds one top level
(rtsa_top), which contains four copies (u_chan0 to u_chan3) of the hardened
channel partition (rtsa_channel).

The hand-off folder holds release 1.7 (Crosswind-RTSA releases, section 1):
the partition of release 1.6 and the top laid out again from the 1.7 RTL,
which mends the register port at rst_cfg_n. The host must now hold cfg_req
low on at least one clk_cfg edge after power-up before its first request
(interface section 3.1). The outlines, pins, pin shapes and ports of both
levels are those of release 1.0, so a floorplan built on the 1.0 abstracts
takes the 1.7 views unchanged. The partition's views are those of release
1.6, and every view of the top is new, its chain order among them. The
chains of both levels follow their built clock trees, and flops have moved
between the chains of each run, so test programs must take the order
from rtsa_channel.scan_chains.txt (chains 0 to 3 of each copy) and
rtsa_top.scan_chains.txt (chains 16 to 19), which also give the polarity of
the bit at each element (specification section 11). The partition's chains
are 10 flops longer than in release 1.5, and every chain now ends on a
retiming latch at the top (section 9). The top's functional SDC bounds the
path from clk_cfg to clk_fab and drops its hold check (specification 13.3),
as in release 1.4. ``make handoff-1.5``, ``make handoff-1.4``, ``make
handoff-1.3``, ``make handoff-1.1`` and ``make handoff-1.0`` still build the
earlier folders.

--------------------------
2 Outline and orientation
--------------------------

Both levels are rectangles with their origin at the lower-left corner. Every
coordinate below is given in the frame of the level it belongs to, with
rtsa_top in R0 (N). The outlines are given in the following table.

============  =====================  ===========  ============================  ===========
level         outline (um)           area (um2)   rows and sites                orientation
============  =====================  ===========  ============================  ===========
rtsa_top      384.048 x 274.32       105,352      1,016 rows by 7,112 sites     R0
rtsa_channel  204.066 x 62.1         12,672.5     230 rows by 3,779 sites       R0, all four
============  =====================  ===========  ============================  ===========

The partitions stand in a column along the west edge of the top, chan0 at the
south, with their origins at x = 8.208 um and y = 5.472 + 67.104 k um for
u_chan k. The 8.208 um strip at the west edge holds the port buffers and the
clk_smp clock muxes. The partition's core leaves out one row at its top and
bottom (y = 0.27 to 61.83 um). The eight grid banks stand east of the column
in two rows, and the PLL keep-out takes the north-east corner (section 4).
The derivation of the sizes is given in the Crosswind-RTSA specification,
sections 12.1 and 12.2.

------
3 Pins
------

3.1 Top level
~~~~~~~~~~~~~

The pins of rtsa_top are listed below by interface, as read from the routed
layout (6_final.def). Spans are pin centres along the edge, and the pitch is
the smallest distance between neighbouring pins of a row. The functions of
the ports are given in the Crosswind-RTSA interface, section 1.

==================  ====================================  =======  =====  =====  ==================================  =====
interface           ports                                 in/out   edge   layer  span (um)                           pitch
==================  ====================================  =======  =====  =====  ==================================  =====
core clock          clk_core                              1 / 0    north  M5     x 332.028                           -
register clock,     clk_cfg, rst_cfg_n, rst_core_n,       4 / 0    north  M5     x 214.284 to 214.572                0.096
resets, scan clock  scan_clk
sample link N       clk_smpN, rst_smpN_n,                 35 / 0   west   M4     y 57.996 to 66.348 for N = 0,       0.096
(N = 0 to 3)        smpN_iq[31:0], smpN_valid                                    67.104 higher for each further N
SSB messages        ssb_data[63:0], ssb_valid /           65 / 1   north  M5     x 214.668 to 226.668 and            0.096
                    ssb_ready                                                    x 325.260 to 329.004
register port       cfg_req, cfg_we, cfg_addr[15:0],      50 / 33  north  M5     x 216.396 to 226.092                0.096
                    cfg_wdata[31:0] / cfg_ack,
                    cfg_rdata[31:0]
AXI4-Stream         axis_tready / axis_aclk,              1 / 131  east   M4     y 47.532 to 52.812 and              0.096
                    axis_tdata[127:0], axis_tvalid,                              y 85.356 to 109.164
                    axis_tlast
test                scan_en, test_mode, scan_in[19:0] /   22 / 20  south  M5     x 214.284 to 218.028, with          0.096
                    scan_out[19:0]                                               scan_in[19], [18], [17] and
                                                                                 scan_en further east, up to
                                                                                 x 339.084
supply              VDD, VSS                              -        area   M9     section 7                           21.6
==================  ====================================  =======  =====  =====  ==================================  =====

Every signal pin is a 0.024 x 0.084 um rectangle. Every sample link pin lies
level with the partition pin that it feeds, except clk_smpN, which the
pin placer set within 3 um of it (y 65.292, 130.764, 197.868 and 262.092 um
for N = 0 to 3). The rst_smpN_n pins are at y = 65.964 + 67.104 N um.

3.2 Partition
~~~~~~~~~~~~~

The pins of rtsa_channel are listed below from its routed layout, in the
partition's own frame. Every pin is on M4. The partition is hardened inside
rtsa_top, so these pins matter to a chip team only for a change of the top.

==============  ========================================  =======  =====  ================
interface       ports                                     in/out   edge   span y (um)
==============  ========================================  =======  =====  ================
sample link     clk_smp, rst_smp_n, smp_iq[31:0],         35 / 0   west   52.524 to 60.876
                smp_valid
core clock      clk_core                                  1 / 0    east   31.500
core reset      rst_core_n                                1 / 0    east   54.924
start           start_valid, start_count[31:0]            33 / 0   east   4.620 to 18.828
window report   sym_valid, sym_start[31:0], sym_lock      0 / 34   east   21.996 to 58.764
gate            gate_valid, gate_enable, gate_slot[1:0],  8 / 0    east   55.692 to 60.780
                gate_symbol[3:0]
RB power        rbp_valid, rbp_rb[6:0], rbp_slot[1:0],    0 / 36   east   0.780 to 61.260
                rbp_symbol[3:0], rbp_mantissa[15:0],
                rbp_exponent[5:0]
register bus    reg_req, reg_we, reg_addr[9:0],           44 / 33  east   1.452 to 60.012
                reg_wdata[31:0] / reg_ack,
                reg_rdata[31:0]
test            scan_en, test_mode, scan_in[3:0] /        6 / 4    east   4.140 to 60.108
                scan_out[3:0]
supply          VDD, VSS                                  -        area   section 7
==============  ========================================  =======  =====  ================

The east-edge groups are interleaved with a smallest pitch of 0.096 um.

----------------------------------
4 PLL keep-out and clk_core entry
----------------------------------

The PLL keep-out is the 50 x 50 um square at the north-east corner of
rtsa_top, from x = 334.048 to 384.048 um and y = 224.32 to 274.32 um. It is a
placement blockage and an obstruction on M1 to M7, and the routed layout has
no signal wire in it. The M8 and M9 straps of the power grid cross it. Note
that the routed DEF carries the placement blockage only, so a tool that reads
the keep-out from the DEF must add the M1 to M7 obstruction itself.

clk_core enters on the north edge at x = 332.028 um on M5, 2.02 um west of
the keep-out. The root clock mux stands about 4 um south of the pin, and a
trunk on M6 and M7 carries the clock west and south to the partitions
(Crosswind-RTSA specification, section 12.4). The other north pins keep
5 um clear of the keep-out and end west of clk_core, at x = 329.004 um.

---------
5 Clocks
---------

5.1 Clocks at the pins
~~~~~~~~~~~~~~~~~~~~~~

The chip provides clk_core, the four sample clocks, clk_cfg and scan_clk, and
the block drives axis_aclk. The clocks are listed in the following table
under their constraint names. The hold uncertainty is 8 ps on every clock.

===========  ==================  ===========  ===================  ===========================================
clock        pin                 period (ns)  setup uncert. (ps)   relation
===========  ==================  ===========  ===================  ===========================================
clk_core     clk_core, north     1.000        30                   reference of the block
clk_smp0..3  clk_smpN, west      8.138        244.2                asynchronous to clk_core and to each other
clk_cfg      clk_cfg, north      20.000       600                  asynchronous to clk_core
scan_clk     scan_clk, north     10.000       300                  shift mode only
axis_aclk    axis_aclk, east     2.000        60                   output, clk_fab forwarded (section 5.2)
===========  ==================  ===========  ===================  ===========================================

None of the constraints sets a source latency, so the budgets take the edge
at each clock pin as time zero and assume no latency before it. The block's
own insertion cancels, because the budgets count from the mean arrival at
the registers (section 6). The insertion of clk_core from the pin is planned
at about 450 ps with a limit of 600 ps, and the skew across all clk_core
registers of both levels at 100 ps. The clk_smp trees stay within 350 ps
insertion and 80 ps skew (Crosswind-RTSA specification, section 12.4).

The top's trunk reaches the partitions' clk_core pins at the times given
below, from the flat clock tree check on the final layouts with the router's
extraction. The sign-off command's extraction of the same layout reads the
pins about 8 ps later at FF (153.2 against 145.6 ps at u_chan0). The
partitions' registers lie 199.2 to 225.5 ps behind the pin at SS and 131.9
to 150.3 ps at FF.

==========  ==========  ==========
pin         SS          FF
==========  ==========  ==========
u_chan0     214.9 ps    145.6 ps
u_chan1     215.3 ps    145.9 ps
u_chan2     213.2 ps    144.3 ps
u_chan3     213.2 ps    144.3 ps
==========  ==========  ==========

clk_smpN has no phase relation to clk_core or to the other sample clocks. Its
samples cross into clk_core only through the 8-entry Gray-pointer FIFO
inside the partition, whose pointers and words are bounded to 1 ns with no
hold check. clk_cfg crosses through the register handshake with the same
1 ns bound, so its phase is free as well. Only clk_core, clk_fab and
axis_aclk are timed as related clocks.

In shift mode a clock mux at the root of every tree, selected by test_mode,
puts scan_clk on the clk_core, clk_smpN, clk_cfg and clk_fab trees, and
scan_clk is then the only clock defined (Crosswind-RTSA specification,
section 9).

5.2 axis_aclk
~~~~~~~~~~~~~

A divider flop on clk_core enables a clock gate whose output is clk_fab.
clk_fab carries one clk_core high phase in every two cycles, so it is high
for 500 ps of its 2,000 ps period (25% duty), and axis_aclk is the same
waveform driven onto the east-edge pin. The readout's host must therefore
accept a 500 ps high phase. The clk_fab registers see the clk_core pin edge
about 370 ps later at SS, ahead of the clk_core registers and under a limit
of 420 ps (Crosswind-RTSA specification, section 12.4).

The AXI4-Stream budgets are counted at the pins against axis_aclk itself, and
no mean arrival enters them. axis_tdata, axis_tvalid and axis_tlast settle
at least 0.8 ns before the next rising edge of axis_aclk at the pins and
change no earlier than that edge. axis_tready must not change before a
rising edge and must settle within 0.9 ns after it. axis_aclk keeps
toggling through a core reset. Its phase before the first core reset is
arbitrary, which no function depends on (Crosswind-RTSA specification,
section 9).

--------------
6 Port budgets
--------------

A budget is the external delay at the pin in ns. For every interface except
AXI4-Stream it counts from the clock edge at the register whose arrival lies
nearest the mean arrival of all registers of that clock, so the insertion
delay cancels at the ports. Every port register lies within 5% of the period
of that mean, which is 50 ps on clk_core (Crosswind-RTSA specification,
section 13.1). The budgets of functional mode are given in the following
table.

================  ========================================  =========  ===========  ===========
interface         ports                                     clock      input        output
                                                                       min / max    min / max
================  ========================================  =========  ===========  ===========
sample link N     smpN_iq[31:0], smpN_valid                 clk_smpN   0.4 / 3.7    -
SSB messages      ssb_data[63:0], ssb_valid / ssb_ready     clk_core   0 / 0.45     0 / 0.45
register port     cfg_req, cfg_we, cfg_addr, cfg_wdata /    clk_cfg    0 / 10       0 / 10
                  cfg_ack, cfg_rdata
AXI4-Stream       axis_tready / axis_tdata, axis_tvalid,    axis_aclk  0 / 0.9      0 / 0.8
                  axis_tlast                                at pin
scan chain ends   scan_in[19:0] / scan_out[19:0]            clk_core   0 / 0.1      0 / 0.1
================  ========================================  =========  ===========  ===========

The chain ends carry data only in shift and are timed loosely in functional
mode so that no chain end is left unconstrained. The die resets are bounded
to 1 ns from the pin to their synchronizers and have no hold check, so they
need no timing from the chip. scan_en and test_mode are static.

Inside the top, the partition's ports keep their own budgets, which the
following table gives for completeness.

===================  ============================================  ========  =========  =========
partition interface  ports                                         clock     input      output
                                                                             min / max  min / max
===================  ============================================  ========  =========  =========
sample link          smp_iq[31:0], smp_valid                       clk_smp   0.4 / 3.8  -
east edge            rst_core_n, start\_, gate\_, reg\_ inputs,    clk_core  0 / 0.4    0 / 0.4
                     scan_in / sym\_, rbp\_, reg\_ outputs,
                     scan_out
===================  ============================================  ========  =========  =========

The sample link keeps the die budget plus 100 ps for the west strip's port
buffers, and every east-edge path runs from register to register, 400 ps of
each cycle on either side (Crosswind-RTSA specification, section 13.2).

--------
7 Power
--------

The block has one supply, VDD and VSS, in one voltage domain. The top's
supply pins are vertical M9 straps, 1.6 um wide, 18 for each net at a pitch
of 21.6 um over the full height of the die. The VSS straps are centred at
x = 2.0 + 21.6 k um and the VDD straps at x = 5.2 + 21.6 k um (k = 0 to 17).
M8 and M9 carry power only, and signals stay on M7 and below.

Inside the top, each partition's supply pins are vertical M5 straps, 0.12 um
wide, 38 for each net at a pitch of 5.4 um (VSS at x = 1.5 + 5.4 k um and
VDD at x = 1.692 + 5.4 k um in the partition's frame). The top's M6 straps
join them where they cross.

The static drop per rail is limited to 3% in all, shared out as 2% in the
top's grid and 1% inside a partition, because the partition's drop adds to
that of the grid that feeds it. The shares cover the drop from the M9 pins
down to the cells, so any drop in the chip's grid above the pins comes on
top of them. Timing assumes the slow corner at 0.63 V (Crosswind-RTSA
specification, sections 12.5 and 13.1).

---------
8 Resets
---------

8.1 Reset pins
~~~~~~~~~~~~~~

Each domain has its own active-low reset pin. A reset asserts
asynchronously at any phase of the clock and is released through a
reset_sync, with two synchronizing and two retiming flops, in every domain
that it reaches. The minimum lengths are given in the following table.

============  ======================================================  ============
reset         clears                                                  minimum low
============  ======================================================  ============
rst_core_n    the whole top, the core logic of every partition,       60 ns
              every sample FIFO and the register handshake
rst_cfg_n     the register handshake, on both sides                   60 ns
rst_smpN_n    sample FIFO N and the sample path of partition N        25 ns
============  ======================================================  ============

The resets can be released in any order. Where two resets meet at a
crossing, each side takes the AND of both, so the crossing stays in reset on
both sides until the later of them is released (Crosswind-RTSA
specification, sections 10.1 to 10.3). The sample path of a channel leaves
reset at most 5 clk_smp cycles after rst_smpN_n rises and at most 7 after
rst_core_n rises. A link that must know which sample is sample 0 keeps
smpN_valid low for 7 clk_smp cycles after the later of the two rises.

No port accepts a transfer while the logic behind it is in reset. ssb_ready
is low during a core reset, and axis_tvalid falls on the first axis_aclk
edge in reset. The outcome of a reset in mid-transfer is given in the
Crosswind-RTSA interface, section 13.

8.2 After a core reset
~~~~~~~~~~~~~~~~~~~~~~

After the core reset ends, every row of the eight grid banks is written 0,
which takes 256 clk_core cycles. STATUS.grid_ready (top register 0x02,
bit 0) is 0 from the core reset until then. RB powers that arrive before are
dropped, and a readout command written before is accepted and starts when the
initialization ends, so the host polls grid_ready before it counts on the
grids (Crosswind-RTSA specification, section 7.3, and Crosswind-RTSA
interface, section 10). The twiddle tables are never reset, so they must be
loaded after power-up, and they keep their contents through a core reset.

-------
9 Scan
-------

Scan is full mux-D scan with 20 chains at the top's pins. In functional mode
scan_en and test_mode are 0. In shift both are 1, scan_clk drives every tree
through the root muxes, every scan flop takes SI and every clock gate is open,
and the resets cannot hold a synchronizer in reset. The chains, as traced
through the routed layouts, are given in the following table.

===================  ==============================  ===========  ==============  ==========
top scan port        chain                           flops        lockup latches  end latch
===================  ==============================  ===========  ==============  ==========
scan_in/out[4N]      u_chan N, chain 0               1,266        2               1, top
scan_in/out[4N+1]    u_chan N, chain 1               1,266        0               1, top
scan_in/out[4N+2]    u_chan N, chain 2               1,266        0               1, top
scan_in/out[4N+3]    u_chan N, chain 3               1,265        0               1, top
scan_in/out[16..18]  top, chains 16 to 18            1,350 each   0               1
scan_in/out[19]      top, chain 19                   1,348        2               1
===================  ==============================  ===========  ==============  ==========

The longest chain is 1,350 flops (release 1.2 on). A DLLx1 lockup latch on the launching tree
is placed wherever a chain passes from one clock tree to another. Chain 0 of
each partition carries the clk_smp flops in the middle of its clk_core run,
and chain 19 passes from clk_core to clk_cfg and then to clk_fab. Each
partition chain runs from the top's pin to the partition's pin through
buffers only, so no lockup latch stands at a partition boundary. From
release 1.6 every chain ends on a DLLx1 latch (scan_lockup_end_N) ahead of
the buffer of its scan_out port, which is open while its clock is low, so
each chain end changes half a scan_clk period after the edge. The latch
neither inverts nor adds a shift cycle. rtsa_top.scan_chains.txt lists the
end latches of the top's chains, and rtsa_top.scan_ends.txt every chain's
end latch with the element that feeds it and its clock net.

The tester's budgets are those of the shift constraints. Every timed port
(the sample, SSB, register and AXI4-Stream ports, axis_aclk and the chain
ends) is timed on scan_clk from its mean register arrival, as the following
table gives. The setup uncertainty of scan_clk is 300 ps, because the
functional trees keep their own insertion in shift and differ by up to
300 ps.

==================  ====================  ====================
ports               min (ns)              max (ns)
==================  ====================  ====================
inputs              0.5                   1.0
scan_out            -0.5                  1.0
other outputs       0.5                   1.0
==================  ====================  ====================

The tester thus drives its inputs from 500 ps to 1 ns after the scan_clk
edge and takes the outputs 1 ns before the next edge. It can expect each
chain end held for 500 ps after the edge, since the chain ends change half a
period after it. The functional outputs carry no test data in shift and are
not held: they can change from 500 ps before the edge (the register port's
from about 340 ps before it at SS), because their trees keep their own
insertion in shift, and the tester must not take them. The resets keep their 1 ns bound in shift, since
the sample resets still reach the partitions' rst_smp_n pins. Inside the top
the partition's ports keep 0 / 0.4 ns on scan_clk, and three groups of
crossing hold checks are dropped in shift, as the Crosswind-RTSA
specification gives in section 13.4.

-----------------
10 Hand-off views
-----------------

The default make goal (handoff) builds both levels to GDS and gathers the
views in build/handoff, one folder for each level, as listed in the
following table.

=================================  ============================================================
file                               contents
=================================  ============================================================
LEVEL.gds                          the routed level; rtsa_top holds the partition's GDS
LEVEL.lef                          abstract: pins by edge and layer, obstructions where used,
                                   supply pins (M9 and M8 at the top, M5 in the partition)
LEVEL_SS.lib, _TT.lib, _FF.lib     timing view of each corner, written in a session of its own
LEVEL_SS.spef, _TT.spef, _FF.spef  extracted parasitics of each corner
LEVEL.v                            the final netlist
LEVEL.MODE.CORNER.sdc              constraints of func and shift at SS, TT and FF, with every
                                   clock latency and port delay written as a number
LEVEL.hold_buffers.rpt             the hold buffers by class against the level's budget
rtsa_channel.scan_chains.txt       the order of the partition's chains 0 to 3 from scan_in, with
                                   the polarity of the bit at each element's input
rtsa_top.scan_chains.txt           the order of the top's chains 16 to 19, in the same form
=================================  ============================================================

The top's abstract leaves the PLL keep-out free of any shape on M1 to M7,
and its M8 and M9 straps are its supply pins. The timing views model the
port-to-register and register-to-port arcs and the insertion at each clock
pin. The top's views hold the partitions as cells of their own views, and
each view is written without the outside driver that the constraints put on
each input, because the chip drives those pins with its own cells. Timed
against its own Liberty, the routed top's port-to-register arcs differ by
at most 5.7 ps (scan inputs on clk_core, whose long nets the view holds as a
pin capacitance) and by under 0.4 ps on every other clock.

The project's own constraints take their port budgets from the mean clock
arrival at the registers through a helper of the sign-off command. The
hand-off SDC writes those latencies and delays as numbers taken from the
routed level, one file for each mode and corner, since the mean arrivals
differ between corners (clk_core at the top arrives at 436 ps at SS and
277 ps at FF in release 1.6). Read into a timer session with the final netlist and SPEF,
each file gives the worst setup and hold of the project's constraints
within 1 ps.

Setup is timed at SS (0.63 V, 100 C) with 5% OCV, and hold at SS, TT and FF
in both modes. The SRAM macros (fakeram7_256x256 at the top, fakeram_256x64
and fakeram7_256x32 in a partition) have one typical timing view only. The
slow and the fast corners both read that same view, and each level's
constraints, in both modes, derate the SRAM cell delays by 10% each way
(0.90 early, 1.10 late) in place of the 5% OCV. The top's constraints name
only fakeram7_256x256, so a flat analysis that reads them alone leaves the
partition's SRAMs at the common 5%, and the partition's derate must be
applied as well, as the project's flat timing does.

The following figures are therefore estimates. Slacks on paths that start or
end at an SRAM rest on the typical view and its derate. SRAM power is taken
as 6 mW per fakeram7_256x256, 3 mW per fakeram_256x64 and 2 mW per
fakeram7_256x32, so the power figures and the static drop that follows from
them are estimates as well.
