.. ============================================================================
.. design_review.rst : review findings, fixes and covering runs
.. ============================================================================

============================
Crosswind-RTSA design review
============================

-----------
1 Findings
-----------

The plan was reviewed before any design work, with only the requirements and
the plan to hand, by working concrete cases through it and recomputing its
budgets. It was
reviewed again for the cases R2-1 to R2-6, which concern start-up, resets and
the TDD gaps. Every accepted finding is fixed in the Crosswind-RTSA
specification or the Crosswind-RTSA interface. The findings are listed below
with the testbench run or flow step that covers each.

=====  ========  ========================================  ========================================  ============================
id     severity  failing case                              fix or reason for none                    covered by
=====  ========  ========================================  ========================================  ============================
DR-1   high      The metric of window k is complete only   Window k places window k+2 at p_k +       test=dr1_step
                 about 12 samples after window k+1 has     Delta(s_k) + e_k, an absolute position
                 opened. Added to the newest window as an  from its own start, so a step settles in
                 increment, a 3-sample step swings         two windows.
                 between +3 and -3 and the loop never
                 settles or locks.

DR-2   high      Lanes that span 64 samples of a           Each lane spans exactly 72 samples with   test=pullin (+4 and -4 with
                 72-sample prefix all see the same         uniform weight and an energy-normalized   noise), test=workload
                 expected metric, so noise and the signal  metric. T >= 72 + H. The long-prefix      (long-prefix symbols)
                 envelope choose the peak and the window   window never corrects. A correction lies
                 wanders by up to 4 samples.               in -H/2..H/2-1 and larger errors are
                                                           pulled in over further steps.

DR-3   medium    The first transform stage had no          Capture records the block maximum and     test=fullscale
                 scaling. A tone at -3 dBFS gives 46,340   the first stage is scaled from it.
                 in the first butterflies, which wraps in
                 16 bits and spreads false power into
                 every RB.

DR-4   medium    Within one symbol the RB powers span      A reference shift per channel (REFLEVEL)  test=dynamic_range
                 about 2^30, more than the 22-bit sum      sets which 22 binary orders the sum
                 holds. Loaded RBs saturate or quiet ones  covers, with a sticky saturation flag
                 add nothing.                              per channel. The update keeps one add.
                                                           The covered range is stated in the
                                                           interface document.

DR-5   high      A toggle handshake reset on one side      Four-phase level handshake on the         test=resets
                 replays the last request, for example a   register port. Every reset is
                 clear-on-read readout that was never      synchronized into, and clears, both
                 asked for. A sample reset that clears     sides of every crossing it touches.
                 one FIFO pointer lets the read side pop   Minimum lengths 60 ns (rst_core_n,
                 13 stale samples.                         rst_cfg_n) and 25 ns (rst_smpN_n).

DR-6   high      A divider held in synchronous reset       The divider is cleared in the first       test=readout_reset
                 stops axis_aclk for the whole core reset  cycle of the core reset and toggles on.
                 with axis_tvalid high, and the host       The clk_fab side sees reset on at least
                 takes a stale beat at the first edge      two edges with axis_tvalid low.
                 after it.

DR-7   medium    A 220 ps insertion inside a partition     Insertion budgets 190 ps for the trunk    flow: clock tree report,
                 cannot be met, because 250 um of M4 and   and 270 ps inside a partition, 460 ps of  insertion and skew per level
                 M5, a clock gate and two buffer levels    the 600 ps limit.                         and flat
                 take 270 to 300 ps. The trunk needs only
                 190 ps of its 330.

DR-8   medium    With the divider on the matched top       The divider is clocked from an early      flow: clock tree report
                 tree, clk_fab arrives at about 840 ps     branch beside the root, so clk_fab        (clk_fab insertion), timing
                 against its 420 ps limit.                 arrives at about 400 ps. The few clk_fab  sign-off (crossing hold)
                                                           to clk_core bits take hold buffers.

DR-9   medium    A die of 391 x 279 um leaves the top      5 um channels, die 381 x 272 um,          flow: utilization script
                 47.6% utilized instead of 53%, and a      partitions 219 x 62.1 um (230 rows). The
                 partition column of 278.4 um leaves no    top is 53.3% utilized.
                 core inset.

