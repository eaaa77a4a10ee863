.. ============================================================================
.. r08_verification.rst : mutant survivors and known testbench gaps
.. ============================================================================

=================================================
Run r08: mutants, coverage and testbench gaps
=================================================

Coverage and mutants were judged by the sign-off command on the frozen RTL
(runs r06 and r07). Coverage passed at both levels (90% of lines and
branches). Mutants passed at both levels, but the first draw at the top
caught 24 of 30 and the partition's 25 of 30. Three case changes answered
survivors: all four channels now carry timing steps and pull-in (dr1_step,
pullin), the RW registers are written and read back with two patterns
(ssb_start), and one channel of fullscale is driven past full scale so that
the lane energies reach 2^30.

The survivors of the recorded runs are listed below with what was found
about each. None is answered by a change of the design.

======================================================  ===========================================
survivor (level, place)                                 finding
======================================================  ===========================================
top, rst_clk: core_reset_seen stuck at 1                the clk_fab divider's clear; the divider's
                                                        phase is not visible at any port
top, smp_if of channel 2: scan_en stuck at 1 on a       the entry is then clocked every cycle, but
FIFO entry's clock gate                                 the core side reads it before it is
                                                        written again
top, smp_if: synchronized read pointer bit inverted     only feeds the FIFO's full flag, which the
                                                        core's drain rate never raises
top, rst_clk: clk_fab mux select stuck at 0             shows only in test mode, which no run
                                                        uses for data
top, channel regs: state == IDLE stuck at 1             not analysed
top, fft: start stuck at 1 for the exponent             the exponent is read at done only, so the
                                                        change after done is not used
top, grid 3: lane select of write1 stuck at 1           not analysed
partition, tracker: held_symbol[3] stuck at 0 in the    symbol 54 has bit 3 clear and symbols over
compare with 54                                         55 do not occur, so no input reaches it
partition, capture and sequencer: four control          not analysed
survivors, CYCLES counter bit 2
======================================================  ===========================================

These gaps of the testbench are known and not yet closed:

- the rule that an update racing a clear-on-read readout is counted once is
  not checked, since the cases read out only after the samples stop;
- the gate's 64-cycle reply bound is not measured;
- CYCLES is checked only to be above 0 and at most 7,000, because the model
  has no cycle timing;
- scan in the testbench checks only that scan_out is known; the chains are
  shifted by the project's scan check on the final netlists instead.
