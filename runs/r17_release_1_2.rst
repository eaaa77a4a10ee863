.. ============================================================================
.. r17_release_1_2.rst : the top laid out again with chains along the tree
.. ============================================================================

==========================
Run r17: release 1.2 top
==========================

Release 1.2 lays the top out again from its floorplan on, from the 1.1
netlist and against the 1.1 partition, with the top's chains ordered along
the built clock tree (specification section 11, run r16 for the cause). Each
pin is placed where the routed 1.1 top has it. The whole top takes three to
five minutes from placement to GDS, so each idea below was built to the end
and judged on the routed layout. Figures of release 1.1 are those of run
r15, and those of release 1.2 are those of the layout of commit 446f2bd
(final DEF 5e0bbfbd...), on which the sign-off command gave SIGNOFF PASS
and every project check (make checks-1.2) passed.

Attempts
~~~~~~~~

=====  ================================================  ==========  ============================================
id     change                                            hold bufs   result
=====  ================================================  ==========  ============================================
A1     chains ordered along the tree, pins placed by     262         frozen check failed: 290 pins moved
       the flow's placer
A2     A1 with every pin placed from the released top    499         frozen passes, reset check failed on the
                                                                     final netlist (below)
A3     A2, the chain's tail moved only at the port's     515         every check passed, sign-off slack and
       own buffer                                                    clocks passed
B      A2 with the setup repair after global routing     491 before  not kept: the hold repair padded about as
       cut to failing paths                              the last    much (359 buffers, against 367 in A2)
                                                         round
A4     A3 with the review's fixes: nearest branch        522         the release 1.2 layout
       within 3 ps, first run from scan_in[16]
=====  ================================================  ==========  ============================================

A1 and A2 differ only in the pins' places, and the repair after global
routing added 168 and 410 buffers to them. The padding of that repair moves
by hundreds of buffers between layouts that are alike, which fits the
unexplained rise of run r10.

A2 failed the project's four-state reset check on the final netlist:
axis_tvalid and axis_tlast stayed unknown after reset. The stitch had left
a repair buffer on each chain's way to its scan_out port that also drove
the last flop's functional loads, and the new order moved its input to
another flop. The step now moves only the buffer that drives the port, and
stops if that buffer drives anything else (design review F-9). The
sign-off command's equivalence check, which compares in functional mode,
would have found the same fault, but the reset check found it first.

The design review of the change (design review section 5) found that the
order by mean arrival gave no per-link benefit, since the branches' means
lie within a picosecond of each other. A4 therefore takes the nearest
branch among those within 3 ps of the latest left, which cut the median
link between branches from 84 to 5 um (longest 210 to 142 um), and gives
each chain's order to the hand-off. The scan order report of A4 reads as
follows.

::

   flop to flop links by where their clock paths part
   link             before    after
   same leaf          2720     5097
   same branch         757      214
   other branch       1915       81
   chain lengths: 1350 1350 1350 1348 flops, 2 lockup latches
   links between branches: 81, 33 launched earlier than captured (fast corner,
     worst -21.4 ps), length median 5.2 um, longest 142.1 um

Clock tree and hold at the partitions' inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rebuilt tree is wider than the one of release 1.0 that release 1.1
kept: the flat clk_core skew at SS is 78.3 ps (48.5 ps in 1.1) and the
insertion 474.0 ps (460.8 ps). The tree builder reports 42.3 ps of skew for
the top's own tree (33.9 ps in 1.0). The earliest registers are four reset
synchronizers at the west edge, reached by a 210 um clock wire that the
builder's estimate before routing puts at 64 ps and extraction at 15 ps.
The latest are behind the lane gates of u_grid1 and u_grid2. Three attempts
were made, none of which gave a better figure.

- The stock tree (A4): 78.3 ps.
- Each gate moved to a tree net that would put its registers on the mean of
  the top's registers, taking only moves that the timer showed to help:
  none of the 40 gates that missed the mean by more than 6 ps had an earlier
  tree net within 40 um, so no gate moved.
- The clock wires estimated as M6, where half of the tree's wire lies (M6
  and M7 hold 46%): the builder's estimate does not follow
  ``set_wire_rc -clock``, and the database after the tree was the same,
  byte for byte.

The sign-off command's hold slack at FF fell from +12.4 to +5.7 ps, at the
partitions' inputs (u_chan2/gate_valid, rst_core_n, gate_slot). The flat
timing, on the flow's own extraction, reads +12.6 ps there (+13.3 ps in
1.1). The two extractions differ on the placed clock trunk to the
partitions: timed at FF alone, u_chan2/clk_core is reached at 171.9 ps on
the sign-off command's parasitics and at 160.4 ps on the router's, so the
router's repairs see the path from u_gate.gate_valid[2] at +18.0 ps where
sign-off sees +6.1 ps. Setting the cut resistances that the sign-off
command sets did not change the router's figure. The trunk is placed by
script as in release 1.0. What changed is the top's rebuilt tree, whose
registers that feed the partitions now arrive about as early as the trunk
allows. Two attempts left the slacks as they were: 12 ps of hold in hand
in the last repair on extracted wires (the router undid the round as not
worth its cost), and 7 ps more hold uncertainty at the partitions' clock
pins in the constraints that the flow writes after the tree. The row
stands in signoff/pending.

