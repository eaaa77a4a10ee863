.. ============================================================================
.. r16_hold_diagnosis.rst : cause of the top's hold buffers
.. ============================================================================

===============================
Run r16: hold buffer diagnosis
===============================

The release 1.1 top carries 3,155 hold buffers (5.84% of its standard-cell
area), 2,160 of them on scan links (3.98%). Run r10 recorded a rise from
1,925 to 3,135 between runs r07 and r10 whose cause was not found. This run
traces both on the routed top of release 1.1 (run r15, DEF eb66fe2d...), on
the r07 top rebuilt at commit 4f68cb7 (the build of run r10) and on the
release 1.0 top (run r11).

The sign-off command's timing is the judge of every slack below. The
project's diagnosis only explains it: flow/scripts/hold_diagnosis.tcl times
every scan input and every pin that a hold buffer drives, one layout session
for each mode and corner, as built with extracted wires and again with the
hold buffers taken out and the wires estimated from placement.
scripts/hold_diagnosis.py makes the tables (make hold-diagnosis-1.1,
hold-diagnosis-channel, hold-diagnosis-1.2; runs/hold_links_*.txt). On the
as-built top its worst hold slack in shift mode at FF, 12.4 ps, is the sign-off
command's figure of run r15.

Where the buffers sit
~~~~~~~~~~~~~~~~~~~~~

Each scan link was classed by where the clock paths of its two flops part:
inside one leaf (one buffer drives both clock pins), between two leaves of
one branch, or between two branches (two clock gates, or a gate and the
ungated tree). The skew between the two pins is near zero on the median in
every class. What differs is the clock path that the two do not share, on
which the check takes the launch 5% early and the capture 5% late.

==============================  =======  ========  =======  ==============  ===========
link (release 1.1 top)          links    buffered  buffers  slack, bare FF  under 10 ps
==============================  =======  ========  =======  ==============  ===========
inside one leaf                 2,747    2         3        26.1 ps         0
between leaves of one branch    727      33        65       26.3 ps         15
between two branches            1,918    1,291     2,149    12.8 ps         728
==============================  =======  ========  =======  ==============  ===========

The links counted are those from flop to flop (5,392). The four chain
starts and the two lockup latch links carry 19 more buffers.

The slack is the median in shift mode at FF with the buffers out. The hold
time, uncertainty and derates that a link pays come to 12.8 ps inside a leaf
and 28.0 ps between two branches, for 35 to 45 ps of clock-to-QN and wire.
A typical link between the readout's row gates, from the sample in
runs/hold_links_rtsa_top_1_1.txt, is shown below.

::

   u_readout.g_buffer\[2\].stored\[74\]$_DFF_P_/SI
     from u_readout.g_buffer[1].stored[57]$_DFF_P_/QN
     launch branch u_readout.g_buffer\[1\].u_gate_row.u_icg, leaf clkbuf_leaf_9__07881_
     capture branch u_readout.g_buffer\[2\].u_gate_row.u_icg, leaf clkbuf_leaf_6__07882_
     1 hold buffers, 23.1 ps through them at FF
     mode   corner   launch  capture   delay   slack    bare
     func   FF        303.0    301.7    36.2    31.8     3.0
     shift  FF        425.6    424.2    36.2    31.8     3.0

Its capture is 1.3 ps earlier than its launch, and still it has only 3 ps
without a buffer. For each link of the sample the check that asked for the
buffers is the flow's hold repair in functional mode at the fast corner,
with 10 ps in hand. The slow corner leaves about 35 ps or more, and shift
mode gives the same slack as functional mode. Where the bare slack is over the
margin, as for the lane registers below, the buffers are the repair's
padding.

What makes the demand
~~~~~~~~~~~~~~~~~~~~~

- Chain order against the tree: yes. The stitch runs after global placement,
  before the tree exists, and 1,918 of the 5,392 links from flop to flop
  join two branches. They carry 96% of the hold buffers on the chains.
