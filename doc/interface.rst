.. ============================================================================
.. interface.rst : Crosswind-RTSA ports, protocols and registers
.. ============================================================================

========================
Crosswind-RTSA interface
========================

-------------
1 Top ports
-------------

The ports of rtsa_top are listed below. A budget is the external delay at the
port in ns, counted from the mean clock arrival at the port registers. N is
the channel, 0 to 3.

===============  ===  =====  =========  =====  =======================  =============================================
port             dir  width  clock      edge   budget (ns)              function
===============  ===  =====  =========  =====  =======================  =============================================
clk_core         in   1      -          north  -                        core clock, 1.0 GHz
rst_core_n       in   1      async      north  at least 60 low          core reset, active low
scan_clk         in   1      -          north  -                        shift clock, 100 MHz, shift mode only
clk_smpN         in   1      -          west   -                        sample clock of channel N, 122.88 MHz
rst_smpN_n       in   1      async      west   at least 25 low          sample link reset of channel N, active low
smpN_iq          in   32     clk_smpN   west   in 0.4 min, 3.7 max      sample {I[31:16], Q[15:0]}
smpN_valid       in   1      clk_smpN   west   in 0.4 min, 3.7 max      sample valid, one sample per edge while high
ssb_data         in   64     clk_core   north  in 0.45 max              SSB message (section 5)
ssb_valid        in   1      clk_core   north  in 0.45 max              message valid
ssb_ready        out  1      clk_core   north  out 0.45 max             low while the core is in reset, else high
clk_cfg          in   1      -          north  -                        register port clock, 50 MHz
rst_cfg_n        in   1      async      north  at least 60 low          register port reset, active low
cfg_req          in   1      clk_cfg    north  in 10 max                request level (section 3)
cfg_we           in   1      clk_cfg    north  in 10 max                1 write, 0 read
cfg_addr         in   16     clk_cfg    north  in 10 max                word address (section 3.2)
cfg_wdata        in   32     clk_cfg    north  in 10 max                write data
cfg_ack          out  1      clk_cfg    north  out 10 max               acknowledge level
cfg_rdata        out  32     clk_cfg    north  out 10 max               read data, valid while cfg_ack is high
axis_aclk        out  1      -          east   -                        forwarded clk_fab, 500 MHz, 0.5 ns high
axis_tdata       out  128    axis_aclk  east   out 0.8 max              readout beat (section 9)
axis_tvalid      out  1      axis_aclk  east   out 0.8 max              beat valid, low during reset
axis_tlast       out  1      axis_aclk  east   out 0.8 max              last beat of a channel
axis_tready      in   1      axis_aclk  east   in 0.9 max               host accepts the beat
scan_en          in   1      static     south  -                        0 in func, 1 in shift
test_mode        in   1      static     south  -                        0 in func, 1 in shift
scan_in          in   20     scan_clk   south  -                        chain inputs, 0 to 15 the partitions', 16 to 19 the top's
scan_out         out  20     scan_clk   south  -                        chain outputs, numbered as scan_in
===============  ===  =====  =========  =====  =======================  =============================================

The axis\_ budgets are timed at the pins against the forwarded axis_aclk.

-------------------
2 Partition ports
-------------------

The ports of rtsa_channel are listed below. Every input is captured by a flop
at the boundary and every output comes from one. The clk_core budgets are
40% of the period for the input and the output delay, to be confirmed from the
top's floorplan (Crosswind-RTSA specification, section 13.2).