DR-10  rejected  ssb_ready seemed to miss its 0.45 ns      No fault. Port budgets count from the     timing sign-off, port
                 output budget once the clock insertion    mean clock arrival at the port            budgets of rtsa_top
                 was counted.                              registers, so the insertion cancels and
                                                           the path is clock-to-output and a
                                                           buffer, about 170 ps of 520 ps. Every
                                                           port register lies within 5% of the
                                                           period of that mean.

R2-1   high      The tracker could not find its first      A start\_ port carries the period start   test=ssb_start
                 symbol, because the SSB timing never      count. The first two windows are placed
                 reached the partition.                    from it, the windows return to that grid
                                                           after a loss of lock, and no window
                                                           opens before a start count.

R2-2   high      A reset of one sample domain alone broke  Sample 0 is defined at the port. Every    test=sample_reset
                 the sample count that the partition and   sample reset clears the FIFO, the sample
                 the SSB source share.                     count, the windows, the tracker and the
                                                           top's slot timing of that channel, and a
                                                           new SSB message is needed.

R2-3   high      Asynchronously asserted resets drove      Two retiming flops follow each reset      test=resets (minimum length,
                 synchronous logic and the clk_fab         synchronizer before any use. The minimum  random start),
                 divider directly, so an assertion at any  reset lengths were derived again and      test=readout_reset
                 phase could clear them only in part.      stand.

R2-4   high      The tracker corrected on silent TDD       Only windows with gate enable 1 and a     test=tdd_gap
                 symbols, where the metric is noise, and   metric that passes the programmable
                 drifted off the symbols.                  quality threshold correct. Other windows
                                                           coast.

R2-5   medium    After rst_cfg_n alone, the reply to an    The core side takes no request until the  test=cfg_reset_pending
                 old partition access could complete a     pending reg\_ access has been
                 new request.                              acknowledged and discarded and reg_req
                                                           and reg_ack are both low.

R2-6   medium    Grid contents after power-up or a core    Every grid row is written zero after the  test=grid_init
                 reset were undefined and could be read    core reset. Updates are dropped and
                 out or added to.                          readout waits until then, and
                                                           STATUS.grid_ready shows the end.
=====  ========  ========================================  ========================================  ============================

The first review also corrected two counts of the plan. A partition has 338
SRAM input pins, and the top's own area at 53% utilization is 46,970 um2.

-------------------------
2 Architecture changes
-------------------------

Changes to the architecture get the same review. The changes made so far are
listed below.

=========================================  ===========================================================  ==================================
change                                     review result                                                covered by
=========================================  ===========================================================  ==================================
start\_ port (start_valid,                 Accepted. The 33 inputs are registered on both sides like    test=ssb_start, timing sign-off
start_count[31:0]) on the partition's      the other east-edge ports and take the same budgets. The     (partition port budgets)
east edge, for R2-1                        edge then holds 200 pins on 62.1 um, one per 0.31 um,
                                           against an M4 pitch of 0.048 um. Floorplan and cell
                                           estimates are unchanged.
HYPOTHESES = 4 (planned 8), set from the   Accepted. 4 x 25,278 + 25,813 = 126,925 cells, the nearest   test=pullin, test=dr1_step,
first synthesis to bring the total         to 125,000 in the accepted range. A correction lies in       model self-checks at 4 and 8 lanes
nearest 125,000 cells                      -2..1, so a 4-sample error takes three or four windows of
                                           each loop instead of two. T >= 72 + H is met with margin.
Rounded lag products and a strict          Accepted after a case found while the tracker was written:   model check
quality test (32 * mag > q * E)            floored products of low-level noise (a few LSB) bias every   test_low_level_noise_never_corrects,
                                           c(n) by half an LSB, and with E = 0 the old test (>=)        test=tdd_gap
                                           passed, so a silent window corrected by -H/2 or at random.
=========================================  ===========================================================  ==================================

-------------------------------
3 Findings of the first pass
-------------------------------

