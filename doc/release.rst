.. ============================================================================
.. release.rst : Crosswind-RTSA releases 1.7 to 1.0
.. ============================================================================

================================
Crosswind-RTSA releases
================================

-----------------
1 Release 1.7
-----------------

1.1 Contents
~~~~~~~~~~~~

Release 1.7 mends the register port at rst_cfg_n. A request whose cfg_ack
has risen is no longer taken again when either reset ends while the host
still holds cfg_req, so each cfg_ack answers the request that is up, once
(interface section 13). Before, after rst_cfg_n such a request was taken
again, and its second cfg_ack, with the earlier access's data, answered the
host's next request, whose own access was never made. The clk_cfg side's
record of an answered request now has no reset and clears on a clk_cfg edge
with cfg_req low, so the host must hold cfg_req low on one clk_cfg edge
after power-up before its first request (interface section 3.1).

The repair stands in eco/1.7/top.patch, applied after the patches of eco/
and eco/1.6, and its check in eco/1.7/testbench.patch, inside the resets
run. The check fails on the release 1.6 RTL (make check-repairs-1.7-bad)
and passes on the 1.7 RTL. Only the top's RTL changes, so the partition is
that of release 1.6, and the top is laid out again from its floorplan on
with the 1.6 settings. Its outline, ports, pin shapes and pin order are
those of the routed 1.2 top, which the frozen check confirms. No chain of
the top now ends on one of the register port's registers without a reset,
since scan_out shows the chain's last register in functional mode and must
be known after reset (run r34). The chain order is new.

make and make signoff build release 1.7. The 1.6 top, which release 1.7
does not need, is not built by make signoff or CI. make signoff-1.6 builds
and signs off release 1.6, as at commit b38c6bd, where it was last run
(run r33), and make handoff-1.6 gathers it in build/handoff-1.6.

1.2 Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the figures of release 1.6 (run r33) and release 1.7 (run
r35, the clean make signoff of commit 48404f2). The partition's figures are
unchanged.

==================================  ==================  ==================
figure                              release 1.6         release 1.7
==================================  ==================  ==================
cells after synthesis, top          23,949              23,680
setup, SS, top                      +28.6 ps            +39.9 ps
hold, FF, top                       +9.5 ps             +10.3 ps
hold at FF into the partitions      +34.0 ps            +17.1 ps
flat clk_core skew / insertion, SS  38.0 / 450.5 ps     38.7 / 449.5 ps
clk_fab insertion, SS               368.1 ps            380.7 ps
hold buffers, top                   219 (0.45%)         231 (0.46%)
power, top                          218.35 mW           218.37 mW
SLVT share, top                     8.50%               8.42%
static IR drop, top                 1.03%               1.03%
chain-end hold after the edge, FF   5,004 ps            4,941 ps
sign-off                            SIGNOFF PASS        SIGNOFF PASS
==================================  ==================  ==================

1.3 Open items
~~~~~~~~~~~~~~

The open items of release 1.6 stay open: the top's power against release
1.4's 217.11 mW, the functional outputs in shift, which can change from 304
ps before the scan_clk edge at SS, the flat clk_smp skew of 6.8 ps against
release 1.3's 4.9 ps, and the bench's time, 64 s at the partition and 60 s
at the top (signoff/pending). Hold at FF into the partitions falls from
+34.0 to +17.1 ps and the clk_fab insertion rises from 368.1 to 380.7 ps,
both within their limits, with no attempt made (run r35). Specification
14.3 lists the weaknesses of the new check.

-----------------
2 Release 1.6
-----------------

2.1 Contents
~~~~~~~~~~~~

Release 1.6 mends four functional faults that a simulation of the released
function found at the ports, and restores the shift-mode hold of the chain
ends that the integration notes promise. The repairs change the RTL of both
levels, so both are laid out again, from their floorplans on, from the 1.6
netlists, with the settings of the 1.4 partition and of the 1.5 top. The
outlines, ports, pin shapes and pin order of both levels are those of the
released layouts, which the sign-off command's frozen check confirms against
the routed 1.1 partition and the routed 1.2 top.

The RTL repairs stand in eco/1.6, applied after the patches of release 1.1,
and the testbench's new checks in eco/1.6/testbench.patch. The frozen RTL
and testbench stay as they are.

