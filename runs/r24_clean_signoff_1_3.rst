.. ============================================================================
.. r24_clean_signoff_1_3.rst : release 1.3 from a clean checkout
.. ============================================================================

=====================================
Run r24: release 1.3 clean sign-off
=====================================

A clean clone of commit 3a1c11b, with build/ an empty folder outside the
checkout, ran one uninterrupted ``make signoff`` in 79 minutes 12 seconds
(21:12 to 22:31). CI ran on the same machine for its first 19 minutes. It
built releases 1.0 and 1.1 and the 1.2 top, ran the sign-off command on the
partition and on the top with the release 1.3 testbench, and ran the
project's checks on those layouts, the drift run and the gate proof
(``make checks-1.3``). Nothing was brought forward from an earlier build.
Every final DEF had the SHA-256 sum of run r18, so release 1.3 ships the
layouts of release 1.2 exactly.

====================  ==================  ==========================
layout                SHA-256 (start)     equal to
====================  ==================  ==========================
1.0 partition         29a864bc...         runs r11, r18
1.0 top               4101b3a6...         runs r11, r18
1.1 partition (ECO)   1bb3671f...         runs r15, r18
1.1 top (ECO)         eb66fe2d...         runs r15, r18
1.2 top               5e0bbfbd...         runs r17, r18
====================  ==================  ==========================

::

   SIGNOFF PASS rtsa_channel-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rtsa_top-1.2: 31 passed; not applicable: antenna, rebuilt, faults
   every check passed
   drift_loss: BENCH PASS (18.4 s wall, exit 0)
   released: PASS, 16 of 16 properties
   reached: PASS, 8 of 8 properties

The record check passed at both levels against runs/signoff.csv. The
sign-off figures and the project's checks gave the lines of run r18: setup
+40.9 ps (partition) and +50.6 ps (top), hold +14.9 and +5.7 ps, flat
setup +28.0 ps and flat hold +34.2 / +22.5 / +12.6 ps, hold buffers 1.94%
and 1.05% (0.11% on scan links), clk_core skew 78.3 ps and insertion 474.0
ps, all 24 chains intact, power 217.887 mW at the top. The mutant draws
gave 28 of 30 and 17 of 20 at the partition, 26 of 30 and 17 of 20 at the
top (run r21).

The bench's time
~~~~~~~~~~~~~~~~

The sign-off command measured the twelve bench runs at 51.7 s in this run,
with CI sharing the machine, against 37.6 s for the release 1.2 testbench
in run r18. On the quiet machine after the run, its bench check alone gave
49 and 51 s for the release 1.2 testbench and 53 and 55 s for that of
release 1.3, two rounds each, one after the other. The same runs started
one at a time took 56.2 and 44.7 s of CPU time (release 1.2) and 54.6 and
52.6 s (release 1.3), so the machine was about a third slower than on the
day of run r18 and its spread is wider than the difference between the two
testbenches. Release 1.3 adds 28 us of simulated time to resets, 1.4% of
the twelve runs' 1,986 us, which would put the bench at about 38.1 s on the
machine of run r18. That figure is an estimate, and signoff/pending lists
the bench time as measured.

The equivalence checker on the ECO'd partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make equiv-eco-channel equiv-eco-channel-bad``, with the rule of commit
81e149a, then ran in this build on the ECO'd partition of this run (run
r23). Both steps, the reference and netlist included, took 44 s.

::

   register map: 5038 registers, 5170 reference bits
   exit 0: proved
   mutated netlist rejected as expected (exit 1)

The equivalence checker proved the ECO'd partition equivalent (exit 0) and
found the mutated copy not equivalent (exit 1). Its verdict lines are in
tools/logs/equivalence_verdicts.txt.
