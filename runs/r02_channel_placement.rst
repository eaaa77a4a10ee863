.. ============================================================================
.. r02_channel_placement.rst : first placements of the partition
.. ============================================================================

==================================
Run r02: partition placement
==================================

The partition was placed at SS with ideal clocks, the scan flops swapped in,
the chains stitched and the 5% derates and locked uncertainties in the SDC
(make place-channel). No timing repair ran in the first attempt.

The first placement on the full RTL missed by 80.9 ps on one endpoint. The
path ran from u_capture.clear into head_word, a synchronous clear with a wide
fanout, and its slews reached 294 ps. The macro placer's default soft halos
of 10 um also blocked the channels in front of the SRAM pins. The design
rules were therefore repaired with margin (SLEW_MARGIN = 30, CAP_MARGIN = 20)
and the halos cut to 2 um.

The table gives the figures before and after. The third row is the same
flow on the RTL with HYPOTHESES = 4 and the outline derived again from it.

=======================  ==========  ==========  ==========  ============  =========  ========
placement                clk_core    setup TNS   hold WNS    std cells     util.      SLVT
                         WNS (ps)    (ps)        (ps)        (um2)
=======================  ==========  ==========  ==========  ============  =========  ========
H = 8, stock margins     -80.9       -80.9       -           -             -          -
H = 8, margins, halos    +40.0       0           -5.0        4,410         57.1%      4.4%
H = 4, 204.066 um wide   +29.9       0           +3.5        4,125.7       57.5%      4.3%
=======================  ==========  ==========  ==========  ============  =========  ========

The worst placed paths after the fix were in the power pass's 36-bit sums
(u_rbpower.slot_first to u_rbpower.total, +40 ps) and the butterfly's
multiplier (twiddle_held to u_multiplier.im_cos_high, +40.2 ps). Hold was
judged with ideal clocks only, so the small negative figure at the twiddle
SRAM's address pins was left to the repair after the clock tree. The
utilization shown is the placed one; the outline itself holds the
synthesized cells and SRAMs at 53%.
