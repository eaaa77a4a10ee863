.. ============================================================================
.. plan.rst : Crosswind-RTSA specification, floorplan and clocking
.. ============================================================================

============================
Crosswind-RTSA specification
============================

----------
1 Design
----------

Crosswind-RTSA is the real-time engine of a mmWave signal analyzer. It takes
four 100 MHz NR carriers at 120 kHz subcarrier spacing, each sampled at
122.88 MS/s on its own converter link. For each carrier it keeps a grid of
power sum and max-hold per resource block (RB), symbol and slot of a four-slot
TDD period, and a host reads the grids over AXI4-Stream. The block is built in
ASAP7 at 1.0 GHz as one top level (rtsa_top) and four copies of one hardened
channel partition (rtsa_channel).

A partition tracks the symbol timing of its carrier by cyclic-prefix
correlation and cuts one window per symbol. The window is tapered across the
prefix and folded to 1,024 points, transformed with block floating point, and
its subcarrier power is summed into 66 RB powers. The top numbers each window
by slot and symbol from the SSB timing messages, gates it with the TDD pattern
and accumulates the RB powers into the channel's grid.

The numerology is given in the following table. Every size in this document
follows from it.

==============================  ==================================================
quantity                        value
==============================  ==================================================
transform length N              1,024 points, 120 kHz bins
occupied band                   66 RBs of 12 subcarriers (792 bins)
TDD period                      61,440 samples (500 us), 4 slots, 56 symbols s = 0..55
symbol start start(s)           start(0) = 0, start(s) = 1160 + (s - 1) * 1096 for s >= 1
cyclic prefix                   136 samples for s = 0, 72 for every other symbol
symbol period                   1,160 samples (9,440 clk_core cycles) for s = 0, 1,096 (8,919) otherwise
slot starts                     0, 15,408, 30,752 and 46,096 samples
slot and symbol of s            slot = s / 14, symbol = s % 14
sample period                   8.138 ns (8.14 clk_core cycles)
transform budget                7,000 clk_core cycles from window close to the last RB power
==============================  ==================================================

In the arithmetic below, ``>>>`` is an arithmetic shift right (floor), ``>>``
is a shift of an unsigned value, and round(x) = floor(x + 0.5). Intermediate
results are kept at full width, so only the stated shifts lose bits. A sample
word is 32 bits, {I[31:16], Q[15:0]}, in two's complement. The in-phase part is
the real part (re) and the quadrature part the imaginary part (im).

--------------------
2 Levels and units
--------------------

The design has two levels, listed below. The module and instance names are
used in the RTL, the constraints, the flow and sign-off.

=========  ============  ============================  ==================  =====================  ==========================================
level      module        instances                     planned cells       first synthesis        SRAMs
=========  ============  ============================  ==================  =====================  ==========================================
top        rtsa_top      1                             23,752              25,813                 8 x fakeram7_256x256
partition  rtsa_channel  4 (u_chan0 to u_chan3)        25,375              27,475 (H = 8)         4 x fakeram_256x64, 1 x fakeram7_256x32
                                                                           25,278 (H = 4)
=========  ============  ============================  ==================  =====================  ==========================================

The whole block is about 125,000 cells and 28 SRAMs. The sizing parameter is
HYPOTHESES (H below), the number of tracker lanes, a parameter of rtsa_channel
with legal even values 4 to 16. It is never overridden at instantiation. At
the first full-size synthesis a lane cost about 560 cells (25,278 cells per
partition at H = 4, 26,400 at 6, 27,475 at 8 and 32,380 at 16), and the top
came to 25,813 cells, well above its estimate of 17,000. The default is
therefore 4, which gives 126,925 cells in all, the nearest to 125,000
(131,413 at H = 6). After the timing changes of the top's RTL the frozen
design synthesizes to 25,375 cells per partition and 23,752 at the top,
125,252 in all, and the planned cells above are corrected to these figures
(the first estimates were 27,000 and 17,000). Section 12.1 gives them by
unit. With four lanes a correction lies in -2..1 samples, so an error of 4
samples is pulled in over three or four windows of each loop.

The partition contains the following units, in data-flow order.

=========  ===================================================================
unit       function
=========  ===================================================================
smp_if     input register on clk_smp, 8-entry Gray-pointer FIFO into clk_core,
           sample counter, reset handling of both domains
capture    window placement, ring-half use, taper and fold, block maximum,
           lag products and energies for the tracker
tracker    H correlator lanes, peak search, correction, next window start,
           lock status
fft        in-place 1,024-point radix-2 decimation-in-frequency transform with
           block floating point, one butterfly per cycle
rbpower    reads the 792 occupied bins, sums power per RB, applies the block
           exponent
sequencer  ring-half ownership, gate bookkeeping, starts fft then rbpower,
           bank multiplexing, twiddle arbitration, rbp\_ tagging, CYCLES count
regs       partition registers behind the reg\_ port
=========  ===================================================================

The top contains the following units.

=========  ===================================================================
unit       function
=========  ===================================================================
rst_clk    reset synchronizers, core reset pipeline to the partitions, clk_fab
           divider and clock gate, clock muxes
cfg_if     clk_cfg register port and its handshake crossing into clk_core
regs       top registers, forwarding of partition accesses over reg\_
ssb        SSB message decode into slot timing per channel
gate       numbers each reported window by slot and symbol, replies on gate\_
grid (x4)  alignment and read-modify-write of RB powers into the channel's two
           grid banks, grid initialization
readout    reads the grids and streams 128-bit beats on clk_fab
=========  ===================================================================

SRAMs, clock gates, clock muxes and synchronizers each stand behind a wrapper
in rtl/common (ring_bank, twiddle_bank, grid_bank, clock_gate, clock_mux,
sync_bit and reset_sync).

--------------------------
3 Windows and capture
--------------------------

3.1 Sample count
~~~~~~~~~~~~~~~~

The sample count numbers the samples accepted at a partition's smp\_ port,
that is, clk_smp edges with smp_valid high. Sample 0 is the first sample
accepted after the channel's sample path has left reset (section 10.2). The
count is 32 bits wide and wraps. Start counts, window starts, SSB messages and
the COUNT register all use it. smp_if delivers each sample into clk_core with
its count.

3.2 Window geometry
~~~~~~~~~~~~~~~~~~~

The taper length T is the WINDOW register's value with bit 0 cleared, clamped
to 88..128 (reset 96). The tracker lanes are j = 0..H-1 with offsets
o_j = j - H/2. A window with start p covers the samples [p, p + 1024 + T). For
a period that starts at sample P, the nominal window start of symbol s is::

    q(P, s) = P + start(s) + (s == 0 ? 64 : 0) + 36 - T/2

so that the first T samples are centred on the prefix, or on the last 72
samples of a long prefix. Consecutive windows after a normal prefix overlap by
T - 72 samples. The lanes need T >= 72 + H, which the range of T meets for
every legal H.

3.3 Placement
~~~~~~~~~~~~~

Windows are placed from a start count S, the sample count at which a TDD
period begins, received on the start\_ port. Placement happens when
start_valid is seen with CTRL.run = 1, or later when CTRL.run becomes 1. With
N the count of the next sample to arrive, P is stepped from S by multiples of
61,440 until::

    P <= N + 16 < P + 61440        (signed 32-bit differences)

The first window is the first symbol s, counting from 0 and on into the next
period, with q(P, s) - (N + 16) >= 0 (signed). The second window is the next
symbol. No window opens before the first start count. A start count that
arrives while windows run re-places the windows from the next one not yet
open, and open windows finish normally. Each placement clears the lock and
both runs (section 4.4).

3.4 Position recursion
~~~~~~~~~~~~~~~~~~~~~~

Window k has start p_k and symbol s_k, with s_{k+1} = (s_k + 1) mod 56. The
distance between windows two apart is::

    Delta(s) = 2192 + 64 * ([(s + 1) mod 56 == 0] + [(s + 2) mod 56 == 0])

The first two windows of a placement start at their nominal positions n_0 and
n_1 from section 3.3, and after that::

    n_{k+2} = n_k + Delta(s_k)              nominal grid, drift-free
    p_{k+2} = p_k + Delta(s_k) + e_k        tracked, computed when window k closes

where e_k is the correction of section 4.3. The tracker's metric for window k
is complete only after window k+1 has started, so window k corrects window
k+2 as an absolute position from its own start. A step in timing therefore
settles in two windows.

3.5 Taper and fold
~~~~~~~~~~~~~~~~~~

The taper weight for head index n in [0, T) is::

    S_T  = floor(2^24 / T + 0.5)
    i(n) = ((2n + 1) * S_T) >> 17           always 0..255
    R[i] = round(32768 * sin^2(pi * (i + 0.5) / 512)),  i = 0..255
    w(n) = R[i(n)]                          16-bit unsigned, 0..32768

R is a ROM in logic (S_T = 174,763 for T = 96). The stored block y(n),
n = 0..1023, is formed from the raw samples x(m), m = 0..1023+T, of the window,
separately for I and Q::

    y(n) = (w(n) * x(n) + (32768 - w(n)) * x(n + 1024) + 16384) >>> 15    n < T
    y(n) = x(n)                                                         T <= n < 1024

The result always fits 16 bits.

3.6 Ring storage
~~~~~~~~~~~~~~~~

The four ring banks form two halves of 1,024 points. The half alternates at
every window opened, starting with half 0 for the first window after a core or
sample reset. Head sample pairs are written raw when both samples are in, body
pairs are written once, and each tail pair (m = 1024 + 2i and 1024 + 2i + 1)
reads head word i, computes y(2i) and y(2i+1) and writes word i back. The
capture touches only the banks of a half that it holds, from the window's
opening to its close. A window closes after its last fold write. The layout of
a half is given in section 8.1.

3.7 Block maximum
~~~~~~~~~~~~~~~~~

The capture records win_max, the largest max(abs(I), abs(Q)) over the stored
block y, with abs(-32768) = 32768, as a 16-bit unsigned value. It sets the
scaling of the first transform stage.

3.8 Overrun and run
~~~~~~~~~~~~~~~~~~~

A window is not opened in two cases, and either one sets STATUS.overrun
(sticky):

- its half is still owned by the transform at its start sample,
- it starts fewer than 768 samples after the start of an opened window that
  has not yet closed.

Such a window sends no sym_valid and gets no gate decision, transform or RB
powers, so the grid entries of its symbol are left as they are. It is not
counted in WINDOWS, the half does not alternate, and the tracker coasts
(p_{k+2} = p_k + Delta(s_k)). A window of the first kind still counts its
samples in a capture slot until it would have closed, and then reports to the
tracker as a coast. If a new placement withdraws its successor first, it gives
up its slot at once and sends no report, so it is not judged and STATUS[15:8]
keeps its value. One of the second kind takes no slot, so the next window
finds one free, and it reports to the tracker at once as a coast. The spacing
keeps every transform from waiting for the one before it (section 13.6).

Two cases place windows less than 768 samples apart. A start count can place
the first window of a new placement anywhere after the open one (section 3.3),
and the next window of that placement, one symbol later, opens normally. A
loss of lock (section 4.4) moves windows k+2 and k+3 back to the nominal grid,
and when the tracked timing had drifted more than 328 samples later than that
grid, window k+2 starts less than 768 samples after window k+1 and is not
opened. Window k+3 and the windows after it lie on the nominal grid and open
normally. Where the drift exceeds Delta(s_{k+1}) - 1,024 - T samples (1,072 at
T = 96), window k+3's start has passed when window k+1 closes. It is not
opened either and coasts without setting STATUS.overrun, and window k+4 and
the windows after it open normally. The 328 samples are 1,096 less 768 and
count window k+1's own start, after the corrections of its chain. Where window
k+2 is symbol 0, which follows 1,160 samples after symbol 55, the figure is
392.