Results
~~~~~~~

Hold buffers by class, by the project's hold-buffer check on the final
layouts (runs/hold_buffers_rtsa_top_1_2.rpt):

=========  ==================  ==================
class      release 1.1         release 1.2
=========  ==================  ==================
crossing   17, 0.03%           0, 0.00%
SRAM pin   12, 0.02%           15, 0.03%
scan       2,160, 3.98%        54, 0.11%
partition  291, 0.55%          349, 0.69%
port       74, 0.12%           100, 0.22%
other      601, 1.14%          4, 0.01%
total      3,155, 5.84%        522, 1.05%
=========  ==================  ==================

Both aims of release 1.2 are met: 0.11% on scan links against 0.5%, and
1.05% in all against 3.0%. The repair after global routing added 429
buffers, 384 of them after every end met its margin (run r16).

The sign-off figures of the top and the project's checks, before and after:

====================================  ==================  ==================
figure                                release 1.1         release 1.2
====================================  ==================  ==================
standard-cell area                    4,475.9 um2         4,269.6 um2
placed cells                          29,746              27,290
power, workload                       217.91 mW           217.89 mW
own cells / clock tree / hold bufs    4.043 / 1.932 /     4.012 / 1.919 /
                                      0.0051 mW           0.0005 mW
clock tree, hold bufs, share of own   47.8%, 0.13%        47.8%, 0.01%
setup func SS / TT / FF               +24.1 / +212.8 /    +50.6 / +224.2 /
                                      +295.2 ps           +291.3 ps
hold func SS / TT / FF                +36.9 / +23.6 /     +33.6 / +22.0 /
                                      +12.4 ps            +5.7 ps
setup shift SS / TT / FF              +953.2 / +968.9 /   +953.3 / +969.0 /
                                      +977.6 ps           +977.6 ps
hold shift SS / TT / FF               +36.9 / +24.0 /     +33.6 / +22.0 /
                                      +12.4 ps            +5.7 ps
flat setup SS                         +19.0 ps            +28.0 ps
flat hold SS / TT / FF                +34.0 / +24.4 /     +34.2 / +22.5 /
                                      +13.3 ps            +12.6 ps
clk_core skew / insertion, SS         48.5 / 460.8 ps     78.3 / 474.0 ps
clk_fab insertion, SS                 369.2 ps            360.0 ps
clk_smp skew / insertion, SS          4.9 / 186.8 ps      4.9 / 187.4 ps
SLVT share, top                       9.84%               7.82%
IR drop, top                          1.03%               1.03%
gate latency                          3 cycles            3 cycles
scan chains                           24 of 24 intact     24 of 24 intact
reset check, RTL and netlist          pass                pass
floorplan rules                       pass                pass
sign-off                              SIGNOFF PASS        SIGNOFF PASS
====================================  ==================  ==================

The power figure is the sign-off command's, at TT with the workload's
activity. The split into the clock tree and the hold buffers is
scripts/power_share.py on the same run. The scan links do not toggle in the
workload, so the hold buffers' power was leakage and little switching even
in release 1.1, and area is what they cost most. The clk_smp insertion is
the largest of the four trees. The figures of release 1.2 that are worse
than those of release 1.1 (clk_core skew and insertion, hold at the
partitions' inputs at FF, flat hold at TT and FF, clk_smp insertion by
0.6 ps) all meet the specification's limits, and the first three stand in
signoff/pending.

The sign-off command's verdict lines are in runs/signoff_rtsa_top_1_2.txt
(SIGNOFF PASS rtsa_top-1.2: 30 passed; not applicable: antenna, rebuilt,
faults, record). The partition's run of the same build gave SIGNOFF PASS
rtsa_channel-eco with the figures of release 1.1.

Not checked
~~~~~~~~~~~

Only A4 was signed off in full. The sign-off command's slack, clocks,
electrical, parasitics, corners and frozen checks passed on A2 (setup
+53.7 ps at SS, hold +11.9 ps at FF). A1, A3 and B were judged on the
router's logs, the project's checks and the hold-buffer check, and their
databases were not kept, so their tables by class, power and clock figures
are not given. The gate moves, the faster clock wire estimate and the two
hold attempts were judged on the router's and the project's figures. The
chains' order was checked by the project's shift check and the
reviewer's trace of the netlist, not by an ATPG tool. The partition's
chains keep the stitch order.
