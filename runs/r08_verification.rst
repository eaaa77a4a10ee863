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

The gaps left after that were closed in the testbench, with the RTL
unchanged. A directed run, races, was added. Channels 0 and 1 get the same
noise on sample clocks of the same phase, so their partitions run alike to
the cycle, and channel 1 serves as the reference for channel 0. Channel 0's
clear-on-read readout is held by axis_tready so that each row of five windows
is read while its RB powers arrive. Channel 2 carries a probe of the gate's
reply bound and channel 3 a transform that waits for the other half's. The
sign-off command allows 12 runs, so the register-port reset with a partition
access pending now runs at the end of the resets run instead of on its own.

The count of a transform was not in the specification. It was derived from
the transform's schedule and the power pass and added to the specification
(section 13.6): CYCLES reads exactly 5,623 for a window whose transform
starts at its close, and 5,623 plus the wait for one that waits. The case
runs check it exactly, so the FIGURE transform_cycles line (5,623) is now a
checked number. The rules that the testbench checks, the latencies that it
takes from the RTL, the findings and the survivors that no input reaches are
written down in section 14 of the specification.

Every new check was seen to fail on a copy of the RTL in a scratch folder,
with the changes listed in the following table. A gate that replies exactly
64 cycles after sym_valid passes, so the gate check is exact to the cycle.

=========================================  =====================================
bad copy of the RTL                        seen
=========================================  =====================================
grid: an update may start in the clear     races: channel 0's entries of row 19
cycle of a readout                         sum to twice the reference (246,592
                                           against 123,296)
gate: reply 65 cycles after sym_valid      races: window numbered from the late
                                           SSB message
gate: reply 64 cycles after sym_valid      races: BENCH PASS
sequencer: bit 2 of count + 1 inverted in  races: 5,672 for the waiting
half 1 (survivor 100)                      transform, expected 5,675 or 5,676
sequencer: count starts one higher         workload and races: 5,624, expected
                                           5,623
regs: state == IDLE stuck at 1 in every    races: 0 after the aimed clears,
copy (survivor 90)                         expected 5,623
the same in channel 1 only                 races: channel 0 reads 5,623,
                                           channel 1 reads 0
grid: update writes disabled               races: no power in symbols 1 to 5,
                                           channel 2 not transformed
readout: tlast never set                   races: beat 1,007 of each channel
                                           has tlast 0
=========================================  =====================================

An instrumented copy of the testbench, kept outside the project, measured
the latencies of the specification's table 14.2 and the offsets at which the
readout met the updates. Between the first cycle of an update and the
readout's request, every offset from -6 to +6 cycles occurred (4 to 9 times
each). The reads therefore met updates a cycle ahead of them, in the same
cycle, where the update goes first, and a cycle after them.

The gaps of the previous record are closed as given below.

================================  ==========================  ==================================
gap                               before                      after
================================  ==========================  ==================================
update racing a clear-on-read     not checked                 races: checked entry for entry
readout                                                       against the reference channel
gate reply bound of 64 cycles     not measured                races: checked to the cycle
                                                              through the moment of the decision
CYCLES                            above 0 and at most 7,000   exactly 5,623 in every case run,
                                                              per window on both halves, and for
                                                              a waiting transform
================================  ==========================  ==================================

The whole bench (scripts/run_bench.sh) and the sign-off command's bench,
coverage and mutants were run at both levels. Every run passed. Their results
are given below beside the recorded runs r06 and r07. The bench's CPU times
were measured back to back on a loaded machine, and the same bench measured
23.2 s on a quieter one at the start of the work. The races run takes 2.2 s
and the register-port reset with a pending access adds 0.5 s to resets.

====================================  =========================  =========================
item                                  before                     after
====================================  =========================  =========================
top, lines / branches covered         97.27% / 96.39%            97.31% / 96.50%
top, mutants caught, all / control    26 of 30 / 17 of 20        26 of 30 / 18 of 20
partition, lines / branches covered   97.77% / 96.30%            97.83% / 96.45%
partition, mutants caught, all /      26 of 30 / 16 of 20        26 of 30 / 17 of 20
control
bench CPU time, all runs              30.3 s (12 runs)           32.5 s (12 runs)
====================================  =========================  =========================