Windows open only while CTRL.run = 1. A window that is open when CTRL.run
falls finishes normally, and when CTRL.run rises again the windows are placed
from the last start count as in section 3.3.

-----------
4 Tracker
-----------

4.1 Lag products
~~~~~~~~~~~~~~~~

For head index n in [0, T), with h = x(n) and t = x(n + 1024) taken from the
raw samples before the fold::

    c_re(n) = (t_re * h_re + t_im * h_im + 128) >>> 8
    c_im(n) = (t_im * h_re - t_re * h_im + 128) >>> 8
    e(n)    = (h_re^2 + h_im^2 + t_re^2 + t_im^2 + 128) >> 8

The products are rounded rather than floored. Flooring biases every c(n) of a
low-level signal by half an LSB, and over 72 samples that bias reads as a
correlation that the quality test would accept.

4.2 Lanes and metric
~~~~~~~~~~~~~~~~~~~~

Lane j sums over exactly one normal prefix at its own offset, n in
[a + o_j, a + o_j + 72) with a = T/2 - 36. It holds C_j (two 32-bit signed sums
of c_re and c_im) and E_j (a 32-bit unsigned sum of e). Its metric is::

    mag(C) = max(|C_re|, |C_im|) + (min(|C_re|, |C_im|) >> 2) + (min(|C_re|, |C_im|) >> 3)
    M_j    = mag(C_j) - (E_j >> 1)          signed

The peak lane j* is the smallest j with the largest M_j.

4.3 Correction
~~~~~~~~~~~~~~

A correction from window k is allowed only if all of these hold:

- s_k != 0 (a long-prefix window never corrects),
- the gate decision for window k had enable = 1,
- window k was opened and closed normally,
- 32 * mag(C_j*) > q * E_j*, with q = TRACK.quality. The test is strict, so
  a silent window (mag = E = 0) never corrects.

Then e_k = o_j*. Otherwise e_k = 0 and the window coasts. A correction lies in
-H/2..H/2-1, so a larger error is pulled in over further steps.

4.4 Lock and loss
~~~~~~~~~~~~~~~~~

Only allowed corrections count. lock_run counts consecutive allowed
corrections with abs(e) <= 1 and clears on one with abs(e) >= 2. When it
reaches TRACK.lock_count, locked = 1. While locked, loss_run counts consecutive
allowed corrections with abs(e) >= 2 and clears on one with abs(e) <= 1. When
it reaches TRACK.loss_count at window k, locked = 0, both runs clear, and
windows k+2 and k+3 take their nominal positions n_{k+2} and n_{k+3}. The
correction of window k+1 is then not applied to window k+3, but it still
counts in the runs. Tracking goes on from window k+2.

Each placement (section 3.3), from a start count or when CTRL.run rises, a
sample reset and a core reset clear the lock and both runs. A start count
that arrives while CTRL.run = 0 is placed when CTRL.run rises.

lock_count must be at least 1 and loss_count at least 2. With loss_count = 1,
a loop held back by a window with enable 0 can turn the other loop's next
correction into a loss, and the pull-in of section 4.3 is not kept.

-----------------
5 Transform
-----------------

5.1 Stages
~~~~~~~~~~

The transform works in place on the 1,024 stored points of one half, point n
being y(n) as I + jQ. It has 10 radix-2 decimation-in-frequency stages
s = 0..9 of span L = 512 >> s. For each pair (i, i + L) with (i mod 2L) < L,
with u at i and v at i + L::

    a = u + v                 -> point i
    b = (u - v) * W^k         -> point i + L,    k = (i mod L) << s

The results are in bit-reversed order, so bin f is at point bitrev10(f).

5.2 Block floating point
~~~~~~~~~~~~~~~~~~~~~~~~

Before each stage every input component is shifted right by sh_s
(``>>>``), chosen from the stage input maximum m_s. m_0 is win_max, and
m_{s+1} is the largest max(abs(re), abs(im)) over the outputs of stage s, with
abs(-32768) = 32768::

    sh_s = 0 if m_s <= 8192,  1 if m_s <= 16384,  else 2
    E    = sh_0 + ... + sh_9                      block exponent, 0..20

After the shift every component is at most 8192 in magnitude, so no stage can
overflow 16 bits.

5.3 Twiddles and butterfly rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The twiddle table holds 256 entries {cos16[31:16], sin16[15:0]}, loaded by
software, with cos16[t] = round(32767 * cos(2 pi t / 1024)) and
sin16[t] = round(32767 * sin(2 pi t / 1024)) in 16-bit two's complement.
W^k = c - js, with::

    k < 256:          c =  cos16[k],        s = sin16[k]
    256 <= k < 512:   c = -sin16[k - 256],  s = cos16[k - 256]

The product of d = dr + j di with W^k is::

    re = (dr * c + di * s + 16384) >>> 15        kept as 16 bits
    im = (di * c - dr * s + 16384) >>> 15        kept as 16 bits

Every b passes through the multiplier, k = 0 included (c = 32767), so the
result for k = 0 can differ from u - v by one LSB.

5.4 Schedule
~~~~~~~~~~~~

In each pair of cycles the transform reads one word from each bank of the half
and writes both back, which is two butterflies, one per lane pair. This gives
one butterfly per cycle with one complex multiplier and one twiddle read per
cycle. The writes of a stage finish before the next stage reads, a drain of 9
cycles, so a stage takes 521 cycles. The transform holds the table as it was
at its start (section 12.2 of the Crosswind-RTSA interface). The cycles of a
whole transform are counted in section 13.6.

------------------
6 Power pass
------------------

RB r = 0..65 covers the bins f = (628 + 12r + i) mod 1024, i = 0..11, so RB 0
begins at the lowest occupied frequency. The power pass reads the transformed
half without writing it and forms::

    P(f) = re^2 + im^2                          unsigned
    Z    = P(f_0) + ... + P(f_11)               36-bit unsigned
    Z >= 2^16:  sh = msb(Z) - 15,  mantissa = Z >> sh
    Z <  2^16:  sh = 0,            mantissa = Z
    exponent = sh + 2 * E                       6 bits

where msb(Z) is the index of the most significant 1 of Z. The RB power is
mantissa * 2^exponent in units of the squared unscaled transform output. The
powers leave in order r = 0..65, at least 6 clk_core cycles apart, tagged with
the slot and symbol of the window's gate decision. The spacing follows from
two bins a cycle, and it leaves room for a grid update pair and a readout read
between two powers, so the rbp\_ port needs no flow control.

------------------
7 Top data path
------------------

7.1 Window numbering and gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ssb unit keeps, per channel c, PERIOD[c] (the start count of a TDD period)
and a timing-valid bit, set by SSB messages (Crosswind-RTSA interface, section
5). For each sym_valid of channel c the gate replies on gate\_ within 64
clk_core cycles. If timing valid[c] = 0 it replies enable 0, slot 0, symbol 0.
Otherwise, with m = sym_start + 548, it steps PERIOD[c] by multiples of 61,440
(signed 32-bit differences) until 0 <= m - PERIOD[c] < 61440, keeps the
stepped value in PERIOD[c], and computes::

    off     = m - PERIOD[c]
    s       = 0 if off < 1160, else 1 + (off - 1160) / 1096
    slot    = s / 14,  symbol = s % 14
    enable  = CTRL.run & TDD bit s

m lies near the middle of the window, so the numbering stands for any
correction within range. With timing valid[c] = 1 every decision takes the
same cycles, 29 from sym_valid to gate_valid, and with timing valid[c] = 0 it
replies after 4. It reads PERIOD[c] once, 4 cycles after sym_valid, and
CTRL.run and the TDD registers 27 cycles after it. A message that sets
PERIOD[c] after that read is kept for the next window, and the decision does
not write its stepped value over it (Crosswind-RTSA interface, section 12.3).

7.2 Grid alignment and update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry of the grid holds a 22-bit power sum in [31:10] and a 10-bit max-hold
code in [9:0]. An RB power (mant, exp) of channel c is aligned to the sum with
the reference shift R = REFLEVEL[c]::

    v = mant << (exp - R)       if exp >= R
    v = mant >> (R - exp)       if exp <  R
    v >= 2^22:  v = 2^22 - 1, saturation[c] set
    sum = min(sum + v, 2^22 - 1)                saturation[c] set when clipped

and to the max-hold code, independent of R::

    code = 0                                     if mant = 0
    b    = exp + msb(mant)                       0..78
    frac = the three bits of mant * 2^exp just below its leading 1,
           0 where they do not exist
    code = (b + 1) * 8 + frac
    max  = max(max, code)

For example, mant = 0x8000 and exp = 0 give code 128, and mant = 1 with any
exp gives (exp + 1) * 8. The code never reverses the order of mant * 2^exp, so
the update is one add and one compare. An update reads the row in one cycle
and writes it in the next, on the same bank, and a bank never starts a read
before the previous read-write pair has written.

7.3 Grid initialization
~~~~~~~~~~~~~~~~~~~~~~~

After the core reset ends, every row 0..255 of every grid bank is written 0,
which takes 256 cycles. STATUS.grid_ready is 1 after that. RB powers that
arrive before are dropped, and readout commands wait.

7.4 Readout
~~~~~~~~~~~

The readout engine reads grid rows in the order of the Crosswind-RTSA
interface, section 9, and passes them through a 4-row buffer into clk_fab.
Updates have priority over readout reads, which use free cycles and never
split a pair. With clear-on-read each row read is written 0 in the next cycle,
as a pair of its own. A full readout of 8 x 252 rows is 4,032 beats, about
8.1 us at 500 MHz.

---------------------------------
8 Memories and address maps
---------------------------------

Every SRAM is read-first. Read data is valid in the cycle after the edge that
samples ce = 1, and only then. Each bank takes one access per cycle and has no
write mask.

8.1 Ring banks
~~~~~~~~~~~~~~

The ring consists of four fakeram_256x64 banks (2,048 samples). Point n of
half h is stored as follows.

=================  =============================================================
item               rule
=================  =============================================================
word w             n >> 1 (9 bits), lane n & 1
word bits          [31:0] sample or point 2w, [63:32] point 2w + 1
bank               2h + parity(w), parity = XOR of the 9 bits of w
row                w[7:0]
=================  =============================================================

Banks 0 and 1 form half 0, banks 2 and 3 half 1. Two words that differ in one
address bit lie in different banks, so every butterfly pair with L >= 2 reads
both banks at once.

8.2 Twiddle bank
~~~~~~~~~~~~~~~~

The twiddle table is one fakeram7_256x32 bank. Row t holds entry t,
{cos16[31:16], sin16[15:0]}, at partition register address t (0x000 to
0x0FF). Its contents are not reset and survive a core reset.

8.3 Grid banks
~~~~~~~~~~~~~~

Each channel c owns two fakeram7_256x256 banks. The layout is given below.

=================  =============================================================
item               rule
=================  =============================================================
bank               2c for slots 0 and 1, 2c + 1 for slots 2 and 3
row                (slot[0] * 14 + symbol) * 9 + rb / 8, rows 0..251 used
lane               rb % 8, entry bits [32 * lane + 31 : 32 * lane]
entry              [31:10] power sum, [9:0] max-hold code
=================  =============================================================