The layouts and the testbench of the first full pass were reviewed against
the targets and the verification gaps before hand-off. The findings are
listed below in the same form.

=====  ========  ========================================  ========================================  ============================
id     severity  failing case                              fix or reason for none                    covered by
=====  ========  ========================================  ========================================  ============================
P-1    high      Detailed routing of the partition gave    Both levels were built twice from one     r09, r11
                 150 overflows on one run and 661 with     netlist at 8 threads, and every stage
                 44 shorts on the next, from the same      database, DEF and GDS came out equal.
                 inputs, so the flow could not be handed   The congested placement on which the
                 off or taken through an ECO.              divergence was seen is no longer built.

P-2    medium    clk_fab insertion was 417.5 ps against    The clk_fab gate takes the first stage    check-clock-tree, r10
                 420 ps, less than one buffer or one       of the top's delay line instead of the
                 re-route of margin.                       third: 369.2 ps at SS.

P-3    medium    The partition's rbpower output            A clock gate whose registers form two     check-clock-tree, r10
                 registers, 62 um from the rest of their   groups over 40 um apart gets a copy for
                 gate's registers, and 11 registers hung   the smaller group. Partition arrivals
                 on their branch arrived 55 to 65 ps       206.7 to 222.2 ps, flat skew 48.5 ps.
                 late, which took the flat clk_core skew
                 to 89.6 ps of its 100.

P-4    medium    CYCLES, the source of the throughput      The specification gives the exact count   test=races, every case run
                 figure, was checked only to lie between   (5,623 cycles, or 5,623 plus the wait),
                 1 and 7,000, so a stuck counter bit       and the testbench checks it exactly.
                 survived.

P-5    medium    An update racing a clear-on-read          A directed run meets the updates at       test=races
                 readout of the same row was never         every offset from -6 to +6 cycles and
                 tested.                                   compares the grid with a reference
                                                           channel entry for entry.

P-6    medium    SSB messages for one channel that reach   Fixed in release 1.1 (section 4): every   test=races, r14
                 the gate while it decides restart the     decision takes 29 cycles, and a message
                 decision: four messages 20 cycles apart   that comes after it has read PERIOD is
                 gave gate_valid 88 cycles after           kept for the next window.
                 sym_valid, against 64.

P-7    medium    A transform that waits for the other      Fixed in release 1.1 (section 4): a       test=ssb_start, r14
                 half's exceeds 7,000 cycles when a start  window that starts less than 768 samples
                 count places a window within about 520    after an open one is not opened, so no
                 samples of an open one (8,801 cycles at   transform waits.
                 300 samples).
=====  ========  ========================================  ========================================  ============================

-------------------------------------
4 Review of the release 1.1 change
-------------------------------------

The change for P-6 and P-7 (the RTL patches of eco/ and the new text of
specification sections 3.8, 7.1 and 13.6 and interface sections 6, 7, 8 and
12.3) was reviewed with only the requirements, the specification and the
patches to hand. The cases were worked through the RTL and through short
simulations of the patched gate and capture. The gate's cycle table, the
767 and 768 sample boundary, the next window after a dropped one and the
budget of section 13.6 were found as specified. The findings are listed
below.

=====  ========  ========================================  ========================================  ============================
id     severity  failing case                              fix or reason for none                    covered by
=====  ========  ========================================  ========================================  ============================
E-1    high      After the tracked timing has drifted      The tracker's loss-of-lock move is set    run drift_loss, outside the
                 more than 328 samples later than the      and cleared only by measured windows      bench list for its length
                 grid, a loss of lock moves window k+2     (eco/tracker.patch). The same case then   (specification 14.1); it
                 back to the grid, less than 768 samples   drops only window k+2, and section 3.8    fails without the tracker
                 after window k+1. Its coast reached the   says so.                                  patch (run r20)
                 tracker ahead of window k+1's report and
                 cleared the move for window k+3, so one
                 chain stayed on the grid and every one
                 of its windows was dropped.

E-2    medium    The testbench's CYCLES check still        The check of that window is removed, and  test=races, test=ssb_start
                 expected a transform, after a wait, for   ssb_start checks the new rule at 100 to
                 a window placed 684 samples behind an     768 samples (specification 14.2).
                 open one, which the new rule drops.

