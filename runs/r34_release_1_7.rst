.. ============================================================================
.. r34_release_1_7.rst : the top laid out again from the 1.7 RTL
.. ============================================================================

==================================
Run r34: the release 1.7 top
==================================

Release 1.7 mends the register port at rst_cfg_n. In release 1.6 the clk_cfg
side's record that a request had been answered (await_release in cfg_if) was
cleared by rst_cfg_n. A host that still held cfg_req after a cfg_ack that
rose just before the reset, or in its first clk_cfg cycles, had the request
taken again on the first clk_cfg edge out of reset. The second acknowledge
then carried the earlier access's data and answered the host's next
request, whose own access was never made. The record now has no reset. It
is set as cfg_ack rises and cleared on any clk_cfg edge with cfg_req low, so
it holds across both resets, and it is defined once cfg_req has been low on
one clk_cfg edge after power-up (interface section 3.1).

The change is eco/1.7/top.patch, applied after the patches of eco/ and
eco/1.6. Only the top's RTL changes, so the 1.6 partition is kept and the
top is laid out again with the 1.6 settings. Every attempt below was built
to GDS in the working build. Run r35 signs off the result from a clean
checkout.

The new check
~~~~~~~~~~~~~

eco/1.7/testbench.patch adds 36 cases to the resets run. A host outside the
block's resets keeps cfg_req 2, 6 or 10 clk_cfg cycles past cfg_ack through
rst_cfg_n or rst_core_n, started 4, 44, 62, 76, 92 or 132 ns after the
request, and each next access must get its own answer once, with no cfg_ack
while cfg_req is low. On the 1.6 RTL 11 of the 18 rst_cfg_n cases fail, and
the run stops at its third error (make check-repairs-1.7-bad, four-state
simulator)::

    ERROR: ...: Crosswind-RTSA interface, section 13: rst_cfg_n 44 ns after cfg_req rose for a read
        of ID, kept 6 cycles past cfg_ack: the read of 0004 that followed returned 52545341, expected
        00001234
    ERROR: ...: Crosswind-RTSA interface, section 13: rst_cfg_n 44 ns after cfg_req rose for a read
        of ID, kept 10 cycles past cfg_ack: cfg_ack rose 2 times for one read of 0000
    ERROR: ...: Crosswind-RTSA interface, section 13: rst_cfg_n 44 ns after cfg_req rose for a write
        of 0000a5c3 to TDD0, kept 6 cycles past cfg_ack: the read of 0004 that followed returned
        0000a5c3, expected 00003c5a

On the 1.7 RTL all 36 cases pass, and so do the other eleven runs. The
rst_core_n cases pass on both. The resets run takes 222 us of simulated
time before and 244 us after, and the sign-off command's Verilator build ran
it in 9.07 s (run r33) and 9.32 s (L1 below).

Every other hand-off of both levels was read for the same cause, a reset
that clears the record of an answered transfer while the other side can
still hold it up. The clk_cfg side's await_release was the only one. The
clk_core side of the port sets its own flag at a reset and waits for the
request to be seen low, and the register bus, the twiddle access, the
sample FIFOs, the SSB port and the readout stream reset both ends together
or hold no transfer up.

Layouts
~~~~~~~

======  ====================================================  ==========  =========  ================
layout  change                                                setup, SS   hold, FF   reset x-check on
                                                                                     the netlists
======  ====================================================  ==========  =========  ================
L1      1.7 netlist, 1.6 settings                             +39.1 ps    +10.0 ps   fails
L2      L1 with no chain ending on the register port's        +39.9 ps    +10.3 ps   passes
        reset-less registers
======  ====================================================  ==========  =========  ================

The slacks are the sign-off command's slack check on the final layout. The
1.7 netlist has 23,680 cells after synthesis by the sign-off command's
count, against 23,949 for the 1.6 netlist, with the same 5,416 registers.
One register lost its reset, and the timing-driven mapping came out
differently: synthesis's own estimate missed the clock by 63 ps, against 27
ps for the 1.6 netlist, and both layouts meet it.

L1 ended chain 16 on u_cfg_if.reply_rdata[10], which has had no reset since
release 1.6. In functional mode scan_out[16] shows that register, so the
four-state reset check on the final netlists saw it unknown at every
sample::

    ERROR 80.250 ns: scan_out is 111x1111111111111111 after reset
    FIGURE xcheck_unknown 4000

The chains of the 1.6 top happened to end on registers that are known after
reset. The
stitch now takes a list of registers that may not end a chain
(SCAN_END_AVOID, set in flow/rtsa_top_1_7/config.mk to the port's access
words, reply word and answered flag) and swaps such an end with the nearest
earlier flop of its clock leaf. In L2 chain 16 ends on
u_cfg_if.bus_wdata[17] and the check passes (0 unknown of 4,000). Without
the setting the order is unchanged: the 1.6 partition, built again with the
changed script, gave its released DEF (03e04dfd).

A whole sign-off of L1 (rtsa_top-1.7) passed 29 checks. Its levels check
failed because the partition's verdict in that build was copied from run
r33's build and had not judged this build's GDS, and the record check
failed because rtsa_top-1.7 had no row yet. Its bench check took 80 s
against 58 s in run r33. Ten of the twelve runs, none of which holds a new
check, were 28% to 49% slower than in run r33, races 16% and resets 3%.

L2 is the release's top. make checks-1.7 passed on it in the working build,
with the floorplan rules, the shift-mode proofs and their failing cases,
the partition's proof, the drift run, the gate proof and both repairs'
failing cases. Its figures are those of run r35.

Not checked
~~~~~~~~~~~

The wall time of the new cases alone was not measured apart from the
machine's load. A host that holds cfg_req high from power-up through its
first reset is outside interface section 3.1 and was not simulated.