Rows 252 to 255 and lanes 2 to 7 of the ninth word of each symbol (RBs 66 to
71) are written only by the initialization and stay 0.

----------------------
9 Clocks and modes
----------------------

The clocks are listed in the following table under their constraint names.

=============  ==========================================================  ========  =============================
clock          source                                                      period    drives
=============  ==========================================================  ========  =============================
clk_core       port, north edge beside the PLL keep-out                    1.000 ns  top and partitions
clk_fab        generated, divide-by-2 of clk_core at the clock gate        2.000 ns  readout output side
axis_aclk      generated on the output port from clk_fab                   2.000 ns  host fabric
clk_smp0..3    ports, west edge (clk_smp inside the partition)             8.138 ns  smp_if write side
clk_cfg        port, north edge                                            20.00 ns  cfg_if port side
scan_clk       port, north edge                                            10.00 ns  every tree, shift mode only
=============  ==========================================================  ========  =============================

A divider flop on clk_core toggles in every cycle and enables a clock_gate on
clk_core, whose output is clk_fab. clk_fab therefore carries one clk_core high
phase in every two cycles (0.5 ns high, 1.5 ns low), and axis_aclk is the same
waveform driven onto the port. The divider is set to a known phase in the
first cycle of each core reset and then runs on. Its phase before the first
reset is arbitrary, which no function depends on, because clk_fab is
synchronous to clk_core at either phase. Note that a four-state simulation
whose reset is asserted from time zero therefore shows axis_aclk unknown, so
the project's reset check asserts the resets after the clocks have run.

There are two modes. In func, test_mode and scan_en are 0 by case analysis. In
shift both are 1 and only scan_clk is defined. A clock_mux with
select_test = test_mode puts scan_clk on every tree at its root: beside the
clk_core, clk_smpN and clk_cfg ports in the top, and after the clk_fab clock
gate. The partitions have no clock muxes of their own, and their shift
constraints create scan_clk on both clock ports.

Register groups can be clocked through clock_gate cells (ICGx1). The clk_core
path inside a partition is budgeted with one gate level. Every gate takes
scan_en on SE, so that shift clocks every flop.

The crossings are few and fixed. Samples cross from clk_smp to clk_core
through the Gray-pointer FIFO of 8 entries. Its core side takes an entry in
every clk_core cycle in which the synchronized write pointer shows one, and
its write side sees the read pointer two clk_smp cycles late, so the write
side never counts more than three entries in use. The full flag needs 8 and
can rise only if clk_core stops, or runs slower than clk_smp, while samples
arrive. A sample that arrives while the FIFO is full is not written and not
counted, so the sample count and every window position then lag the link by
the dropped samples until the next sample or core reset. A sample is written
into the FIFO on the clk_smp edge after the one that takes it, so while
clk_smp is stopped its last sample waits for the next edge. Register requests
cross between clk_cfg and clk_core as a four-phase level handshake, each level
through a sync_bit, with address and data held stable while the request is
high. clk_core and clk_fab are related and timed as synchronous clocks.

-----------
10 Resets
-----------

10.1 Synchronizers
~~~~~~~~~~~~~~~~~~

Each domain has its own reset pin: rst_core_n (clk_core and clk_fab),
rst_cfg_n, and rst_smp0_n to rst_smp3_n. Each is active low and asserts
asynchronously. In every domain it reaches, it passes a reset_sync, which has
two synchronizing flops (asynchronous clear, synchronous release) and then two
retiming flops. Only the retimed output is used, as a synchronous active-high
reset. This keeps an assertion at any phase of the clock away from
synchronous logic and from the clk_fab divider. In test_mode the pin cannot
hold a synchronizer in reset. No port accepts a transfer while the logic
behind it is in reset.

A reset is synchronized into, and clears, both sides of every crossing it
touches. The clk_cfg side of the register handshake takes the AND of
rst_cfg_n and rst_core_n at the pins. The clk_smp side of a sample FIFO takes
the AND of rst_smp_n and the partition's registered core reset. The top
pipelines its synchronized core reset to each partition's rst_core_n port,
and the partition's logic sees it at most 4 clk_core cycles after the top's
synchronizer. The pipeline delays assertion and release alike, so its depth
does not enter the minimum lengths of section 10.3.

10.2 A reset of one domain
~~~~~~~~~~~~~~~~~~~~~~~~~~

What each reset does on its own is given in the following table.

============  ==================================================================
reset         effect
============  ==================================================================
rst_core_n    The whole top and the core logic of every partition reset. Every
              sample FIFO is cleared on both sides. The clk_fab divider is
              cleared in the first clk_core cycle of the synchronized reset and
              toggles on, so axis_aclk never stops, and the clk_fab side sees
              reset on at least two edges with axis_tvalid low. The register
              handshake is cleared on both sides. The grids are initialized
              again (section 7.3). The twiddle tables are kept.
rst_cfg_n     The register handshake is cleared on both sides. Afterwards the
              core side takes no new request until a pending reg\_ access to a
              partition has been acknowledged, its reply discarded, and reg_req
              and reg_ack are both low.
rst_smpN_n    FIFO N is cleared on both sides. Partition N's sample count, open
              windows, tracker, lock and placement are cleared, and the top
              clears timing valid[N], so a new SSB message is needed. A window
              that closed before the reset is transformed and delivered.
============  ==================================================================

The sample path of a channel leaves reset at most 5 clk_smp cycles after
rst_smpN_n rises and at most 7 clk_smp cycles after rst_core_n rises. The
first sample with smp_valid high after that is sample 0. A link that must know
which sample is sample 0 keeps smpN_valid low for 7 clk_smp cycles after the
later of the two resets rises.

10.3 Minimum lengths
~~~~~~~~~~~~~~~~~~~~

The minimum lengths are 60 ns for rst_core_n and rst_cfg_n and 25 ns for
rst_smpN_n. They are derived from the reset_sync, with its two retiming
stages, as follows.

On assertion, the first edge after the pin falls may be lost to the
asynchronous clear of the synchronizer, and two retiming stages follow, so in a
domain of period T the synchronous reset clears the registers no later than
3T after the pin falls. On release the synchronous reset holds for two
synchronizing and two retiming edges, so the domain's first normal edge comes
no earlier than 4T after the pin rises. Where a reset clears both sides of a
crossing, the slow side (period Ts) must have cleared every level it sends
before the fast side (period Tf) samples again. The pin must therefore stay low
for::

    L >= 3 * Ts - 4 * Tf + d,    d <= 1 ns (clock-to-output, setup, recovery)

The terms of each reset are given in the following table.

============  ==============================  ====================================  ========  =======
reset         crossing that sets the length   terms                                 needed    minimum
============  ==============================  ====================================  ========  =======
rst_cfg_n     register handshake              3 * 20 - 4 * 1 + 1                    57 ns     60 ns
rst_core_n    register handshake              3 * 20 - 4 * 1 + 1                    57 ns     60 ns
rst_core_n    sample FIFO in the partition    3 * 8.138 - 1 + 1, delayed release    24.4 ns   60 ns
rst_core_n    clk_fab side, two edges         2 * 2                                 4 ns      60 ns
rst_smpN_n    sample FIFO                     3 * 8.138 - 4 * 1 + 1                 21.4 ns   25 ns
============  ==============================  ====================================  ========  =======

Both figures of the plan stand with the retiming stages, with 3 ns and 3.6 ns
to spare. For the core reset in the partition, both sides of the FIFO hang on
the pipelined reset, whose release the partition's core logic sees directly,
so only one clk_core cycle is subtracted. Every domain then holds its
synchronous reset for at least the pin's length, which is far more cycles than
any pipeline or handshake it clears.

--------
11 Scan
--------

Scan is full mux-D scan with SDFH cells. The flops of each level are stitched
clock by clock, so that a chain changes clock tree as seldom as possible, and
a lockup latch (DLLx1) is placed at every link between two trees. Chain 0 of
each partition and the top's chain 19 each change tree and hold two lockup
latches. No chain crosses a partition boundary between two flops, since the
partition chains run straight to the die ports, through one latch at the top
from release 1.6 (below). A partition has 4
chains on scan_in[3:0] and scan_out[3:0]. The top has 4 chains of its own and
brings the 16 partition chains to its ports, as shown below.

==================  ==========================================
top scan port       chain
==================  ==========================================
scan_in/out[3:0]    u_chan0, chains 0 to 3
scan_in/out[7:4]    u_chan1, chains 0 to 3
scan_in/out[11:8]   u_chan2, chains 0 to 3
scan_in/out[15:12]  u_chan3, chains 0 to 3
scan_in/out[19:16]  the top's own chains
==================  ==========================================

In the RTL scan_out is tied 0. The chains are stitched in layout. In
functional mode each scan_out port shows the last register of its chain, so
from release 1.7 no chain of the top ends on a register of the register
port that has no reset (u_cfg_if.hold_*, reply_rdata and await_release).

The chains hold the flops given in the following table, lockup latches
aside. The four copies of the partition have equal chains. The ECO of
release 1.1 adds four flops at the top (u_gate.g_channel[c].period_kept),
each linked into the chain of a flop that feeds it, right after that flop.
Release 1.2 lays the top out again from the 1.1 netlist, whose 5,398 flops
the stitch deals out in four chains of at most 1,350. Release 1.4 lays the
partition out again from the same netlist, and its chains keep their
lengths. The 1.6 RTL adds 40 flops to the partition, which hold the
operands of a placement (section 3.3), and none to the top.

==================  ==============================  ==============================  ==============================  ==============================
chain               release 1.0                     release 1.1                     release 1.2                     release 1.6
==================  ==============================  ==============================  ==============================  ==============================
partition, 0 to 3   1,256  1,256  1,256  1,255      1,256  1,256  1,256  1,255      as release 1.1                  1,266  1,266  1,266  1,265
top, 16 to 19       1,349  1,349  1,349  1,347      1,349  1,349  1,350  1,350      1,350  1,350  1,350  1,348      as release 1.2
==================  ==============================  ==============================  ==============================  ==============================

Order along the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stitch runs after global placement, before the clock tree exists. A
link between neighbours in placement then often joins two branches of one
clock's tree, a branch being all that hangs below one clock gate, or the
ungated tree. Such a link shares the clock path only down to the branch
point. Below it, the hold check takes the launch 5% early and the capture
5% late (section 13.1), about 15 ps at FF on the top's 150 ps of unshared
path, and adds the 8 ps uncertainty and any skew between the branches,
against a QN to SI delay of 35 to 45 ps. Release 1.1 had 1,918 such links
among its 5,392 links from flop to flop, and they carried 96% of the hold
buffers on the top's chains (run r16).

From release 1.2 the top's chains are ordered again once the tree is built,
before any hold repair, by the following rule.

- Each run of flops of one functional clock keeps its positions in the four
  chains and its lockup latches. Chain lengths and latches stay as the
  stitch made them, and the latch rule above is unchanged, since it is
  about links between the trees of two clocks. A flop may move to another
  chain within its run's positions.
- Inside a run the flops go branch by branch. The next branch is the
  nearest one among those whose mean clock arrival at the fast corner lies
  within 3 ps of the latest one left. The first run starts at scan_in[16].
- Inside a branch they go leaf by leaf (a leaf is the buffer that drives
  the clock pins), the next leaf being the nearest one, and inside a leaf
  by nearest neighbour. A link inside one leaf shares all but the last wire
  of its clock path.