E-3    low       After a dropped window, STATUS[15:8]      Specified: the field shows the last       interface section 11
                 reads 0, not the correction of the last   window judged by the tracker, 0 for one
                 closed window.                            that was not opened. Release 1.0 did the
                                                           same for a window that ran as a ghost.

E-4    low       Specification 7.1 gave 29 cycles for      Corrected: 29 cycles with timing valid,   proof of the gate unit, 4
                 every decision, but one without timing    4 without, TDD read 27 cycles after       and 29 cycles on every
                 valid replies after 4.                    sym_valid.                                channel (specification 14.2);
                                                                                                     test=races, 29 cycles

E-5    low       Section 14.3 still listed P-6 and P-7 as  Moved to the closed findings.             specification 14.3
                 open.

E-6    low       13.6 gave 8,720 cycles for 1,072          Corrected to 8,724.                       specification 13.6
                 samples.
=====  ========  ========================================  ========================================  ============================


-------------------------------------------------
5 Review of the release 1.2 clock and scan change
-------------------------------------------------

The change of release 1.2 (the top's chains ordered along the built clock
tree, specification sections 11, 12.4 and 13.3, and every die pin placed
where the released top has it) was reviewed with only the requirements,
the specification, the two constraint files and the change to hand. The
chains were traced through the final netlist and DEF of a trial build, in
the stitch order and in the new one, and the chain links were timed in
both modes at FF and SS on that build without the partitions' views. The
lockup latches, the chain lengths, the latch clocks, the functional loads
of every flop and the hold of every chain link were found as specified.
The findings are listed below, each with what was done.

=====  ========  ========================================  ========================================  ============================
id     severity  failing case                              fix or reason for none                    covered by
=====  ========  ========================================  ========================================  ============================
F-1    medium    Branches sorted by mean arrival differ    The claim is removed from sections 11     4_scan_order.rpt (section
                 by well under 1 ps, and the flops at      and 13.3. The links between branches      11)
                 each boundary are picked by distance, so  are few and are repaired as any other.
                 33 of 81 links between branches launch    The report gives how many launch earlier
                 earlier than they capture, against the    and by how much (33, 21.4 ps at most).
                 specification's claim.

F-2    low       Each next branch was chosen by arrival    The next branch is now the nearest among  4_scan_order.rpt (median
                 alone: links between branches had a       those within 3 ps of the latest, and      5.2 um, longest 142 um)
                 median length of 84 um (210 um at most)   the first run starts at scan_in[16].
                 and drew 75 repair buffers.

F-3    medium    A run keeps positions, not chains, so     Section 11 says so. The layout writes     scan shift check on the 1.2
                 3,906 flops move to another chain and     each chain's order with the polarity at   netlist, every chain
                 their polarity from scan_in changes, and  each element to the hand-off
                 nothing recorded the new order.           (rtsa_top.scan_chains.txt).

F-4    medium    Section 13.3's percentages did not        Section 13.3 states the measured cell     specification 13.3
                 follow from its planned cell area and     areas and that each buffer counts at its
                 a 0.0729 um2 buffer.                      own area, as the check counts them.

F-5    low       The scan demand estimate took 40% of      Redone from buffered links (67%, 1.66     specification 13.3
                 links buffered where release 1.1 shows    buffers each): about 110 buffers, 0.2%.
                 64%, and its 0.3% did not follow.

F-6    low       "19 links in 20" did not follow from a    Stated as measured: 10 ps covers 91% of   specification 13.3, run r17
                 12.4 ps drop at the 5th percentile.       the links, and the later repairs take
                                                           the rest.

F-7    low       Link counts mixed flops (5,398) and       Every count is now of links from flop to  specification 11 and 13.3,
                 flop to flop links (5,392).               flop.                                     run r16

F-8    low       Functional mode times the clk_cfg         Not fixed: a hold exception between the   specification 14.3 (listed)
                 lockup latch into the first clk_fab flop  two clocks would change the constraints
                 for hold, across unrelated clocks, and    of all three releases. Section 13.3
                 repair put 16 buffers there.              names the exception to its rule.

