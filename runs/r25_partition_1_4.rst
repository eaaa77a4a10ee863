.. ============================================================================
.. r25_partition_1_4.rst : the partition laid out again for release 1.4
.. ============================================================================

=================================
Run r25: release 1.4 partition
=================================

Release 1.4 lays the partition out again from its floorplan on, from the
netlist of releases 1.1 to 1.3 (the patched RTL synthesized with H = 4),
with its chains ordered along the built clock tree (specification section
11), its lockup latches joined to the supplies at the stitch, and every pin
placed where the routed 1.1 partition has it. The placement is the same in
every attempt below, and each attempt ran from the tree to GDS, about five
minutes. The released partition (release 1.1, final DEF 1bb3671f...) is
the reference. The last attempt is the layout that ``make`` builds from
commit ac1bee5 on, with the settings of this record's commit (final DEF
db9df054...).

Attempts
~~~~~~~~

The arrival columns give the clk_core registers at SS from the partition's
clock pin, by check-clock-tree-channel on the flow's final SPEF. The
released partition gives 213.9 to 229.5 ps for its registers and 170.5 to
177.5 ps for its SRAM clock pins, so the window that the release allows is
203.9 to 239.5 ps and 160.5 to 187.5 ps.

=====  ==============================================  =====  ===============  ===============  ==================================
id     change                                          hold   registers, SS    SRAM pins, SS    result
                                                       bufs
=====  ==============================================  =====  ===============  ===============  ==================================
P1     chains along the tree, margins 10 / 10 / 5 ps   318    219.4 to 263.1   174.1 to 185.0   sign-off passed every check but
                                                                                                the record; six rbpower registers
                                                                                                34 ps past the window
P2     P1, a gate copy for a group of four registers   242    208.4 to 228.3   148.8 to 173.8   three SRAMs 11.7 ps ahead of
                                                                                                the window
P3     P2 without BUFx8 in the tree                    227    204.0 to 221.2   142.5 to 164.1   SRAMs further ahead
P4     P2 with the SRAM pick window at 5 and 8 ps      242    as P2            as P2            no change: no tree net lies
                                                                                                nearer the target
P5     P2, SRAM clock buffers stepped down             250    209.6 to 229.0   161.5 to 174.7   sign-off electrical failed: 18
                                                                                                scan_en pins over 320 ps at SS
P6     P5, the last repair with the flow's slew        250    as P5            as P5            the same 18 pins
       margins
P7     P5, scan_en and test_mode repaired with the     253    209.2 to 229.6   160.6 to 175.6   the same nets at 374 ps: the
       case analysis lifted                                                                     repair saw no wires on them
P8     P7, those nets estimated before the repair      241    209.8 to 229.3   160.9 to 174.9   sign-off slack and electrical
                                                                                                passed
P9     P5 with 5 ps on the global routes               257    208.9 to 228.9   160.6 to 174.6   more buffers than P5
P10    P8 with 5 / 5 / 5 ps                            236    209.2 to 228.7   160.5 to 174.3   SIGNOFF PASS, released as 1.4
=====  ==============================================  =====  ===============  ===============  ==================================

The hold buffers of each attempt by stage and by class, by the project's
hold-buffer check, and the router's worst setup and hold over SS and FF
after its last repair are given below. Power and the sign-off command's slacks at
each corner and mode were taken for P1 and P10 only, the slack and slew
checks alone for P5 to P8. P11 and P12 are the attempts on the clk_smp
skew described further down.

=====  =====  =====  ======  =====  =====  =====  =====  ========  ========
id     tree   GRT    routed  scan   port   other  total  setup ps  hold ps
=====  =====  =====  ======  =====  =====  =====  =====  ========  ========
P1     171    147    0       10     253    55     318    +27.5     +11.2
P2     162    80     0       7      224    11     242    +23.5     +11.0
P3     150    77     0       9      216    2      227    +31.8     +10.6
P4     162    80     0       7      224    11     242    +23.5     +11.0
P5     150    97     3       9      233    8      250    +43.1     +11.3
P6     150    97     3       9      233    8      250    +43.1     +11.3
P7     150    103    0       7      233    12     253    +38.8     +10.6
P8     150    91     0       8      225    8      241    +37.9     +10.7
P9     150    107    0       7      244    6      257    +43.4     +11.2
P10    139    97     0       7      228    1      236    +32.8     +10.3
P11    142    97     0       8      227    4      239    +27.1     +11.1
P12    161    105    0       13     252    1      266    +36.9     +9.7
=====  =====  =====  ======  =====  =====  =====  =====  ========  ========

P1 showed that the new placement left only six of the rbpower gate's output
registers at the east edge, 61 um from their gate. The gate copy of release
1.0 needed eight, so they hung on the gate's branch and arrived at 263 ps.
With a copy for four (P2) the registers came back inside the window, but the
tree changed and three SRAM clock buffers, hung on the nearest tree net of
the right arrival, landed 13 ps ahead of their target, since the tree nets
lie about 30 ps apart. P5 steps such a buffer down from BUFx12f to weaker
cells until the pin lies within 5 ps of its target on the placement's
estimates, and BUFx8 brought all three inside the window.

