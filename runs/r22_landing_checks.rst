.. ============================================================================
.. r22_landing_checks.rst : the partition's layout checks back in CI
.. ============================================================================

==============================================
Run r22: the partition's layout checks in CI
==============================================

Release 1.2 had dropped the partition's flow from CI, so a change to the
constraints, the floorplan scripts or the RTL reached the layout only in a
60-minute ``make signoff``. CI now places the partition's patched netlist,
the function that ships and the start of the next partition layout, with
the partition's own settings and scripts, through detailed placement, and
runs four checks on it. A new placed-design check (flow/scripts/
check_placed.tcl) reads the placed DEF and the functional SDC and fails on
a constraint query that finds nothing, an unconstrained endpoint, a macro
outside the core, not fixed, off the grid, overlapping another's halo or
in an orientation other than R0 or MY, a supply pin off VDD and VSS, or a
cell that the power grid does not reach. The floorplan and scan check, the
equivalence checker's proof against the patched RTL and the sign-off
command's early run follow.

A lockup latch off the supplies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first run of the placed-design check failed on the real partition.

::

   FAIL  supply pins            4 of 58986 not on VDD or VSS: scan_lockup_1/VDD, scan_lockup_1/VSS,
                                scan_lockup_2/VDD, scan_lockup_2/VSS

The partition's scan stitch runs after global placement and adds two
lockup latches, after the power grid's connections were made. The released
1.0 partition has the same gap in its placed database, and its clock tree
stage joins them (the post-tree hook runs the grid's connections again):
the latch is on VDD and VSS in the 1.0 partition's 4_cts and 6_final
databases, and the sign-off command's LVS passes on every released layout.
The released layouts are therefore not changed. CI's placement runs the
stitch through a hook that joins the new cells to the supplies at once, so
that the next partition layout starts connected.

::

   PASS  sdc objects            27 queries, each pattern finds an object
   PASS  endpoint constraints   10697 endpoints, none unconstrained
   PASS  macros in core         5 macros
   PASS  macros fixed           5 fixed in place
   PASS  macro orientation      all in R0 MY
   PASS  macro overlap          no body within another's 2.0 x 2.0 um halo
   PASS  macro grid             origins on the sites, signal pins on tracks
   PASS  supply pins            58986 pins on VDD and VSS
   PASS  power grid VDD         every shape and cell reached
   PASS  power grid VSS         every shape and cell reached

Its failing case adds an SDC line for a port that does not exist, removes
one output's delay, and in the check's own session moves one SRAM onto
another and one to the die edge, makes one PLACED, turns one to MX and
takes one cell's VSS off its net. Every one of the ten rules fails and
nothing else, as the case lists.

The other checks
~~~~~~~~~~~~~~~~

The placed patched partition gave setup +54.7 ps and hold +3.5 ps before
the tree (the 1.0 placement: +45.3 and -1.4 ps), 4,146.2 um2 of cells and
58.2% utilization.

::

   PASS  utilization            54.0% (synthesized cells 3625 um2 + SRAMs 3160 um2 over 12562 um2, aim 53 +- 2%)
   PASS  scan chains            4 chains (expected 4), flops per chain 1256 1256 1256 1255
   PASS  scan clock domains     2 links between clock trees, 2 with a lockup latch
   mutated netlist rejected as expected (exit 1)
   SIGNOFF PARTIAL rtsa_channel-eco (not signed off): 5 passed; ...
   SIGNOFF PARTIAL rtsa_top-1.2 (not signed off): 4 passed; not applicable: placement; ...
   drift_loss: BENCH PASS (36.5 s wall, exit 0)
   released: PASS, 16 of 16 properties
   every bad case rejected

The equivalence checker proved the placed patched partition equivalent to
the patched RTL (exit 0). Its verdict line is in
tools/logs/equivalence_verdicts.txt.

CI time
~~~~~~~

On a clean clone of commit 271a55f, with build/ an empty folder outside
the checkout, an empty HOME and nothing else running, .ci/run passed in 13
minutes 47 seconds. The function checks of each level run on 6 of the 15
cores and the layout side on 3. The layout side ended after about 10.5
minutes, and the mutants (699 s at the partition, 824 s at the top) set the
time. The same checks at commit 3a1c11b, with a clean ``make signoff``
sharing the machine, took 18 minutes 50 seconds. Release 1.2's CI, without
the partition's layout, took 12 minutes 6 seconds.