=============  ===  =====  ========  =====  ==================  ==============================================
port           dir  width  clock     edge   budget (ns)         function
=============  ===  =====  ========  =====  ==================  ==============================================
clk_smp        in   1      -         west   -                   sample clock
rst_smp_n      in   1      async     west   -                   die reset of this channel's sample link
smp_iq         in   32     clk_smp   west   die port + strip    sample {I, Q}
smp_valid      in   1      clk_smp   west   die port + strip    sample valid
clk_core       in   1      -         east   -                   core clock
rst_core_n     in   1      clk_core  east   in 0.40             synchronous core reset, active low, from the top
start_valid    in   1      clk_core  east   in 0.40             pulse, a new period start count (section 6)
start_count    in   32     clk_core  east   in 0.40             sample count at which a TDD period begins
sym_valid      out  1      clk_core  east   out 0.40            pulse at each window opened (section 7)
sym_start      out  32     clk_core  east   out 0.40            window start p_k
sym_lock       out  1      clk_core  east   out 0.40            level, tracker locked
gate_valid     in   1      clk_core  east   in 0.40             pulse, decision for the last opened window
gate_enable    in   1      clk_core  east   in 0.40             1 to transform the window
gate_slot      in   2      clk_core  east   in 0.40             slot of the window
gate_symbol    in   4      clk_core  east   in 0.40             symbol of the window in its slot
rbp_valid      out  1      clk_core  east   out 0.40            pulse per RB power (section 8)
rbp_rb         out  7      clk_core  east   out 0.40            RB index 0..65
rbp_slot       out  2      clk_core  east   out 0.40            slot from the window's gate decision
rbp_symbol     out  4      clk_core  east   out 0.40            symbol from the window's gate decision
rbp_mantissa   out  16     clk_core  east   out 0.40            power mantissa
rbp_exponent   out  6      clk_core  east   out 0.40            power exponent
reg_req        in   1      clk_core  east   in 0.40             request level (section 4)
reg_we         in   1      clk_core  east   in 0.40             1 write, 0 read
reg_addr       in   10     clk_core  east   in 0.40             register word address (section 11)
reg_wdata      in   32     clk_core  east   in 0.40             write data
reg_ack        out  1      clk_core  east   out 0.40            acknowledge level
reg_rdata      out  32     clk_core  east   out 0.40            read data, valid while reg_ack is high
scan_en        in   1      static    east   -                   0 in func, 1 in shift
test_mode      in   1      static    east   -                   0 in func, 1 in shift
scan_in        in   4      scan_clk  east   -                   chain inputs
scan_out       out  4      scan_clk  east   -                   chain outputs, tied 0 in RTL, stitched in layout
=============  ===  =====  ========  =====  ==================  ==============================================

The smp\_ ports carry the die ports' budget plus the delay of the west strip's
port buffers. rtsa_channel has one parameter, HYPOTHESES (default 4).

-----------------
3 Register port
-----------------

3.1 Protocol
~~~~~~~~~~~~

The cfg\_ port is a four-phase level handshake on clk_cfg. The host raises
cfg_req with cfg_we, cfg_addr and cfg_wdata stable and holds them until
cfg_ack is high. The access is done in clk_core. cfg_ack rises with cfg_rdata
valid for a read (cfg_rdata is not defined for a write). The host then drops
cfg_req, and the block drops cfg_ack. A new request may be raised only after
cfg_ack is low, and after power-up only once cfg_req has been low on at least
one clk_cfg edge. cfg_req and cfg_ack each cross through a 2-flop synchronizer,
so an access takes a few clk_cfg cycles plus the access time in clk_core, and
the host must not count on a fixed latency. Every access is acknowledged,
including accesses to unused addresses.

3.2 Address map
~~~~~~~~~~~~~~~

cfg_addr is a word address, decoded as follows.

=================  =========================================================
cfg_addr           target
=================  =========================================================
0x0000 to 0x00FF   top register cfg_addr[7:0] (section 10)
0x0100 to 0x0FFF   none, read 0, writes ignored
0x1000 to 0x1FFF   channel cfg_addr[11:10], partition register cfg_addr[9:0]
0x2000 to 0x2FFF   all four channels, partition register cfg_addr[9:0]
0x3000 to 0xFFFF   none, read 0, writes ignored
=================  =========================================================

Channel c's registers thus begin at 0x1000 + 0x400 * c. A write in the
broadcast range is made to all four partitions and acknowledged after the
last of them has acknowledged. A read in the broadcast range reads channel 0
only.

-------------------------
4 Partition register bus
-------------------------

The reg\_ port is a four-phase level handshake on clk_core, driven by the top.
The top raises reg_req with reg_we, reg_addr and reg_wdata stable. The
partition performs the access and raises reg_ack, with reg_rdata valid while
reg_ack is high. The top drops reg_req, and the partition then drops reg_ack.
The top raises a new request only after reg_ack is low, and it has at most one
access in flight to all four partitions, except for broadcast writes, which go
to all four at once. The partition never raises reg_ack while its core is in
reset. An access to the twiddle table (reg_addr < 0x100) that meets a running
transform completes after the last butterfly stage of that transform, before
its power pass (section 12.2).