F-9    low       The script would move a functional load   The step stops unless the port's buffer   top_scan_order.tcl
                 if the port's buffer drove more than the  drives the port alone. It runs only
                 port, and cannot be run after hold        before hold repair, as its header says.
                 repair.

F-10   low       The pin script trusted the released       It stops on another die, a pin shape      top_pins_released.tcl
                 DEF's frame and orientation.              not upright or not centred on its place.
=====  ========  ========================================  ========================================  ============================

--------------------------------------------
6 Review of the release 1.4 partition change
--------------------------------------------

The change of release 1.4 (the partition laid out again with its chains
ordered along the built clock tree, clock gate copies for groups of four
registers, SRAM clock buffers stepped down towards their target, the scan
enable and test mode nets repaired with the case analysis lifted, and hold
margins of 5 ps in every repair, specification sections 11, 12.4 and 13.3) was
reviewed with only the requirements, the specification and the change to hand,
on a trial build with the settings of the release.
The four chains were traced in the final netlist of a trial build from
scan_in[3:0] to scan_out[3:0] through buffers and inverters, and compared with
its chain report, its DEF and its database. The chain links were timed on the
trial partition alone, with its extracted parasitics, in both modes at FF and
SS, and the clock arrivals of every register and SRAM clock pin were compared
with those of the released partition of release 1.1. The chains hold 1,256,
1,256, 1,256 and 1,255 flops. The two lockup latches stand where chain 0
passes from the clk_core tree to the clk_smp tree and back (positions 475 and
782), each clocked by the net of its launching flop, and every flop, latch and
clock gate has VDD and VSS connected in the database, which the DEF lists by
wildcard. The chain report agrees with the netlist in order and polarity for
all 5,025 elements, and the link kinds of 4_scan_order.rpt add up and are
found again in the final netlist. Every chain link meets hold, as given in the
following table.

================  ======================  ======================  ======================
mode and corner   worst chain link        worst link between      worst link into a
                                          two branches            lockup latch
================  ======================  ======================  ======================
func, FF          10.3 ps                 12.5 ps                 28.4 ps
func, SS          27.0 ps                 46.3 ps                 72.7 ps
shift, FF         10.3 ps                 12.5 ps                 28.4 ps
shift, SS         27.0 ps                 46.3 ps                 72.7 ps
================  ======================  ======================  ======================

The worst link lies inside one leaf (u_fft.u_butterfly.difference[17] to
difference[0]). The links out of the lockup latches are timed in shift only,
where they hold by more than 4.9 ns.

The findings are listed in the following table, each with what was done.

=====  ========  ========================================  ========================================  ============================
id     severity  failing case                              fix or reason for none                    covered by
=====  ========  ========================================  ========================================  ============================
G-1    medium    Section 12.4 checked its 10 ps rule on    Section 12.4 states that the rule bounds  sign-off of rtsa_top-1.4,
                 the ends of the arrival range only. Per   the range, not each register, and that    check-flat-timing (run r28)
                 register, 884 clk_core registers at SS    the top's ECO times the boundary against
                 and 702 at FF moved more than 10 ps from  the 1.4 views. The top's sign-off and
                 the released partition (17.9 ps earlier   flat timing in both modes at SS, TT and
                 to 15.1 ps later). Of the 103 registers   FF judge the boundary paths.
                 that launch to output ports, 39 launch
                 more than 10 ps earlier at SS (13.7 ps
                 at most), and the 86 capture registers
                 of input ports arrive up to 15.0 ps
                 earlier. The 314 clk_smp registers moved
                 5 to 14 ps earlier.

G-2    medium    A gate copy's branch is not balanced to   Not changed: the copy's registers lie     as G-1
                 its gate's. The rbpower copy's registers  inside the released range less 10 ps,
                 (rb_exponent[5:0], which feed             and their output paths are timed at the
                 rbp_exponent) arrive at 209.3 ps at SS,   top against the 1.4 views, as G-1.
                 5.7 ps before the earliest of the gate's
                 own registers and 14.8 ps before the
                 released 224.1 ps, and launch about 7.5
                 ps earlier at FF.