The mean arrivals of the branches lie close together, so the order does not
make every link between branches launch later than it captures. Such links
are few and are repaired like any other. The layout writes each chain's
order, with the polarity of the bit at each element's input against
scan_in, to rtsa_top.scan_chains.txt in the hand-off. The project's scan
shift check flushes every chain of the final netlist.

The table below counts the links from flop to flop at the release 1.2 top,
in the stitch order of its own placement and after the rule (run r17).

====================================  ============  ============
link                                  stitch order  release 1.2
====================================  ============  ============
inside one leaf                       2,720         5,097
between leaves of one branch          757           214
between two branches                  1,915         81
====================================  ============  ============

Of the 81 links between branches, 33 launch earlier than they capture at
the fast corner (by up to 21.4 ps before repair). Their median length is
5.2 um and the longest is 142 um.

From release 1.4 the partition, laid out again, follows the same rule from
scan_in[0]. Its runs are the clk_core flops of chain 0 up to the clk_smp
flops, the clk_smp flops, and the clk_core flops of the rest of chain 0 and
of chains 1 to 3, so its two lockup latches keep their places. Placement
repair puts inverter pairs as well as buffers on some links. The rule
follows both, a link keeps none of them once the flops are linked again,
and a head's inverters count in the polarity. The stitch joins the lockup
latches to VDD and VSS at once. The layout writes the partition's order to
rtsa_channel.scan_chains.txt in the hand-off, in the same format as the
top's, and the project's scan shift check flushes all four chains of the
final netlist. The table below counts the partition's links in the stitch
order of the 1.4 placement and after the rule (run r25).

====================================  ============  ============
link                                  stitch order  release 1.4
====================================  ============  ============
inside one leaf                       2,843         4,831
between leaves of one branch          1,104         163
between two branches                  1,070         23
====================================  ============  ============

Of the 23 links between branches, 10 launch earlier than they capture at
the fast corner, by up to 4.8 ps before repair. Their median length is
2.6 um and the longest is 70.2 um.

The first clk_core run of chain 0 ends at the east edge, so the output of
scan_lockup_1 runs 164.6 um through an inverter pair to the first clk_smp
flop in the west. The link is a half-cycle path in shift and holds by more
than 5 ns, so the rule leaves it.

Release 1.5 lays the top out again with a new tree (section 12.4) and
orders its chains by the same rule, from scan_in[16], on the wire estimates
of the extraction rules that the 1.5 flow reads. The table below counts the
top's links in the stitch order of the 1.5 placement and after the rule
(run r31).

====================================  ============  ============
link                                  stitch order  release 1.5
====================================  ============  ============
inside one leaf                       2,588         5,072
between leaves of one branch          889           239
between two branches                  1,915         81
====================================  ============  ============

Of the 81 links between branches, 43 launch earlier than they capture at
the fast corner, by up to 8.5 ps before repair. Their median length is
4.8 um and the longest is 141.2 um. The chain lengths and the two lockup
latches of chain 19 are those of release 1.2.

Chain ends
~~~~~~~~~~

In shift the tester takes each chain end on scan_clk and expects it held for
500 ps after the edge (integration notes, section 9). A flop's output changes
just after its clock edge, so from release 1.6 every chain end passes a DLLx1
latch, scan_lockup_end_N, ahead of the buffer of its scan_out port. The latch
is open while its clock is low, so the port changes half a scan_clk period
after the edge. A top chain's latch takes the clock net of the chain's last
element. A partition chain's last flop lies inside the partition, so its latch
takes the clock net of the nearest top register on clk_core, whose leaves the
tree brings to the partitions' latest registers (section 12.4). Each latch is
placed beside the chain's last element, or the partition's pin, so that the
chain end reaches it before it opens and the long wire to the port follows it.
The layout adds the latches after the chains are ordered along the tree and
before any hold repair, and adds each of the top's chains' latch to
rtsa_top.scan_chains.txt. In functional mode the latch passes the chain end
after the falling edge of clk_core, within the chain ends' 0.1 ns budget.

Inside the partition a chain ends on whichever flop the stitch reached last,
and placement may leave the port buffer anywhere between that flop and the
pin. From release 1.6 each chain end's port buffer is moved beside its pin
after the placement's repair, and the wire from the flop is repaired on its
input side, so that the partition drives the top's wires from its edge. The
chains are ordered again after the tree, which ends them on other flops, and
the later repairs move the buffers again, to between 0.3 and 15 um of their
pins in x in the 1.6 layout. In the first 1.6 layout one buffer stood 124 um
from its pin after placement, and the top read 299 ps of slew at SS on that
pin.

----------------------------
12 Floorplan and clocking
----------------------------

12.1 Sizes
~~~~~~~~~~

The sizes below are the plan's estimates beside the figures of the first
full-size synthesis at HYPOTHESES = 4, which the floorplans use.

==============================================  =========  =========  =========  =========  ==========
quantity                                        partition  partition  top (own)  top (own)  basis
                                                estimate   measured   estimate   measured
==============================================  =========  =========  =========  =========  ==========
standard cells                                  27,000     25,380     17,000     25,813     synthesis
standard-cell area (um2)                        4,050      3,557      2,550      3,669      synthesis
SRAM area (um2)                                 3,160      3,160      22,344     22,344     kit LEF
core area at 53% utilization (um2)              13,600     12,673     46,970     49,082     derived
SRAM input pins                                 338        338        2,128      2,128      kit LEF
==============================================  =========  =========  =========  =========  ==========

The SRAM areas are 702.24 um2 for a fakeram_256x64 (16.72 x 42.0 um),
351.12 um2 for a fakeram7_256x32 (8.36 x 42.0 um) and 2,793 um2 for a
fakeram7_256x256 (33.25 x 84.0 um). A partition needs
(3,557 + 3,160) / 0.53 = 12,673 um2, which at 230 rows of 0.27 um is
204.066 x 62.1 um (3,779 sites). Its core is inset one row at the top and
bottom, so that the edge rails keep their vias to the straps. The top's own
cells and SRAMs need (3,669 + 22,344) / 0.53 = 49,082 um2.

The frozen design's cells are given by unit in the following two tables, as
counted by scripts/unit_sizes.py in the synthesized netlists. Synthesis keeps
the names of registers and macros only, so every other cell is counted with
the unit of the nearest named cell that it feeds, and a cell that feeds only
SRAM pins with the unit that feeds it. Cells that feed only output ports are
listed as ports. The counts are therefore close estimates at the borders
between units.

=====================  ========  =========  ==========
partition unit         cells     um2        share
=====================  ========  =========  ==========
capture                9,519     1,338.6    37.5%
tracker (in capture)   4,555     629.9      18.0%
fft                    5,886     841.6      23.2%
rbpower                2,787     397.2      11.0%
smp_if                 981       183.9      3.9%
sequencer              798       116.0      3.1%
edge registers         430       68.1       1.7%
regs                   312       40.5       1.2%
ports                  107       4.8        0.4%
total                  25,375    3,620.7    100%
=====================  ========  =========  ==========

=====================  ========  =========  ==========
top unit               cells     um2        share
=====================  ========  =========  ==========
grid (4 engines)       14,110    2,005.6    59.4%
readout                4,045     677.9      17.0%
gate                   3,607     497.2      15.2%
regs                   881       133.5      3.7%
cfg_if                 475       77.9       2.0%
ssb                    371       56.7       1.6%
ports                  169       7.5        0.7%
rst_clk                94        17.3       0.4%
total                  23,752    3,473.5    100%
=====================  ========  =========  ==========

The top's excess over its first estimate of 17,000 lies in the four grid
engines, 3,496 to 3,559 cells each. An engine updates a whole row of eight
lanes with one read and one write of its bank, so it holds two slots of
eight 32-bit lanes (512 flops behind 16 clock gates), and it applies eight
saturating 22-bit adds and 10-bit max-hold compares across the 256-bit word
of either bank in one cycle. The top has no edge registers of its
own, since every partition port is registered inside the partition.

12.2 Die and channels
~~~~~~~~~~~~~~~~~~~~~

The die holds four partitions, three 5 um channels between them, the top's own
area and the 50 x 50 um keep-out: 4 x 12,673 + 3 x 5 x 204.066 + 49,082 +
2,500 = 105,333 um2. At 1.4:1 this is 384.01 x 274.29 um, taken as 7,112
sites by 1,016 rows, 384.048 x 274.32 um. The top's own utilization counts
its cells and SRAMs over the die less the partitions, the channels between
them and the keep-out, 26,013 / 49,099 = 53.0%.

The partitions stand in a column along the west edge, chan0 at the south, with
5 um channels between them (limit 10 um), at y = 5.472 + 67.104 k um. An
8.208 um strip at the west die edge holds the port buffers and the clk_smp
clock muxes, so the column spans x = 8.208 to 212.274 um. Positions are
snapped so that every pin lands on a routing track.

12.3 Placement
~~~~~~~~~~~~~~

Data flows west to east. Each partition's sample pins are on its west edge,
level with its die ports. Its clk_core, start\_, sym\_, gate\_, rbp\_, reg\_ and
scan pins are on its east edge, facing the top. Inside a partition the SRAMs
stand along the south edge in two groups: ring half A (banks 0 and 1) at the
west end and half B (banks 2 and 3) with the twiddle bank at the east end, with
their pin edges facing each other within each group and the transform
datapath between the groups. One row of all five banks was tried first and
left 14,698 global-route overflows, because the banks block M2 to M4 over
42 um of the 62.1 um height. Soft placement blockages over the strips above
the groups keep those strips for routing.

The top occupies the east part. Each channel's two grid banks stand as a pair
with their pin edges facing each other (one mirrored) and the grid engine
between them. The pairs of chan0 and chan1 form the south row and those of
chan2 and chan3 the row above. The control units (ssb, cfg_if, regs, gate,
rst_clk) lie in the north band west of the keep-out, and readout lies at the
east edge near the AXI pins. The keep-out is a placement and routing blockage
on M1 to M7 at the northeast corner.

12.4 Clock tree
~~~~~~~~~~~~~~~

clk_core enters on the north edge just west of the keep-out. A placed trunk on
M6 and M7 runs from
the root mux to a tap level with the middle of the partition column, about
100 um west and 136 um south, and branches with matched lengths of about
100 um to the middle of each partition's east edge (y = 37.0, 104.1, 171.2
and 238.3 um). Up to release 1.4 a buffer beside each pin drove the
partition. From release 1.5 each branch drives its two pins directly,
which brings them 13 ps earlier at SS (run r30). Up to release 1.4 the
trunk also named a non-default rule of twice the width and spacing, which
the router wrote at the least width without the rule's spacing, so the
trunk has always been routed at the default rule, and from release 1.5 it
names none (design review section 7). With the root mux the trunk is
about 360 um and 215 ps at SS. Each partition's tree runs west
along its long axis, about 250 um of M4 and M5 with one clock gate and two
buffer levels, and its registers lie 205.1 to 224.7 ps behind the pin
(201.9 to 221.5 ps behind the sharper edge of a leaf buffer). The
insertion is thus about 445 ps against the limit of 600 ps. The top's own
sinks hang on a tree whose latest registers are matched to the partitions'
latest, and the skew across all clk_core registers is at most 100 ps.