---------------
5 SSB messages
---------------

An SSB message gives, for one channel, the sample count at which one slot
begins. It is accepted on a clk_core edge with ssb_valid and ssb_ready both
high. Its fields are given below.

==============  ===========================================================
ssb_data bits   field
==============  ===========================================================
[63:62]         channel c
[61:60]         slot
[59:32]         ignored
[31:0]          sample count at which that slot begins on channel c
==============  ===========================================================

The slot offsets are 0, 15,408, 30,752 and 46,096 samples. An accepted message
sets PERIOD[c] = count - offset(slot) (modulo 2^32) and timing valid[c] = 1,
and sends a start\_ pulse with start_count = PERIOD[c] to partition c.
ssb_ready is low while the core is in reset and high otherwise. A message for
a channel whose sample path is in reset, as seen by the top, is discarded.

---------------
6 Start port
---------------

start_valid is a one-cycle pulse with start_count, the sample count at which
a TDD period begins, and is sent by the top for every accepted SSB message of
the channel. The partition places its windows from it as given in the
Crosswind-RTSA specification, section 3.3, and STATUS.placed is set by the
first placement. No window opens before the first start count after a core or
sample reset. A start count that arrives while windows run re-places the
windows from the next one not yet open. Each placement, from a start count or
when CTRL.run rises, clears the lock, and a start count that arrives while
CTRL.run = 0 is placed when CTRL.run rises (specification, section 4.4).

A start count that reaches the partition after its clk_core copy of rst_smp_n
has been released, but before the sample path has left reset, is kept and
placed when the sample path leaves reset, or when CTRL.run rises if it is 0
then. A start count that arrives while the core reset or that copy of
rst_smp_n is asserted, or that arrived before either reset began, is cleared.
The top accepts SSB messages from the release of its own copy of rst_smpN_n,
and its start pulse reaches the partition's capture logic three clk_core
cycles after it takes a message, so the windows of every accepted message are
placed while the partition's copy is released no more than two cycles after
the top's. The two copies sample the same pin at points up to 1 ns apart,
each with one cycle of synchronizer uncertainty, so they release at most two
cycles apart.

A window that starts fewer than 768 samples after the start of an opened
window that has not yet closed is not opened (Crosswind-RTSA specification,
section 3.8). STATUS.overrun is set, no sym_valid is sent, and the window gets
no transform and no RB powers, so the grid entries of its symbol are left as
they are. A start count can place such a window as the first of a new
placement, and the next window of the placement is placed one symbol later and
is opened and transformed normally.

----------------------------
7 Window report and gate
----------------------------

The partition pulses sym_valid with sym_start = p_k when window k opens.
sym_lock is the tracker's lock level. For each sym_valid the top replies with
one gate_valid pulse within 64 clk_core cycles, carrying gate_enable,
gate_slot and gate_symbol for that window (Crosswind-RTSA specification,
section 7.1). The reply comes 29 cycles after sym_valid when the channel's
timing is valid and 4 cycles after it otherwise, whatever SSB messages arrive
meanwhile (section 12.3). The reply reaches the partition long before the window closes,
and the next sym_valid follows about one symbol later. Only a window
with gate_enable = 1 is transformed, and only such a window may correct the
tracker. A window with gate_enable = 0 releases its half when it closes.

--------------------
8 RB power port
--------------------

For each transformed window the partition sends 66 RB powers in order
r = 0..65, at least 6 clk_core cycles apart. Each is one rbp_valid pulse with
rbp_rb = r, the slot and symbol of the window's gate decision, and the power
as rbp_mantissa * 2^rbp_exponent (Crosswind-RTSA specification, section 6).
The last power of a window leaves at most 7,000 cycles after the window's
close, for any start count at any time. No transform waits for the one before
it (Crosswind-RTSA specification, section 13.6).

------------------
9 Readout stream
------------------

