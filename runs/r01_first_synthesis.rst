.. ============================================================================
.. r01_first_synthesis.rst : cell counts at the first full-size synthesis
.. ============================================================================

=====================================
Run r01: first full-size synthesis
=====================================

Both levels were synthesized at full size at the slow corner (SS, 0.63 V,
100 C) with the 1.0 GHz clock, registers kept by name and the partition as a
black box at the top (make synth-channel, make synth-top). The partition was
then synthesized with HYPOTHESES at 4, 6 and 16 by overriding the parameter's
default in a scratch copy of rtsa_channel.sv, to size the block.

The counts below are cells of the synthesized netlist, SRAMs included, as
synthesis reported them.

==========  ==========  =========  ===========  ===================================
level       HYPOTHESES  cells      registers    area um2 (cells and SRAMs)
==========  ==========  =========  ===========  ===================================
partition   4           25,278     5,038        6,711.7
partition   6           26,400     5,240        6,864.3
partition   8           27,475     5,440        7,023.0
partition   16          32,380     6,242        7,681.3
top         (any)       25,813     5,488        25,684.4
==========  ==========  =========  ===========  ===================================

A lane costs about 560 cells. The block totals 4 x 27,475 + 25,813 =
135,713 cells at the planned H = 8, 131,413 at H = 6 and 126,925 at H = 4, so
HYPOTHESES was set to 4, the value nearest 125,000 cells. The top is 52% over
its estimate of 17,000 cells. Its grid engines collect the RB powers of one
row and update all eight lanes with one read-write pair, which costs eight
22-bit adders and a 256-bit row register each. Both levels stay within the
specification's cell bars (34,000 at the top, 54,000 in a partition).

After the rounding change of the tracker's lag products the partition at
H = 4 synthesized to 25,380 cells (6,716.6 um2), and its outline was derived
again from that figure: (6,716.6 um2) / 0.53 = 12,673 um2, or 204.066 x
62.1 um at 230 rows.

Synthesis estimated the clock as met at both levels (partition with 1 ps to
spare, top with 3 ps). The estimate's latest paths were the tracker's peak
search at the partition and the grid bank read-modify-write at the top.
