.. ============================================================================
.. r10_clock_margins.rst : clk_fab insertion and clk_core skew at their cause
.. ============================================================================

===============================
Run r10: clock margins
===============================

The first full pass closed the clocks with thin margins: clk_fab insertion
417.5 ps against 420 ps, and a flat clk_core skew of 89.6 ps against 100 ps
(r06, r07). Both were traced to their cause on the routed layouts of r06 and
r07 and fixed in the clock tree scripts at commit 85cc892. The figures after
the fix are those of the project's checks on the clean run r11, whose
layouts are equal, file for file, to the scratch builds in which the fix was
judged.

Partition skew
~~~~~~~~~~~~~~

Within the partition, every gated branch but one arrived within 6 ps of its
neighbours. The rbpower gate drives 367 registers, 22 of which (rb_mantissa,
rb_exponent) are output registers at the east edge, 61.5 um east of the
rest. The builder split the gate's tree into four quadrants and hung 11 of
the main group's registers (block_total, total) on the branch that runs east
to them.

================================  ========  ==============  ==================
branch of the rbpower gate        sinks     before (SS)     after (SS)
================================  ========  ==============  ==================
main group                        334       217.7..232.5    209.3..217.6
main group, on the east branch    11        293.8..294.2    (in the main group)
east output registers             22        284.6..286.7    223.1..223.6
================================  ========  ==============  ==================

A gate whose registers form two groups more than 40 um apart in x now gets a
copy for the smaller group, placed at its centre, before the tree is built
(flow/scripts/channel_cts.tcl). Two gates qualify: rbpower (22 of 367
registers, 61.5 um apart) and the sequencer's window gate (9 of 32, 56.2 um).
The partition's clk_core register arrivals at SS went from 173.0..294.2 ps
(mean 231.2) to 170.0..229.4 ps (mean 220.7). The sign-off command's
equivalence, clock and structure checks accept the copies.

clk_fab insertion
~~~~~~~~~~~~~~~~~

The latest clk_fab register (readout axis_tdata[122]) was clocked through
the root mux (45.8 ps), three stages of the delay line (76.0 ps), the clk_fab
gate and mux, three buffer levels to the readout's beat gate at the east
edge, and four levels behind that gate. The delay line holds back the top's
own registers so that they meet the partitions' registers, and the clk_fab
gate took its clock after three of its stages. It now takes the first
stage, and the line is one stage shorter, since the partitions' registers
now arrive about 10 ps earlier.

Results
~~~~~~~

The table gives the figures of check-clock-tree, check-flat-timing and
check-hold-buffers before (r06, r07) and after (r11).

====================================  ==================  ==================
figure                                before              after
====================================  ==================  ==================
clk_core flat skew, SS                89.6 ps             48.5 ps
clk_core insertion, SS                527.8 ps            460.8 ps
partition registers, SS               214.9..286.9 ps     206.7..222.2 ps
top registers, SS                     438.2..483.3 ps     412.3..460.8 ps
clk_fab insertion, SS                 417.5 ps            369.2 ps
flat setup, SS                        +14.1 ps            +19.0 ps
flat hold, FF                         +10.2 ps            +13.3 ps
hold buffers, partition               2.25%               1.93%
hold buffers, top                     3.66% (1,925)       5.81% (3,135)
====================================  ==================  ==================

Both aims are met: clk_fab insertion is 12% under its limit and the flat
skew is under 80 ps. Setup and hold on the clk_core to clk_fab paths stay
closed (the worst clk_fab setup slack is over 200 ps).

The top's hold buffers rose by 1,210, and stay within the 10% budget. The
old layout was rebuilt at commit 4f68cb7 and its hold buffers were compared
with the new ones by the register that each chain of buffers feeds. Most of
the rise is on three kinds of path. The lane shift of the grid engines
(lane1 to lane0) took hold buffers on 109 lane registers of u_grid0 against
27 before, the grid engines' scan links rose from 313 chains to 480, and the
grid engines' rbp edge registers took more, since the partition's rbpower
output registers now launch about 60 ps earlier. The readout's scan links,
762 chains before and 799 after, are the largest group at both. The sixteen
lane gates of u_grid0 deliver the clock at 161.4 to 169.6 ps at FF, so skew
between the sibling gated subtrees does not explain the rise on the lane
shift, and its cause was not found. It is open.

Three other top configurations were built and checked on the same
partition to judge the tap and the line, with the results below (SS skew and
insertion, FF flat hold, top hold-buffer share).

=========================  ========  =========  ========  =========
FAB_TAP, TOP_TREE_DELAY    skew      clk_fab    hold FF   buffers
=========================  ========  =========  ========  =========
3, 6 (as before)           55.9 ps   411.6 ps   +10.9 ps  5.76%
2, 6                       56.1 ps   389.6 ps   +13.4 ps  7.26%
2, 5                       66.1 ps   389.8 ps   +7.5 ps   6.04%
1, 6                       56.6 ps   368.0 ps   +9.4 ps   5.49%
1, 5 (chosen)              48.5 ps   369.2 ps   +13.3 ps  5.81%
=========================  ========  =========  ========  =========
