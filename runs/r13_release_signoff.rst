.. ============================================================================
.. r13_release_signoff.rst : the release's make signoff from a clean checkout
.. ============================================================================

==================================
Run r13: release sign-off
==================================

Commit dceb363 holds everything that the build reads for release 1.0: the
clock-tree changes of r10, the hand-off steps of r12 and the testbench of
r08 with its new run. It was cloned into a new checkout whose build folder
was an empty folder outside the checkout, and a plain ``make signoff`` was run
there at the pinned 8 threads, without --record, so that the sign-off
command's record check compared the run's figures with those of r11. Every
step passed, and the run took 44 min 22 s.

================================  ==========
stage                             time
================================  ==========
partition to GDS and views        3 min 10 s
partition hand-off SDC            15 s
top synthesis to GDS              2 min 29 s
top views and hand-off SDC        30 s
hold-buffer reports               4 s
sign-off, rtsa_channel            12 min 8 s
sign-off, rtsa_top                21 min 7 s
project checks                    4 min 33 s
total                             44 min 22 s
================================  ==========

The verdicts follow. The record check passed at both levels, and the
excerpts are in runs/signoff_rtsa_channel.txt and runs/signoff_rtsa_top.txt.

.. code-block:: text

   SIGNOFF PASS rtsa_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtsa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   every check passed

The layout figures equal those of r11, since the layouts are the same: the
final DEFs of both levels have the SHA-256 sums given in r11. The GDS files
differ from r11's only in the date fields that the GDS writer stamps into the
library and each cell; KLayout's layout comparison found both levels equal
to r11's. The figures that moved are those of the testbench.

=======================================  =================  =================
figure                                   r11                r13
=======================================  =================  =================
partition lines / branches covered       97.77% / 96.30%    97.83% / 96.45%
partition mutants, all / control         86.7% / 80%        86.7% / 85%
top lines / branches covered             97.27% / 96.39%    97.31% / 96.50%
top mutants, all / control               86.7% / 85%        86.7% / 90%
RTL simulation of the bench, top         22.7 s             31.7 s
=======================================  =================  =================

Every project check passed with the figures of r11, and the new abstract
check passed as well (468 signal pins on the edges, supply on M8 and M9,
keep-out clear of M1 to M7). Every hand-off SDC agreed with the project's
constraints within 1 ps, and the hold-buffer reports written by the run
are committed as runs/hold_buffers_rtsa_channel.rpt and
runs/hold_buffers_rtsa_top.rpt.
