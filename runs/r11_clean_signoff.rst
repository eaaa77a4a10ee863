.. ============================================================================
.. r11_clean_signoff.rst : make signoff from a clean checkout
.. ============================================================================

==================================
Run r11: clean sign-off
==================================

Commit 85cc892 was cloned into a new checkout whose build folder was an
empty folder outside the checkout, and ``make signoff SIGNOFF_FLAGS=--record``
was run there at the pinned 8 threads. It built both levels from the RTL to
GDS and their hand-off views, ran the sign-off command on the partition and
then on the top, and ran the project's checks (make checks). Every step
passed, and the run took 41 min 55 s. The --record flag wrote the run's
figures to runs/signoff.csv, which is committed from that run.

Stage times
~~~~~~~~~~~

The stage times below are read from the run's log, whose lines carry the
time at which they were printed. The layout tool's stages are quick at this
size, and the two sign-off runs take 78% of the time, the top's most of it.

================================  ==========
stage                             time
================================  ==========
partition synthesis               5 s
partition placement               47 s
partition clock tree and route    1 min 34 s
partition GDS and views           25 s
top synthesis                     4 s
top placement                     39 s
top clock tree                    22 s
top route                         27 s
top GDS                           21 s
sign-off, rtsa_channel            11 min 42 s
sign-off, rtsa_top                21 min 2 s
project checks                    4 min 21 s
total                             41 min 55 s
================================  ==========

Sign-off
~~~~~~~~

The verdicts and figures of both whole runs follow. The check lines are in
runs/signoff_rtsa_channel.txt and runs/signoff_rtsa_top.txt.

.. code-block:: text

   SIGNOFF PASS rtsa_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=25375 die_area_um2=12672 core_area_um2=12562 cell_area_um2=4278.2
     power_mw=35.811 setup_slack_ns=0.041413 hold_slack_ns=0.014748
   SIGNOFF PASS rtsa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=23752 die_area_um2=1.0535e+05 cell_area_um2=4471 power_mw=217.87
     setup_slack_ns=0.026242 hold_slack_ns=0.012366

Project checks
~~~~~~~~~~~~~~

Every project check passed. Its result lines follow (partition first where
a check runs on both levels). The scan check flushed all 24 chains intact,
and the clock slew check printed its worst slews without a limit, since the
constraints set none on the clock paths.

.. code-block:: text

   PASS  hold buffer area       1.93% of standard-cell area (82.6 of 4278.2 um2), budget 8%
   PASS  hold buffer area       5.81% of standard-cell area (259.9 of 4471.0 um2), budget 10%
   PASS  slvt share             4.54% of 28572 standard cells, limit 35%
   PASS  slvt share             9.85% of 29692 standard cells, limit 35%
   PASS  u_chan0 .. u_chan3     3 clk_core cycles, limit 4
   PASS  reset x-check          no control output unknown after the minimum resets (RTL, netlists)
   PASS  setup func SS          WNS     19.0 ps  TNS        0.0 ps
   PASS  hold func SS           WNS     34.0 ps  TNS        0.0 ps
   PASS  hold func TT           WNS     24.4 ps  TNS        0.0 ps
   PASS  hold func FF           WNS     13.3 ps  TNS        0.0 ps
   PASS  hold shift FF          WNS     13.3 ps  TNS        0.0 ps
   PASS  clk_core insertion SS          460.8 ps, limit 600
   PASS  clk_core skew SS               48.5 ps, limit 100
   PASS  clk_fab insertion SS           369.2 ps, limit 420
   PASS  clk_smp0 insertion SS          186.8 ps, limit 350
   PASS  clk_smp0 skew SS               4.9 ps, limit 80
   every check passed

Final layouts
~~~~~~~~~~~~~

The final layouts of the run have the following SHA-256 sums.

=========================  ================================================================
file                       SHA-256
=========================  ================================================================
rtsa_channel 6_final.def   29a864bc4b22d78ad7740aba89b462b9a3c5bcd46bc9a788b35194b2dccf9d40
rtsa_channel 6_final.gds   fef5db2a1ef4ec971924efd563d7414428b236a717bb3717288eb8fadb9ccfc1
rtsa_top 6_final.def       4101b3a6d8a7e9648fd6344319d068195ba07775ac4e4416a40e08b232fbcaee
rtsa_top 6_final.gds       cff9796f31c9cbfabe85f2f51c36cef886f4c182c38b52a6b19f6f595adf6009
=========================  ================================================================

The partition's DEF equals that of the working copy's build of the same
flow, and the top's DEF equals that of a scratch build made for run r10 from
the same commit's settings. Both levels thus came out equal on two
checkouts built at different times while other runs shared the machine,
which adds to the test of r09.

No violation was left for an ECO, so no class of violation needed a fix in
this run. The margins that stay thin are the flat hold at FF (+13.3 ps) and
the sign-off hold slack of the top (+12.4 ps at FF).
