.. ---------------------------------------------------------------------------
.. 44_macro_gate_trial.rst : the macro clock gate chosen, and the first gated layouts
.. ---------------------------------------------------------------------------

==============================================================
Run 44: the macro clock gate, and the first gated layouts
==============================================================

1. Trial of the gate at the clock tree stage
=============================================

The macro clock pin is about 27 fF with its wire, and the gate's net has
that pin as its only sink. Two ways to drive it within the 60 ps clock
slew limit were laid out at 1.06 GHz from commit 2f71723 to the clock tree
stage (``make cts``, 4 threads), and their macro pins read at the stage's
placement parasitics (``reports/44_gate_trial.txt``):

* A: ``macro_clock_gate`` over ``ICGx2``, driving the pin through a
  ``BUFx6f`` of the macro's own (``trials/44_icgx2_driver.patch``, which
  changes the wrapper's cell and inserts the buffer in ``flow/cts.tcl``).
* B: ``macro_clock_gate`` over ``ICGx8DC``, driving the pin itself.

==================================  ====================  ====================
Figure (clock tree stage)           A: ICGx2 + BUFx6f     B: ICGx8DC
==================================  ====================  ====================
Macro pin slew, worst of 24, SS     44.7 ps               35.5 ps
Macro pin slew, best of 24, SS      42.4 ps               33.1 ps
Bank pin arrival, banks 8 to 11,    349.5 to 355.3 ps     325.0 to 334.8 ps
SS
Advance at FF, banks 8 to 11        -2.3 to 6.7 ps        12.1 to 32.4 ps
Hold at FF after the stage's        -4.9 ps               -5.4 ps
repair
Setup at SS after the stage         +121.2 ps             +10.2 ps
Hold cells inserted by the stage    409                   392
==================================  ====================  ====================

Both meet the slew limit. B's pins are 9 ps faster in slew and about 20 ps
earlier in insertion, so the gates of the east banks, which stop at the
highest net within three times the reach (``clock_tap_4_out``), keep an
advance over their registers where A's fall to zero or below. B was
chosen. B's setup at the stage's end, +10.2 ps, was a link input path
through a hold cell inserted on a shared segment (``link_out_ready`` to
the link transmitter's output gate); the routed flow gave +87.0 ps at SS
and +11.8 ps of hold at FF.

2. First gated layouts
======================

With B, fresh clones of commit 38db076 laid out each implementation and
ran ``make signoff SIGNOFF_ARGS=--record`` (4 threads for the layout and 4
for the sign-off, side by side) (``reports/44_*_verdict.txt``):

* ``pge``: SIGNOFF PASS, 30 checks passed, 107.43 mW in the hit window
  against run 43's 155.649 (-31.0%), setup +91.8 ps at SS, hold +11.3 ps
  at FF, 2,149 hold cells.
* ``pge_1g25``: SIGNOFF FAIL on ``clocks``: the port skew at SS was 40.2 ps
  against 40 ps, at bank 15's read register (353.4 ps against a mean of
  313.2 ps); 126.91 mW against 183.764 (-30.9%).
* ``pge_8banks``: stopped before the sign-off by the project's clock
  report: a link transmitter register 31.0 ps from the mean at SS (limit
  30), against 15.4 ps in run 43.

The split of ``pge`` against run 43 (``reports/44_pge_split.txt``): the
banks' Liberty power fell from 3.042 to 0.880 mW each (-34.6 mW), the
queue macros' from 5.834 to 0.129 mW each (-11.4 mW), the tags' not at
all; registers -1.24 mW (the bank read registers), combinational -0.81
mW, the clock tree buffers -0.48 mW, and the gates +0.27 mW. The standard
cells fell from 21.390 to 19.173 mW.

3. Cause of the two misses
==========================

The clock path of the late link register of the eight-bank layout
(``u_link_receive.beat_data[127]``, 339.8 ps at SS against a mean of
310.2 ps) ran through ``clkbuf_4_0_0_clock_tap_0_out`` (``BUFx4f``) and
the next buffer, with 44.2 and 47.9 ps of delay against about 22 ps for
the other stages. The four queue gates hung on that buffer's net. The
gate's clock input is 6.2 fF (``ICGx8DC``), five times a ``BUFx6f``'s 1.2
fF, so the four gates added about 25 fF to a weak net where release 1.6's
drivers had added 5 fF. The mean rose with it and the early link
transmitter registers fell 31.0 ps below it. The same load on the nets of
the east banks' gates made bank 15's read registers late at 1.25 GHz.

The fix (commit 2e965c6) clocks each gate through a ``BUFx6f`` of its own
beside it, hung and walked up the tree as the gate was, so that the tree
sees the load of release 1.6's macro drivers. The three layouts were laid
out again, and ``signoff run --only clocks`` passed on each (port skew at
SS 25.9 ps at 1.06 GHz, 29.7 ps at 1.25 GHz and 26.7 ps at eight banks);
the eight-bank clock report gave 15.4 ps from the mean at SS, as in run
43. Run 45 is the whole sign-off of these layouts.

4. The clock report's bad input
===============================

The clock report's rows of the gated macro pins were run once on run 43's
ungated 16-bank layout: every one of the 24 pins showed ``no clock gate``
and the report ended ``FAIL clock report: 24 of 24 macro clock pins
without a clock gate or a timed launch`` with exit 1.
