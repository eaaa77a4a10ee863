.. ============================================================================
.. r21_survivors.rst : the partition's last three mutant survivors
.. ============================================================================

=============================================
Run r21: the partition's last three survivors
=============================================

Release 1.1's mutant draw of the partition left three survivors that
specification 14.3 listed as not tested, not decided or not analysed. Each
was worked through the RTL, put into a copy of the patched RTL by hand and
run against the bench, and the testbench patch gained checks in the resets
run for the two that an input reaches.

========================================  ============================================
survivor                                  verdict
========================================  ============================================
capture: report[0] stuck at 0 for         caught by resets: a window not opened after
event_measured                            a corrected one, with a STATUS read during
                                          the lane search that the mutant starts
sequencer: bit 2 of the incremented       caught by resets: a twiddle access at a
CYCLES count of half 1 inverted           transform start moves RB 65 to an odd step
capture: bit 0 of event_measured          unreachable, argued in specification 14.4
cleared by each report of a window that
is not opened
========================================  ============================================

With each of the first two mutations in place the run failed (seeds 11, 1,
2 and 3), and without it the run passed (seeds 11, 1, 2, 3, 7 and 23).

::

   ERROR at 208640.500 ns: channel 1: STATUS[15:8] reads 1 15 cycles after window 2, not opened, was judged, expected 0
   ERROR at 205480.500 ns: channel 1: CYCLES 5628 after a twiddle read met the transform start of window 1, expected 5624

races missed the CYCLES mutant because the count starts at 5, so the
mutant is exact at every even step, and a transform that starts on time
brings RB 65 into the count at step 5,618. Release 1.0's races caught it
only through a transform that waited, which release 1.1 no longer has. The
third mutation passed all twelve runs. Its argument rests on sample
spacing: the report of a window that is not opened would have to fall one
or two cycles after the first sample of a window that began without a
slot, and samples arrive at least 7 cycles apart. Two random runs of 2 ms
each, with random start counts, WINDOW and CTRL.run changes (626 closes,
397 reports of windows not opened), never met the case.

The rerun draws
~~~~~~~~~~~~~~~

CI's run of the sign-off command on commit 3a1c11b drew the same mutants as
release 1.2 and gave the verdicts below. Every survivor has its reason in
specification 14.4.

======================  =====================  =====================  ============================
level                   all                    control                survivors
======================  =====================  =====================  ============================
partition, release 1.2  27 of 30 (90%)         16 of 20 (80%)         7, two of them now caught
partition, release 1.3  28 of 30 (93.3%)       17 of 20 (85%)         5: newest_valid, bit 0 of
                                                                      event_measured, window
                                                                      placer symbol 0, capture
                                                                      step 5, slot_last
top, release 1.3        26 of 30 (86.7%)       17 of 20 (85%)         7, as in release 1.2
======================  =====================  =====================  ============================

The rules leave the checks in resets dependent on four latencies measured
once with an instrumented copy of the testbench (specification 14.2). An
RTL change that moves one makes those checks fail with an offset message.
The resets run took 28 us of simulated time more than before (181 to 209
us). The bench's simulated seconds in that CI run were 48.5 s at the
partition and 48.2 s at the top, measured while a whole ``make signoff``
shared the machine; run r24 gives the figure of a quiet machine.