G-3    low       Section 12.4 said that both the rbpower   Section 12.4 says that the windows gate   specification 12.4
                 and the windows gate take a copy from     splits under either rule and that the
                 release 1.4. The windows gate's far       change adds only the rbpower copy.
                 group holds 16 registers, which the rule
                 of eight splits as well.

G-4    medium    The SRAM clock step-down is judged once,  Not changed in release 1.4: every SRAM    check-clock-tree-channel,
                 on placement estimates at the slow        clock pin lies within 10 ps of the        specification 14.3
                 corner, and moves a pin only later. In    released range at SS and FF, and the
                 the final, g_ring[2] is clocked at 160.5  slew is a tenth of its limit. Choosing
                 ps at SS, 6.7 ps ahead of its target and  net and cell together against extracted
                 10.0 ps ahead of the released range. The  arrivals is listed in section 14.3.
                 list goes on into RVT and LVT cells, and
                 the weaker cells raise the SRAM clock
                 slew at SS from about 25 to 33 ps.

G-5    low       The scan_en and test_mode nets are        Not changed: the sign-off command reads   sign-off electrical of
                 repaired once, on placement estimates     the slew of every pin, constant nets      rtsa_channel-1.4
                 after the tree. In the final, with the    included, and passes them. Listed in
                 router's wires and the case analysis      section 14.3.
                 lifted, the scan_en tree reaches 263 ps
                 at SS, under the 320 ps limit but over
                 the repair's aim of 224 ps.

G-6    medium    The settings cited a derivation of the    Section 13.3 derives the partition's      specification 13.3,
                 partition's margins that section 13.3     margins against the sign-off command's    check-flat-timing (run r28)
                 did not hold. A coverage of links says    wires, over every scan input and every
                 nothing of SRAM pins and boundary         pin that a hold buffer drives, and
                 inputs, and 5 ps answers neither reason   states that flat timing of the 1.4
                 for the 18 ps of release 1.0 (flat        layouts reads the partition's worst hold
                 timing 4 to 6 ps worse, shift port        as timing alone does, and that the
                 budgets).                                 sign-off command times shift at every
                                                           corner.

G-7    low       The first clk_core run of chain 0 ends    Section 11 states the link. The rule is   specification 11
                 at the east edge, so scan_lockup_1's      not changed, since the link is a
                 output runs 164.6 um through an inverter  half-cycle path in shift and costs two
                 pair to the first clk_smp flop at the     inverters.
                 west end. It holds by 5.2 ns in shift,
                 but neither section 11 nor the order
                 report shows it.

G-8    low       Figures disagreed between the settings,   Each figure is given from run r25 in all  specification 12.4, settings
                 the post-tree hook and section 12.4       three places, and the arrival table is
                 (SRAM pins 20 against 10 ps ahead,        of the final partition.
                 rbpower 30 against 34 ps late, scan_en
                 335 against 336 ps), and the 1.4 arrival
                 column of 12.4 was 0.3 to 0.7 ps off the
                 final.
=====  ========  ========================================  ========================================  ============================

--------------------------------------------
7 Review of the release 1.5 top change
--------------------------------------------

The change of release 1.5 (the top laid out again against the 1.4
partition, with wire estimates from the extraction rules in every stage, a
trunk without leaf buffers, twelve sink groups on a delay line balanced
after the tree, the scan enable and test mode nets repaired with the case
analysis lifted, and the repair margins derived again, specification
sections 11, 12.4 and 13.3) was reviewed with only the requirements, the
specification and the change to hand, on a trial build of the change. The
four chains of the top were traced from scan_in[19:16] to scan_out[19:16]
and every link was timed for hold, in functional mode at FF and SS and in
shift mode at FF. The chains hold 1,350, 1,350, 1,350 and 1,348 flops, chain
19 holds the only two lockup latches, and only those two links change
clock tree. The worst link holds by +12.4 ps at FF in both modes and +29.2
ps at SS, and the latch outputs by more than 4.8 ns in shift. No cell of the
final top drives nothing, the worst clock pin slew is 89.4 ps at SS, the
partition clock pins see 19.5 to 24.1 ps at SS, the scan_en and test_mode
trees reach 237.2 and 200.4 ps with the case analysis lifted, and the
clk_fab registers arrive at 365.7 to 373.4 ps. The delay line and the heads
draw 160 uW at TT with the default activity. Flat timing through the
partition, the sign-off command, TT and shift mode at SS were not run in
the review.

