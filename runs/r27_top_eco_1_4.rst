.. ============================================================================
.. r27_top_eco_1_4.rst : the 1.2 top under the 1.4 partition and constraints
.. ============================================================================

==============================================
Run r27: constraint fix and the 1.4 top's ECO
==============================================

Release 1.4 keeps the routed top of release 1.2 (final DEF 5e0bbfbd...) and
changes it by a scripted ECO stage (make eco-top-1.4) for two causes: the
new partition's views, and a functional constraint that timed hold between
two asynchronous clocks.

Constraint
~~~~~~~~~~

The top's functional constraints bounded the clk_cfg and clk_core
crossings and dropped their hold checks, but said nothing of clk_cfg and
clk_fab, so both checks between them were timed from the edges of a 20 ns
and a 2 ns clock. The one path between them is the chain 19 link from the
clk_cfg lockup latch (scan_lockup_2) into the first clk_fab scan flop
(u_readout.axis_tdata[3]), which carries data only in shift. On the 1.2
top the link held 14 hold buffers (flow/scripts/top_cfg_fab_link.tcl, FF,
router's extraction)::

    1_2 func:  link: scan_lockup_2/Q to u_readout.axis_tdata\[3\]$_DFF_P_/SI, 14 buffers
    1_2 func:  hold  111.7 slack (MET)   setup 1710.7 slack (MET)
    1_2 func:  crossing clk_cfg to clk_fab: 1 endpoint timed for setup, 1 for hold
    1_2 shift: hold 5106.2 slack (MET)   setup 4470.8 slack (MET)

constraints/rtsa_top.func_1_4.sdc, read after the functional constraints by
the 1.4 flow and sign-off only, bounds the path from clk_cfg to clk_fab to
1,000 ps and drops its hold check. A first form bounded both directions,
and the sign-off command's exceptions check failed it, since no path runs
from clk_fab to clk_cfg::

    fail paths: 2 of 19 exceptions match no path in any mode: set_max_delay at
    constraints/rtsa_top.func_1_4.sdc:19, set_false_path at constraints/rtsa_top.func_1_4.sdc:21

The file now names the direction from clk_cfg alone. After the ECO the
same report reads::

    1_4 func:  link: scan_lockup_2/Q to u_readout.axis_tdata\[3\]$_DFF_P_/SI, 0 buffers
    1_4 func:  setup 881.6 slack (MET) against the 1,000 ps bound; no hold check
    1_4 shift: hold 4897.6 slack (MET)   setup 4714.0 slack (MET)

ECO
~~~

The margin at the partition inputs was derived on the 1.2 top at FF, with
the 1.2 partition views, by timing the partition inputs once with the
router's SPEF of the top's views and once with the sign-off command's
SPEF of run r24. The five inputs nearest to their limit read as below, so
the router's wires read these paths 10.1 to 11.9 ps better.

====================  ==============  ==============  ==========
partition input       router's wires  sign-off wires  difference
====================  ==============  ==============  ==========
u_chan2/gate_slot[1]  +17.1 ps        +7.0 ps         10.1 ps
u_chan2/gate_valid    +18.0 ps        +6.1 ps         11.9 ps
u_chan2/rst_core_n    +18.4 ps        +6.8 ps         11.6 ps
u_chan3/rst_core_n    +20.1 ps        +8.9 ps         11.2 ps
u_chan3/start_count   +25.0 ps        +13.6 ps        11.4 ps
====================  ==============  ==============  ==========

The edits (flow/scripts/top_eco_1_4.tcl) join the scan pin to the latch
output, so that the 14 buffers are swept as cells without loads, and buffer
each partition input whose hold at FF on the router's wires falls short of
25 ps, one BUFx2 at a time (specification 13.3). A first run also swept two
leaf buffers of the 1.2 clock tree that drive nothing, which the frozen
clock tree would reject, so the edits keep them. eco.tcl's repair rounds
then ran with the 1.4 partition views and constraints::

    eco: u_readout.axis_tdata\[3\]$_DFF_P_/SI joined to scan_lockup_2/Q, 14 link buffers left without loads
    eco: u_chan0/scan_in[2] at 7.6 ps, buffer hold_boundary5575
    eco: u_chan0/scan_in[2] at 18.7 ps, buffer hold_boundary5576
    eco: u_chan2/gate_slot[1] at 20.1 ps, buffer hold_boundary5577
    eco: u_chan2/gate_symbol[2] at 22.2 ps, buffer hold_boundary5578
    eco: round 1, 31 nets to route again
    eco: round 2, 0 nets to route again

The first repair also found 8 pins over the slew limit less the ECO's 20%
margin, buffered 12 nets for them, and added one hold buffer. Compared with
the 1.2 DEF, the ECO added 100 cells, 17 of them logic (4 buffers before
partition inputs, 12 slew buffers, one hold buffer) and 83 fill, and
removed 90, the 14 link buffers and 76 fill. No cell was resized.

==========================================  ==================  ==================
figure                                      release 1.2 / 1.3   release 1.4
==========================================  ==================  ==================
hold buffers at the top                     522 (1.05%)         513 (1.02%)
on scan links                               54 (0.11%)          43 (0.09%)
on partition inputs (class partition)       349 (0.69%)         351 (0.69%)
chain 19 link buffers                       14                  0
==========================================  ==================  ==================

The sign-off figures of the 1.4 top are in run r28.
