.. ============================================================================
.. r35_clean_signoff_1_7.rst : clean make signoff of release 1.7
.. ============================================================================

=========================================
Run r35: clean sign-off of release 1.7
=========================================

A clean clone of commit 48404f2, with build/ an empty folder outside the
checkout, ran one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` in
114 minutes 45 seconds (08:00 to 09:55). It built releases 1.0 and 1.1 and
the 1.2 top on the way, then the 1.6 partition and the 1.7 top with the
top's ECO stage, the hand-off folder, the sign-off command on the 1.6
partition and the 1.7 top, and make checks-1.7. The working build ran make
checks-1.7, the pictures and the shift-mode output report during the first
40 minutes, while the clean run was building layouts, and nothing else ran
during the clean run's sign-off.

Layouts
~~~~~~~

Every final DEF equals that of its release run, and the 1.7 top equals L2
of run r34.

==================  ==================  =========================
level               final DEF SHA-256   equals
==================  ==================  =========================
1.0 partition       29a864bc...         run r11
1.0 top             4101b3a6...         run r11
1.1 partition       1bb3671f...         run r15
1.1 top             eb66fe2d...         run r15
1.2 top             5e0bbfbd...         run r18
1.6 partition       03e04dfd...         run r33
1.7 top, routed     4835b794...         L2 of run r34
1.7 top, final      732dee0f...         L2 of run r34
==================  ==================  =========================

Sign-off
~~~~~~~~

::

    SIGNOFF PASS rtsa_channel-1.6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtsa_top-1.7: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: ... synth_cells=23680 ... cell_area_um2=4272.7 wire_length_um=4.4315e+05 power_mw=218.37
             period_ns=1 setup_slack_ns=0.03985 hold_slack_ns=0.010298 ...

The run wrote the top's figures (runs/signoff.csv), and runs/signoff_1_7.txt
holds every check line of both levels. The frozen checks held the
partition's ports, pins, pin order and outline to the routed 1.1 partition,
and the top's to the routed 1.2 top. Hold at FF into the partitions, timed
on the sign-off command's FF parasitics of this run with the partition's FF
view (flow/scripts/partition_input_hold.tcl, run by hand after the run), is
+17.1 ps at u_chan0/scan_in[2]. The bench's runs took 64 s at the partition
and 60 s at the top.

==================================  ==================  ==================
figure (sign-off command)           release 1.6 (r33)   release 1.7 (r35)
==================================  ==================  ==================
partition setup / hold              +40.6 / +5.5 ps     +40.6 / +5.5 ps
top setup, SS                       +28.6 ps            +39.9 ps
top hold, worst at FF               +9.5 ps             +10.3 ps
hold into the partitions, FF        +34.0 ps            +17.1 ps
top power at the workload           218.354 mW          218.369 mW
own cells / clock tree / hold       4.785 / 2.681 /     4.805 / 2.699 /
buffers of the top                  0.0001 mW           0.0008 mW
static IR drop, top                 1.03%               1.03%
bench, partition / top              66 / 58 s           64 / 60 s
==================================  ==================  ==================

The project's checks (make checks-1.7) passed. They give flat setup +32.7
ps and flat hold +26.1, +16.8 and +9.1 ps at SS, TT and FF, flat clk_core
skew and insertion of 38.7 and 449.5 ps at SS (33.1 and 295.0 ps at FF),
clk_fab insertion of 380.7 ps, clk_smp skew of 6.8 ps, hold buffers of
0.46% at the top (231, runs/hold_buffers_rtsa_top_1_7.rpt) and 0.30% in
the partition, an SLVT share of 8.42% at the top, and no unknown output
after reset on the RTL or on the final netlists. The shift-mode proofs and
their failing cases, the partition's proof and its failing case, the drift
run, the gate proof, check-repairs-1.6-bad and check-repairs-1.7-bad passed.

Hold into the partitions falls from +34.0 to +17.1 ps, at a chain link
into u_chan0 of the new chain order. The ECO stage repairs partition inputs
to 25 ps on the router's own wires, and the difference from the sign-off
command's parasitics at this input was not diagnosed. It stays above
release 1.1's +12.4 ps. The clk_fab insertion rises from 368.1 to 380.7 ps,
under its 420 ps limit. No attempt was made at either.

CI
~~

On a clean clone of commit 48404f2, with an empty HOME and nothing else
running, .ci/run passed in 14 minutes 37 seconds (exit 0), with every
check's failing case rejected as expected.
