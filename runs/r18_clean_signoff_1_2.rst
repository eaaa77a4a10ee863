.. ============================================================================
.. r18_clean_signoff_1_2.rst : release 1.2 from a clean checkout
.. ============================================================================

=====================================
Run r18: release 1.2 clean sign-off
=====================================

A clean clone of commit 0ecbe1f, with build/ an empty folder outside
the checkout, ran one uninterrupted ``make signoff`` in 62 minutes 38
seconds (15:23 to 16:26). It built releases 1.0 and 1.1 on the way and the
1.2 top from them, then ran the sign-off command on the partition and on
the 1.2 top and the project's checks on the 1.2 layouts. Nothing in it was
brought forward from an earlier build. The final DEFs had the SHA-256 sums
given in the following table.

====================  ==================  ==========================
layout                SHA-256 (start)     equal to
====================  ==================  ==========================
1.0 partition         29a864bc...         run r11
1.0 top               4101b3a6...         run r11
1.1 partition (ECO)   1bb3671f...         run r15
1.1 top (ECO)         eb66fe2d...         run r15
1.2 top               5e0bbfbd...         run r17 (commit 446f2bd)
====================  ==================  ==========================

The verdict lines were as follows (runs/signoff_rtsa_top_1_2.txt and
runs/signoff_rtsa_channel_eco_1_2.txt hold the rest).

::

   SIGNOFF PASS rtsa_channel-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rtsa_top-1.2: 31 passed; not applicable: antenna, rebuilt, faults
   every check passed
   all passed

The record check passed at both levels, so every main figure lay within 2%
of runs/signoff.csv, where run r17 had written them. The figures of the
README's table are those of this run: they equal those of run r17, and the
project's checks gave the same lines (hold buffers 1.05% in all and 0.11%
on scan links, flat setup +28.0 ps, flat hold +34.2 / +22.5 / +12.6 ps,
clk_core skew 78.3 ps and insertion 474.0 ps, all 24 chains intact, the
reset check and the floorplan rules passed).

The top's power at the workload is 217.887 mW, of which the top's own
cells take 4.012 mW, the clock tree 1.919 mW (47.8%) and its 522 hold
buffers 0.5 uW (0.01%). Release 1.1 had 217.914 mW, 4.043 mW, 1.932 mW
(47.8%) and 5.1 uW (0.13%) for its 3,155 hold buffers
(scripts/power_share.py on each run).

Release 1.1 from the same build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-1.1`` then ran in the same build folder, in 43 minutes 56
seconds. It built the 1.1 hand-off folder, reran the partition's sign-off
and signed off the 1.1 top on the layouts of this build, whose DEFs are
those of run r15, and ran the project's checks on the 1.1 layouts.

::

   SIGNOFF PASS rtsa_channel-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rtsa_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
   every check passed

``make signoff-1.0`` was not run in this session; its layouts are built by
the run above with the DEFs of run r11.

