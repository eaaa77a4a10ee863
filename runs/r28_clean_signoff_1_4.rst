.. ============================================================================
.. r28_clean_signoff_1_4.rst : clean make signoff of release 1.4
.. ============================================================================

=========================================
Run r28: clean sign-off of release 1.4
=========================================

A clean clone of commit a9042c2, with build/ an empty folder outside the
checkout, ran one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` in
76 minutes 54 seconds (04:30 to 05:47), with nothing else running on the machine. It
built releases 1.0 and 1.1 and the 1.2 top on the way, then the 1.4
partition and the 1.4 top's ECO, the hand-off folder, the sign-off command
on both 1.4 levels, and make checks-1.4. The commits after a9042c2 change
only documents, run records and the recorded figures.

A first clean run of the same commit was stopped after 28 minutes, when a
command meant to stop another sign-off run also matched its make recipe. It
had built every layout, with the DEFs below, and given SIGNOFF PASS at
rtsa_channel-1.4. It is not counted.

Layouts
~~~~~~~

Every final DEF of the earlier releases equals that of its release run, so
``make signoff-1.3``, ``signoff-1.1`` and ``signoff-1.0`` sign off the same
layouts.

==================  ==================  =========================
level               final DEF SHA-256   equals
==================  ==================  =========================
1.0 partition       29a864bc...         run r11
1.0 top             4101b3a6...         run r11
1.1 partition       1bb3671f...         run r15
1.1 top             eb66fe2d...         run r15
1.2 top             5e0bbfbd...         run r18
1.4 partition       db9df054...         run r25 (P10)
1.4 top             9e2181ff...         run r27
==================  ==================  =========================

Sign-off
~~~~~~~~

::

    SIGNOFF PASS rtsa_channel-1.4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=4201.7 ... power_mw=35.627 ... setup_slack_ns=0.048029 hold_slack_ns=0.009829 ...
    SIGNOFF PASS rtsa_top-1.4: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: ... cell_area_um2=4269.6 ... power_mw=217.11 ... setup_slack_ns=0.050639 hold_slack_ns=0.013111 ...

The record check had nothing to compare, since the run wrote the figures
(runs/signoff.csv). runs/signoff_1_4.txt holds every check line of both
levels. The top's frozen check held ports, pins, pin order, outline and
clock tree to the routed 1.2 top (5 of 5), and its goals read 17 cells
added, 14 removed and 46 nets rerouted. Hold at FF into the partitions is
+13.1 ps, at u_chan0/scan_in[2] in functional mode, the top's worst hold at
FF, where release 1.3 had +5.7 ps. The bench's runs took 46 s at the
partition and 57 s at the top.

==================================  ==================  ==================
figure (sign-off command)           release 1.3 (r24)   release 1.4 (r28)
==================================  ==================  ==================
partition setup, SS                 +40.9 ps            +48.0 ps
partition hold, SS / TT / FF        +42.9 / +27.7 /     +26.3 / +15.5 /
                                    +14.9 ps            +9.8 ps
top setup, SS                       +50.6 ps            +50.6 ps
top hold, SS / TT / FF              +33.6 / +22.0 /     +33.6 / +22.0 /
                                    +5.7 ps             +13.1 ps
partition power                     35.821 mW           35.627 mW
top power                           217.887 mW          217.110 mW
static IR drop                      0.56%, 1.03%        0.63%, 1.02%
==================================  ==================  ==================

Checks
~~~~~~

make checks-1.4 passed every check (the hold buffer lines below are of
the hand-off reports, runs/hold_buffers_rtsa_channel_1_4.rpt and
runs/hold_buffers_rtsa_top_1_4.rpt)::

    PASS  hold buffer area       0.50% of standard-cell area (20.9 of 4201.7 um2), budget 1%
    PASS  scan buffer area       0.01% of standard-cell area (0.6 um2), budget 0.3%
    PASS  hold buffer area       1.02% of standard-cell area (43.8 of 4269.6 um2), budget 1.05%
    PASS  scan buffer area       0.09% of standard-cell area (3.6 um2), budget 0.11%
    PASS  setup func SS          WNS     32.8 ps  TNS        0.0 ps
    PASS  hold func SS           WNS     27.0 ps  TNS        0.0 ps
    PASS  hold func TT           WNS     16.1 ps  TNS        0.0 ps
    PASS  hold func FF           WNS     10.3 ps  TNS        0.0 ps
    PASS  clk_core insertion SS          474.0 ps, limit 600
    PASS  clk_core skew SS               78.3 ps, limit 100
    PASS  clk_fab insertion SS           360.0 ps, limit 420
    PASS  clk_smp0 skew SS               9.1 ps, limit 80
    PASS  released pins   flow/rtsa_channel_1_4/released_pins.def equals the pins of build/eco/...
    mutated netlist rejected as expected (exit 1)
    drift_loss: BENCH PASS (26.0 s wall, exit 0)
    released: PASS, 16 of 16 properties
    every check passed

The 24 chains shift intact, the gate latency is 3 cycles in every copy,
no control output is unknown after the minimum resets at the RTL or the
final netlists, the floorplan rules pass on the placed 1.4 partition, and
the equivalence checker proved the partition's final netlist with every
tick compared (equiv-channel-1.4, then its mutated netlist rejected). The
link report gave the chain 19 figures of run r27.
