.. ============================================================================
.. r20_drift_loss.rst : loss of lock after a long drift
.. ============================================================================

=============================================
Run r20: loss of lock after a long drift
=============================================

Design review E-1 found that the first draft of the release 1.1 patch lost
every window of one chain when lock was lost after the tracked timing had
drifted more than 328 samples later than the nominal grid. The tracker
change of release 1.1 was worked through outside the testbench, and no run
drove the drift. The run drift_loss (specification section 14.1) now drives
it at the ports, from the same testbench as the bench. It is kept out of
the bench list because of its length, and ``make check-drift-loss`` runs it
in about 25 to 30 s of four-state simulation (``make signoff`` and CI run
it). ``make check-drift-loss-bad`` runs it on the patched RTL without the
tracker change and passes only when the run fails on its checks.

Channel 0 gets noise symbols with a true cyclic prefix. From symbol 3 on,
each odd symbol's prefix lies one sample later than the one before, 27
samples a TDD period, and both chains follow with corrections of +1. With
four lanes a correction moves a chain by at most one sample, so the drift
passes 328 samples only at window 699, about 12.5 periods in. Design review
E-1 and specification 14.3 had put this at about 100 windows. The prefixes
then step back 8 samples, four corrections of -2 lose the lock at window
k = 702, and from window k+2 the signal lies on the nominal grid.

Windows around the loss
~~~~~~~~~~~~~~~~~~~~~~~

The lines below are from the run's log on the released RTL (model: the
position from the specification's recursion fed with the corrections read;
seen: the window's start as the WINDOWS count places it, within about 35
samples).

::

   DRIFT window  symbol   nominal  signal  model  seen start     e  locked  overrun
   DRIFT    699      27    768924    +328   +336  +317..+351    -2       1        0
   DRIFT    702      30    772212    +328   +334  +318..+351    -2       0        0
   DRIFT window k+1 = 703 lies +332 from the grid, window k+2 = 704 starts 764 samples after it
   DRIFT    703      31    773308    +328   +332  +318..+351    -2       0        1
   DRIFT    704      32    774404      +0     +0  not opened     -       -        -
   DRIFT    705      33    775500      +0     +0  -11..+22      +0       0        0
   DRIFT    706      34    776596      +0     +0  -11..+22      +0       0        0
   DRIFT    708      36    778788      +0     +0  -11..+22      +0       1        0
   DRIFT    714      42    785364      +2     +2  -10..+23      +0       1        0
   DRIFT loss at window 702, step back at window 699, lock again at window 708, step forward at window 710
   BENCH PASS

The same run without the tracker change drops window 704 as well, and then
every window of the other chain, while the chain of window 705 stays about
330 samples off the grid and the lock does not return.

::

   DRIFT    704      32    774404      +0     +0  not opened     -       -        -
   DRIFT    705      33    775500      +0     +0  +313..+347    +0       0        1
   DRIFT    706      34    776596      +0     +0  not opened     -       -        -
   DRIFT    707      35    777692      +0     +0  +308..+342    +0       0        1
   DRIFT    708      36    778788      +0     +0  not opened     -       -        -
   ERROR at 6355060.500 ns: window 705 (symbol 33) starts +313..+347 from the nominal grid, the model puts it at +0
   ERROR at 6372860.500 ns: window 706 (symbol 34) was not opened, but the model opens it at +0
   ERROR at 6479900.500 ns: lock has not returned by window 719, 17 windows after the loss
   ERROR at 6488576.000 ns: window 706 (symbol 34) was not opened, but only window k+2 = 704 may be dropped
   ERROR at 6488576.000 ns: window 706 (symbol 34) added no power to 66 of its 66 RBs
   BENCH FAIL: 7 error(s) in test drift_loss

============================================  ===============  ======================
check                                         released RTL     without tracker change
============================================  ===============  ======================
window k+2 alone not opened, overrun set      pass             fail (every other
                                                               window dropped)
k+2's grid entries unchanged                  pass             pass
k+3 and later on the nominal grid             pass             fail (about +330)
every window after the loss carries powers    pass             fail
lock returns (at window k+6)                  pass             fail
============================================  ===============  ======================

Limits
~~~~~~

The run drives channel 0 alone, at T = 96, with the reset TRACK values and
one seed. Max-hold codes and CYCLES after the loss are not checked. The
WINDOWS count places a window only within about 35 samples, so the drift of
more than 328 samples is established through the recursion, which matches
each of the run's windows (about 718). In the two-state build that the
sign-off command uses the run takes about 200 s, so it cannot join the
bench's 40 s. Section 3.8's figure of 328 samples counts window k+1's own
start and holds where window k+2 is not symbol 0 (392 there); the
specification now says so.