- A start count that reaches a partition while its sample path is still
  leaving a sample or core reset is kept and placed when the path has left
  reset (interface section 6). Before, the windows of an SSB message taken
  within about 35 ns after a sample reset ended, or 40 ns after a core
  reset, were never placed.
- The register port's access and reply words have no reset and change only as
  their request or acknowledge rises, so cfg_ack never carries data that a
  reset cleared (interface section 13). Before, a read cut by either reset
  could be acknowledged with 0000_0000, and a request held through a core
  reset was then never served.
- A window that is not opened gives up its capture slot as soon as a new
  placement withdraws its successor (specification section 3.8). Before, it
  kept the slot until it would have closed, and the next window of the new
  placement could find no slot and coast.
- A placement takes N and T in the cycle in which the start count, or the rise
  of CTRL.run, is seen, and a new start count restarts the placer (interface
  section 12.5). Before, a start count that arrived while the placer was
  busy waited up to about 62 cycles and was placed with the N and T of that
  later cycle.

Each repair has a check in the testbench's resets, sample_reset, ssb_start
and races runs, which fails on the release 1.5 RTL (make
check-repairs-1.6-bad) and passes on the 1.6 RTL, within the twelve runs.
The partition gains 40 flops, which hold a placement's operands, so its
chains are 10 flops longer.

In shift every chain end now passes a latch that opens half a scan_clk
period after the edge, ahead of its port buffer, and the shift constraints
hold the chain ends for 500 ps after the edge (specification section 11,
integration notes section 9). The functional outputs carry no test data in
shift and keep their budget, which lets them change from 500 ps before the
edge. Inside the partition each chain end's port buffer now stands beside
its pin, so that the top's ECO stage no longer buffers after a slow
partition pin (run r32). The top's clk_core groups aim at 441 ps, the 1.6
partition's latest register less 3 ps.

Releases 1.0 and 1.1 and the 1.2 top are built on the way to every later
release, since the frozen checks and the top's pins read their routed
layouts. The 1.4 top's ECO and the 1.5 top, which release 1.6
does not need, are not run by make signoff or CI. make signoff-1.5 and make
signoff-1.4 build and sign them off, as at commit f22bf29, where they were
last run (run r31). make handoff-1.5 gathers release 1.5 in
build/handoff-1.5.

2.2 Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the figures of release 1.5 (run r31) and release 1.6 (run
r33, the clean make signoff of commit b38c6bd). Run r32 gives the trials on
the way.

==================================  ==================  ==================
figure                              release 1.5         release 1.6
==================================  ==================  ==================
cells after synthesis, partition    25,481              25,617
cells after synthesis, top          23,654              23,949
chain-end hold after the edge, FF   52.2 ps             5,004 ps
setup, SS, partition / top          +48.0 / +50.9 ps    +40.6 / +28.6 ps
hold, FF, partition / top           +9.8 / +12.5 ps     +5.5 / +9.5 ps
hold at FF into the partitions      +26.4 ps            +34.0 ps
flat clk_core skew / insertion, SS  27.7 / 445.0 ps     38.0 / 450.5 ps
flat clk_smp skew, SS               9.1 ps              6.8 ps
hold buffers, partition / top       236 / 203           143 / 219
power, partition / top              35.63 / 217.97 mW   35.75 / 218.35 mW
SLVT share, partition / top         4.72% / 10.52%      4.49% / 8.50%
static IR drop, partition / top     0.63% / 1.02%       0.58% / 1.03%
sign-off                            SIGNOFF PASS        SIGNOFF PASS
==================================  ==================  ==================


2.3 Open items
~~~~~~~~~~~~~~

The top's power at the workload, 218.35 mW, stays over release 1.4's 217.11
mW, since each of the twelve sink groups has its own buffered route from the
root, and the partitions' 40 new flops add 0.47 mW (signoff/pending). The
top's functional outputs are not held in shift: they can change from 338 ps
before the scan_clk edge at SS, and the integration notes now tell the
tester not to take them (signoff/pending). The flat clk_core skew at SS
rises to 38.0 ps with the new partition's tree, under release 1.1's 48.5 ps,
and the flat clk_smp skew of 6.8 ps stays over release 1.3's 4.9 ps. The
bench's runs took 66 s at the partition and 58 s at the top against 40 s.
The design review of the change is design review section 8, and
specification 14.3 lists the weaknesses of the new checks.

