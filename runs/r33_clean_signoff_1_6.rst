.. ============================================================================
.. r33_clean_signoff_1_6.rst : clean make signoff of release 1.6
.. ============================================================================

=========================================
Run r33: clean sign-off of release 1.6
=========================================

A clean clone of commit b38c6bd, with build/ an empty folder outside the
checkout, ran one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` in
100 minutes 14 seconds (02:59 to 04:39). It built releases 1.0 and 1.1 and
the 1.2 top on the way, then the 1.6 partition and top with the top's ECO
stage, the hand-off folder, the sign-off command on the 1.6 partition and
top, and make checks-1.6. The sign-off of the 1.6 partition in the working
build ran alongside the first 35 minutes, while the clean run was building
layouts, and nothing else ran during the clean run's sign-off.

A first clean run, of commit 760bb32, stopped after 33 minutes at
handoff-sdc-top-1.6, since no rule had yet joined the 1.6 shift constraints
into the one file that the step reads (``STA-0340 build/top_1_6/rtsa_top.
shift.sdc can't be opened``). The step now makes that file first.

Layouts
~~~~~~~

Every final DEF of the earlier releases equals that of its release run, and
those of release 1.6 equal the trials of run r32.

==================  ==================  =========================
level               final DEF SHA-256   equals
==================  ==================  =========================
1.0 partition       29a864bc...         run r11
1.0 top             4101b3a6...         run r11
1.1 partition       1bb3671f...         run r15
1.1 top             eb66fe2d...         run r15
1.2 top             5e0bbfbd...         run r18
1.6 partition       03e04dfd...         P2 of run r32
1.6 top, routed     ca611690...         T4 of run r32
1.6 top, final      e5e51e09...         T4 of run r32
==================  ==================  =========================

Sign-off
~~~~~~~~

::

    SIGNOFF PASS rtsa_channel-1.6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=25617 ... cell_area_um2=4230 ... power_mw=35.745 period_ns=1
             setup_slack_ns=0.040555 hold_slack_ns=0.005481 ...
    SIGNOFF PASS rtsa_top-1.6: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: ... synth_cells=23949 ... cell_area_um2=4281.7 wire_length_um=4.5091e+05 power_mw=218.35
             period_ns=1 setup_slack_ns=0.028562 hold_slack_ns=0.009528 ...

The record check had nothing to compare, since the run wrote the figures
(runs/signoff.csv). runs/signoff_1_6.txt holds every check line of both
levels. The frozen checks held the partition's ports, pins, pin order and
outline to the routed 1.1 partition, and the top's to the routed 1.2 top (4
of 4 each). The top's shift-mode slack includes the chain ends' hold of 500
ps after the edge. Hold at FF into the partitions, timed on the sign-off
command's parasitics of this run with the partition's FF view
(flow/scripts/partition_input_hold.tcl), is +34.0 ps at u_chan0/scan_in[0].
The bench's runs took 66 s at the partition and 58 s at the top. The mutant
draws left the survivors of specification 14.4 and no other.

==================================  ==================  ==================
figure (sign-off command)           release 1.5 (r31)   release 1.6 (r33)
==================================  ==================  ==================
partition setup / hold              +48.0 / +9.8 ps     +40.6 / +5.5 ps
top setup, SS                       +50.9 ps            +28.6 ps
top hold, worst at FF               +12.5 ps            +9.5 ps
hold into the partitions, FF        +26.4 ps            +34.0 ps
partition power at the workload     35.627 mW           35.745 mW
top power at the workload           217.972 mW          218.354 mW
own cells / clock tree / hold       4.878 / 2.773 /     4.785 / 2.681 /
buffers of the top                  0.0007 mW           0.0001 mW
static IR drop, partition / top     0.63% / 1.02%       0.58% / 1.03%
top standard-cell area              4,282.1 um2         4,281.7 um2
top wire length                     447,960 um          450,910 um
==================================  ==================  ==================

The own-cell and clock tree figures are those of scripts/power_share.py on
the sign-off runs' instance power.

Project checks
~~~~~~~~~~~~~~

make checks-1.6 passed every check: hold buffers (top 219, 0.45%, with 39
on scan links and 46 on partition inputs; partition 143, 0.30%), SLVT share
(4.49% and 8.50%), gate latency (3 cycles in every copy), the reset checks on
the RTL and the final netlists, flat timing (setup +32.7 ps at SS, hold
+26.1, +16.8 and +9.1 ps at SS, TT and FF, in both modes), the clock trees
(clk_core 38.0 ps skew and 450.5 ps insertion at SS, clk_fab 368.1 ps,
clk_smp 6.8 ps and at most 168.1 ps), clock slew, the scan shift of all 24
chains through their end latches, the top's abstract, the floorplan rules
on the placed 1.6 top, no cell without loads, the shift-mode exception
proofs on both final netlists with their failing cases, the partition's
proof against the 1.6 RTL with its failing case, the drift run, the gate
proof, and the four runs of the repairs' checks failing on the release 1.5
RTL.

CI
~~

On a clean clone of commit e79fb54, with an empty HOME and nothing else
running, .ci/run passed in 16 minutes 15 seconds (exit 0). An earlier run
on a clean clone of commit 760bb32 passed in 15 minutes 29 seconds. The
mutant draws of both levels left the same survivors as make signoff.

Not run
~~~~~~~

make signoff-1.5 and the earlier releases' sign-offs were not run in this
build. The top's shift outputs (run r32) were read on the working build,
whose layouts equal these.