Lines from the reports::

  rtsa_channel  PASS  bench     16 of 16 items passed
                PASS  coverage  97.827 % lines, 96.45 % branches
                PASS  mutants   26 of 30 caught (1 set aside), control 17 of 20
                100,control,caught,"test=races,seed=17", sequencer.sv:402 bit 2 of count + 1
                SIGNOFF PARTIAL rtsa_channel (not signed off): 3 passed
  rtsa_top      PASS  bench     21 of 21 items passed
                PASS  coverage  97.314 % lines, 96.497 % branches
                PASS  mutants   26 of 30 caught, control 18 of 20 (1 set aside)
                90,control,caught,"test=races,seed=17", regs.sv:80 'state == IDLE' stuck at 1
                SIGNOFF PARTIAL rtsa_top (not signed off): 3 passed

The survivors of this run are listed below with what was found about each.
None is answered by a change of the design.

======================================================  ===========================================
survivor (level, place)                                 finding
======================================================  ===========================================
top, rst_clk: core_reset_seen stuck at 1                the clk_fab divider's clear; the divider's
                                                        phase is not visible at any port
top, smp_if of channel 2: scan_en stuck at 1 on a       the entry is then clocked every cycle, but
FIFO entry's clock gate                                 the core side reads it before it is
                                                        written again
top, smp_if: synchronized read pointer bit inverted     only feeds the FIFO's full flag, which it
                                                        would raise at 5 or 7 entries in use; the
                                                        write side never counts more than 3, and
                                                        the flag needs clk_core stopped or slower
                                                        than clk_smp (specification, section 9)
top, rst_clk: clk_fab mux select stuck at 0             shows only in test mode, which no run
                                                        uses for data
top, fft: start stuck at 1 for the exponent             the exponent is read at done only, so the
                                                        change after done is not used
top, grid 3: lane select of write1 stuck at 1           slot 1 of the row collector never fills,
                                                        because a channel's RB powers are at
                                                        least 6 cycles apart; seen empty in
                                                        workload and races
partition, tracker: held_symbol[3] stuck at 0 in the    symbol 54 has bit 3 clear and symbols over
compare with 54                                         55 do not occur, so no input reaches it
partition, window_placer: symbol == 0 stuck at 0 in     both arms give 1196 - T/2 at symbol 0
the next offset
partition, capture: step 5 taken as the last step for   result_imag takes the same value a cycle
result_imag                                             early and is used only with result_valid
partition, capture: slot_last inverted for event_start  a window that is not opened writes its own
                                                        start early; no event of its chain waits
                                                        meanwhile that could place a window
partition, sequencer: newest_valid stuck at 1           a reply arriving after a sample reset is
                                                        cleared by the next open before any close
partition, capture: report[0] stuck at 0 for            reachable, not tested: a window that is
event_measured                                          not opened in slot 0 then runs the lane
                                                        search, so STATUS[15:8] turns 0 about 28
                                                        cycles later; a STATUS read in that time
                                                        after CTRL.run falls while the channel
                                                        corrects shows it
partition, capture: event_measured bit 0 cleared by     not shown either way: it needs a window of
every report of a window that is not opened             chain 1 that is not opened to end while a
                                                        closed window of chain 0 waits for the
                                                        tracker, which only a start count with a
                                                        WINDOW change between windows could bring
                                                        about
======================================================  ===========================================

These findings stay open:

- SSB messages for one channel that reach the gate while it decides restart
  the decision. Four messages 20 cycles apart gave gate_valid 88 cycles after
  sym_valid (a scratch variant of races). The interface's 64-cycle bound
  holds only for messages at least 24 cycles apart, which it does not state.
- A transform that waits for the other half's exceeds the 7,000-cycle
  requirement once the wait passes 1,377 cycles. A window that a start count
  placed 300 samples behind an open one gave 8,801 cycles (a scratch variant
  of races).
- The testbench measures the gate's decision, not its reply pulse: a reply
  held back after a decision made in time shows at no port until it misses
  the window's close.
- The sample FIFO's full flag cannot be raised under the specified clocking,
  so what the partition does when it is full is stated but not run.
- Scan in the testbench checks only that scan_out is known; the chains are
  shifted by the project's scan check on the final netlists instead.