-----------------
3 Release 1.5
-----------------

3.1 Contents
~~~~~~~~~~~~

Release 1.5 lays the top out again, from its floorplan on, against the
released 1.4 partition, whose views it reads as they are (final DEF
db9df054...). The top's function, constraints, outline, ports, pin shapes,
pin order, partition and SRAM places and power grid are those of release
1.4, which the sign-off command's frozen check confirms against the routed
1.2 top. Only its placement, clock tree, chains, repairs and routes are
new. No RTL, testbench or constraint file changes.

The top's clk_core tree is designed at the two causes that run r17 found.
Every stage of the top's flow estimates wires from the extraction rules, so
the tree builder no longer prices the long clock wire to the west-edge
synchronizers at four times its extracted delay. The top's sinks hang on
twelve groups (the west-strip synchronizers, each grid bank's clock gates
and its other registers, the readout's row gates and its other registers,
and the north band's control units), each below a head buffer on a delay
line beside the root, and each group is moved along the line after the
tree until its latest register meets the partitions' (specification 12.4).
The trunk's branches drive the partition clock pins without the leaf
buffers of earlier releases, which brings the pins 13 ps earlier, and the
trunk no longer names a wide rule that the router never routed. The flat
clk_core skew at SS falls from 78.3 to 27.7 ps and the insertion from
474.0 to 445.0 ps, which closes the two rows held since release 1.2.

The chains are ordered along the built tree by the rule of section 11, on
the rules' estimate. The scan enable and test mode nets are repaired after
the tree with their wires estimated, as in the 1.4 partition. The repair
margins were derived again (section 13.3): the estimates now lie within 5
ps of the sign-off command's wires for 99.6% of the pins or more, and the
top keeps 10, 10 and 5 ps. The router's extraction still reads the
partition inputs up to 14.5 ps better than the sign-off command's, so a
scripted ECO stage on the routed top repairs them to 27 ps at FF and
removes any cell left without loads. No cell of the final top drives
nothing (two in release 1.4). The top's hold buffers fall from 513 (1.02%
of its cell area) to 203 (0.40%), those on partition inputs from 351 to
34, and hold at FF into the partitions rises from +13.1 to +26.4 ps on the
sign-off command's wires (run r31).

