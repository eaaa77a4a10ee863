.. ============================================================================
.. r04_top_clock_tree.rst : clock tree of the top
.. ============================================================================

=============================
Run r04: top clock tree
=============================

The top's clk_core tree was built in three parts (make cts-top). A script
places the root mux beside the clk_core port and a trunk of BUFx24 cells
(west on M6, south on M7, wide rule) to a tap level with the middle of the
partition column, with two equal branches and a leaf buffer beside each
partition's clk_core pin. The top's own registers hang on a delay line
beside the root, and the builder grows their tree below it. The clk_fab
gate takes its clock from the same delay line. Grid bank clock pins are
taken off before the tree is built and hung afterwards on tree nets about
50 ps ahead of the registers. Figures below are at SS from the flow's
placement estimates unless stated.

A single call of the builder with every tree net listed left the trees
behind the 82 clock gates unbalanced against the rest, so that gated
registers arrived up to 170 ps after the others and hold repair took
2,171 buffers. The builder balances a tree against the delay behind each
gate only where that delay already exists, so the gated trees are now built
first, then the clk_fab, clk_smp and clk_cfg roots, and the register tree
last. The same fault had left the clk_fab registers behind u_gate_beat
138 ps apart from the rest of clk_fab until the roots were given a call of
their own.

The divider register first hung on the root beside its gate, 380 ps ahead
of every other clk_core register. Only the gate needs the early clock. The
divider, launched about 300 ps after the gate's edge, still reaches the
gate's enable long before the next one, so it now hangs on the register
tree.

The first stop of clk_core at the clk_fab gate output (set_sense
-stop_propagation) also dropped the clk_fab source latency, and the timer
then placed the clk_fab edge at the gate output at 0 ps::

    0.00 2000.00   clock source latency
    0.00 2000.00 ^ u_rst_clk.u_gate_fab.u_icg/GCLK (ICGx1_ASAP7_75t_R)

The stop now sits on the clk_fab root mux input, one pin later, and the
source latency is traced through the delay line and the gate. The delay
line length (TOP_TREE_DELAY) and the clk_fab tap (FAB_TAP) were then set
from the measured arrivals. The last row is the routed top on the routed
partition views, extracted, where a partition's own registers sit 210.6 ps
(SS) and 142.7 ps (FF) on average behind its clk_core pin.

The table gives the arrivals at the top's registers (midpoint of early and
late, SS) for each step. Hold buffers are those of the clock tree stage, and
from the fifth row on, of the clock tree and global route stages together.

=====================================  =========  ========  =========  =========  =======
tree                                   clk_core   clk_core  clk_fab    partition  hold
                                       mean (ps)  spread    mean (ps)  pin (ps)   buffers
=====================================  =========  ========  =========  =========  =======
one call, all nets                     420        467       287        228.5      2,171
gated trees first, no delay line       361        315       287        228.5      841
delay line of 5, roots apart           462        423       250 (1)    228.5      912
divider on the register tree           435        80        249 (1)    228.5      939
stop at the mux input, tap 4           432        70        370        228.5      1,780
routed partition views, line 4, tap 3  423        82        402        208.1      2,513
line 6, tap 3                          465        30 (2)    402        208.1      2,852
same, routed and extracted             435        49 (2)    382        221.1      -
=====================================  =========  ========  =========  =========  =======

Note (1): without the clk_fab source latency, which the timer had dropped.
Note (2): registers alone. The rows above count the grid bank clock pins
too, which lie 50 ps early by design, and the third the divider, which then
hung on the root.

In the last row the partitions' registers are at 379 to 494 ps (mean 432),
so the top's registers (410 to 460 ps) lie inside the partitions' window,
and clk_fab (379 to 389 ps) under its 420 ps. The partition's own spread of
115 ps keeps the skew across both levels over 100 ps. At FF the top's
registers are at 278 ps against 293 ps for the partitions'. The clk_smp
roots reach the partition pins at 37 to 40 ps (SS).