Inside a partition, a clock gate whose registers form two groups more than
40 um apart gets a copy for the smaller group, placed at that group's
centre. The rbpower gate is split so: its output registers stand at the east
edge, 62 um from the rest of the unit, and behind one gate they arrived 55 to
65 ps after the partition's other registers. A group of fewer than eight registers
stayed on its gate up to release 1.3. In the release 1.4 placement only six
rbpower output registers stand at the east edge, 61 um from their gate, and
on its branch they arrived 263 ps at SS, 34 ps after the latest register of
the released partition. From release 1.4 a group of four or more gets a
copy. The windows gate, whose far group has 16 registers, is split under
either rule, so the change adds only the rbpower copy.

The top's tree and its hold repair are balanced to the released partition's
clock arrivals, so a partition laid out again keeps its registers and SRAM
clock pins within 10 ps of the released range at SS and FF. The rule
bounds the range, not each register: single registers, the port
registers among them, move by more than 10 ps. The top's ECO of release
1.4 times its boundary against the new views and repairs it (section 13.3).
The table gives the arrivals from the partition's clock pin by the
project's clock tree check on the partition alone, with the SPEF of the
flow's final stage (run r25).

==========================  ==================  ==================
arrivals at SS / FF         release 1.1         release 1.4
==========================  ==================  ==================
registers, SS               213.9 to 229.5 ps   209.2 to 228.7 ps
registers, FF               136.8 to 156.0 ps   135.8 to 162.7 ps
SRAM clock pins, SS         170.5 to 177.5 ps   160.5 to 174.3 ps
SRAM clock pins, FF         118.0 to 124.6 ps   109.2 to 128.0 ps
==========================  ==================  ==================

The clk_fab divider and gate are clocked from the first stage of the delay
line that holds back the top's own registers, beside the root, so the clk_fab
registers arrive at about 370 ps at SS, under the 420 ps limit with about
50 ps in hand and ahead of the clk_core registers. The clk_fab to clk_core
bits take hold buffers. SRAM
clock pins are taken off the tree before clock tree synthesis and driven about
50 ps ahead of the local registers, which eases hold at the SRAM inputs. Each SRAM clock
buffer hangs on the nearest tree net whose arrival lies within 15 ps of its
target. The tree nets lie about 30 ps apart, so in release 1.4 three SRAMs
came 13 ps ahead of target and 10 ps ahead of the released window. From
release 1.4 such a buffer of the partition steps down to weaker cells
(BUFx12f to BUFx8 and on) until its pin lies within 5 ps of the target. The
top keeps its BUFx12f buffers and the 15 ps window. In the trial layout of
the release 1.5 design review the clock pin of grid bank 4 came 15 ps ahead
of the others at SS, with its setup met by 54.6 ps, and in the release
layout the eight pins span 371.0 to 383.7 ps at SS. The
grid's read-modify-write starts and ends at the same SRAM clock pin, so this
costs it nothing. The clk_smp trees stay within 350 ps insertion and 80 ps skew.

Up to release 1.4 the top's own sinks hung on one tree that the builder
grew below a head buffer after a line of five delay buffers. Its skew was
78.3 ps flat at SS from release 1.2 on (run r17), for two causes. Four reset
synchronizers in the strip west of the partitions came early, because the
builder priced their 210 um clock wire at 64 ps, where extraction gave 15
ps. The registers behind the lane gates of two grid banks came last. From
release 1.5 every stage of the top's flow estimates wires from the
extraction rules, so the builder and the repairs see the wire delays that
extraction gives, and the top's sinks hang on twelve groups, each below a
head buffer that stands beside the root.

The groups are found by place and by unit, as the table gives. In the
release layout the sample reset synchronizer of channel 0 stands east of
the partitions and hangs on the north group.

==================  ======  ==============================================
group               sinks   what it holds
==================  ======  ==============================================
west                6       the sinks in the strip west of the partitions,
                            three of the four sample reset synchronizers
gridN_gates         19      the clock gates of grid bank N, its lane gates
                            and its edge gate (four groups)
gridN               96      the other registers of grid bank N (four groups)
readout_gates       4       the readout's row gates
readout             37      the other readout registers
north               1,186   the other sinks: the control units of the north
                            band (u_cfg_if, u_gate, u_regs, u_ssb and
                            u_rst_clk)
==================  ======  ==============================================

The heads take their clock from a delay line of BUFx12f stages that starts
at the root mux, with a BUFx4 first so that the mux drives the trunk as
before. The trees behind the clock gates are built first, then each
group's tree. Each group is then moved along the line until its latest
register arrives at the aim at SS (441 ps in release 1.6, 440 ps in release
1.5), and last its head takes the stage within
one on either side and the size (BUFx24, BUFx16f, BUFx12f or BUFx8) that
brings it nearest, which leaves every group within 4 ps of the aim on the
tree's estimate. The stages after the last one taken are removed. The
SRAM clock buffers are hung on the groups' trees after that, 50 ps ahead of
the registers, as below, and the load that they add moves a gate group by
up to 6 ps. The aim is the partitions' latest register less about 3 ps.
The estimate of the tree's stage prices the trunk by the layers it will be
routed on and reads it 20 to 30 ps early, so the aim is given as a number
(GROUP_AIM), set from a trial layout whose partitions' latest register
came at 443.4 ps (run r30) and moved by as much as the partition's latest
register behind its pin in release 1.6 (run r32). Between runs the router gave the same trunk
215 to 222 ps at the partition pins at SS, from the coupling to its
neighbours, so the top's latest register may come a few picoseconds
before or after the partitions'. The flat clock tree check judges the
skew and insertion on the final layouts. The table gives the arrivals at
SS from that check, with the router's extraction (runs r31 and r33).

==================================  ==================  ==================  ==================
clk_core, SS                        release 1.4         release 1.5         release 1.6
==================================  ==================  ==================  ==================
partition clock pins                236.5 to 237.1 ps   214.7 to 215.7 ps   213.2 to 215.3 ps
partitions' registers               438.5 to 458.7 ps   419.6 to 440.4 ps   412.4 to 440.8 ps
top's registers                     395.6 to 474.0 ps   417.3 to 445.0 ps   420.7 to 450.5 ps
flat skew / insertion               78.3 / 474.0 ps     27.7 / 445.0 ps     38.0 / 450.5 ps
==================================  ==================  ==================  ==================

In release 1.6 the partition's own tree spreads its registers over 25.5 ps
(19.5 ps in release 1.4), and the grid banks' gated branches of the top
spread over 17 to 24 ps as in release 1.5, which sets the flat skew.

The insertion budget of release 1.5 at SS is given below, from the flat
check and the trunk's own timing on the router's extraction (runs r30 and
r31). Release 1.6 keeps the structure (run r33).

==================================  ======================================
level                               arrival at SS
==================================  ======================================
root mux output                     about 49 ps
trunk, four BUFx24 levels to the    214.7 to 215.7 ps
partition pins
partitions' registers               419.6 to 440.4 ps
delay line, one BUFx12f stage       about 16 ps a stage (11 ps at FF), 8 to
                                    17 stages before a head
groups' latest registers, aim       440 ps
top's registers                     417.3 to 445.0 ps
top's SRAM clock pins               371.0 to 383.7 ps
clk_fab registers                   up to 364.9 ps
==================================  ======================================

The groups cost clock power. Each has its own tree from its head beside
the root, so the builder lays a buffered route from the north-east corner
to each group, and the top's clock tree takes 2.77 mW at the workload in
release 1.5 and 2.68 mW in release 1.6, against 1.92 mW in release 1.4
(runs r31 and r33). One group on the same line gave
the power of release 1.4 back, with a flat skew of 44.9 ps (run r30).

Chip integration relies on the arrivals at the partition clock pins, given
below at SS and FF from the flat check on the 1.7 layout (run r35). On the
1.6 layout the sign-off command's extraction read the trunk about 8 ps
later at FF (about 10 ps in release 1.5, section 13.3).

==========  ==========  ==========
pin         SS          FF
==========  ==========  ==========
u_chan0     213.8 ps    144.5 ps
u_chan1     214.1 ps    144.8 ps
u_chan2     211.6 ps    142.8 ps
u_chan3     211.7 ps    142.9 ps
==========  ==========  ==========

Both modes hold scan_en and test_mode by case analysis, and the layout
tools neither estimate nor extract the wires of a constant net, so their
repairs never see the slew of the scan enable tree. The sign-off command
reads every wire. In release 1.4 a gate copy hung a 64 um branch of that
tree on an INVx2, and 18 pins were over the 320 ps limit at SS, the worst
at 335.5 ps. From release 1.4 the partition's scan_en and test_mode nets are
estimated and repaired after the tree with the case analysis lifted.

In shift, scan_clk enters each functional tree at its root mux and follows
the same buffers and gates as the functional clock, so a link inside one
clock's tree sees the same clock arrivals in both modes. What a link pays
for hold is set by where its two clock paths part. The top's own tree
splits into 82 clock gates below a common trunk, and a link between two of
these branches is exposed to the derates of about 150 ps of clock path on
each side. From release 1.2 the top's chains follow the tree (section 11),
so that nearly every link shares its clock path down to one leaf.

12.5 Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition's grid has M1 and M2 followpin rails and vertical M5 straps, joined
to the SRAMs' M4 rails, with its pins on M5. The top adds M5 straps in its own
area, M6 and M7 straps over the partitions and SRAMs joined to the partitions'
M5 pins, and an M8 and M9 mesh with its pins on M9. The drop inside a
partition adds to the drop of the top's grid that feeds it, so the 3% static
limit is shared out as 1% inside a partition and 2% at the top. SRAM power for
the analysis is 6 mW per fakeram7_256x256, 3 mW per fakeram_256x64 and 2 mW
per fakeram7_256x32.

12.6 Routing layers
~~~~~~~~~~~~~~~~~~~

Signals are routed on M2 to M5 inside a partition and M2 to M7 at the top,
and M1 holds only the cells' own pins and rails. M8 and M9 carry power only.

-------------------
13 Timing budgets
-------------------

13.1 Corners and uncertainty
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup is met at SS, 0.63 V, 100 C with 5% OCV, and hold at SS, TT and FF in
both modes, flat across the hierarchy. Setup uncertainty is 3% of each period
(30 ps on clk_core) and hold uncertainty 8 ps. SLVT cells are at most 35% of
each level. The planned critical paths are the grid read-modify-write, the SRAM
read data into the transform, and the butterfly multiplier, which is pipelined
for 1.0 GHz.

Top port budgets count from the mean clock arrival at the registers of the
port's clock (the register nearest that mean stands for it; macros, clock
gates and the divider are left out), so the insertion cancels at the ports.
Every port register lies within 5% of the period of that mean (50 ps on
clk_core).

13.2 Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition port budgets are derived from the top's floorplan. Every
partition port is registered on both sides, so a top-to-partition path is a
flop, wire and buffers, and a flop. The partition's input delay and output
delay on clk_core are each budgeted at 40% of the period (0.40 ns), to be
confirmed from the top's placed floorplan. The smp\_ ports carry the die
ports' budget (0.4 ns minimum, 3.7 ns maximum) plus the delay of the west
strip's port buffers.

13.3 Hold buffers
~~~~~~~~~~~~~~~~~

Hold buffers may take at most 8% of the standard-cell area in a partition and
10% at the top, counted here in buffers of 0.0729 um2 (BUFx2_ASAP7_75t_R). The
budgets are given in the following table. From release 1.2 the top also aims
at 3.0% for all its hold buffers and 0.5% for those on scan links.