- Shift-mode clocking: no. scan_clk enters each tree at its root mux, and
  both ends of a link inside one clock then see the same tree. The launch
  and capture arrivals are about 122 ps later in shift at FF than in
  functional mode, at both ends alike, and the links keep their slack (743
  links under the margin at FF in either mode). The flow repairs in functional mode only, and there the SI
  pins keep a hold check that no condition disables, so the links are
  repaired with shift's own clock arrivals.
- Lockup latch rule: no. The two latches sit where chain 19 changes clock.
  One link (scan_lockup_2 to u_readout.axis_tdata[56]) took 12 buffers,
  because functional mode times it for hold between clk_cfg and clk_fab,
  two unrelated clocks. In shift the latch gives it half a period.
- Repair margin: not the cause. 10 ps of margin on top of the 8 ps
  uncertainty covers the estimate-to-extraction difference of 91% of the
  links (specification section 13.3). Without the margin the same 1,918
  links would still be the ones that need buffers.
- The tree itself: only through the derates of the unshared path, which
  grow with the depth at which two branches part.

The rise between r07 and r10
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's hold repair runs three times (tools/logs/hold_repair_stages.txt).
The table counts the buffers that each stage added.

===========================  ====================  ====================  ============
stage                        r07                   r11 (1.0, kept 1.1)   release 1.2
===========================  ====================  ====================  ============
after the tree               836                   918                   93
after global routing         1,089                 2,052                 429
of which after every end     none                  835                   384
met the 10 ps margin
on extracted routes          75, round undone      165, round kept       9, round undone
total                        1,925                 3,135                 522
===========================  ====================  ====================  ============

The rise is in the repair after global routing. In r11 it met the margin at
every end after 1,217 buffers and then added 835 more to ends that met it
narrowly: the router pads such ends for coupling and variation (its message
is quoted in tools/logs/hold_repair_stages.txt). In r07 the same repair met
the margin only at its last row, and added none after it. The link classes
did not change between the two: both have 1,918 links between branches,
and with the buffers out 701 (r07) and 728 (r11) of them are under the
margin at FF. The lane registers of run r10 are such padded ends, as below:
their bare slack at FF is 19.8 ps, over the margin, and they carry two
buffers each.

::

   u_grid0.g_lane\[4\].lane0\[0\]$_DFF_P_/D
     from u_grid0.g_lane[4].lane1[0]$_DFF_P_/QN
     launch branch u_grid0.g_lane\[4\].u_gate_lane1.u_icg, leaf clkbuf_leaf_0__07948_
     capture branch u_grid0.g_lane\[4\].u_gate_lane0.u_icg, leaf clkbuf_leaf_0__07912_
     2 hold buffers, 28.0 ps through them at FF
     mode   corner   launch  capture   delay   slack    bare
     func   FF        283.7    287.6    46.2    56.4    19.8
     shift  FF        406.2    410.2    46.2    56.4    19.8

Of the rise of 1,210 buffers, 835 are this padding, 165 the kept round on
extracted routes, 128 the larger count that the repair after global routing
needed to reach the margin, and 82 the repair after the tree. What decided
the padding in r11 and not in r07 is not shown in the logs. A trial on the
1.2 top with the setup repair of that stage cut to failing paths (run r17,
attempt B) padded about as much (359 buffers, against 367 in the same build
without the change), so the padding does not come from that repair's
sizing.

The partition
~~~~~~~~~~~~~

The release 1.1 partition shows the same cause. Of its 795 scan hold
buffers, 646 are on the 1,129 links between two of its 21 branches
(runs/hold_links_rtsa_channel_1_1.txt). Ordered along its tree, as the
top's chains now are, it would keep about 25 such links and recover most of
the 795 buffers (1.41% of its area). It is not laid out again in release
1.2.

Not checked
~~~~~~~~~~~

The placement-estimated bare slacks are not sign-off figures. The sign-off
command did not time the layouts with the buffers taken out. The r07 top
was built with partition views of that time, which may have been written
with several corners in one session.
