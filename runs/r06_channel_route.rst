.. ============================================================================
.. r06_channel_route.rst : partition from placement to GDS and sign-off
.. ============================================================================

======================================
Run r06: partition routed and signed
======================================

The partition was taken from placement through the clock tree, routing and
GDS (make route-channel gds-channel views-channel), then through three whole
sign-off runs. Runs A to H below are the steps that decided the result.

Global routing first failed. With the five SRAMs in one row along the south
edge, 14,698 global-route overflows remained (M2 6,621, M4 7,651): the banks
block M2 to M4 over 42 of the 62.1 um height, so 734 nets had to cross 549
tracks in the strip above them. Moving the row to either end left 13,687 and
7,253. Splitting the banks into two groups, ring half A at the west end and
half B with the twiddle bank at the east end, left 586, and 55 with the layers
derated. Soft blockages over the strips above the two groups took it to 1.
Detailed routing was not repeatable on the same inputs (150 and 661
overflows, the second ending on 44 shorts), which the blockages also cured.

The clock tree uses SLVT BUFx16f, BUFx12 and BUFx8 in clusters of 40, which
gave a 273 ps mean insertion at SS where LVT buffers gave 336 ps. The SRAM
clock pins are taken off before the tree is built and hung on it afterwards,
40 to 56 ps ahead of the registers. Chain 0 first started at a clk_smp FIFO
word pulled to the east edge by scan_in[0], which stretched the clk_smp tree
to 8 levels; with the clk_smp flops in the middle of the chain it has 5.

Three sign-off runs found configuration faults, each fixed before the next:
repair had removed the port buffer of rst_smp_n (input buffers are now kept
with set_dont_touch), buffer names with brackets broke the SPEF match, and
VSS dropped 2.26% because the grid lost the vias of the die-edge rails
(PDN-0195); the core is now inset one row at the top and bottom. In shift
mode the hold checks of the 37 clk_core D pins fed from the clk_smp FIFO and
Gray pointers failed by 59.4 ps at FF. Those captures are never used in
shift, since every scan flop takes SI and the synchronizer first stages are
on no chain, so only those hold checks are dropped, with the reason in the
shift SDC.

=====  ============================  =============  =========  ===================  ========  =====
run    change                        stage          WNS ps     hold ps (FF)         overflow  DRC
=====  ============================  =============  =========  ===================  ========  =====
A      one SRAM row                  global route   +40 (pl.)  -                    14,698    -
B      two SRAM groups, derated      global route   -          -                    55        -
C      hold margin 12 ps             routed         +23.4      -                    150       0
D      C's inputs again              finish failed  -          -                    661       44
E      soft blockages                GDS            +30.2      +9.8 / +6.0 shift    1         0
F      hold margin 18, port buffers  sign-off       +27.6      +15.6 / +13.9 shift  -         0
H      core inset one row            sign-off       +27.1      +16.3 / +14.5 shift  2         0
=====  ============================  =============  =========  ===================  ========  =====

Run H's whole sign-off passed every check but record, which needs this
run's figures in runs/signoff.csv. Its figures: 28,748 cells (4,281 um2),
59.7% utilization at sign-off, SLVT 5.2%, 1,226 hold buffers (2.25% of cell
area), clk_core insertion 215 ps at SS with 73 ps of skew, clk_smp 139 to
144 ps, clock slew 32.8 ps at TT, IR drop 0.58%, power 35.6 mW.

The partition's clk_core skew is its open point. Thirty-three rbpower
registers on one gated leaf arrive at 265 to 279 ps at SS, about 40 ps later
than the placement estimate. The tree repair after routing counts the SRAM
pins as sinks, works against their planned lead, and undid its own round
(setup -35 ps, hold -26 ps), so it is not used.
