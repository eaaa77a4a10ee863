.. ============================================================================
.. runs.rst : table of the runs that decided something
.. ============================================================================

===========================
Crosswind-RTSA run table
===========================

Each row is a run whose record in this folder gives the cause and the fix.
Slacks are at SS (0.63 V, 100 C) with 5% OCV on clk_core unless stated, and
hold is the worst over the slow and fast corners. A dash marks a figure the run did not produce.

=====  ===============  ==============  ========  ========  =========  =========  =====  ===============
run    level            stage reached   WNS ps    TNS ps    hold ps    overflow   DRC    std cell um2
=====  ===============  ==============  ========  ========  =========  =========  =====  ===============
r01    both             synthesis       0 / +3    -         -          -          -      3,557 / 3,669
r02    rtsa_channel     placement       +29.9     0         +3.5       -          -      4,125.7
r03    rtsa_top         placement       +42.4     0         +10.4      615        -      4,323.5
r04    rtsa_top         clock tree      +52.5     0         +10.0      -          -      -
r05    rtsa_top         GDS             +28.6     0         +9.7       7          0      4,396.6
r06    rtsa_channel     sign-off        +27.1     0         +16.3      2          0      4,281
r07    rtsa_top         sign-off        +31.2     0         +9.2       7          0      4,396.6
r09    rtsa_channel     GDS, twice      +14.1     0         -          -          0      -
r10    both             GDS             +19.0     0         +13.3      -          0      4,278 / 4,471
r11    both             sign-off        +41.4 /   0         +14.7 /    -          0      4,278.2 / 4,471.0
                                        +26.2               +12.4
r12    both             hand-off views  -         -         -          -          -      -
r13    both             sign-off        +41.4 /   0         +14.7 /    -          0      4,278.2 / 4,471.0
                                        +26.2               +12.4
r14    both             ECO, proof      -         -         -          -          -      -
r15    both             ECO sign-off    +40.9 /   0         +14.9 /    -          0      4,283.2 / 4,475.9
                                        +24.1               +12.4
r16    rtsa_top         diagnosis       -         -         -          -          -      -
r17    rtsa_top         sign-off        +50.6     0         +5.7       -          0      4,269.6
r18    both             sign-off        +40.9 /   0         +14.9 /    -          0      4,283.2 / 4,269.6
                                        +50.6               +5.7
r19    both (1.0)       sign-off        +41.4 /   0         +14.7 /    -          0      4,278.2 / 4,471.0
                                        +26.2               +12.4
r22    rtsa_channel     placement       +54.7     0         +3.5       -          -      4,146.2
r24    both             sign-off        +40.9 /   0         +14.9 /    -          0      4,283.2 / 4,269.6
                                        +50.6               +5.7
r25    rtsa_channel     sign-off        +48.0     0         +9.8       -          0      4,201.7
r28    both             sign-off        +48.0 /   0         +9.8 /     -          0      4,201.7 / 4,269.6
                                        +50.6               +13.1
r30    rtsa_top         GDS, trials     -         -         -          -          -      -
r31    both             sign-off        +48.0 /   0         +9.8 /     -          0      4,201.7 / 4,282.1
                                        +50.9               +12.5
r32    both             GDS, trials     -         -         -          -          -      -
r33    both             sign-off        +40.6 /   0         +5.5 /     -          0      4,230.0 / 4,281.7
                                        +28.6               +9.5
r34    rtsa_top         GDS, trials     -         -         -          -          -      -
r35    both             sign-off        +40.6 /   0         +5.5 /     -          0      4,230.0 / 4,272.7
                                        +39.9               +10.3
=====  ===============  ==============  ========  ========  =========  =========  =====  ===============

r01 gives synthesis's own estimate of the slack (partition / top) and the
cell area at HYPOTHESES = 4. The hold figures of r02 and r03 are before any
clock tree, with ideal clocks.
r04 gives the flow's figures after the tree and its repair, with estimated
wires. r05 gives extracted figures of the routed top on the partition's
routed views, each corner timed alone, and r06 and r07 the sign-off
command's figures on the final layouts. r09 gives the flow's own slack of
the twice-built partition, r10 the flat figures of the project's checks,
and r11 and r13 the sign-off command's figures of the clean runs (partition /
top). r12 records the hand-off views and their checks on r11's layouts.
r08 is a record of verification and has no row. r14 records the ECO's
patch generator and stage up to a proved patch, and r15 the sign-off runs
of release 1.1, whose figures are those of the layouts of commit ae57300.
r16 records the diagnosis of the top's hold buffers on the layouts of r07,
r11 and r15, and r17 the release 1.2 top, whose figures are those of the
sign-off command on the layout of commit 446f2bd (with the 1.1 partition).
r18 is the clean, uninterrupted make signoff of release 1.2 at commit
0ecbe1f, whose layouts equal those of r15 (partition) and r17 (top). r19
signs off release 1.0 again in r18's build, with the DEFs of r11. r20, r21
and r23 are records of verification (the drift run, the mutant survivors,
the equivalence checker on the ECO'd partition) and have no row. r22 gives
the flow's figures of the patched partition as CI places it, and r24 is the
clean, uninterrupted make signoff of release 1.3 at commit 3a1c11b, whose
layouts equal those of r18. r25 lays the partition out again for release
1.4 (its row gives the sign-off of the released attempt, P10), r26 is a
record of the equivalence checker on it, r27 records the constraint fix and
the top's ECO, and r28 is the clean, uninterrupted make signoff of release
1.4 at commit a9042c2. r29 is a record of verification (the proof of the
shift-mode hold exceptions on r28's netlists) and has no row. r30 records
the attempts at the release 1.5 top, judged by the top's clock sinks by
stage and group, the hold-buffer check and the power check, and r31 is the
clean, uninterrupted make signoff of release 1.5 at commit dedd80c, with
make signoff-1.4 and make signoff-1.3 in the same build. r32 records the
release 1.6 layouts of both levels from the 1.6 RTL, judged by the flow's
extraction, the flat checks and partial sign-off runs, and r33 is the
clean, uninterrupted make signoff of release 1.6 at commit b38c6bd. r34
records the release 1.7 top from the 1.7 RTL, judged by sign-off runs and
the project's checks in the working build, and r35 is the clean,
uninterrupted make signoff of release 1.7 at commit 48404f2.
