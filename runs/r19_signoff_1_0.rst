.. ============================================================================
.. r19_signoff_1_0.rst : release 1.0 signed off again
.. ============================================================================

=====================================
Run r19: release 1.0 sign-off again
=====================================

``make signoff-1.0`` of commit b32d17f ran in the build folder of run r18,
which had built release 1.0 from a clean checkout with the final DEFs of
run r11. Every layout stage found its inputs unchanged, so the run gathered
the 1.0 hand-off folder, ran the sign-off command on both 1.0 levels and the
project's checks on the 1.0 layouts. It took 96 minutes 33 seconds (18:49 to
20:26), with other work sharing the machine (load average 10 to 38 on 15
cores). The final DEFs had the SHA-256 sums 29a864bc... (partition) and
4101b3a6... (top), those of run r11.

::

   SIGNOFF PASS rtsa_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtsa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   every check passed

The project's checks gave the figures of run r11, among them flat setup
+19.0 ps and flat hold +34.0 / +24.4 / +13.3 ps at SS / TT / FF, hold
buffers 1.93% and 5.81%, clk_core skew 48.5 ps and insertion 460.8 ps, and
all 24 chains intact. Release 1.0 therefore stays buildable and signed off
at the DEFs of run r11.
