.. ============================================================================
.. r15_release_1_1.rst : make signoff of release 1.1 from a clean checkout
.. ============================================================================

==================================
Run r15: release 1.1 sign-off
==================================

A new checkout of commit 48ec373 was built with an empty build folder outside
the checkout, and ``make signoff`` was run there at the pinned 8 threads with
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
routes every net that a repair left without wires (commit ae57300). A
sixth copy was brought to that commit; the top's stage ran four rounds (9,
1 and 1 nets in rounds 2 to 4), and the partition's sign-off failed one
item of its electrical check: the pending list still named the slew item,
which now passed, and the command fails a row under which nothing fails.
The run was stopped, the pending list was emptied (commit 827f8c3), and a seventh copy
of the same layouts ran the sign-off and the checks:

.. code-block:: text

   SIGNOFF PASS rtsa_channel-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  levels       0 of 1 items passed, 0 s
           fail rtsa_channel: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL rtsa_top-eco (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record
   every check passed

The top's levels check looks for the partition's run under its own name, and
the partition's ECO runs as rtsa_channel-eco, so the top's [[macro]] now
names that run's report (commit 49a22db). The top's sign-off, run again on
the same layouts, still failed its levels check, because the partition's
GDS that the top reads was an older copy: a rerun of the partition's ECO
had given the same DEF and a GDS that differed only in its date stamps, and
the views step, which the DEF alone started, had not copied it. That step
now starts on the GDS too (commit b80582c). Since that commit changed the
ECO stages' settings file, make ran both ECO stages again in the same
folder; they gave DEFs equal to those of ae57300 (SHA-256 1bb3671f... for
the partition, eb66fe2d... for the top), with new GDS date stamps. Both
levels were then signed off again, partition first, as ``make signoff``
runs them:

.. code-block:: text

   SIGNOFF PASS rtsa_channel-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rtsa_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO figures of the release's layouts follow, with the frozen check's
counts and the goals.

==========================  =========  =========  =========  =========
figure                      partition  goal       top        goal
==========================  =========  =========  =========  =========
cells the patch makes       113        -          264        -
cells added                 159        170        286        396
cells removed               100        255        232        264
cells resized               44         -          8          -
cells moved                 1          -          0          -
nets rerouted               969        1,446      830        2,421
==========================  =========  =========  =========  =========

The slacks of the sign-off command before (run r13, release 1.0) and after
the ECO follow, in ps, in the functional mode.

==============  =========  =========  =========  =========  =========  =========  =========  =========
corner          partition setup       partition hold        top setup             top hold
--------------  --------------------  --------------------  --------------------  --------------------
\               1.0        1.1        1.0        1.1        1.0        1.1        1.0        1.1
==============  =========  =========  =========  =========  =========  =========  =========  =========
SS              +41.4      +40.9      +42.9      +42.9      +26.2      +24.1      +36.9      +36.9
TT              +281.6     +277.3     +27.7      +27.7      +212.8     +212.8     +23.6      +23.6
FF              +345.5     +341.9     +16.3      +16.5      +296.5     +295.2     +12.4      +12.4
==============  =========  =========  =========  =========  =========  =========  =========  =========

The worst hold of all modes was +14.9 ps in the partition (shift, FF) and
+12.4 ps at the top. The project's checks on the same layouts all passed:
flat setup +19.0 ps and hold +34.0 / +24.4 / +13.3 ps at SS / TT / FF,
clk_core skew 48.5 ps and insertion 460.8 ps, clk_fab 369.2 ps, hold
buffers 1.94% and 5.84%, SLVT 4.55% and 9.84%, gate latency 3 cycles in
every copy, every chain shifted intact at the lengths of specification
section 11 (top chains 18 and 19 at 1,350), no control output unknown after
reset in RTL and netlists, and the top's abstract clear of the keep-out.

What this record leaves out: the release's verdicts come from runs that
brought a clean build of 48ec373 forward in copies of its build folder,
where a step ran again only when its inputs had changed, and the top's last
sign-off ran by itself on layouts built by the run before; no uninterrupted
``make signoff`` of one commit gave them. An earlier version of the ECO stage did not repeat exactly between two
runs (run r14); the last pass rebuilt both stages and got DEFs equal to
those of the pass before, and repeatability was not tested further.
