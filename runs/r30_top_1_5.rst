.. ============================================================================
.. r30_top_1_5.rst : the top laid out again with a designed clk_core tree
.. ============================================================================

===============================
Run r30: the release 1.5 top
===============================

Release 1.5 lays the top out again from its floorplan against the released
1.4 partition (final DEF db9df054...), with the 1.4 functional constraints
and the pins of the routed 1.2 top, to act on the two causes of the clk_core
skew and insertion that run r17 found. A whole top runs from placement to
GDS in about three and a half minutes, so every attempt was built to the
end. Each was judged by the top's clk_core sinks by group at SS and FF on
the tree's estimate, on the global routes and on the extracted routes
(make clock-sinks-top-1.5, flow/scripts/top_clock_sinks.tcl). The flat
figure of these tables adds the released partition's register window to
the arrival at each partition pin. The tables of E10 to E12, E14 and E15
took the window behind a leaf buffer, which sits about 3 ps early behind a
pin that its branch drives; E11, E13 and the release layout are given by
the flat check (check-clock-tree), which the tables with the right window
match within 0.5 ps. Figures of release 1.4 are
those of run r28.

Estimates
~~~~~~~~~

The flow up to release 1.4 estimated wires from set_wire_rc alone. On the
first layout of this run (the 1.2 flow on the 1.4 partition, B below) the
estimates were far from extraction, and in both directions::

    clock sinks: SS placement    top skew 60.3, flat skew 67.5, insertion 539.0 ps
    clock sinks: SS global_route top skew 94.3, flat skew 107.4, insertion 554.7 ps
    clock sinks: SS extract      top skew 56.2, flat skew 56.2, insertion 479.8 ps

The layout tool reads extraction rules for its estimates, and with them read
the same database gave 52.2, 59.6 and 56.2 ps of top skew and 478.0, 485.0
and 479.8 ps of insertion. From release 1.5 every stage of the top's flow
estimates from the rules (tools/top_estimates_1_5.tcl). A later
``set_wire_rc`` drops them, so the project's scripts that set a clock wire
layer leave it alone where the rules are read; up to E13 the chain order
still set its own, and the post-tree hook read the rules again after it.
This acts on the first
cause of run r17: the builder's estimate of the 210 um clock wire to the
west synchronizers, 64 ps against 15 ps extracted.

Attempts
~~~~~~~~

=====  ===========================================  ==============  ==============  ===============================
id     change                                       flat skew /     top's own       result
                                                    insertion, SS   skew, SS
=====  ===========================================  ==============  ==============  ===============================
B      the 1.2 flow on the 1.4 partition            56.2 / 479.8    56.2            lane gates of u_grid0 and
                                                                                    u_grid1 last, at 479.8 ps
E1     B with estimates from the rules              44.6 / 466.5    44.6            lane gates of u_grid0 and
                                                                                    u_grid3 last, at 466.5 ps
E2     E1 with the builder's skew limit 15 ps       43.7 / 480.0    38.9            the whole tree 14 ps later
E3     twelve sink groups on a line of BUFx4        no layout       -               heads overlapped; a line stage
                                                                                    drives up to seven heads
E4     groups on a BUFx12f line, trunk at the       no layout kept  -               trunk 19 ps later at SS on the
       default rule                                                                 tree's estimate
E6     E4 with the non-default rule again           50.7 / 467.0    25.0            trunk 245.5 ps: the BUFx12f
                                                                                    first stage loads the root mux
E7     E6 with a BUFx4 first stage, aim from the    47.8 / 458.1    30.8            top 410 to 441 ps, partitions
       estimate of the partition pins                                               436 to 456 ps
E8     E7 with a fixed aim, 453 ps                  40.2 / 462.9    40.0            trunk 241.1 ps
E9     E8 at 450 ps, stages trimmed                 38.7 / 461.0    38.7            readout 11 ps over the aim
E10    E9 without leaf buffers, heads sized,        27.9 / 447.1    27.9            trunk 221.9 ps
       aim 440 ps
E11    E10, stage and size searched together        22.1 / 442.4    21.3            signed off in part (below)
E12    E11 with 5 ps hold margin at every stage     22.7 / 443.9    21.6            298 hold buffers before the
                                                                                    ECO stage (285 in E11)
E13    E11 with the west group found by the strip   25.5 / 447.0    25.5            reviewed (design review,
       west of the partitions                                                       section 7)
E14    E13 with scan_en and test_mode repaired,     28.5 / 445.0    27.7            the release flow; 178 hold
       the trunk without its non-default rule,                                      buffers before the ECO stage
       the chains ordered on the rules' estimate
=====  ===========================================  ==============  ==============  ===============================

The table gives each attempt's flat clk_core skew and insertion at SS, in
ps, on the tree's estimate, on the global routes and on the extracted
routes, and its earliest and latest registers once extracted, collected
from the clock sink tables of each attempt. The global routes' estimate
prices the trunk by its layers and reads the partitions' window early in
E6 to E13, whose trunk names the wide rule.

