.. ============================================================================
.. r31_clean_signoff_1_5.rst : clean make signoff of release 1.5
.. ============================================================================

=========================================
Run r31: clean sign-off of release 1.5
=========================================

A clean clone of commit dedd80c, with build/ an empty folder outside the
checkout, ran one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` in
78 minutes 43 seconds (09:44 to 11:03). Nothing else ran on the machine
but the project's clock tables, pictures and margin tables on the finished
1.5 layout, in sessions of one or two threads, at 10:17 in the first
minutes of the partition's sign-off and at 10:43 during the top's, neither
while a bench ran. It built releases
1.0 and 1.1, the 1.2 top and the 1.4 partition on the way, then the 1.5
top and its ECO stage, the hand-off folder, the sign-off command on the 1.4
partition and the 1.5 top, and make checks-1.5. ``make signoff-1.4`` and
``make signoff-1.3`` then ran whole in the same build, one after the other
(below).

Layouts
~~~~~~~

Every final DEF of the earlier releases equals that of its release run.

==================  ==================  =========================
level               final DEF SHA-256   equals
==================  ==================  =========================
1.0 partition       29a864bc...         run r11
1.0 top             4101b3a6...         run r11
1.1 partition       1bb3671f...         run r15
1.1 top             eb66fe2d...         run r15
1.2 top             5e0bbfbd...         run r18
1.4 partition       db9df054...         run r25 (P10)
1.5 top, routed     201a0106...         trial E14 of run r30
1.5 top, final      bf14a9cd...         new
==================  ==================  =========================

Sign-off
~~~~~~~~

::

    SIGNOFF PASS rtsa_channel-1.4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=4201.7 ... power_mw=35.627 ... setup_slack_ns=0.048029 hold_slack_ns=0.009829 ...
    SIGNOFF PASS rtsa_top-1.5: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: ... cell_area_um2=4282.1 wire_length_um=4.4796e+05 power_mw=217.97 period_ns=1
             setup_slack_ns=0.05087 hold_slack_ns=0.012543 ...

The record check had nothing to compare, since the run wrote the figures
(runs/signoff.csv). runs/signoff_1_5.txt holds every check line of both
levels. The top's frozen check held ports, pins, pin order and outline to
the routed 1.2 top (4 of 4). The top's worst hold at FF, +12.5 ps, is a scan
link inside one leaf of grid bank 3. Hold at FF into the partitions, timed
on the sign-off command's parasitics of this run with the partition's FF
view (flow/scripts/partition_input_hold.tcl), is +26.4 ps at
u_chan0/scan_in[2], where release 1.4 had +13.1 ps. The bench's runs took
48 s at the partition and 44 s at the top.

==================================  ==================  ==================
figure (sign-off command)           release 1.4 (r28)   release 1.5 (r31)
==================================  ==================  ==================
top setup, SS                       +50.6 ps            +50.9 ps
top hold, worst at FF               +13.1 ps            +12.5 ps
hold into the partitions, FF        +13.1 ps            +26.4 ps
top power at the workload           217.110 mW          217.972 mW
own cells / clock tree / hold       4.012 / 1.919 /     4.878 / 2.773 /
buffers                             0.0005 mW           0.0007 mW
clock tree share of own cells       47.8%               56.9%
static IR drop, top                 1.02%               1.02%
top standard-cell area              4,269.6 um2         4,282.1 um2
top wire length                     451,390 um          447,960 um
==================================  ==================  ==================

The top's power misses release 1.4's 217.11 mW by 0.86 mW, all of it in
the clock tree (scripts/power_share.py). By the sign-off command's power
of each instance, the tree builder's buffers take 2.08 mW in 513 cells
(1.49 mW in 431 in release 1.4), the delay line 0.15 mW in 17 cells (0.02
mW in 5) and the group heads 0.22 mW in 12 cells (0.03 mW in one), while
the trunk takes 0.04 mW less. Each of the twelve groups has its own tree
from a head beside the root in the north-east corner, so the builder lays
a buffered route to each group where one tree shared them. The attempts on
this figure are in run r30.

Checks
~~~~~~

make checks-1.5 passed every check::

    PASS  hold buffer area       0.50% of standard-cell area (20.9 of 4201.7 um2), budget 1%
    PASS  scan buffer area       0.01% of standard-cell area (0.6 um2), budget 0.3%
    PASS  hold buffer area       0.40% of standard-cell area (17.0 of 4282.1 um2), budget 1.02%
    PASS  scan buffer area       0.06% of standard-cell area (2.7 um2), budget 0.09%
    PASS  partition buffer area  0.06% of standard-cell area (2.5 um2), budget 0.69%
    PASS  setup func SS          WNS     32.8 ps  TNS        0.0 ps
    PASS  hold func SS           WNS     27.0 ps  TNS        0.0 ps
    PASS  hold func TT           WNS     16.1 ps  TNS        0.0 ps
    PASS  hold func FF           WNS     10.3 ps  TNS        0.0 ps
    PASS  clk_core insertion SS          445.0 ps, limit 600
    PASS  clk_core skew SS               27.7 ps, limit 100
    PASS  clk_fab insertion SS           364.9 ps, limit 420
    PASS  clk_smp0 skew SS               9.1 ps, limit 80
    PASS  slvt share             10.52% of 27330 standard cells, limit 35%
    PASS  cells without loads 0, limit 0
    every shift exception failing case rejected
    drift_loss: BENCH PASS
    released: PASS, 16 of 16 properties

At FF the flat clk_core skew is 49.4 ps and the insertion 307.8 ps (62.7
and 320.3 ps in release 1.4). The top's SLVT share rises from 7.82% to
10.52% (limit 35%): its final netlist holds 2,876 SLVT cells against
2,135, of them 141 more buffers (105 more in the clock tree) and about 600 more logic
cells (OA21 170, AOI21 157, INV 73 and others). Which paths drew the
timing repair to them was not analysed. The 24 chains shift intact, the gate latency
is 3 cycles in every copy, no control output is unknown after the minimum
resets at the RTL or the final netlists, the floorplan rules pass on the
placed 1.5 top, the shift-mode proofs hold on both final netlists and
reject their failing cases, and the partition's proof rejects its mutated
netlist.

The top's hold buffers by class and by stage, before (release 1.4, run
r28) and after, by the project's hold-buffer check on the final netlists
and by the buffers named by the hold repair in each stage's database:

=========================  ==================  ==================
hold buffers               release 1.4         release 1.5
=========================  ==================  ==================
crossing                   0                   3
SRAM pin                   15                  0
scan                       43 (0.09%)          34 (0.06%)
partition                  351 (0.69%)         34 (0.06%)
port                       100                 125
other                      4                   7
in all                     513 (1.02%)         203 (0.40%)
after the tree             93 (1.2 top)        82
on the global routes       429 (1.2 top)       96
on the extracted routes    0                   0
by the ECO stage           5 added, 14 gone    25 (no partition
                                               input fell short)
=========================  ==================  ==================

The top's final netlist holds no cell without loads (two clock leaf
buffers in release 1.4). The flow's 1.5 layout before the ECO stage held
two, which the stage removed.

Older releases in the same build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-1.4`` ran next in the same build, whole, in 57 minutes 15
seconds (11:03 to 12:01), with the project's trial runs of run r30 (E15
and E16 and their power checks) sharing the machine for its first 25
minutes. It built the 1.4 top's ECO (final DEF 9e2181ff..., that of run
r28) and its hand-off folder build/handoff-1.4, and passed::

    SIGNOFF PASS rtsa_channel-1.4: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rtsa_top-1.4: 31 passed; not applicable: antenna, rebuilt, faults
    figures: ... cell_area_um2=4269.6 ... power_mw=217.11 ... setup_slack_ns=0.050639 hold_slack_ns=0.013111 ...
    every check passed

The record check passed at both levels against the figures of run r28, and
make checks-1.4 passed every check.

CI then ran on a clean clone of commit e88259c, with an empty HOME and
nothing else running, and .ci/run passed in 13 minutes 57 seconds (12:05
to 12:19), with the early sign-off of the top under rtsa_top-1.5.
``make signoff-1.3`` ran last in the same build, whole, in 52 minutes 47
seconds (12:14 to 13:07), with nothing else running. It built the hand-off
folder build/handoff-1.3 from the layouts above and passed::

    SIGNOFF PASS rtsa_channel-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rtsa_top-1.2: 31 passed; not applicable: antenna, rebuilt, faults
    figures: ... cell_area_um2=4269.6 ... power_mw=217.89 ... setup_slack_ns=0.050639 hold_slack_ns=0.00567 ...
    every check passed

The record check passed at both levels against the figures of release
1.3, and make checks-1.3 passed every check. Releases 1.4 and 1.3 are thus
signed off again whole with the sign-off configurations that release 1.4
moved the top's modes into. Their benches took 54 and 44 s (1.4, while the
trials shared the machine) and 52 and 55 s (1.3).

