.. ============================================================================
.. r12_handoff_views.rst : hand-off views, their checks and hold buffers
.. ============================================================================

==================================
Run r12: hand-off views
==================================

The hand-off steps were added to the default goal at commit 1f1298b and run
on the layouts of r11 (the build of the working copy, whose final DEFs equal
those of r11). The figures below are those of that build. The release run
(r13) repeats every step from a clean checkout.

Top abstract
~~~~~~~~~~~~

The top's LEF is written from the routed top at SS. The abstract check
(scripts/check_abstract_lef.py, make check-abstract-top) read 468 signal pins
on the die edges (154 north and 42 south on M5, 132 east and 140 west on
M4), 13 M8 and 18 M9 supply pins for each of VDD and VSS, and 38 to 2,434
obstruction shapes on each of M1 to M7, none of them in the PLL keep-out.
The writer's option that covers every used layer over the whole die also
covered the keep-out, so the abstract is written with the default
obstructions after the keep-out's own blockages are taken out of the
session. The planted case with one M4 shape in the keep-out fails the check
on that shape alone (make check-abstract-bad).

Top Liberty against its layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's Liberty of each corner holds the partitions as cells of their own
views. make compare-top-model timed the routed top with its parasitics and
a shell around the top's Liberty against the same port constraints, with
zero input delay against one clock at a time, and compared the 492
port-to-register arcs that both hold.

=======  ===================================  ===================================
corner   largest setup difference             largest hold difference
=======  ===================================  ===================================
SS       -4.94 ps, scan_in[5] on clk_core     +5.60 ps, scan_in[5] on clk_core
TT       -5.54 ps, scan_in[5] on clk_core     +5.70 ps, scan_in[5] on clk_core
FF       -5.70 ps, scan_in[14] on clk_core    +5.64 ps, scan_in[5] on clk_core
=======  ===================================  ===================================

The large differences are all scan inputs, whose long nets the view holds as
a pin capacitance (scan_in[5]: 15.4 fF against 14.9 fF of routed net), so
that the wire's resistance is lost. Every other clock agrees within 0.4 ps.
The view has no hold arcs from the eight die reset ports, because the
constraints drop their hold checks, and clock-to-output arcs were not
compared.

Hand-off SDC
~~~~~~~~~~~~

Each hand-off SDC was read into a clean timer session with the final
netlist and the SPEF of its corner, and gave the worst setup and hold and
the worst slack through every port of the project's constraints within 1 ps
(the largest difference was 0.002 ps). The check's lines follow.

.. code-block:: text

   PASS  rtsa_channel.func.SS.sdc worst setup 35.09 ps, hold 43.12 ps and 461 port figures as the project's within 1 ps
   PASS  rtsa_channel.func.FF.sdc worst setup 341.43 ps, hold 16.25 ps and 461 port figures as the project's within 1 ps
   PASS  rtsa_channel.shift.FF.sdc worst setup 4577.83 ps, hold 12.94 ps and 460 port figures as the project's within 1 ps
   PASS  rtsa_top.func.SS.sdc     worst setup 18.96 ps, hold 33.99 ps and 854 port figures as the project's within 1 ps
   PASS  rtsa_top.func.FF.sdc     worst setup 291.47 ps, hold 13.32 ps and 854 port figures as the project's within 1 ps
   PASS  rtsa_top.shift.FF.sdc    worst setup 977.41 ps, hold 13.32 ps and 858 port figures as the project's within 1 ps

A file per mode alone could not meet the 1 ps, since the mean arrivals move
between corners (clk_core at the top: 437.4 ps at SS, 279.5 ps at FF), so
there is one file for each mode and corner. Output delays are written port
by port, because the timer credits an output the clock path that its
launching register shares with the reference register, and inputs none; a
first writer with one delay per output group missed the partition's FF
setup by 19.8 ps and failed the check. A planted file that counts the
partition's clk_core input budget from the clock port fails on 90 port
figures (make check-handoff-sdc-bad).

Hold buffers
~~~~~~~~~~~~

The hold-buffer reports of both levels are committed as
runs/hold_buffers_rtsa_channel.rpt and runs/hold_buffers_rtsa_top.rpt. Each
level's report counts only the buffers in that level's own netlist, so a
top-to-partition path is counted once, in the top if its buffers stand in
the top and in the partition if they stand inside it.

In the partition, scan links draw most (790 buffers, 1.40% of cell area),
then the input ports (252). A scan link joins a flop's QN straight to its
neighbour's SI, so at FF, where clock-to-output is shortest, any skew
between the two leaves of the tree needs buffers. No SRAM pin needs one,
since the SRAM clock pins are driven about 50 ps ahead of the registers.

At the top, scan links draw most as well (2,144 buffers, 3.95%), above all
in the readout (799 chains) and the grid engines (480), followed by the
grid engines' own paths (601, among them the lane shift) and the paths to
and from the partitions (287). The SRAM pins need only 12, for the same
reason as in the partition. Of the top's buffers, 370 are HB1xp67 and
HB2xp67 delay cells placed by the repair after routing, which the flow's
list of cells not to use bars in the earlier stages. The rise from the first
pass is described in r10.
