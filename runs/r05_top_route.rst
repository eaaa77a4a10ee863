.. ============================================================================
.. r05_top_route.rst : routing and sign-off timing of the top
.. ============================================================================

=============================
Run r05: top routing
=============================

The top was routed on M2 to M7 and streamed to GDS with the partition's
routed views (make gds-top), then timed by the sign-off command (timing,
structure and crossings only) and by the project's own shift check and
clock check, each corner in a layout session of its own on the extracted
layout.

The first global route overflowed by 392 tracks, 309 of them on M6 in the
5 um gap between the two grid bank rows, and detailed routing left 8
spacing violations on M1 to M4 where the backs of neighbouring bank pairs
stood 20 nm apart. The pairs now stand 0.45 um apart, and the router keeps
10% of M3 to M7 and 20% of M2 in hand instead of the platform's 25%. The
route then overflowed by 7 tracks, each with free tracks under the adjusted
capacity, and closed with no violation.

Sign-off timing then failed on four causes, fixed in turn:

- 15 nets without parasitics, every one a net of the hand-placed trunk. Each
  shared its name with the buffer that drove it, which the parasitics
  reader does not keep apart. The buffers now carry a _buffer suffix.
- hold in shift, down to -271 ps, on D paths from the clk_cfg side of the
  register port into the clk_core side, and on outputs and inputs timed
  with no hold margin against the mean of all scan_clk registers. The
  clk_cfg tree is 300 ps shorter than clk_core's, in shift as in
  functional mode. The D paths are unused in shift and lost their hold
  checks, and the shift budgets now hold 500 ps around the edge.
- hold in functional mode of -1.4 ps at FF from scan_in[16], which the
  repairs had passed on estimated wires. A repair on extracted wires now
  follows detailed routing.
- slew of 336 ps against 320 ps on 36 scan_en pins of the readout's row
  buffers. Repair now keeps 20% under the slew and capacitance limits.

The last chain also ended on a clk_cfg register, which the crossing check
read as clk_cfg data reaching scan_out[19], a clk_core port. The stitch now
puts the clk_cfg registers after the first clk_core ones, so that every
chain starts and ends on clk_core or clk_fab.

The table gives the figures of the first route and of the last, from the
flow's own reports (SS setup, FF hold) and from extraction.

=========================  ========  ========  ========  =========  =====  =========  ========
route                      WNS (ps)  TNS (ps)  hold ps   overflow   DRC    std cells  hold
                                                                           (um2)      buffers
=========================  ========  ========  ========  =========  =====  =========  ========
first, banks abutting      +40.2     0         +10.1     392        8      4,633      2,424
last, extracted            +28.6     0         +9.7      7          0      4,397      1,925
=========================  ========  ========  ========  =========  =====  =========  ========

Hold buffers take 161 um2, 3.7% of the top's standard-cell area against
10% allowed, and SLVT cells are 7.4% of the top's cells. The scan shift
check passes at FF (+10.2 ps) and SS (+30.0 ps). The grid had left 220
warnings (PDN-0110) of M5 straps finding no room for a via to the M4 rails
of grid banks 2 and 6, all at x = 330.84 um. None were at a partition edge,
and none remain since the bank pairs were moved apart.