=========  ===============  ========  ===============  ==========================================
level      cell area (um2)  budget    buffers          expected demand
=========  ===============  ========  ===============  ==========================================
partition  4,050            324 um2   about 4,400      338 SRAM input pins, chain links, boundary inputs
top        2,550            255 um2   about 3,500      2,128 SRAM input pins, chain links, crossings
=========  ===============  ========  ===============  ==========================================

One buffer on every SRAM input pin of the top would take 155 um2, 61% of its
budget, which is why the SRAM clock pins are driven early. The partition's
budget is ample. Hold at top-to-partition paths at the fast corner draws on
both budgets. The project's hold-buffer check counts each buffer at its own
area, against the level's measured standard-cell area (4,475.9 um2 at the
release 1.1 top, 4,283.2 um2 in the partition), and all percentages below
are of that area.

Repair margin
.............

The flow repairs hold in functional mode at the slow and the fast corner
together: after the tree on the placement's wire estimates, again on the
global routes, and last on the extracted routes. The first two keep 10 ps
in hand (HOLD_SLACK_MARGIN) on top of the 8 ps uncertainty, the last 5 ps.
The 10 ps cover the difference between estimated and extracted wires for
most links. At the release 1.2 top, of 4,778 links whose estimate after
the tree was under 40 ps, the extracted fast-corner slack was 3.2 ps lower
on the median and 12.5 ps lower at the 5th percentile, and the margin
covered 91% of them (run r17). The repair on the global routes and the last
round on extracted wires take the rest.

The partition derives its margins in the same way, against the wires that
the sign-off command extracts. Its links are short and none runs on a
trunk, so its estimates lie closer. On the release 1.4 partition, of 4,690
links whose estimate after the tree was under 40 ps, the sign-off wires
gave a fast-corner slack 0.9 ps lower on the median, 2.2 ps lower at the
5th percentile and 3.4 ps at the 1st, and a 5 ps margin covered 99.7% of
them. On the global routes the figures were 0.2, 1.6 and 3.6 ps, and 5 ps
covered 99.6% (run r25). The partition therefore keeps 5 ps in hand at all
three stages. Up to release 1.3 it kept 18 ps after the tree and on the
global routes, to allow for flat timing reading its hold 4 to 6 ps worse
than timing alone and for the port budgets of shift. On the 1.4 layouts
flat timing reads the partition's worst hold at FF as the partition alone
does, and the sign-off command times shift at every corner. The table
gives the hold buffers that each stage adds.

============================  ==================  ==================
hold buffers added            release 1.1         release 1.4
============================  ==================  ==================
margin in hand                18 / 18 / none ps   5 / 5 / 5 ps
after the tree                905                 139
on the global routes          137                 97
on the extracted routes       none                0
by the 1.1 ECO                5                   none
in the final netlist          1,047 (1.94%)       236 (0.50%)
============================  ==================  ==================

The repair on the global routes adds about 100 buffers whatever its margin.
Its worst end before repair was start_count_q[15], a register fed from an
input port, at +1.0 ps with 5 ps in hand (+5.1 ps with 10 ps). With 10 ps in
hand at both stages the partition had 241 buffers, and with 10 ps after the
tree and 5 ps on the global routes 257 (run r25). A smaller margin would
remove few of the 236.

At the top's ECO of release 1.4 the hold into the partitions' inputs is
repaired to 25 ps at FF on the router's wires, and the rest of the top to
5 ps. The router's extraction reaches the partitions' clock pins through
the placed trunk sooner than the sign-off command's, and on the five
partition inputs nearest to their limit in release 1.2 it read hold 10.1
to 11.9 ps better at FF. The 12.4 ps aim of release 1.4 and 11.9 ps make
24.3 ps, rounded up to 25 ps. The repair puts one buffer at a time before
an input that falls short (run r27).

From release 1.5 the top's flow estimates wires from the extraction rules
at every stage (section 12.4), and its margins were derived again on the
1.5 layout in the same way: each scan input and each pin that a hold
buffer drives, timed in functional mode at SS and FF together on the wires
that each repair saw, against the sign-off command's extracted wires at FF
(runs r30 and r31). The table gives sign-off's slack less the stage's for
the links between registers that the stage saw under 40 ps, on the
release layout. A negative figure means that the stage read the link
better than sign-off does. Ends fed from ports, 31 to 41 of them, are left
out, since their budgets follow the order in which a session reads the
constraints and the wires.

==============================  =======  ========  ========  ========  ========  ============
stage                           links    median    5th pct   1st pct   lowest    5 ps covers
==============================  =======  ========  ========  ========  ========  ============
after the tree                  4,821    -0.3 ps   -1.6 ps   -3.3 ps   -8.2 ps   99.8%
on the global routes            4,851    -0.3 ps   -2.0 ps   -3.6 ps   -10.2 ps  99.7%
on the extracted routes         5,365    +2.7 ps   +0.5 ps   -0.1 ps   -12.9 ps  99.9%
==============================  =======  ========  ========  ========  ========  ============

5 ps would therefore serve after the tree and on the global routes, as in
the partition. The top keeps 10 ps at those two stages and 5 ps on the
extracted routes. A trial with 5 ps at all three stages (run r30, E12) had
298 hold buffers before its ECO stage against 285 with 10 ps (E11): the
repair on the global routes pads ends that meet its margin narrowly
whatever the margin.

The partition inputs are another matter. The router's extraction still
reads the trunk to the partitions' clock pins about 10 ps sooner at FF
than the sign-off command's (146.2 against 156.6 ps at u_chan0/clk_core),
whose extraction gives four of the trunk's five nets 3 to 15% more
capacitance with the same resistance. Over all 492 partition inputs the
sign-off wires read hold at FF 8.2 ps worse on the median, 11.7 at the 5th
and 13.0 at the 1st percentile, and 14.5 ps at the most (13.8 ps on the
trial of run r30). The aim of the release for hold into the partitions is
release 1.1's +12.4 ps, and 12.4 and 14.5 ps make 26.9 ps, so the ECO stage
repairs the partition inputs to 27 ps on the router's final wires. It
judges a buffer that it adds before the buffer is routed, and reads the
constraints before the wires. On the release layout no input fell short,
and the worst, u_chan0/scan_in[2], reads +36.8 ps on the router's wires and
+26.4 ps on the sign-off command's. The groups are balanced at SS. At FF
the top's registers arrive at 258.4 to 292.0 ps and the partitions' at
280.0 to 307.8 ps, so the boundary's hold at FF includes that offset. The table gives the hold
buffers that each stage adds.

============================  ==================  ==================
hold buffers added            release 1.4 top     release 1.5 top
============================  ==================  ==================
margin in hand                10 / 10 / 5 ps,     10 / 10 / 5 ps,
                              25 ps into the      27 ps into the
                              partitions          partitions
after the tree                93                  82
on the global routes          429                 96
on the extracted routes       0                   0
by the ECO stage              5 added, 14 gone    25 added
in the final netlist          513 (1.02%)         203 (0.40%)
============================  ==================  ==================

The SI pins of the scan flops have a hold check that no condition disables,
so functional mode repairs the chain links too. Inside each clock's tree it
sees the clock arrivals of shift, since scan_clk follows the same buffers
and gates (section 12.4). The one exception was the link from the clk_cfg
lockup latch into the first clk_fab flop of chain 19. Up to release 1.3,
functional mode timed it for hold across two unrelated clocks, and its
repair put 14 buffers there that shift does not need. From release 1.4
the functional constraints relate clk_cfg and clk_fab as they relate
clk_cfg and clk_core, with a bound of 1,000 ps where a path crosses and no
hold check. No functional path crosses between the two clocks and none
runs from clk_fab to clk_cfg, so the bound and the exception name the
direction from clk_cfg alone. The link's hold check stays in shift, where
scan_clk drives both ends. The 1.4 top's ECO takes the 14 buffers off, and
the link's hold in shift is +4,897.6 ps at FF (run r27). The change stands in a file of its own that
only the 1.4 flow and sign-off read, so that releases 1.0 to 1.3 keep
their constraints.

Demand by kind of path
......................

A QN to SI link needs a buffer where its delay, 35 to 45 ps at FF, falls
short of the cell's hold time, the uncertainty, the margin, the skew between
its two clock pins and the derates on the clock path that the two do not
share. The expected demand follows from where the two clock paths part, as
measured on the release 1.1 top at FF in shift mode, with the buffers taken
out and the wires estimated from placement (run r16). The table counts the
links from flop to flop and gives medians.

=================================  =======  ==========  ==================  ============  ============
link                               links    delay       hold, uncertainty   slack         under the
                                                        and derates                       margin
=================================  =======  ==========  ==================  ============  ============
inside one leaf                    2,747    39.6 ps     12.8 ps             26.1 ps       none
between leaves of one branch       727      43.9 ps     17.6 ps             26.3 ps       2%
between two branches               1,918    39.1 ps     28.0 ps             12.8 ps       38%
=================================  =======  ==========  ==================  ============  ============

The skew between the two clock pins is near zero on the median in every
row, so what sets the demand is the 15 ps of derates that a link between
two branches carries.

In release 1.1, 743 links fell under the margin, and the repair buffered
1,291 of the 1,918 links between branches (67%) with 1.66 buffers each and
33 of the 727 links between leaves of one branch with 2.0 each. It pads
ends that meet the margin narrowly too (run r16), and the scan links
carried 2,160 buffers (3.98%) by the project's hold-buffer check. With the
chains ordered along the tree (section 11), the release 1.2 top keeps 81
links between branches and 214 between leaves of one branch. At the release
1.1 rates they need about 90 and 20 buffers, 110 in all, or 9 um2 and 0.2%
of the top's area, under the 0.5% aim. The other kinds (crossings, SRAM
pins, partition inputs, ports and register paths inside the top) took 995
buffers in release 1.1 (1.86%). Most of them are padding of ends that met
the margin (run r16), and the repair pads fewer ends where fewer lie near
the margin, so the release 1.2 top is expected under 1.5% in all.

The partition's chains kept the stitch order up to release 1.3. Of its
1,047 hold buffers (1.94%), 795 were on chain links, 646 of them on the
1,129 links between two of its 21 branches (run r16), and 252 stood at its
input ports. Release 1.4 lays the partition out again with its chains
ordered along the tree (section 11), which leaves 23 links between
branches. Its hold buffers are 236 (0.50%), 7 of them on chain links
(0.01%) and 228 at its input ports (0.48%), by the project's hold-buffer
check (run r25).

13.4 Timing exceptions in shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In shift mode one clock, scan_clk, drives every tree, so crossings that are
bounded by set_max_delay in functional mode become paths inside one clock.
Three groups of their hold checks are dropped in the shift SDCs, and their
setup checks stay. The table gives each group and the reason that it cannot
fail.

=========================================  ===============================================
paths (hold only)                          reason
=========================================  ===============================================
partition: clk_smp FIFO words, write       scan_en is 1 by case analysis in shift, so the
pointer and write flag to the clk_core     mux of every scan flop selects SI and its D pin
D pins of smp_if                           captures nothing. The synchronizer first stages
                                           are plain flops on no chain, so what they
                                           capture is never shifted out.
top: cfg_if request and held access to     as above, for the register port's crossing
the clk_core synchronizer and bus
registers
top: readout's clk_fab control registers   as above, for the readout buffer's crossing
to the D pins of the readout
=========================================  ===============================================

The exceptions end only on D pins, so every chain link (the SI pins and the
lockup latches) keeps its hold check, and the sign-off's shift-mode timing
judges them at every corner.