The findings are listed in the following table, each with what was done.

=====  ========  ========================================  ========================================  ============================
id     severity  failing case                              fix or reason for none                    covered by
=====  ========  ========================================  ========================================  ============================
H-1    high      The trunk's non-default rule of twice     The rule is taken out of the 1.5 tree,    specification 12.4 and 13.3,
                 the width and spacing is not in the       and sections 12.4 and 13.3 no longer      run r30
                 layout. The router writes all 67 M6 and   name it. The router has written the
                 M7 segments of the trunk at the least     trunk at the least width in every
                 width without the rule's spacing, with a  release (the same warning in the 1.2
                 warning, but 12.4 and 13.3 relied on      top's log). The gap between the two
                 wide wires for the trunk's delay and the  extractions at the partition inputs is
                 gap between the two extractions.          measured again on the layout as routed.

H-2    medium    GROUP_AIM (440 ps) is a fixed number      Not changed. The estimate of the tree's   check-clock-tree,
                 and ignores the trunk arrival that the    stage misreads the trunk by 20 to 30 ps,  specification 12.4
                 balance step prints. The partition pins   so the step cannot set its aim from it.
                 read 215.4 to 222.0 ps at SS between      Section 12.4 gives the aim as a number
                 runs, and in the trial the top's latest   and the trunk's spread between runs; the
                 register came 4.0 ps after the            flat clock tree check judges skew and
                 partitions' latest, where 12.4 said 3 to  insertion on the final layouts.
                 5 ps before.

H-3    medium    The balance stops after three passes      Section 12.4 gives the groups as the      check-clock-tree,
                 without a test, and the SRAM clock        final layout has them, and states that    specification 12.4
                 buffers, hung after it on the gate        the SRAM clock buffers move the gate
                 groups' trees, move grid1_gates from      groups after the balance. Not changed in
                 440.2 to 446.2 ps. A second run of the    the flow: the flat check bounds the
                 step changes 8 of 12 heads and leaves     result, and a balance after the SRAM
                 one group 4.4 ps off.                     clocks would have to move the repairs.

H-4    medium    The 27 ps aim at the partition inputs     Section 13.3 names 12.4 ps as the         sign-off slack,
                 rests on a 12.4 ps that 13.3 does not     release's aim for hold into the           specification 13.3
                 derive, and is not met on the router's    partitions (release 1.1's figure) and
                 final wires (22.6 ps at                   states that the stage judges a new
                 u_chan0/scan_in[2]); the stage judges a   buffer before it is routed and reads the
                 new buffer before routing it. The ECO     constraints before the wires. The
                 reads the constraints before the wires,   sign-off command's figure is given. A
                 so its port budgets are set without       repair that times the inputs again after
                 wires.                                    each routing round is listed as open.

H-5    medium    The repair on the global routes added     Section 13.3 gives the stage counts as    check-hold-buffers-top,
                 283 of the 377 hold buffers for 3 ends,   the final databases hold them and names   specification 13.3
                 and 13.3's "298 against 285" did not      the runs that the 298 and 285 come
                 match its own table.                      from. The padding stays listed as open.

H-6    low       The margin table's "extracted routes"     Section 13.3 gives that row for links     specification 13.3
                 row holds a port-fed end at -31.1 ps      between registers, and port-fed ends
                 that other sessions read at +35.1 ps.     apart.

H-7    low       The chains were ordered on the M5 clock   scan_order.tcl leaves the clock wire      specification 11, run r30
                 wire estimate, not on the rules, which    values alone where the rules are read,
                 read the top's registers up to 53 ps      so the 1.5 chains are ordered on the
                 later.                                    rules' estimate.

