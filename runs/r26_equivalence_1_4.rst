.. ============================================================================
.. r26_equivalence_1_4.rst : equivalence checker on the 1.4 partition
.. ============================================================================

=============================================
Run r26: equivalence of the 1.4 partition
=============================================

The release 1.4 partition's tree copies two clock gates again, as the
released partition's did: u_rbpower.u_clock_gate.u_icg for six rbpower
output registers and u_sequencer.u_windows_gate.u_icg for 16 of the
sequencer's windows registers (run r25). Run r23 could prove the ECO'd 1.1
partition only with the first tick of each clock after power-up left
uncompared, because a copy's latch powers up apart from its original and
the 1.1 copy split one counter, windows_low, 9 to 7 across a gate and its
copy. This run made one attempt to prove the 1.4 final netlist against the
patched RTL with every tick compared, the first included.

Attempt
~~~~~~~

The job is that of run r23 (the synthesis register map of
tools/equiv_relation.py as hints, scan_en and test_mode held at 0) without
the setting that leaves the first tick uncompared. Its first form also
stated that a gate copy powers up as its original, the checker's own
setting for gates that layout copies, so that each copy is paired with its
original. Both forms were run on the 1.4 final netlist in a build folder
outside the checkout, at 6 threads with a wall budget of 840 s.

==============================================  ==============  ======  ===========
job                                             verdict         exit    time
==============================================  ==============  ======  ===========
copies paired with their originals, every tick  equivalent      0       22 s
compared
every tick compared, no pairing (committed as   equivalent      0       22 to 25 s
equiv-channel-1.4)                                                      (four runs)
first tick left out (the job of run r23)        equivalent      0       23 s
one gate before u_regs.rdata[0] swapped from    not equivalent  1       18 to 20 s
AND2x2 to OR2x2 (equiv-channel-1.4-bad)
==============================================  ==============  ======  ===========

The proof did not rest on the pairing: the verdict of the first form did
not name it, and the job without it proved as well, which is the stronger
claim, so the committed job leaves it out. Every one of the 497 compare
points was proved, and the mutated netlist was rejected with a difference
at reg_rdata[0]. The checker's verdict lines are in
tools/logs/equivalence_verdicts.txt.

Without the register map the synthesis stages alone left 44 points
undecided at the first tick, so the map is what closes the proof. The
likely reason why the first tick now proves, not established by a run on
release 1.1, is that each 1.4 copy clocks whole registers: the windows
copy all of windows_high and the original all of windows_low, and the
rbpower copy rb_exponent[5:0] and one lockup latch. No counter is split
across a gate and its copy.

From a clean checkout
~~~~~~~~~~~~~~~~~~~~~

make checks-1.4 runs the proof and its failing case on the layout that it
builds. In the clean run r28 the proof passed (exit 0) and the mutated
netlist was rejected (exit 1). The ECO'd 1.1 partition keeps the proof of
run r23.
