.. ============================================================================
.. r32_release_1_6.rst : both levels laid out again from the 1.6 RTL
.. ============================================================================

==================================
Run r32: the release 1.6 layouts
==================================

Release 1.6 mends four functional faults that a simulation of the released
function found at the ports, and the shift-mode output budget of the top.
The RTL repairs stand in eco/1.6 (capture.patch for the partition, top.patch
for the register port), the new checks in eco/1.6/testbench.patch, and both
levels are laid out again from the 1.6 netlists with the settings of the
1.4 partition and the 1.5 top. Every attempt below was built to GDS and
judged on the flow's own extraction, the flat checks and partial sign-off
runs of the layout groups, in the working build. Run r33 signs off the
result from a clean checkout.

Functional faults
~~~~~~~~~~~~~~~~~

Each new check was first run on the release 1.5 RTL, where each of the four
runs that hold them fails on its rule (make check-repairs-1.6-bad, four-state
simulator; the runs stop at their third error)::

    ERROR: ...: Crosswind-RTSA interface, section 3.1: rst_cfg_n 36.4 ns after cfg_req rose for a read
        of 0000: cfg_ack rose 80 ns after cfg_req, while the reset pin was low, with cfg_rdata 00000000,
        expected 52545341
    ERROR: ...: Crosswind-RTSA interface, section 6: SSB message for channel 0 accepted 4.9 ns after
        rst_smp0_n rose: channel 0 STATUS.placed is 0 at sample 1170
    ERROR: ...: Crosswind-RTSA specification, section 3.8: channel 0 window 4 at sample 3020, 812
        samples after window 3, on the half of window 1 after its transform, breaks neither overrun
        rule but was not opened
    ERROR: ...: Crosswind-RTSA specification, section 3.3: channel 1: last of 3 start counts in
        consecutive cycles, seen with N = 40: its first window at sample 57, 1 after N + 16, was not
        opened

With only the partition's patch the resets run still fails on the zeroed
reads, and with only the top's patch the other three runs fail. With both,
all twelve runs pass in the four-state simulator and in the sign-off
command's bench.

- A start count that reached the partition after the top had released its
  own copy of rst_smpN_n, but before smp_if released sample_reset, was
  ignored, since capture cleared its start registers with the sample path.
  The start count is now kept from the release of the partition's own copy
  of the link reset, which comes at most one clk_core cycle after the top's,
  while the start pulse needs two more cycles to arrive.
- The register port's clk_core side cleared its reply word in reset while
  the clk_cfg side, reset up to three clk_cfg cycles after the pin, could
  still take the acknowledge, so cfg_ack carried 0000_0000 and set the
  flag that kept a held request from being taken again. The access and reply
  words now have no reset and change only as their request or acknowledge
  rises.
- A window that was not opened kept its capture slot until it would have
  closed, although a new placement had withdrawn its successor, so the next
  window found no slot and coasted. It now frees its slot at the placement.
- The placer started only when idle, and read the sample count and the
  taper length when it started, up to about 62 cycles after the start count
  was seen. Both are now taken in the cycle in which the start count or the
  rise of CTRL.run is seen, and a new start count restarts the placer.

The partition gains 40 flops (the held operands), 136 cells after
synthesis; the top's netlist keeps its 5,398 flops.

Partition
~~~~~~~~~

The first 1.6 partition (P1) left one chain end's port buffer 124 um from
its pin after placement (131 um in the final layout), so the wire to the edge hung on the partition's scan_out[2] pin.
The top read its slew at 299 ps at SS, under the 320 ps limit but over the
flow's margin, and the top's ECO stage added one buffer after that pin of
each copy in each of its rounds without reaching the pin (RSZ-9430, 20
buffers in series in all). The layout now moves each chain end's port
buffer beside its pin after the placement's repair
(flow/scripts/channel_chain_ends.tcl), P2 below, which is the release's
partition. Its registers lie 203.8 to 229.3 ps behind the clock pin at SS
(check-clock-tree-channel, alone), where P1's lay 218.6 to 236.6 ps and the
1.4 partition's 209.2 to 228.7 ps.