=====  ==============  ==============  ==============  ============================================  ============================================
id     tree            global          extracted       earliest register, extracted                  latest register, extracted
=====  ==============  ==============  ==============  ============================================  ============================================
E1     37.7 / 463.3    51.4 / 466.4    44.6 / 466.5    421.9 u_readout.g_buffer[1].stored[89]        466.5 u_grid3.g_lane[4].lane0[10]
E2     48.9 / 479.1    70.2 / 485.6    43.7 / 480.0    441.1 u_grid1.g_lane[7].lane1[24]             480.0 u_readout.g_buffer[0].stored[241]
E6     39.9 / 459.6    28.1 / 444.6    50.7 / 467.0    416.3 u_grid1.g_lane[7].lane1[24]             441.3 u_readout.g_buffer[2].stored[3]
E7     38.1 / 450.5    32.3 / 443.8    47.8 / 458.1    410.3 u_grid0.g_lane[5].lane0[20]             441.1 u_readout.g_buffer[0].stored[241]
E8     33.1 / 458.6    48.6 / 464.8    40.2 / 462.9    422.7 u_grid3.g_lane[0].lane0[8]              462.7 u_readout.row_reset[1]
E9     31.7 / 456.6    48.6 / 463.4    38.7 / 461.0    422.3 u_grid3.g_lane[0].lane0[8]              461.0 u_readout.row_reset[1]
E10    32.5 / 445.8    51.4 / 450.3    27.9 / 447.1    419.2 u_grid3.g_lane[2].lane0[24]             447.1 u_grid1.g_lane[0].lane0[24]
E11    27.9 / 441.0    48.9 / 447.3    25.1 / 442.4    421.1 u_grid3.g_lane[2].lane0[24]             442.4 u_readout.read_row[3]
E12    27.9 / 441.0    48.2 / 446.7    22.7 / 443.9    421.2 u_grid3.g_lane[2].lane0[24]             442.8 u_readout.read_row[3]
E13    32.9 / 446.0    50.2 / 448.0    26.4 / 447.0    421.4 u_grid0.g_lane[4].lane0[8]              447.0 u_grid1.g_lane[7].lane0[7]
E14    25.6 / 445.2    30.2 / 445.4    28.5 / 445.0    417.3 u_grid3.g_lane[0].lane0[8]              445.0 u_grid0.g_lane[7].lane0[31]
E15    26.7 / 442.8    33.9 / 451.1    29.6 / 444.8    417.0 u_grid3.g_lane[4].lane0[13]             444.8 u_grid1.second_saturated
E16    45.0 / 443.3    41.0 / 451.6    44.9 / 448.6    403.7 u_grid2.g_lane[1].lane1[22]             448.6 u_readout.g_buffer[3].stored[200]
=====  ==============  ==============  ==============  ============================================  ============================================

The top's hold buffers by class were taken on five of the layouts (the
project's hold-buffer check); the others were judged on the clock tables
alone.

==========================  ========  =========  ========  ========  ========  ============
layout                      scan      partition  port      other     crossing  in all
==========================  ========  =========  ========  ========  ========  ============
E7, before the ECO stage    38        22         89        20        4         173 (0.34%)
E11, final (25 ps ECO)      40        149        144       0         4         337 (0.65%)
E13, final (27 ps ECO)      36        204        109       23        3         376 (0.73%)
E14, before the ECO stage   -         -          -         -         -         178 (0.35%)
release (r31), final        34        34         125       7         3         203 (0.40%)
==========================  ========  =========  ========  ========  ========  ============

E13 also held one buffer at an SRAM pin, the others none. E14's scan and
partition classes read 0.05% and 0.04% of the cell area; its other classes
were not written down.

E3 and E5 stopped in the flow: the first at a head that the balance step
could not move while it was dont_touch, then at heads placed closer than
their width, and E5 at line buffers placed over tap cells. The line and
the heads are now placed with status PLACED, so that the flow's
legalization moves them. E4's layout was not kept.

The estimate in the tree's stage prices the trunk by the layers that it
will be routed on, and read the partition pins at 208.9 ps with leaf
buffers and 191.9 ps without, where extraction gave 234.6 and 221.9 ps. E7
aimed the groups at the partitions' window from that estimate and came out
15 ps early. The aim is therefore a number in the settings (GROUP_AIM).
Between E7, E8 and E9, which share the trunk, the router gave it 234.6,
241.1 and 237.7 ps at the partition pins, with the same geometry on M6 and
M7, from the coupling to neighbouring wires. Without the leaf buffers the
trunk is 13 ps shorter, which leaves the insertion aim room for that.

In E11 the west group held 57 registers: its test took every register
left of the trunk's column, which included 51 registers of the north band
at the partitions' east edge. From E13 the group is the strip west of the
partitions, which holds six registers of the sample reset synchronizers.

The design review of E13 (section 7) found that the trunk's non-default
rule of twice the width and spacing was not in the layout: the router
writes such wires on M6 and M7 at the least width without the rule's
spacing, and has done so in every release (tools/README.rst). The rule
therefore only made the tree's estimate of the trunk wrong, and E4's 19 ps
were an artefact of that estimate. E14 drops the rule. Without it the
estimate after the tree read fewer hold misses into the partitions, and
the flow's hold buffers before the ECO stage fell from 376 to 178. E14 also
orders the chains on the rules' estimate, where E13 had ordered them on
the clock wire values that the chain order set of its own (review H-7).