The readout leaves on an AXI4-Stream master with tdata, tvalid, tready and
tlast on axis_aclk. A beat is transferred on an axis_aclk edge with
axis_tvalid and axis_tready both high. Once axis_tvalid is high it stays high,
with the beat unchanged, until the beat is transferred, except that a core
reset withdraws it. axis_tready low stops the engine without loss.

A readout command (section 10) sends, for each channel c set in its mask, in
ascending c, the rows of grid bank 2c (slots 0 and 1) and then of bank 2c + 1
(slots 2 and 3). The beat order of one channel is given below.

===========  ==========================================================================
beats        content
===========  ==========================================================================
0 to 503     bank 2c, rows 0 to 251, row r as beat 2r (bits [127:0], lanes 0 to 3)
             and beat 2r + 1 (bits [255:128], lanes 4 to 7)
504 to 1007  bank 2c + 1, rows 0 to 251, row r as beats 504 + 2r and 505 + 2r, in the
             same order
===========  ==========================================================================

A channel thus sends 1,008 beats, and axis_tlast is 1 on its beat 1,007 only.
A readout of all four channels sends 4,032 beats. Within a beat, bits
[32l + 31 : 32l] hold the entry of lane 4h + l, where h is 0 for the first
beat of the row and 1 for the second. An entry holds the power sum in [31:10]
and the max-hold code in [9:0]. The row and lane of an RB are given in the Crosswind-RTSA
specification, section 8.3. With clear-on-read every row sent is zero in the
grid after it has been read.

-----------------
10 Top registers
-----------------

The top registers are listed below, at cfg_addr 0x0000 to 0x00FF. Unlisted
addresses and unlisted bits read 0 and ignore writes.

=========  ==========  ======  ===========  =======================================================================
address    name        access  reset        fields
=========  ==========  ======  ===========  =======================================================================
0x00       ID          RO      0x5254_5341  identification, "RTSA"
0x01       CTRL        RW      0            [0] run: while 0 every gate decision has enable 0
0x02       STATUS      RO      -            [0] grid_ready, [1] readout_busy, [7:4] slot timing valid per channel,
                                            [11:8] sym_lock per channel, [15:12] sticky saturation per channel
0x03       SATURATION  W1C     0            [3:0] sticky saturation per channel, write 1 to clear (also in STATUS)
0x04       TDD0        RW      0xFFFF_FFFF  [31:0] enable of period symbol s = 0..31, bit s
0x05       TDD1        RW      0x00FF_FFFF  [23:0] enable of period symbol s = 32..55, bit s - 32
0x06       REFLEVEL    RW      0            reference shift R: [5:0] ch0, [13:8] ch1, [21:16] ch2, [29:24] ch3
0x07       READOUT     RW      0            write: [3:0] channel mask, [8] clear-on-read, starts a readout;
                                            read: [3:0] and [8] of the last command started, [31] busy
0x08-0x0B  PERIOD[c]   RO      0            [31:0] the current period start count of channel c
=========  ==========  ======  ===========  =======================================================================

A READOUT write starts a readout if none is busy and the mask is not 0, and is
otherwise ignored. busy is 1 from the accepted command until its last beat has
been transferred. STATUS.grid_ready is 0 from the core reset until the grid
initialization ends. PERIOD[c] is written by SSB messages and stepped by the
gate, and keeps its value when timing valid[c] clears.

------------------------
11 Partition registers
------------------------

The partition registers are listed below, at reg_addr word addresses.
Unlisted addresses and unlisted bits read 0 and ignore writes, and every
access is acknowledged.

=============  ========  ==================  ===========  ==============================================================
address        name      access              reset        fields
=============  ========  ==================  ===========  ==============================================================
0x000-0x0FF    TWIDDLE   RW                  none (SRAM)  [31:16] cos16[t], [15:0] sin16[t], t = address
0x100          CTRL      RW                  0            [0] run: windows open only while 1
0x101          WINDOW    RW                  96           [7:0] T, stored with bit 0 cleared and clamped to 88..128,
                                                          reads back the effective value
0x102          TRACK     RW                  0x0000_4408  [4:0] quality q, [11:8] lock_count (at least 1),
                                                          [15:12] loss_count (at least 2)