The shift-mode hold exceptions inside one clock (the partition's sample
FIFO, the top's cfg_if and readout groups) are proved on the final
netlists of both levels, with failing cases (specification 13.4, run r29).

The hand-off folder holds the 1.4 partition and the 1.5 top, with both
levels' chain order. ``make handoff-1.4`` and ``make signoff-1.4`` build
and sign off release 1.4 in build/handoff-1.4.

3.2 Open items
~~~~~~~~~~~~~~

The top's power at the workload is 217.97 mW against release 1.4's
217.11 mW. The 0.86 mW is the clock tree's: each of the twelve sink groups
has its own buffered route from the root. Of three attempts in run r30,
one group below one head gave the power back but a flat skew of 44.9 ps
and was not signed off (signoff/pending).

The flat clk_smp skew stays at 9.1 ps against release 1.3's 4.9 ps, set by
the 1.4 partition, and the bench's runs took 48 s at the partition and 44 s
at the top against 40 s (signoff/pending). The top's group aim is a fixed
number, the ECO stage judges a buffer before routing it, and the hold
repair on the global routes pads ends that meet its margin (specification
14.3, design review section 7).

-----------------
4 Release 1.4
-----------------

4.1 Contents
~~~~~~~~~~~~

Release 1.4 lays the channel partition out again, from its floorplan on,
from the netlist that releases 1.1 to 1.3 ship (the patched RTL synthesized
with H = 4), and keeps the routed top of release 1.2, changed by ECO for
the new partition. The function is that of release 1.1, and no RTL or
testbench file changes. The partition's outline, ports, pin shapes and pin
order are those of the routed 1.1 partition, which the sign-off command's
frozen check confirms, and the top's ports, pins, outline and clock tree
are those of the routed 1.2 top.

The partition's chains are ordered along its built clock tree by the rule
that the top has followed since release 1.2 (specification section 11),
and its lockup latches are joined to the supplies when the chains are
stitched. Its hold repair keeps 5 ps in hand at every stage, which section
13.3 derives from the partition's own estimates against the sign-off
command's wires, where release 1.1 kept 18 ps. Its hold buffers fall from
1,047 (1.94% of its cell area, 795 on scan links) to 236 (0.50%, 7 on scan
links). A clock gate now gets a copy for a far group of four registers
(eight before), SRAM clock buffers step to weaker cells to reach their
target, and the scan enable tree is repaired with its wires estimated,
since the layout tools leave constant nets out of their wire estimates
(run r25). The registers and SRAM clock pins stay within 10 ps of the
released partition's arrival range at SS and FF, so the top's tree, which
is balanced to that range, is kept. The equivalence checker proves the
final netlist against the patched RTL with every tick compared, the first
after power-up included (run r26).

The top's functional constraints gain a file of their own,
rtsa_top.func_1_4.sdc, which only the 1.4 flow and sign-off read. It
bounds the path from clk_cfg to clk_fab to 1,000 ps and drops its hold
check, as the constraints do for clk_cfg and clk_core. The one path is the
chain 19 link from the clk_cfg lockup latch, which carries data only in
shift, where its hold check stays. The top's ECO takes the link's 14 hold
buffers off, buffers four partition inputs that the new views leave short,
and repairs the rest to 5 ps (run r27).

The hand-off folder holds both 1.4 levels, with the partition's chain order
(rtsa_channel.scan_chains.txt) beside the top's. ``make handoff-1.3`` and
``make signoff-1.3`` are the targets that build and sign off release 1.3.

4.2 Open items
~~~~~~~~~~~~~~

The flat clk_smp skew of release 1.3 (4.9 ps) is not held: the 1.4
partition's clk_smp tree gives 9.1 ps at SS, and three attempts in run r25
did not bring it back without moving the clk_core arrivals out of the
released range (signoff/pending). The flat clk_core skew and insertion of
release 1.2 stay listed, since the top is not laid out again. Flat hold at
SS and TT is 7.2 and 6.4 ps lower than in release 1.3, because the
partition's margin falls from 18 to 5 ps as section 13.3 derives. The bench
time is listed with the figure of this release's clean run.

-----------------
5 Release 1.3
-----------------

5.1 Contents
~~~~~~~~~~~~

Release 1.3 closes the verification of the released function and restores
the landing checks of the layout. It keeps the layouts of release 1.2
exactly: ``make signoff`` builds them with the final DEFs of run r18, and no
RTL, constraint or layout script changes.

The testbench gains the run drift_loss, which drives a loss of lock after
the tracked timing has drifted more than 328 samples later than the nominal
grid and checks that window k+2 alone is dropped and that the windows after
it lie on the grid and carry RB powers (design review E-1, run r20). It is
too long for the bench's 40 s, so make runs it from the same testbench, in
``make signoff`` and in CI, and it fails on the RTL without the tracker
patch of release 1.1. The gate's reply cycles, 4 cycles after sym_valid
without timing valid and 29 with it, are proved on the gate unit (E-4),
and a gate one cycle late or early fails the proof. The resets run gains a
twiddle access at a transform start and a window not opened after a
corrected one, which catch two partition survivors of release 1.1's
mutant draw. The third is shown unreachable (specification 14.4).

CI again places the partition, on the patched RTL from which the next
partition layout starts, and holds the placed design to the placed-design
rules (no unconstrained endpoint, no constraint that matches nothing, legal
macros, every supply pin connected), to the floorplan and scan rules, and
to the equivalence checker's proof against the patched RTL. It runs the
early sign-off of both levels, the drift run and the gate proof. The
placed-design check found that the scan stitch left its two lockup latches
off the supplies until the stage after the clock tree (run r22). The
released layouts are connected, and CI's placement joins them at the
stitch.

5.2 Open items
~~~~~~~~~~~~~~

The three figures of release 1.2 in signoff/pending (clk_core skew and
insertion of the rebuilt tree, hold at the partitions' inputs at FF), the
partition's 795 scan hold buffers, and the clk_cfg to clk_fab lockup link
of chain 19 wait for a later layout release. The bench's twelve runs took
53 and 55 s by the sign-off command on a quiet machine, against the bench's
40 s, where the release 1.2 testbench took 49 and 51 s in the same hour
(run r24, signoff/pending). The equivalence checker proves the ECO'd
partition only with the first tick of each clock left uncompared (run r23,
tools/README.rst), and the weaknesses of the testbench are listed in
specification 14.3.

-----------------
6 Release 1.2
-----------------

6.1 Contents
~~~~~~~~~~~~

Release 1.2 lays the top level out again, from its floorplan on, from the
netlist of release 1.1 and against the partition of release 1.1, which is
not changed. The function is that of release 1.1. The top's ports, pin
shapes, pin order and outline are those of the released 1.1 top, which the
sign-off command's frozen check confirms.

The layout differs in one rule. Once the clock tree is built, and before
any hold repair, the top's four scan chains are ordered along it: branch by
branch, leaf by leaf and by nearest neighbour, each run of one functional
clock keeping its chain positions and lockup latches (specification
section 11). The stitch of earlier releases ran before the tree existed,
and 96% of the hold buffers on its chains sat on links between two
branches of the tree (run r16). Specification sections 12.4 and 13.3
derive the demand again, and the design review's section 5 lists the
review of the change. The hand-off gains rtsa_top.scan_chains.txt, the
order of the top's chains with each element's polarity.

6.2 Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the top's figures of release 1.1 (run r15) and release 1.2
(run r18, the clean make signoff of commit 0ecbe1f, whose top equals that
of run r17). Run r17 gives every figure by corner and mode.

==================================  ==================  ==================
figure                              release 1.1         release 1.2
==================================  ==================  ==================
hold buffers, all                   3,155, 5.84%        522, 1.05%
hold buffers on scan links          2,160, 3.98%        54, 0.11%
standard-cell area                  4,475.9 um2         4,269.6 um2
power, workload                     217.91 mW           217.89 mW
clock tree, share of own power      47.8%               47.8%
hold buffers, share of own power    0.13%               0.01%
setup, SS                           +24.1 ps            +50.6 ps
hold, FF (top alone / flat)         +12.4 / +13.3 ps    +5.7 / +12.6 ps
clk_core skew / insertion, SS       48.5 / 460.8 ps     78.3 / 474.0 ps
clk_fab insertion, SS               369.2 ps            360.0 ps
SLVT share                          9.84%               7.82%
IR drop                             1.03%               1.03%
sign-off                            SIGNOFF PASS        SIGNOFF PASS
==================================  ==================  ==================

6.3 Open items
~~~~~~~~~~~~~~

The skew and insertion of the rebuilt tree and the hold at the partitions'
inputs at FF are worse than in release 1.1, within the specification's
limits, and stand in signoff/pending with the attempts of run r17. The
partition keeps its stitch order and its 795 scan hold buffers for a later
layout. Three items of release 1.1 stay open: no run covers a drop after a
loss of lock that follows a long drift (design review E-1), no run checks
the gate's 4-cycle reply without timing valid (E-4), and the equivalence
checker ends INCONCLUSIVE on the ECO'd partition's final netlist.

-----------------
7 Release 1.1
-----------------

7.1 Contents
~~~~~~~~~~~~

Release 1.1 closes two functional faults of release 1.0 that its own
testbench found (design review P-6 and P-7), as an ECO on the routed 1.0
databases of both levels. The RTL change is three patches in eco/: the
window spacing rule of the partition's capture (specification 3.8), the
fixed-length gate decision of the top (interface 12.3), and the tracker's
loss-of-lock move, which the review of the change asked for (design review
E-1). make applies them to a copy of the frozen RTL and testbench, which
stay as they are, and still rebuilds the 1.0 databases exactly: the 1.0
final DEFs built on the way have the SHA-256 sums of run r11.

The ECO is a scripted stage on each level's routed 1.0 database
(flow/scripts/eco.tcl). scripts/eco_patch.py compares the routed netlist
with the netlist synthesized from the patched RTL, finds the nets whose new
function repairs every changed register, builds that logic from new cells
and proves the patch on every endpoint that it reaches. The stage applies
the edits, removes the gates left without loads, places the new cells
legally beside their logic with every other cell held, repairs setup and
hold, routes only the changed nets, extracts, repairs once more where the
extracted wires need it, and writes the database, DEF, netlist, SPEF and
GDS. The top's ECO times against the ECO'd partition's views.

7.2 Ports and registers
~~~~~~~~~~~~~~~~~~~~~~~

No port, pin, pin shape or outline changes at either level, which the
sign-off command's frozen check confirms against the 1.0 layouts. The
changes seen at the ports and registers are listed below.

======================  =======================================================
item                    change in release 1.1
======================  =======================================================
gate_valid              29 cycles after sym_valid (4 without timing valid),
                        whatever SSB messages arrive (interface 7, 12.3)
PERIOD[c]               a message taken after the decision has read PERIOD is
                        kept, unstepped, for the next window
STATUS.overrun          also set for a window that starts less than 768
                        samples after an open one (specification 3.8)
STATUS[15:8]            0 after a window that was not opened (interface 11)
CYCLES                  5,623, or 5,624 after a twiddle access; no transform
                        waits (specification 13.6)
top registers           four new flops, u_gate.g_channel[c].period_kept, each
                        a scan flop in the top's chain 18 or 19
======================  =======================================================

7.3 Items of release 1.0 that it closes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Repeated SSB messages for one channel no longer delay the gate's reply
  past its 64-cycle bound (P-6, checked by the run races).
- No transform exceeds 7,000 cycles, whatever the start count (P-7, checked
  by the run ssb_start).

Release 1.1 is signed off: run r15 gave SIGNOFF PASS at both levels at
commit b80582c, on layouts whose DEFs equal those of commit ae57300, and
every project check passed on those layouts. The README lists what stays
open.

-----------------
8 Release 1.0
-----------------

8.1 Contents
~~~~~~~~~~~~

Release 1.0 is Crosswind-RTSA at full size in ASAP7 at 1.0 GHz: rtsa_top with
four copies of the hardened partition rtsa_channel, 125,252 synthesized cells
and 28 SRAMs. Its build inputs are those of commit dceb363. The commits after
it change only documents and run records, never a file that the build reads.
One ``make signoff`` from a clean checkout of that commit (run r13) gave
SIGNOFF PASS at both levels, passed every project check, and matched the
recorded figures of runs/signoff.csv.

The release holds the following items.

=======================  ===================================================
item                     where
=======================  ===================================================
RTL and testbench        rtl/, tb/, model/, tests/cases/
constraints, both modes  constraints/
flow scripts             flow/, scripts/, tools/, Makefile, mk/
sign-off configuration   signoff/
specification            doc/plan.rst, doc/interface.rst
design review            doc/design_review.rst
integration notes        doc/integration.rst
run records              runs/ (r13 is the release run)
hand-off views           build/handoff, made by ``make`` at dceb363 (not committed)
=======================  ===================================================

The hand-off folder holds, for each level, the GDS, the LEF, Liberty and SPEF
at SS, TT and FF, the final netlist, an SDC of each mode and corner that
reads without the sign-off command's helper, and the hold-buffer report.

8.2 How to rebuild
~~~~~~~~~~~~~~~~~~

Each command below runs from a clean checkout of commit dceb363 with build/
empty. The flow pins its thread count (THREADS, default 8), and a rebuild
gives the same DEF at every stage. From release 1.1 on, ``make handoff-1.0``
and ``make signoff-1.0`` give the same results from the current checkout.

=====================  ============================================================  ===========
command                result                                                        time (r13)
=====================  ============================================================  ===========
``make``               both levels to GDS and the hand-off folder                    7 min
``make signoff``       the same, the sign-off command on each level and the          44 min
                       project's checks
``make ci``            the landing checks (bench, coverage, mutants, placement,      19 min
                       equivalence, early sign-off, failing cases)
=====================  ============================================================  ===========

8.3 Open items
~~~~~~~~~~~~~~

signoff/pending has no row. The items below stay open in this release.

- Repeated SSB messages for one channel can delay the gate's reply past its
  64-cycle bound (design review P-6).
- A transform that waits for the other half's can exceed 7,000 cycles when a
  start count places a window within about 520 samples of an open one
  (design review P-7).
- The top's hold buffers rose from 3.66% to 5.81% of its cell area with the
  partition's new views, for a cause not yet found (run r10).
- The surviving mutants that no input reaches, and the two partition
  survivors left open, are listed in section 14 of the specification.
- The testbench checks only that scan_out is known. The chains are shifted by
  the project's scan check on the final netlists.