Proof of the exceptions
.......................

The reasons in the table are proved on the final netlist of each level,
with scan_en and test_mode held at 1. Two copies of the netlist are
compared, and in one of them every D pin that an exception names is cut
from its net and driven by an input of its own. The pins are found from the
patterns of the shift SDC, and a pattern that matches no cell stops the
proof. Every flop, lockup latch, clock gate latch and SRAM stands in both
copies as an input that holds its state, and the library's functions give
what is compared for each, as listed below. The chains are traced from the
scan_out ports back over SI pins, lockup latches, buffers and inverters. At
the top the partitions are boxes whose input pins are compared, since each
partition has its own proof.

=======================  ===================================================
element                  compared terms
=======================  ===================================================
flop                     next state, clock, clear and preset
latch, clock gate latch  data and enable
SRAM, partition          every input pin
scan_out port            its value
=======================  ===================================================

A register off the chains whose next state can take up a cut pin's value
is given a state of its own in each copy, and its own terms are not
compared. So is any register that such a state reaches through logic, with
the held nets at their values. Every other element shares its state between
the copies. When the copies agree, every shared element has the same next
state in both, whatever the cut pins and the separate states hold. By
induction from a common start, the chains and the scan_out ports then agree
in every shift cycle, whatever the excepted D pins capture. The separate
registers may hold anything, but no shared element depends on them, so
their later states cannot reach a chain flop while shift holds. On the
release 1.4 netlists they are the synchronizer first stages below (run r29).

=========  ==========================================================
level      registers with a state of their own
=========  ==========================================================
partition  u_smp_if.g_write_gray_sync[0..3].u_sync.stage1 and
           u_smp_if.u_write_active_sync.stage1
top        u_cfg_if.u_sync_req.stage1
=========  ==========================================================

The proof holds only while scan_en and test_mode are 1. A capture cycle,
in which scan_en is 0 and the flops take their D pins, is outside it, and
so is the timing of the chain links, which the shift-mode sign-off judges,
and any pulse on a clock. The die resets' exception starts at ports and
names no capture pin, so it is not part of the proof.

13.5 Symbol gate latency
~~~~~~~~~~~~~~~~~~~~~~~~

The gate decision takes 3 clk_core cycles from its launch flop in the top to
the sequencer flop (launch, a repeater flop at the partition's edge, the
partition's input flop, the sequencer), against a limit of 4.

13.6 Transform cycle budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The work per window is given in the following table. Every line is a fixed
number of cycles.

=======================================  =============
step                                     cycles
=======================================  =============
10 stages of 512 butterflies             5,120
10 drains of 9 cycles                    90
power pass, 66 RBs 6 cycles apart        396
start and pipelines                      17
total                                    5,623
=======================================  =============

A transform starts 5 cycles after its window's last ring write, and its RB 65
is driven on rbp\_ 5,618 cycles after that. CYCLES (Crosswind-RTSA interface,
section 11) therefore reads exactly 5,623, which leaves 1,377 cycles (19.7%)
under the 7,000-cycle requirement. When a twiddle register access is granted
in the cycle in which a transform would start, the transform starts one cycle
later and CYCLES reads 5,624.

No transform waits for the one before it. Let windows A and B be opened one
after the other. Either B starts while A is open, which section 3.8 allows
only 768 samples or more after A's start, or B starts after A has closed, at
least 1,024 + 88 samples after A's start. The taper lengths of the two
windows differ by 40 samples at most, so B closes at least 728 samples after
A, which is 5,924 clk_core cycles at 8.138 cycles a sample. A's transform
drives its RB 65 at most 5,624 cycles after A's close, and B's transform may
start in the next cycle. B's transform is due 5 cycles after B's close, so it
starts on time with about 300 cycles (37 samples) to spare. The sample clock's tolerance takes a small part of that.

Windows placed by the recursion of section 3.4 start about 1,096 samples
apart (1,160 after a long prefix), and both chains are pulled toward the same
symbol timing, so the 768-sample rule drops none of them while the tracker
follows. It drops the first window of a start count that lands less than 768
samples after an open window, and the one window that a loss of lock moves back
to the grid after a drift of more than 328 samples (section 3.8).

The hard limit is the reuse of the half. Window k+2 opens in the same half
Delta(s_k) + e_k - (1024 + T) samples after window k closes, which is 1,072
samples or 8,724 cycles at T = 96. At T = 128 with the most negative
correction of H = 16 it is 1,032 samples (8,398 cycles), still above the
requirement.

----------------
14 Verification
----------------

14.1 Testbench
~~~~~~~~~~~~~~

The testbench (tb/rtsa_tb.sv) drives rtsa_top at its ports only, so every
check below is made from the ports. It runs the cases of the reference model
and directed tests, whose results it checks against rules of this
specification computed in the testbench. The runs are listed in tb/runs.txt
and, with the same arguments, in the sign-off command's bench list, which
allows 12 runs and 40 s for all of them together. The runs are given in the
following table.

==================  ==========================================================
run                 shows
==================  ==========================================================
workload            model case, sustained load on four channels, the
                    transform_cycles figure
dr1_step, pullin    model cases, timing steps and pull-in, lock
fullscale,          model cases, full-scale tones, loaded and empty RBs,
dynamic_range       saturation
ssb_start, tdd_gap  model cases, start near a period boundary, silent windows;
                    in ssb_start then start counts that place a window 100 to
                    768 samples behind an open one (section 14.2), and a
                    window on a free half after one left unopened by a
                    re-placement (section 3.8)
resets              each reset alone and all together at minimum length, scan
                    shift, rst_cfg_n with a twiddle read pending; then a
                    twiddle read that meets a transform start, a window
                    not opened after a corrected one (section 14.2), an SSB
                    message in the first cycles after a core reset, and
                    register reads and writes cut by either reset, 20 to
                    100 ns after the request
readout_reset       core reset during a stalled readout
grid_init           grid initialization, readout commands, register decode
sample_reset        a sample link reset in mid-stream, then an SSB message 5
                    to 33 ns after a sample reset ends, at eight phases of
                    clk_smp
races               requests that meet (section 14.2), and bursts of 3 to 9
                    start counts in consecutive cycles and start counts met
                    by a WINDOW write (section 3.3)
==================  ==========================================================

One more run of the same testbench, drift_loss, is kept out of the bench
list because of its length and is run on its own by make, in about 30 s of
four-state simulation (about 200 s in the two-state build). Channel 0
receives noise symbols with a true cyclic prefix, and the 16 samples on each
side of a prefix repeat inverted 1,024 samples later, so that the peak lane
is always the one nearest the prefix. From symbol 3 on, the prefix of every
odd symbol lies one sample later than the one before, 27 samples a TDD
period, and both chains follow with corrections of +1. With four lanes a
correction moves a chain by at most one sample, so the drift passes 328
samples only after about 660 windows. Once a window lies 336 samples behind
the grid, the prefixes step back 8 samples, and four corrections of -2 lose
the lock at window k. From window k+2 on the prefixes lie on the nominal
grid, and after the lock returns they move 2 samples later. WINDOWS and
STATUS are read after every close, which places each window within about
35 samples, and every window is checked against the position recursion, the
spacing rule, the correction rule and the lock rules, fed with the
corrections read. The run also checks that window k+2 alone is not opened,
with STATUS.overrun set and the grid entries of its symbol unchanged, that
windows k+3 and later lie on the nominal grid and add power to all 66 RBs of
their symbols, that the lock returns at window k+6, and that each chain then
moves by exactly +2 with the lock held. Without the tracker change of
release 1.1 the run fails, as design review E-1 describes.

The gate's reply cycle is not seen at the ports. sym_valid and gate_valid
run between the top and the partitions, and a reply without timing valid
carries enable 0, which the partition treats at the window's close as a
window with no decision. The reply cycle is therefore proved on the gate
unit (section 14.2) rather than simulated.

14.2 Timing rules checked at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs races, ssb_start and resets check the rules below. In races, channels 0 and
1 get the same samples on sample clocks of the same phase, so that their
partitions run alike to the cycle.

==============================  ==============================================
rule                            check
==============================  ==============================================
an update racing a              Channel 0's readout with clear-on-read is held
clear-on-read readout is        by axis_tready so that each row of five
counted once (interface 12.1)   windows is read while its RB powers arrive.
                                The sum and the max-hold code of every entry,
                                over all readouts of channel 0, must equal
                                channel 1's entry, which no readout met. The
                                reads met the updates at every offset from -6
                                to +6 cycles.
gate decision and PERIOD        Channels 2 and 3, and 0 and 1 together, get
(interface 12.3)                SSB messages at t + 0 to t + 29 (one per
                                decision), four 20 cycles apart (t to t + 60),
                                in every cycle for one channel, and in every
                                cycle for the four channels in turn. Each
                                message moves the numbering by whole symbols.
                                The symbol of each window must hold RB powers,
                                the symbol that any other PERIOD value would
                                give must be empty, and PERIOD[c] must read
                                the stepped value or the unstepped count of
                                the last message taken at t + 2 or later. A
                                decision that used a message taken at t + k
                                puts gate_valid k + 5 or more cycles after
                                sym_valid.
CYCLES (section 13.6)           Exactly 5,623 for each window of channels 0
                                and 1 after a clear at its close, on both
                                halves, and after a clear 2 to 4 cycles ahead
                                of the cycle in which RB 65 enters the count.
window spacing (section 3.8)    In ssb_start a start count places a window
                                100, 300, 301, 520, 548, 700, 767 or 768
                                samples behind an open one, reaching the
                                partition from 4 cycles before to 3 cycles
                                after the last ring write of the window ahead,
                                which is gated off. CYCLES is exactly 5,623
                                for the open and the next window,
                                STATUS.overrun is set below 768 samples and
                                stays clear after W1C for the next window, and
                                the dropped window's symbol stays empty.
twiddle access at a transform   In resets, channel 1's first sample is
start (section 13.6,            delayed so that a twiddle read is pending in
interface 12.2)                 the sequencer in the cycle in which the
                                transform of its second window (half 1) would
                                start. The read completes without waiting
                                for the transform, and CYCLES must read
                                exactly 5,624.
STATUS[15:8] of a window that   In resets, the tail of channel 1's second
is not opened (interface 11)    window repeats the head samples of tracker
                                lane 3 and negates those of lanes 0 to 2, and
                                STATUS[15:8] must read +1. CTRL.run then
                                falls, and a STATUS read 4 to 23 cycles after
                                the third window, which is not opened, has
                                been judged must read 0 in [15:8].
==============================  ==============================================

The reply cycle of the gate decision is proved on the gate unit of release
1.1 for each channel, by unbounded model checking from any state after the
first core reset. Every input is free except sym_valid, and a core reset
may come in any cycle. A decision starts with sym_valid in cycle t and takes
its path from timing valid[c] in cycle t + 1. A decision cut by a core reset
is not judged. The properties are given in the following table.

==============================  ==============================================
property                        statement
==============================  ==============================================
reply without timing valid      gate_valid in cycle t + 4
reply with timing valid         gate_valid in cycle t + 29
one reply                       from t + 1 to t + 29, gate_valid is low except
                                in the reply's cycle
no other reply                  gate_valid is high only in the reply cycle of
                                a decision
==============================  ==============================================

The proof assumes that sym_valid of one channel comes at most once in 29
cycles. Section 3.8 keeps opened windows at least 768 samples, over 6,000
cycles, apart. With a spacing of 28 cycles the proof fails, because a reply
can then fall within the next decision. Both reply cycles are reached on
every channel under the same assumption. A gate that replies one cycle late
without timing valid, or one cycle early with it, fails the proof with a
counterexample. The proof covers the RTL of the gate unit only, not the
netlist, the reply's contents or the path from an SSB message to timing
valid.

The testbench sees neither sym_valid nor gate_valid. It times its SSB
messages from the clk_smp edges that take a window's samples, and infers a late
reply from the PERIOD value that a decision used. It places its requests with
the latencies of the RTL given in the following table, measured once with an
instrumented copy of the testbench.

==========================================================  ======
latency                                                     cycles
==========================================================  ======
first clk_core edge after the clk_smp edge that takes a     6
window's second sample, to sym_valid
first clk_core edge after the clk_smp edge that takes a     29
window's last sample, to its last ring write
SSB message's cycle to start_valid at the partition         2
SSB message's cycle to PERIOD[c] holding it                 3
last sample of a window on smp_iq to its first grid update  5,272
cfg_req rising to a partition register write                15
last sample of a window on smp_iq to RB 65 entering CYCLES  5,657
first clk_core edge after the clk_smp edge that takes a     33
window's last sample, to the cycle in which its transform
would start
cfg_req rising to a twiddle access pending in the           17
sequencer
first clk_core edge after the clk_smp edge that takes the   17
last sample of a window not opened, to STATUS[15:8]
showing its judgement
cfg_req rising to the cycle whose value a register read     15
returns
==========================================================  ======

14.3 Findings
~~~~~~~~~~~~~

Two findings of release 1.0 are closed in release 1.1. SSB messages for one
channel that reached the gate while it decided restarted the decision, so
that four messages 20 cycles apart gave gate_valid 88 cycles after
sym_valid. A transform that waited for the other half's exceeded 7,000
cycles when a start count placed a window less than about 520 samples
behind an open one (8,801 cycles at 300 samples). Sections 3.8, 7.1 and 13.6
give the rules that close them, and the runs races and ssb_start check them
(section 14.2).

Release 1.3 closes the items below, which release 1.1 left open.

- The drop after a loss of lock that follows a long drift (design review
  E-1) is covered by the run drift_loss (section 14.1), which fails without
  the tracker change of release 1.1. With four lanes a correction moves a
  chain by at most one sample, so such a drift takes at least 658 windows,
  not the 100 or so that release 1.1 gave.
- The gate's reply 4 cycles after sym_valid without timing valid (design
  review E-4) is proved together with the 29-cycle reply (section 14.2).