H-8    low       The west group is found by place, so the  Section 12.4 says that the groups are     specification 12.4
                 sample reset synchronizer of channel 0,   found by place and by unit, that channel
                 which stands east of the partitions,      0's synchronizer stands east of the
                 hangs on the north group, and the gate    partitions and hangs on the north group,
                 groups take every clock gate of a grid    and that a grid bank's gate group holds
                 bank.                                     all its clock gates.

H-9    low       The sink tables used the partition        The tables use the window behind the      make clock-sinks-top-1.5
                 window behind a leaf buffer, 3.4 ps       1.5 trunk (205.4 to 224.9 ps at SS).
                 earlier than behind the 1.5 trunk.

H-10   low       Grid bank 4's clock pin came 15 ps ahead  Section 12.4 states that the step-down    specification 12.4
                 of its target; the step-down rule of      is the partition's, and the top keeps
                 12.4 is the partition's only.             the 15 ps window.

H-11   low       The groups are balanced at SS only. At    Section 13.3 states the FF offset. The    check-clock-tree (FF),
                 FF the partitions' registers come 18 to   flat skew at FF is within the limit and   sign-off slack
                 49 ps after the top's, which the          the sign-off command times the boundary
                 boundary repair pays for.                 at every corner.
=====  ========  ========================================  ========================================  ============================

--------------------------------------------
8 Review of the release 1.6 change
--------------------------------------------

The change of release 1.6 (the partition's start count kept through the end
of a sample path reset, a ghost window's slot freed at a re-placement, a
placement's N and T taken when its start count is seen, the register port's
words without reset, the chain ends retimed by a latch at the top with
their shift hold of 500 ps after the edge, and the partition's chain-end
port buffers beside their pins, specification sections 3.3, 3.8 and 11,
interface sections 6, 12.5 and 13) was reviewed with only the requirements,
the documents and the change to hand, on the trial build of run r32. The
RTL cases were worked by hand against the code: start counts around each
reset with one cycle of uncertainty at each synchronizer, start counts in
consecutive cycles and with a rise of CTRL.run, a ghost that starts or ends
in the placement's own cycle, and the register handshake at the 60 ns
minimum of either reset. The chain ends were timed in functional mode at
SS, where the worst scan_out holds +49.7 ps of setup slack and the latches'
D pins +69.5 ps of setup and +68.3 ps of hold, and read from the project's
shift reports. No simulation was run in the review, and functional timing
was read at SS only.

The findings are listed in the following table, each with what was done.

=====  ========  ========================================  ========================================  ============================
id     severity  failing case                              fix or reason for none                    covered by
=====  ========  ========================================  ========================================  ============================
R-1    minor     The chain-end port buffers are moved      The buffers stay within 15 um of their    specification 11, run r32
                 before the tree, and the chains are       pins, against 131 um before, and the top
                 ordered again after it, so every chain    reads 17 to 43 ps of slew on the pins.
                 ends on another flop in the final         Section 11 now says that the order and
                 partition and the later repairs move      the later repairs move them.
                 the buffers, one to 15 um from its pin
                 in x, while section 11 said each stood
                 beside its pin.
R-2    minor     The integration notes gave the register   The notes give about 340 ps at SS, the    integration notes 9,
                 port's outputs in shift as changing       worst corner.                             make shift-outputs-top-1.6
                 from about 240 ps before the edge at FF;
                 the report reads up to 338 ps at SS.
R-3    minor     The 16 end latches of the partition       The hand-off adds                         integration notes 9, README
                 chains stand in no chain file of the      rtsa_top.scan_ends.txt, with every
                 hand-off.                                 chain's end latch, its feeding element
                                                           and its clock net.
R-4    minor     The two copies of rst_smpN_n sample the   The capture logic sees the start pulse    interface 6
                 pin at points up to 1 ns apart, so they   three cycles after the top takes the
                 can release two cycles apart, not one as  message, so two cycles still place every
                 interface 6 said.                         accepted message. Interface 6 and the
                                                           RTL comment now say so.
=====  ========  ========================================  ========================================  ============================
