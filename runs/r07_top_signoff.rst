.. ============================================================================
.. r07_top_signoff.rst : first whole sign-off of the top
.. ============================================================================

=============================
Run r07: top sign-off
=============================

The routed top of r05 was judged by the whole sign-off command on the
partition's routed views (signoff run signoff/rtsa_top.toml), after the
partition's own whole run. The run took 38 minutes on 8 cores, most of it
in DRC (36 minutes on 219 of the die's 1,092 windows).

Every check of the layout, timing and logic passed: setup, hold and the
port budgets in both modes at SS, TT and FF, crossings, equivalence, the
RTL comparison, gate simulation, routing, LVS, DRC and static drop. Three
checks failed, none of them on the layout:

- design: designs/rtsa_top.json does not list rtsa_channel under macros.
- levels: the partition's own whole run reports FAIL, on its record check
  alone.
- record: runs/signoff.csv holds no row for rtsa_top yet.

The table gives the main figures of the run.

==============================  ===========  ==============================
figure                          value        note
==============================  ===========  ==============================
setup slack                     +31.2 ps     func, SS
hold slack                      +9.2 ps      func, FF
hold slack in shift             +10.1 ps     FF
clk_core mean arrival           430.5 ps     top registers, func, SS
clk_fab mean arrival            388.2 ps     func, SS
clock_skew_ns                   441 ps       shift, scan_clk over all trees
clock slew                      26.7 ps      worst clock pin, TT
static drop                     1.02%        limit 2%
power                           217.2 mW     212.9 mW of it in the SRAMs
cell area                       4,396.6 um2  28,587 placed cells
router violations               0
DRC                             0            116,560 stock markers not judged
==============================  ===========  ==============================

The skew figure is that of shift mode, where one scan_clk runs through the
clk_cfg tree (100 ps at SS) and the clk_core tree (430 ps) alike. In
functional mode the top's clk_core registers span 41 ps at SS.

The three faults were then fixed: rtsa_channel was added to the macros of
designs/rtsa_top.json, and the partition's and the top's whole runs were
repeated with --record on the same layouts, the partition first. Both gave
SIGNOFF PASS (runs/signoff_rtsa_channel.txt and runs/signoff_rtsa_top.txt);
the top's levels check then read the partition's PASS on the same GDS and
RTL. The recorded figures are in runs/signoff.csv. These runs used the
layouts already built in this working copy, not a make signoff from a clean
checkout.