=================================  ==================  ==================  ==================
figure                             1.4 partition       P1                  P2 (released)
=================================  ==================  ==================  ==================
cells after synthesis              25,486              25,622              25,622
chain-end port buffer, farthest    142 um              131 um              20 um
from its pin, final layout         (scan_out[3])       (scan_out[2])       (scan_out[0])
clk_core behind the pin, SS        209.2 to 228.7 ps   218.6 to 236.6 ps   203.8 to 229.3 ps
clk_smp skew, SS, alone            9.1 ps              7.1 ps              6.8 ps
setup, flow's last report          +32.8 ps            not read            +32.7 ps
=================================  ==================  ==================  ==================

On P2 the sign-off command's layout groups (every group but the function
groups, power and the record) passed with setup +40.6 ps and hold +5.5 ps.

Top
~~~

The 1.5 top's groups aim at the partitions' latest register less 3 ps, and
P2's latest register moved from 228.7 to 229.3 ps behind its pin, so the
aim moved from 440 to 441 ps (a first top on P1 took 448). Each chain end
passes a DLLx1 latch before its port buffer (flow/scripts/top_scan_ends.tcl,
after the chains are ordered along the tree). Placed at the port buffer,
the chain end of u_chan3 reached its latch, which takes the clock of a top
register in the north band, 26.6 ps after the latch opened::

    scan_lockup_end_2/D (DLLx1_ASAP7_75t_R)  903.39  903.39    0.00 (MET)
                26.6  903.4   time borrowed from endpoint

The timer gives such a borrowing pin a slack of 0.0, which then stood as
the top's worst setup. The latches are now placed beside the chain's last
element, or the partition's pin, so that the chain end reaches the latch
before it opens and the wire to the port follows it (T3). The release top
(T4) adds the top's RTL repair to T3.

===============================  ==================  ==================  ==================
figure                           T2 (latch at port)  T3                  T4 (released)
===============================  ==================  ==================  ==================
worst setup, SS (flow)           0.0 ps (latch)      +27.3 ps            +32.7 ps flat
partition scan_out slew, SS      19 to 88 ps         not read            17 to 43 ps
ECO rounds, nets routed again    80, 6, 2, 0         131, 6, 0           as r33
flat clk_core skew / insertion   not read            37.5 / 448.1 ps     38.0 / 450.5 ps
===============================  ==================  ==================  ==================

The flat clk_core skew at SS rises from release 1.5's 27.7 ps to 38.0 ps.
The partition's own spread grows from 19.5 to 25.5 ps with its new tree,
and the grid banks' gated branches of the top spread over 17 to 24 ps
(make clock-sinks-top-1.6), about as in release 1.5. It stays under
release 1.1's 48.5 ps and the specification's 100 ps. No attempt was made
to narrow it.

Shift outputs
~~~~~~~~~~~~~

The top's outputs in shift mode hold, after the scan_clk edge at the mean
register arrival, as in the table below (make shift-outputs-top-1.6, on the
final top with the layout tool's extraction). The chain ends hold for 5 ns,
half a period, against the 500 ps of the 1.6 constraint. The functional
outputs can change up to 338 ps before the edge (cfg_rdata at SS), which
their constraint's 500 ps allows, so they do not hold as the integration
notes had promised every output (signoff/pending).

==============  ==================  ==================  ==================
ports           SS                  TT                  FF
==============  ==================  ==================  ==================
scan_out        5,026.7 ps          5,015.3 ps          5,004.2 ps
ssb_ready       152.0 ps            96.4 ps             68.1 ps
axis_tvalid     106.7 ps            53.8 ps             17.0 ps
axis_tlast      26.3 ps             7.6 ps              -8.6 ps
axis_tdata      -94.5 ps            -79.2 ps            -75.3 ps
axis_aclk       -191.1 ps           -143.4 ps           -120.5 ps
cfg_ack         -326.8 ps           -254.5 ps           -219.1 ps
cfg_rdata       -338.0 ps           -261.5 ps           -224.1 ps
==============  ==================  ==================  ==================

Not checked
~~~~~~~~~~~

The figures of T1 and T2 were read on the flow's extraction only. The shift
output table uses the layout tool's extraction, not the sign-off
command's. No gate-level run covers the new checks. The partition's clock
spread was not worked on.
