.. ============================================================================
.. r03_top_placement.rst : first placements of the top
.. ============================================================================

=============================
Run r03: top placement
=============================

The top was placed at SS with ideal clocks on the LEF and Liberty views of
the placed partition, each corner's view written in a session of its own
(make place-top). The die, 384.048 x 274.32 um, holds the top's own cells and
grid banks at 53.0% once the partitions, channels and keep-out are taken out.

Three changes decided the result. Setup repair after resizing took clk_core
from -372 ps to -14 ps. Clearing the channels between the partitions and the
column margins cut global-route overflow from 31,672 to 615, but cells left
over a partition by global placement were then legalized up to 170 um away,
which a placement density of 0.75 reduced. Fences for the control units and
the readout made the result worse (-254 ps), because the legalizer pushed the
units' unnamed logic out of them, so they were dropped and the pins and banks
now pull those units into place.

======================  ==========  ==========  ==========  ===========  ============
placement               clk_core    clk_fab     hold WNS    overflow     std cells
                        WNS (ps)    WNS (ps)    FF (ps)                  (um2)
======================  ==========  ==========  ==========  ===========  ============
no repair after resize  -372        -           -           31,672       -
repair, channels clear  -14         -           -           615          -
final                   +42.4       +190.6      +10.4       615          4,323.5
======================  ==========  ==========  ==========  ===========  ============

The five worst clk_core paths of the final placement run inside the gate
unit's 32-bit period arithmetic (u_gate.period to
u_gate.g_channel[3].difference, about 40 logic levels, 885 ps of 914 ps).
That is an RTL fix, not a layout one. The global-route hot spot lies in the
row gap near the readout (x 320-360 um, y 60-120 um). SLVT cells are 8.3% of
the top's cells. Clock tree, routing and hold repair were not run here.
