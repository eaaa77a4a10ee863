.. ============================================================================
.. r15_release_1_1.rst : make signoff of release 1.1 from a clean checkout
.. ============================================================================

==================================
Run r15: release 1.1 sign-off
==================================

A new checkout of commit 48ec373 was built with an empty build folder under
/var/cache, and ``make signoff`` was run there at the pinned 8 threads with
--record. It rebuilt release 1.0 to GDS, applied the ECO to both levels,
ran the sign-off command on both ECO'd levels and the project's checks on
their layouts, in 62 minutes. The 1.0 final DEFs built on the way had the
SHA-256 sums of run r11:

.. code-block:: text

   29a864bc4b22d78ad7740aba89b462b9a3c5bcd46bc9a788b35194b2dccf9d40  build/flow/rtsa_channel/.../6_final.def
   4101b3a6d8a7e9648fd6344319d068195ba07775ac4e4416a40e08b232fbcaee  build/top_flow/.../6_final.def

The partition passed, every project check passed, and the top failed its
electrical check:

.. code-block:: text

   SIGNOFF PASS rtsa_channel-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  electrical   11 of 13 items passed, 128 s
           fail slew/func/SS: 40 pins over; worst u_chan1/reg_rdata[3] 0.3385 ns (at most 0.32), wire7635/A 0.3385 ns (at most 0.32)
   SIGNOFF FAIL rtsa_top-eco (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record
   every check passed

The partition's ECO had rerouted the wire from the port buffer of
reg_rdata[3], 78 um inside the partition, to its pin, and the ECO'd view
gave that pin 294 ps of slew at the smallest load, against 254 ps in 1.0.
The partition's own constraints leave it under the limit, but the top's
wire takes it over. The ECO stage now holds the partition's outputs to
224 ps (the limit less the flow's 30% margin) and always runs its second
repair round on the extracted wires (commit 6b2abb0). The worst output slew
of the partition's view fell to 84 ps.

The same checkout was then brought to commit 6b2abb0 and ``make signoff``
was run again in the same build folder. Only the stages whose inputs had
changed ran again: both ECO stages, their views and hand-off SDC, and the
sign-off. The partition then failed only its goal of cells added, 151
against 141, because the second repair round had added cells that the
goals did not allow for, and its nets rerouted stood at 962 against 964. The
ceilings were derived again for two repair rounds (commit 5fe31e4), and
``make signoff`` was run a third time in the same folder, which ran only the
sign-off and the checks. The partition passed, and the top's output slew
passed, but the top failed one item of its slack check:

.. code-block:: text

   SIGNOFF PASS rtsa_channel-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  slack        38 of 39 items passed, 105 s
           fail min_period/func/SS: -0.005588 ns (at least 0), u_chan0/clk_core; 4 of 4 endpoints miss, by 0.02235 ns in all

The partition's SS view, written in a session of one corner, timed the
capture's event registers (u_capture.event_nominal[0][25] and others, the
logic of the rectification nets) at -5.6 ps, and gave the partition's
clk_core pin a minimum period of 1.0056 ns. The partition's own sign-off
timed them at +36.1 ps, and the ECO stage's session with both corners
at +10.6 ps. The stage now repairs the partition's setup to 25 ps (commit
18b91fe), which put the view's worst setup at +23.4 ps in a trial build.
The third run was stopped there, with every other check of the top passed
or still running.

A new copy of that build folder was brought to commit 18b91fe, and
``make signoff`` ran again from the ECO stages on. The partition's view now
had +23.41 ps of worst setup at SS, and its own sign-off +41.4 ps, but one
item failed:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst rebuffer518/A 0.3472 ns (at most 0.32)
   SIGNOFF FAIL rtsa_channel-eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

rebuffer518 is an inverter of the 1.0 layout ahead of a scan input, and the
second repair round's routing had moved its input net. The stage now
repeats its repair rounds on the extracted wires until a round changes
nothing, at most four (commit 30ecb36). A fifth copy of the build folder
was brought to that commit, where the partition's stage ran four rounds
(97, 13 and 5 nets in rounds 2 to 4). The top's stage then stopped in the
flow's last stage on an open net (RCX-0577): its third repair round had
removed the wires of a net that it changed in place, while no pin or cell
of that net had changed, so the round routed nothing. The stage now also
routes every net that a repair left without wires (commit ae57300), and a
sixth copy was brought to that commit; its sign-off had not ended when this
record was written. The fourth run's top, on the layouts of 18b91fe, had
passed its slack and electrical checks, the minimum period included, and
every other check that had ended when it was stopped for the fifth run.

The ECO figures of the partition in the fourth run, with the frozen check's
counts, follow.

==========================  =========  =========
figure                      goal       18b91fe
==========================  =========  =========
cells added                 170        151
cells removed               255        100
cells resized               -          42
cells moved                 -          1
nets rerouted               1,446      956
==========================  =========  =========

The partition's slacks in the sign-off command before (run r13, release
1.0) and after the ECO (fourth run) follow, in ps.

================  =========  =========  =========  =========
corner, func      setup 1.0  setup 1.1  hold 1.0   hold 1.1
================  =========  =========  =========  =========
SS                +41.4      +41.4      +42.9      +42.9
TT                +281.6     +266.7     +27.7      +27.7
FF                +345.5     +318.2     +16.3      +16.5
================  =========  =========  =========  =========

The worst hold of all modes and corners was +14.7 ps in release 1.0 and
+14.9 ps after the ECO, both in shift at FF. The top's figures come from the
first run (layouts of 48ec373): setup +26.2 ps and hold +12.4 ps as in
release 1.0, 291 cells added, 232 removed and 856 nets rerouted, within its
goals of 396, 264 and 2,421. Every project check passed in the first run,
the top's chains 18 and 19 holding 1,350 flops each after the ECO.


What this record leaves out: no commit of release 1.1 has yet passed a whole
sign-off at both levels. The runs after the first were not clean: each
brought a clean build of 48ec373 forward in a copy of its build folder,
where a step ran again only when its inputs had changed. The ECO stage does not repeat exactly (run r14), so
another build of the same commit can give other counts within the goals.