0x103          STATUS    RO, bit 2 W1C       0            [0] locked, [1] placed (set by the first placement after a core
                                                          or sample reset, cleared only by those resets), [2] overrun
                                                          (sticky, write 1 to clear),
                                                          [15:8] e_k of the last window judged by the tracker
                                                          (signed, 0 for a window that was not opened),
                                                          [20:16] block exponent of the last transform
0x104          COUNT     RO                  0            [31:0] sample count of the next sample
0x105          CYCLES    RW                  0            [15:0] largest cycles from a window's close to its last RB power,
                                                          stops at 0xFFFF, any write clears
0x106          WINDOWS   RO                  0            [31:0] windows closed, wraps
=============  ========  ==================  ===========  ==============================================================

CYCLES counts clk_core cycles from the window's last ring write to the cycle
in which its RB 65 is driven on rbp\_. CYCLES is updated at each RB power, so
a read during a power pass can show the count to the latest RB power so far. A
window that is opened and dropped by a reset is not counted in WINDOWS. A
sample reset clears STATUS.locked, STATUS.placed and STATUS[15:8] and keeps
the other registers. The twiddle table is not reset and must be loaded after
power-up.

------------------------------------
12 Requests that meet
------------------------------------

12.1 One grid row
~~~~~~~~~~~~~~~~~

A grid update, a readout read and a clear-on-read of one row are ordered on
the bank. Updates have priority, readout reads use free cycles, and no access
starts between the read and the write of a pair. An update to a row that is
being read out is therefore counted exactly once, either in that readout's
beat or in the grid after it. Which of the two happens is free. Without
clear-on-read the update stays in the grid in both cases.

12.2 Twiddle access and transform
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register read or write of the twiddle table that meets a running transform
completes after the last butterfly stage of that transform, before its power
pass, so a transform always uses the table as it was at its start. When an
access and a transform start fall in the same cycle, the access is served
first and the transform starts one cycle later, so CYCLES reads 5,624 for that
window. The wait lasts up to a whole transform (about 5,300 cycles), and the
cfg_ack follows it. The table is normally loaded while CTRL.run = 0.

12.3 SSB message and window numbering
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SSB messages may arrive in every clk_core cycle, for one channel or for all
four, and ssb_ready stays high. Each accepted message replaces PERIOD[c] of
its channel, so the last one stands. A gate decision for channel c starts with
sym_valid in cycle t and takes the cycles given in the following table,
whatever messages arrive meanwhile. A message is accepted in the cycle in
which ssb_valid and ssb_ready are both high.

================  ==============================================================
cycle             gate decision with timing valid[c] = 1
================  ==============================================================
t                 sym_valid
t + 4             reads PERIOD[c]
t + 19            writes the stepped PERIOD[c] back, unless a message was taken
t + 27            reads timing valid[c], TDD0, TDD1 and the top's CTRL.run
t + 29            gate_valid
================  ==============================================================

A message for channel c accepted in cycle t + 1 or earlier sets the PERIOD[c]
that the decision reads. A message accepted in cycle t + 2 or later is not
used by the decision, which numbers the window from the old PERIOD[c]. The
decision then does not write its stepped period back, so PERIOD[c] holds the
message's count, not yet stepped, and the next decision steps it. With timing
valid[c] = 0 the decision reads nothing but timing valid[c] and replies in
cycle t + 4. Windows already open keep their positions and finish normally,
and the partition re-places the windows from the next one not yet open.

12.4 TDD pattern and run while running
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gate reads TDD0, TDD1 and the top's CTRL.run at the moment of its
decision, so a change applies from the next decision. A decision made after
the write's cfg_ack uses the new value, and one made while the write is in
flight may use either.

12.5 Partition settings while running
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A window takes T from WINDOW when it opens, and the windows are not recentred
until the next placement. TRACK applies from the next correction decision.
When the partition's CTRL.run falls, open windows finish. When it rises, the
windows are placed again from the last start count.

A placement uses N and T as they stand in the clk_core cycle in which the
partition sees start_valid, or sees CTRL.run rise, and a new start count
restarts a placement still in progress. N is COUNT in the cycle of the
start_valid pulse at the partition's pins, COUNT one cycle before the reg_ack
of the CTRL write for a placement when CTRL.run rises, and 0 for a start count
kept through a sample reset (section 6). A WINDOW write whose reg_ack rises
two or more clk_core cycles before that pulse sets the T of the placement, and
one whose reg_ack rises two or more cycles after it does not. Within one cycle
either way the order is free.

