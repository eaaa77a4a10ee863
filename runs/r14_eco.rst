.. ============================================================================
.. r14_eco.rst : the release 1.1 ECO, from the first patch to a proved one
.. ============================================================================

==================================
Run r14: release 1.1 ECO
==================================

The ECO starts from the routed 1.0 databases of both levels, built by make
from the frozen RTL and scripts. Their final DEFs had the SHA-256 sums of
run r11 (29a864bc... for the partition, 4101b3a6... for the top) in every
build of this record. The patched RTL (eco/capture.patch, eco/gate.patch,
eco/tracker.patch) was synthesized with the 1.0 synthesis script, and the
patch generator (scripts/eco_patch.py) computed the layout edits from the
routed netlist and the new one. Five versions of the generator were tried.
Each was judged by the sign-off command's equivalence check on the ECO'd
partition, and the fourth and fifth also by the generator's own proof.

==  ===========================================  ===========================================================
#   patch                                        result
==  ===========================================  ===========================================================
1   structural signatures against the 1.0        4,894 of 5,039 register inputs of the partition seen as
    synthesized netlist                          changed; not applied
2   random-pattern signatures, 256 patterns      no register input seen as changed; not applied
3   8,192 patterns, edits found through the      one rectification net, 9 new cells; equivalence failed on
    synthesized gate names                       374 registers
4   signatures taken on the routed netlist       4 to 85 rectification nets; equivalence failed on 83, then
                                                 75 registers
5   as 4, with every patch proved by the         85 rectification nets, 113 new cells; proved in the 5th
    generator and each counterexample added      attempt; equivalence passed at both levels
    as patterns
==  ===========================================  ===========================================================

1. Synthesis of the patched RTL restructures logic that the patch does not
   touch: in the sample interface's reset the 1.0 netlist has an OR2 of an
   OR3, the new one an OR4. Structural signatures therefore differ almost
   everywhere, and the patch is computed from functions.
2. The changed conditions (a window begins, its slot is free, the other slot
   is busy, not a ghost and less than 768 samples in) are ANDs of many
   registers, which 256 even patterns never made true together. The
   patterns now come in 32 blocks of 4,096, and in each block every
   register has its own odds of a 1, from 1/512 to 511/512.
3. Timing repair in the 1.0 flow had put an inverter (rebuffer544) ahead of
   gate _31178_ and moved the gate's loads, so the gate kept its name but now
   gave the complement of its synthesized function. Edits that reused the
   synthesized names wired the wrong polarity into 374 registers. The
   generator now signs the routed netlist itself.
4. Two faults of the generator were found by applying the patch to a model
   of the netlist: the redrive of a buffer's output went to the buffer's
   input, and a rectification net above an earlier one was judged on the
   earlier net's old gate. With both fixed, the generator's own 131,072
   patterns found no difference, but the equivalence check still failed on
   the partition's chain-0 event registers. A SAT miter of one of them gave
   the counterexample: slot_index[0] = 1,275 with T/2 = 126, the last sample
   of a ghost window (1,023 + 2 x 126), in the same cycle as a window that
   the new rule drops. That 11-bit equality is too rare for random patterns.
5. The generator now proves each patch with a SAT miter of every register
   input that an edited net reaches, against the new netlist, and adds each
   counterexample as a block of patterns around it. The partition's patch
   needed five attempts and the top's one. The equivalence checker, run on
   the ECO'd partition of attempt 3, had ended INCONCLUSIVE after its
   240 s budget, without a counterexample (tools/README.rst).

The ECO stage (flow/scripts/eco.tcl) was changed once on its results. Before
routing, the new nets carry no parasitics, so the first repair round saw
the partition at +35.1 ps while the routed and extracted layout of patch 4
had -232.2 ps. The stage now extracts after routing and repairs a second
time where setup is under half its margin or hold is negative. With patch
5 the partition read +35.1 ps before routing, -306.3 ps routed and
extracted, and +13.1 ps after the second round, which routed 62 nets
again. Two stages from the same inputs at 8 threads routed 43 and 114 nets
in that second round, so the ECO stage does not repeat exactly.

The testbench patch was checked against both RTLs. On the 1.0 RTL races and
ssb_start fail with the 1.0 figures, and on the patched RTL all twelve runs
pass.

.. code-block:: text

   1.0 RTL, races (+max_errors=1000):
   ERROR at 167044.000 ns: channel 2: RB powers in symbol 9 (slot 0 symbol 9), so channel 2, window at
   sample 2601 (sym_valid in cycle t = 52775) was numbered from the SSB message accepted in cycle t + 60,
   so gate_valid came 65 or more cycles after sym_valid, against 64, not 5
   1.0 RTL, instrumented copy of the bench (not part of the patch):
   PROBE gate ch 2 cycle 52863 after_sym 88
   1.0 RTL, ssb_start:
   ERROR at 215100.500 ns: channel 0, start count placing a window 300 samples behind the open one,
   -4 cycles from the close ahead, placed and next window: CYCLES 8801, over the 7,000-cycle requirement
   patched RTL:
   races:     38 gate decisions checked, 38 grid symbols checked written, 50 checked empty, BENCH PASS
   ssb_start: 17 grid symbols checked written, 15 checked empty, BENCH PASS

Not checked here: the drop after a loss of lock that follows a long drift
(design review E-1), which no run drives, and the determinism of the ECO
stage beyond the two runs above. The figures of the release's layouts are
those of run r15.