The release layout
~~~~~~~~~~~~~~~~~~

A first full sign-off of E11 passed every check it finished (the run was
stopped during its design rule and mutant checks, to build E13). A
partial run on E13 then failed the electrical check at two pins on the
test_mode net::

    fail slew/func/SS: 2 pins over; worst load_slew6262/A 0.349 ns (at most 0.32),
        rebuffer752/A 0.3262 ns (at most 0.32)

The router neither estimates nor extracts a net held constant by case
analysis, so no repair saw that net, as in the 1.4 partition. The post-tree
hook now estimates and repairs scan_en and test_mode with the case analysis
lifted, and the partial run then passed slack, electrical, frozen,
parasitics and corners (setup +51.1 ps, hold +12.4 ps at a scan link
inside one leaf). The release layout is that of the clean run r31 of the
E14 flow, whose figures are given there.

Margins
~~~~~~~

The margins were taken on E13, before the review, and again on the
release layout of run r31, which specification 13.3 gives (links between
registers only). Every scan input and every pin that a hold buffer drives was timed in
functional mode at SS and FF together on the wires that each repair saw,
and at FF on the sign-off command's extracted wires (flow/scripts/
hold_diagnosis.tcl, scripts/margin_compare.py). The table gives
sign-off's slack less the stage's for the pins that the stage saw under
40 ps.

==========================  =====  ========  ========  ========  ========  ============
stage                       pins   median    5th pct   1st pct   lowest    5 ps covers
==========================  =====  ========  ========  ========  ========  ============
after the tree              4,850  -0.3 ps   -1.6 ps   -3.2 ps   -9.7 ps   99.8%
on the global routes        4,885  -0.3 ps   -2.1 ps   -3.6 ps   -9.2 ps   99.6%
on the extracted routes     5,410  +2.7 ps   +0.4 ps   -0.3 ps   -15.1 ps  99.9%
==========================  =====  ========  ========  ========  ========  ============

All 492 partition inputs were timed at FF on the router's extraction and
on sign-off's (flow/scripts/partition_input_hold.tcl): sign-off read them
8.5 ps worse on the median, 11.9 at the 5th and 13.1 at the 1st percentile,
and 13.8 ps at the most. Sign-off reaches the partition pins 10.4 ps later
(u_chan0/clk_core at 161.5 against 151.1 ps), which fits the 3 to 15% more
capacitance that sign-off's extraction gives four of the trunk's five nets
(here on the 1.4 top, whose trunk is routed as the 1.5 one)::

    net                     router   sign-off
    clk_core_trunk_tap      22.68    25.75 fF
    clk_core_trunk_corner   18.76    21.04 fF
    clk_core_branch_north   12.46    13.84 fF

An older engine of the router's extraction did not close the gap
(tools/README.rst).

Power
~~~~~

The clean run r31 gave the release top 217.97 mW at the workload, 0.86 mW
over release 1.4's 217.11 mW, and all of it in the clock tree (2.77 against
1.92 mW). Each of the twelve groups has its own tree from a head beside the
root, so the builder lays a buffered route from the north-east corner to
each group where release 1.4 had one shared tree. Two more attempts acted
on that cause. Each was built to the end, and its routed top before the
ECO stage was given to the sign-off command's power check alone, which
leaves the partitions out (their 4 x 35.627 mW are added below). Both
were built with switches in the tree script that were not kept.

========================================  ==========  ==========  ==========  ==============
attempt                                   top, mW     builder's   line and    flat skew /
                                                      buffers     heads       insertion, SS
========================================  ==========  ==========  ==========  ==============
E14, the release flow (twelve groups)     217.98      2.09 mW     0.37 mW     28.5 / 445.0
E15, seven groups: each grid bank's       217.83      2.07 mW     0.24 mW     29.6 / 444.8
gates with its registers, the readout's
gates with its registers
E16, one group below one head on the      217.10      1.50 mW     0.06 mW     44.9 / 448.6
line, balanced as a whole
========================================  ==========  ==========  ==========  ==============

E16 meets release 1.4's power, by 0.01 mW, but gives up the groups that act
on the causes of run r17: its flat skew at SS is 44.9 ps against the
release's 27.7 ps and the aim's 48.5 ps. It was not signed off, and no clean
run of it could be made in the release session, so the release keeps the
twelve groups and the power figure stands in signoff/pending with the
three attempts. A tree that shares the route from the root between groups,
with the groups' heads near their sinks, is the next step.

Not checked
~~~~~~~~~~~

Only E11 and the release layout were signed off, E11 without its last two
checks, and E14 to E16 were given the power check alone. The other attempts were judged on the clock sink tables, the hold
buffer check and the router's logs. E12's 5 ps margins were not signed off.
The estimate's aim was set once, from E10's trunk, and the trunk's
variation between runs (about 6 ps) was seen on three runs only.