The sign-off command then failed P5 on slew: 18 pins of the scan_en tree at
up to 335.5 ps at SS against the 320 ps limit, the worst on the new rbpower
gate copy 64 um from the INVx2 that drives its SE pin. Both modes hold
scan_en and test_mode by case analysis, and the layout tool neither
estimates nor extracts a constant net, so its repairs read those pins at
the driver's own slew (113 ps) and never repaired them. With the sign-off
command's parasitics loaded and the case analysis lifted, the layout tool
read the same 335.3 ps. Lifting the case analysis alone (P7) changed
nothing, since the nets still had no wires. P8 estimates them first and
repairs them after the tree, and both checks passed.

clk_smp skew
~~~~~~~~~~~~

The flat clk_smp skew at SS is 9.1 ps on P10, against 4.9 ps in release
1.3 (limit 80 ps). The partition's clk_smp tree gives the same 9.2 ps
alone: its eight gated FIFO branches of 32 registers each arrive at 131 to
138 ps and its four free leaves at 129 to 130 ps, and each gated branch
spreads over 2 to 4 ps once routed, where release 1.1 had 142 to 147 ps in
all. Two further attempts were made.

=====  ===============================================  ===============  ===========================
id     change                                           clk_smp skew SS  clk_core registers, SS
=====  ===============================================  ===============  ===========================
P10    the tree as built (released)                     9.1 ps           209.2 to 228.7 ps
P11    every clk_smp leaf more than 2 ps ahead of the   8.6 ps           209.5 to 229.1 ps
       latest stepped to weaker buffers on the
       placement's estimates
P12    P11 with a skew limit of 5 ps on the tree        5.5 ps           233.1 to 254.1 ps, outside
       builder                                                           the released range
=====  ===============================================  ===============  ===========================

P11's leaves met within 3 ps on the estimates, but the routed spread
inside each gated branch stayed. P12 came near the figure, but it moved the
clk_core registers 24 ps later and out of the range that the top is
balanced to, and raised the clk_smp insertion alone from 138 to 161 ps. The
release keeps P10, and the figure stays in signoff/pending.

Repair margins
~~~~~~~~~~~~~~

On the P10 layout, each scan input and each pin that a hold buffer drives
was timed in functional mode at SS and FF together, as the flow's repairs
do, with the wires that each repair saw and with the sign-off command's
extracted wires at FF, in sessions of flow/scripts/hold_diagnosis.tcl run
by hand.
The table compares them for the links that each stage saw under 40 ps.

==========================  =====  ============  ============  ============  ============
stage                       links  median        5th pct       1st pct       5 ps covers
==========================  =====  ============  ============  ============  ============
after the tree              4,690  -0.9 ps       -2.2 ps       -3.4 ps       99.7%
on the global routes        4,745  -0.2 ps       -1.6 ps       -3.6 ps       99.6%
==========================  =====  ============  ============  ============  ============

On P8 the same comparison gave -0.9, -2.2 and -3.5 ps after the tree and
-0.2, -1.6 and -3.3 ps on the global routes. The partition's estimates
therefore need 5 ps, where the top's need 10 (run r17), and P10 keeps 5 ps
at every stage. The hold buffers that each stage added are given below.

==============================  ============  ============  ============
hold buffers added              release 1.1   P8            P10
==============================  ============  ============  ============
after the tree                  905           150           139
on the global routes            137           91            97
on the extracted routes         none          0             0
by the 1.1 ECO                  5             none          none
==============================  ============  ============  ============

Result
~~~~~~

The sign-off command gave SIGNOFF PASS at rtsa_channel-1.4 on P10 (29
passed; frozen keeps ports, pins, pin order and outline of the routed 1.1
partition, 4 of 4 passed)::

    SIGNOFF PASS rtsa_channel-1.4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... power_mw=35.627 ... setup_slack_ns=0.048029 hold_slack_ns=0.009829 ...

==========================================  ==================  ==================
figure                                      release 1.1         release 1.4
==========================================  ==================  ==================
hold buffers (check-hold-buffers-channel)   1,047 (1.94%)       236 (0.50%)
on scan links                               795 (1.41%)         7 (0.01%)
at input ports                              252 (0.53%)         228 (0.48%)
other                                       0                   1
standard-cell area                          4,283.2 um2         4,201.7 um2
power at the workload                       35.821 mW           35.627 mW
clock tree share of own cells               2.147 mW, 28.8%     1.979 mW, 27.2%
hold buffer share of own cells              0.021 mW, 0.28%     0.0001 mW, 0.00%
setup, SS (sign-off)                        +40.9 ps            +48.0 ps
hold, worst corner (sign-off)               +14.9 ps            +9.8 ps
links between two branches                  1,129 (run r16)     23
registers, FF                               136.8 to 156.0 ps   135.8 to 162.7 ps
SRAM clock pins, FF                         118.0 to 124.6 ps   109.2 to 128.0 ps
clk_core skew alone, SS                     15.5 ps             19.5 ps
==========================================  ==================  ==================

The hold slack falls with the margin, as expected. The power shares come
from scripts/power_share.py on the sign-off runs (release 1.1 from run
r24). Flat timing with the top is in run r28.
