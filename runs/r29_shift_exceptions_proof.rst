.. ============================================================================
.. r29_shift_exceptions_proof.rst : proof of the shift-mode hold exceptions
.. ============================================================================

===================================================
Run r29: proof of the shift-mode hold exceptions
===================================================

The shift SDCs drop the hold checks of three groups of paths inside
scan_clk (specification 13.4), and until this run no proof or assertion
stood behind them. This run proved each level's group on the release 1.4
final netlists of commit a9042c2, given on the make command line and built
outside the checkout. Their final DEFs are those of run r28 (SHA-256
db9df054... and 9e2181ff...). Specification 13.4 describes the claim and
how the two copies are compared.

Exceptions and chains
~~~~~~~~~~~~~~~~~~~~~

The patterns were read from the shift SDC of each level and resolved in
the netlist as the table shows. The die resets' hold exception starts at
ports and names no capture pin, so it was listed and left out.

=========  =======================================  =============  ======================
level      capture patterns (D pins)                pins cut       chains traced
=========  =======================================  =============  ======================
partition  u_smp_if.sample_iq*,                     42             4 chains, 5,023 flops,
           u_smp_if.g_write_gray_sync*,                            2 lockup latches
           u_smp_if.u_write_active_sync*
top        u_cfg_if.u_sync_req.stage1*,             51 + 1,195     20 chains and the 16
           u_cfg_if.bus_*; u_readout.*                             partition scan_in pins,
                                                                   5,398 flops, 2 lockup
                                                                   latches
=========  =======================================  =============  ======================

The flop counts equal the chain lengths of section 11 and of release 1.4's
top (1,350, 1,350, 1,350 and 1,348). Only the synchronizer first stages
took up a cut pin's value: the five of the sample FIFO in the partition
and u_cfg_if.u_sync_req.stage1 at the top. Every readout and bus register
whose D pin was cut is a chain flop, whose next state is its SI in shift.

Results
~~~~~~~

Each target ran alone, twice, at 4 threads for the checker, on a machine
that other work shared. The exit is that of the checker, or of the script
where the run stopped before the proof, and the times are those of the
whole make target. Each failing-case target passes only on its exit 1 and
the expected line.

======================================  ====================================  ======  ===============
target                                  result                                exit    time
======================================  ====================================  ======  ===============
prove-shift-exceptions-channel          equivalent, 10,467 terms compared     0       11.0, 11.3 s
prove-shift-exceptions-top              equivalent, 13,698 terms compared     0       11.2, 12.6 s
prove-shift-exceptions-channel-bad      not equivalent at the rewired flop    1       16, 19 s
prove-shift-exceptions-top-bad          not equivalent at the rewired flop    1       23, 23 s
prove-shift-exceptions-unmatched        stopped before the proof              1       7.5 s
prove-shift-exceptions-bad (all three)  every failing case rejected           -       47.1, 49.1 s
======================================  ====================================  ======  ===============

The comparison itself took 1.3 to 1.5 s at either level in under 380 MB,
and the rest is the reading of the netlist and the Liberty. Both levels
prove well within 3 minutes, so either proof can run in CI.

The failing cases rewired the scan enable of the first chain flop whose D
pin is cut to the net of that D pin. In the partition that flop was
u_smp_if.g_write_gray_sync[0].u_sync.stage2, and at the top
u_cfg_if.bus_addr[0]. The checker named exactly that flop's next state as
the one difference (its .next term) and ended with exit 1, so both failing
targets passed.

An SDC whose first capture pattern reads u_smp_if.sample_qi* stopped with
``FAIL  inputs  capture pattern u_smp_if.sample_qi* matches no cell``.

One more run, not committed as a target, held scan_en at 0 in the
partition, as in a capture cycle. The checker then reported differences
at the four gray-code second stages and at sample_iq registers (the first
eight of its list), so the comparison does see the D pins where the mode
lets them through. The checker's verdict lines of every run above are in
tools/logs/equivalence_verdicts.txt.

Not checked
~~~~~~~~~~~

The targets' default netlists, which gds-channel-1.4 and eco-top-1.4
build, were not built in this run, and the layouts were not rebuilt. The
proof was not run on any other release, and it is not part of make
checks-1.4 or of CI.
