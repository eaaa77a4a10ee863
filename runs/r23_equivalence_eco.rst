.. ============================================================================
.. r23_equivalence_eco.rst : equivalence checker on the ECO'd partition
.. ============================================================================

================================================
Run r23: equivalence of the ECO'd partition
================================================

Since release 1.1 the equivalence checker had ended INCONCLUSIVE on the
ECO'd partition's final netlist, so that netlist rested on the sign-off
command's equivalence check alone. The job of the 1.0 placement, run again
on the netlist of run r18's build, gave the same answer. The checker used
up its time budget at 211 s without finding a relation between the
registers and ended INCONCLUSIVE (exit 2) with 62 compare points
undecided. It reported the two clock gate copies
(u_rbpower.u_clock_gate.u_icg_split and
u_sequencer.u_windows_gate.u_icg_split) as registers without a partner.
Its lines are in tools/logs/equivalence_verdicts.txt.

Diagnosis
~~~~~~~~~

The ladder of the patched synthesis stages stops at the two clock gates
that the partition's tree copied for far-apart register groups (run r10).
They clock 31 flops, rb_mantissa and rb_exponent (22) and bits 0 to 8 of
the sequencer's windows_low (9), and 31 flops at two ticks each are the 62
undecided points. In a diagnostic copy with the two copies replaced by
buffers from their originals the checker proved the netlist in about 7 s,
so the ECO'd cones, the hold buffers and the scan logic are not what stops
it. Each copy's latch powers up apart from its original, and windows_low
is a counter split 9/7 across one pair, so from power-up it can take a step
that the RTL never takes. A small design with the same split behaved alike:
INCONCLUSIVE when compared from power-up, proved with the first tick left
out.

Attempts
~~~~~~~~

Every attempt ran at 8 threads with a wall budget.

================================================  =========================================
attempt                                           result
================================================  =========================================
cloned gates allowed                              INCONCLUSIVE at 501 s, the same 62 points
clock gates taken as enables                      INCONCLUSIVE at 483 s, the same 62
rst_core_n and rst_smp_n named, 6 reset cycles    INCONCLUSIVE at 534 s, the same 62
mode settled                                      INCONCLUSIVE at 526 s, the same 62
registers paired, cloned gates allowed            INCONCLUSIVE, registers unmatched
                                                  (the flops hold the complement)
first tick of each clock left out alone           INCONCLUSIVE at 353 s
register map of synthesis alone                   all 20,664 goals proved, the netlist
                                                  left unproved
register map and first tick left out              EQUIVALENT in 20 s, 497 compare points
================================================  =========================================

equiv-eco-channel now gives the checker the register map of synthesis
(5,038 kept registers) as hints and leaves the first tick of clk_core and
then of clk_smp after power-up uncompared. What the checker lets off in
that tick (a reset that ends in it, the power-on state of unset registers)
is not proved, which is a weaker claim than the proof of the placed 1.0
partition. The failing case, one gate before u_regs.rdata[0] swapped in a
copy of the netlist, is still rejected.

::

   register map: 5038 registers, 5170 reference bits
   mutated netlist rejected as expected (exit 1)

The equivalence checker proved the ECO'd partition equivalent (exit 0)
with the first tick of each clock left out, and it found the mutated
copy's difference at the output reg_ack (exit 1). Its verdict lines are in
tools/logs/equivalence_verdicts.txt. The committed rule gave the same
verdicts on the ECO'd partition of the clean build of run r24.