- The partition mutant report[0] stuck at 0 for event_measured is caught in
  resets by a STATUS read during the lane search that it starts after a
  window that is not opened.
- The partition mutant with bit 2 of the incremented CYCLES count of half 1
  inverted is caught in resets by a twiddle access at a transform start.
  The count starts at 5, so the mutant is exact at every even step, and for
  a transform that starts on time RB 65 enters the count at an even step.
  races therefore read 5,623 with the mutant, and the one-cycle delay of a
  twiddle access moves RB 65 to an odd step.
- The partition mutant with bit 0 of event_measured cleared by each report
  of a window that is not opened is unreachable (section 14.4).

Interface section 12.2 left free the order of a twiddle access and a
transform start that fall in one cycle, while section 13.6 gives it. The
interface now states it as well. Section 3.8 now gives the 392-sample figure
for a window k+2 that is symbol 0.

Release 1.4 closes the clk_cfg to clk_fab lockup link. Up to release 1.3
functional mode timed the top's clk_cfg lockup latch into the first clk_fab
flop of chain 19 for hold across two unrelated clocks, and its repair put
14 buffers there that shift does not need. The 1.4 constraints relate the
two clocks without a hold check, the ECO takes the buffers off, and shift
keeps the link's check (section 13.3).

The findings and weaknesses that stay open are listed in the following
table.

==============================  ==============================================
finding                         state
==============================  ==============================================
sample FIFO full flag           It cannot rise under the clocking of section
                                9, so no run shows what the partition does
                                when it is full.
drift_loss covers one case      It drives channel 0 alone, at T = 96, with the
                                reset TRACK values and one seed. Max-hold
                                codes and CYCLES after the loss are not
                                checked. Reading WINDOWS after each close
                                places a window within about 35 samples only,
                                so the drift of more than 328 samples is
                                established through the position recursion
                                fed with the corrections read.
the gate proof's reach          It covers the RTL of the gate unit, not the
                                netlist, the reply's contents or the path
                                from an SSB message to timing valid. Its
                                spacing assumption of 29 cycles follows from
                                section 3.8 for opened windows; no section
                                states a spacing in cycles across a sample
                                reset or a new placement.
measured latencies              races, ssb_start and resets place their
                                requests with the latencies of section 14.2.
                                An RTL change that moves one makes those
                                checks fail with an offset message.
twiddle value in resets         The value returned by the twiddle read that
                                meets a transform start is not checked,
                                because the scan shift earlier in the run may
                                have changed the table.
scan in the testbench           The testbench checks only that scan_out is
                                known. The chains are shifted by the
                                project's scan check on the final netlists.
SRAM clock buffers              The step to weaker cells is judged once, on
                                placement estimates at SS, and only delays a
                                pin. In release 1.4 g_ring[2] ends exactly
                                10.0 ps ahead of the released range at SS.
scan enable tree                The scan_en and test_mode nets of both
                                levels are repaired once, after the tree.
                                The later repairs hold them constant and do
                                not see them, so only the sign-off command's
                                slew check guards them after routing.
top's group aim                 The top's sink groups aim at a fixed 441 ps
                                at SS (440 ps in release 1.5), set from the
                                partition's latest register, while the
                                router gives the trunk 215 to 222 ps at the
                                partition pins between runs. The balance
                                runs before the SRAM clock buffers are hung,
                                which move a gate group by up to 6 ps, and
                                nothing in the stage bounds the result. The
                                flat clock tree check judges it on the final
                                layouts.
partition inputs at the top     The ECO stage judges a buffer that it adds
                                before the buffer is routed, and reads the
                                constraints before the wires. The one input
                                that it buffered in the trial reads 4 ps
                                below its 27 ps aim on the router's final
                                wires. Only the sign-off command's slack
                                guards hold into the partitions.
top's clock power               The top's sink groups each have their own
                                buffered route from the root, and the top's
                                power at the workload is 0.86 mW over
                                release 1.4's (run r31).
hold repair padding             The repair on the global routes adds most of
                                the top's hold buffers for a few ends that
                                miss its margin (283 buffers for 3 ends in
                                the trial of the design review).
held request at a reset         The checks of a cfg_req kept past its
                                cfg_ack through a reset run on a fixed
                                grid: resets of the minimum length starting
                                4, 44, 62, 76, 92 or 132 ns after the
                                request, holds of 2, 6 and 10 clk_cfg cycles
                                and one clk_cfg phase. Their rst_core_n half
                                has not failed on any RTL, and the check
                                that a request without cfg_ack is served
                                once after a core reset passes on the
                                release 1.5 RTL too. The three clk_cfg
                                cycles in which cfg_ack can still rise
                                after the pin falls are not checked as a
                                bound.
placement checks                The checks of the 1.6 repairs see a window
                                open by the gate decision that steps PERIOD,
                                not by its RB powers, and see a late T by a
                                change of T that moves the first window below
                                N + 16, not by the one-sample shift of the
                                first report. A rise of CTRL.run while the
                                placer is busy is not driven.
start count across a reset      The one cycle to spare between the top's and
                                the partition's copies of rst_smpN_n is
                                derived with one cycle of uncertainty at each
                                synchronizer. Zero-delay simulation cannot
                                show the synchronizers disagree.
shift-mode outputs              The functional outputs can change from 338 ps
                                before the scan_clk edge (cfg_rdata at SS,
                                run r32), so the tester must not take them
                                in shift.
==============================  ==============================================

14.4 Mutants that no input reaches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's mutant draws leave the survivors below, which no input
at the ports can reveal. Each is listed with its reason.

=========================================  ===================================
survivor (level, place)                    reason
=========================================  ===================================
top, rst_clk: core_reset_seen stuck at 1   It clears the clk_fab divider,
                                           whose phase shows at no port.
top, smp_if of channel 2: scan_en stuck    The entry is then clocked in every
at 1 on a FIFO entry's clock gate          cycle, but the core side reads it
                                           before it is written again.
top, smp_if: synchronized read pointer     It feeds only the full flag, which
bit 1 inverted                             it would raise at 5 or 7 entries in
                                           use. The write side never counts
                                           more than 3 (section 9).
top, rst_clk: clk_fab mux select stuck     It shows only in test mode, which
at 0                                       no function uses.
top, fft: start stuck at 1 for the         The exponent is read only at done.
exponent
top, grid 3: lane select of write1 stuck   Slot 1 of the row collector takes
at 1                                       a power only while slot 0 still
                                           waits for its write. A channel's
                                           RB powers are at least 6 cycles
                                           apart and an update waits for at
                                           most one readout pair, so slot 1
                                           stays empty.
partition, tracker: held_symbol[3] stuck   Symbol 54 has bit 3 clear, and
at 0 in the compare with 54                symbols over 55 do not occur.
partition, window_placer: symbol == 0      At symbol 0 the offset is always
stuck at 0 in the next offset              100 - T/2, so offset + 1096 equals
                                           1196 - T/2 and both arms agree.
partition, capture: product step 5         result_imag then takes the same
taken as the last step for result_imag     job's value one cycle early, and it
                                           is used only with result_valid.
partition, capture: slot_last inverted     A window that is not opened then
for event_start                            writes its own start into its
                                           chain's event from its first sample
                                           on, the same value. No event of its
                                           chain waits for the tracker
                                           meanwhile, except that of an
                                           opened window left behind by a
                                           placement, which places nothing.
                                           One that is not opened and is
                                           left behind gives up its slot
                                           without a report (release 1.6). Release 1.1 adds
                                           the event that a window dropped
                                           by the spacing rule posts at
                                           once, and this case was not
                                           worked through again for it.
partition, tracker: event_taken            With H = 4 the lane counter wraps
inverted where it clears the lane          to 0 after the last lane, and an
counter                                    event that skips the scan leaves
                                           it at 0, so it is already 0 in
                                           IDLE and the clear never changes
                                           it.
partition, sequencer: newest_valid stuck   Only a gate reply that arrives
at 1                                       after a sample reset, for a window
                                           opened just before it, is then
                                           taken into half 0. The next window
                                           opens in half 0 and clears it
                                           before any close reads it, and no
                                           window opens while a closed one
                                           waits for the transform.
partition, capture: bit 0 of               It matters only between the close
event_measured cleared by each report of   of an opened window of chain 0 and
a window that is not opened                the cycle in which the tracker
                                           takes its event, and a clear in
                                           the close's own cycle is
                                           overridden. Closes of opened
                                           windows lie at least 728 samples
                                           apart, so that event waits at most
                                           behind the coast of a window that
                                           began without a slot one sample
                                           before, and it is taken 3 cycles
                                           after that sample arrives. A
                                           report of a window that is not
                                           opened comes one cycle after its
                                           last sample arrives, and samples
                                           arrive at least 7 cycles apart, so
                                           none falls in between. Two random
                                           runs of 2 ms each (626 closes, 397
                                           such reports) never met the case.
=========================================  ===================================