12.6 Readout command
~~~~~~~~~~~~~~~~~~~~

A readout command written while a readout is busy is acknowledged and
ignored, and READOUT keeps showing the running command. A command written
before the grid initialization ends is accepted, and its readout starts when
the initialization ends.

12.7 RB powers before the grid is ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

RB powers that reach the top before the grid initialization ends are dropped.
They are neither stored nor counted as saturation.

-----------------------------
13 Resets at the interfaces
-----------------------------

No port accepts a transfer while the logic behind it is in reset. The outcome
of a reset in mid-transfer on each crossing is given below. What each reset
does on its own, and the minimum lengths, are given in the Crosswind-RTSA
specification, section 10.

===========================  ==================  =================================================================
crossing                     reset               outcome
===========================  ==================  =================================================================
cfg handshake                rst_core_n or       Both sides are cleared, and cfg_ack is low from three clk_cfg
                             rst_cfg_n           cycles after the pin falls. Until then cfg_ack can still rise for
                                                 an access that clk_core completed before its own reset, and it
                                                 then carries that access's read data, so the access is done.
                                                 Otherwise a write caught in the transfer may or may not have been
                                                 made and a read is lost, so the host repeats the access. A
                                                 cfg_req still high after its cfg_ack rose is not taken again after
                                                 either reset until it has fallen. One not yet acknowledged is
                                                 served once, as a new request, when the clk_cfg side leaves reset.
pending reg\_ access         rst_cfg_n alone     The partition completes the access. The top waits for reg_ack,
                                                 drops reg_req, waits for reg_ack low and discards the reply. Only
                                                 then is the next cfg request taken.
pending reg\_ access         rst_core_n          Both sides reset, reg_req and reg_ack are low, no reply is given.
sample FIFO                  rst_smpN_n or       Both sides are cleared and the samples in the FIFO are dropped.
                             rst_core_n          Samples presented while either side is in reset are not accepted.
                                                 Sample 0 is the first sample after the path leaves reset.
open windows                 rst_smpN_n          Dropped without a close, a transform or a count in WINDOWS. A
                                                 window already closed is transformed and its RB powers delivered.
                                                 The top clears timing valid[N], so later windows get enable 0
                                                 until a new SSB message.
readout buffer into clk_fab  rst_core_n          axis_tvalid is low on every axis_aclk edge from 6 ns after
                                                 rst_core_n falls, also with a beat not yet transferred, and stays
                                                 low for at least two edges. A beat transferred before then is a
                                                 normal beat. The rest of the readout is dropped, no beat is repeated,
                                                 the interrupted channel sends no tlast, and the grids are zeroed.
SSB port                     rst_core_n          ssb_ready is low, no message is accepted.
===========================  ==================  =================================================================

After each reset ends, a transfer in the first cycle that the port accepts
is served normally. cfg accesses wait for the end of the clk_cfg side's
reset, and after rst_cfg_n alone also for a pending reg\_ access.

---------------------------------
14 Dynamic range of the grid
---------------------------------

An RB power mant * 2^exp spans up to 2^76, and within one symbol the RBs of a
loaded carrier and the quantization noise of empty ones differ by about 2^30,
more than the 22-bit sum holds. The reference shift R of a channel chooses the
part that the sum covers. A single update adds v = floor(mant * 2^(exp - R)),
so powers below 2^R add 0 and powers of 2^(R+22) or more saturate. The sum
thus covers 22 binary orders (about 66 dB) starting at 2^R, and R = 0..63
moves that span over the whole range. To add K updates of a cell without
saturation, the largest expected power must stay below 2^(R+22) / K.

A sticky saturation bit per channel (SATURATION[c], also STATUS[12+c]) is set
when an aligned power is clipped to 2^22 - 1 or a sum is clipped at
2^22 - 1. It is cleared only by writing 1 to it or by a core reset. The
max-hold code does not depend on R and covers the whole range of the RB power.
