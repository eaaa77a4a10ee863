.. ============================================================================
.. r09_repeatable_route.rst : the partition built twice from one netlist
.. ============================================================================

=======================================
Run r09: repeatability of the partition
=======================================

Run r06 records that detailed routing of the partition was not repeatable on
the same inputs: one route ended with 150 overflows and the next, on the
same placement, with 661 and 44 shorts. A flow that does not repeat cannot be
handed off or taken through an ECO, so the partition was built twice from one
netlist, side by side, before any other change of this pass.

The partition was synthesized once at commit 4f68cb7. Its netlist and stamp
were copied into a second build folder, and both folders were then built to
GDS at the same time with make THREADS=8 gds-channel. Each build took 2 min
2 s of wall time (3 min 56 s of CPU). The stage databases, the final DEF and
the final GDS were compared by hash.

================================  ================  ================
file                              build A           build B
================================  ================  ================
2_floorplan.odb (SHA-1, 12)       4a64a9b3d9c5      4a64a9b3d9c5
3_place.odb                       9153198cb77f      9153198cb77f
4_cts.odb                         465bdb66fa73      465bdb66fa73
5_1_grt.odb                       6fd5437e0ad4      6fd5437e0ad4
5_2_route.odb                     40e38477b52b      40e38477b52b
6_final.def (SHA-256, 16)         821a154f17bef386  821a154f17bef386
6_final.gds (SHA-256, 16)         7066c180535206b8  7066c180535206b8
================================  ================  ================

Both builds ended with equal files at every stage, and their final DEF also
equals the one of the working-copy layout signed off in r06. The flow pins
the thread count (THREADS, default 8), sets no time limit on detailed
routing and leaves the router's seed at its default, so no stage is known to
depend on the clock or on the machine's load. The divergence of r06 was seen
on a congested placement (run C, 150 overflows left), which the soft
blockages over the SRAM strips removed. That placement is no longer built,
so the divergence was not reproduced and its cause is not known.

The clean run of r11 gives a second test at the next commit: its final
partition DEF is compared there with the working copy's build of the same
commit.
