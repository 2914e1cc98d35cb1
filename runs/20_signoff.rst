.. ---------------------------------------------------------------------------
.. 20_signoff.rst : whole sign-off of release 1.1 from a fresh clone
.. ---------------------------------------------------------------------------

===============================================
Run 20: sign-off of release 1.1, fresh
===============================================

1. Run
======

The project was cloned afresh at commit 0cd96d8, with no build folder, and
``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10`` rebuilt everything
from synthesis to the hand-off views, ran the project's own checks and then
the whole sign-off (48 minutes in all). The layout is run 18's trial F
with the ECO stage's slew repair of run 19. The final DEF, the LEF abstract
and the three timing models came out byte-identical to the ones built in
the working tree, and the committed views equal them.

2. Result
=========

The run ends in SIGNOFF PASS with 30 checks passed and frozen, antenna,
levels and record not applicable. The verdict lines and the items of the
timing, clock, drop, DRC, goal, fault and view checks are kept in
``reports/20_signoff_verdict.txt`` and ``reports/20_signoff_items.txt``, and
the recorded figures in ``signoff.csv``. The main figures are listed below,
against run 12 (release 1.0) and run 16 (the hold repair without the hold
delay cells).

==============================  ====================  ====================  ====================
Figure                          Run 12                Run 16                Run 20
==============================  ====================  ====================  ====================
Setup slack, func, SS           +101.2 ps (est.)      +96.5 ps (est.)       +114.5 ps (est.)
Hold slack, func and shift, FF  +14.1 ps              +9.4 ps               +10.9 ps
Hold slack, func, TT and SS     +19.3, +25.8 ps       +16.4, +25.0 ps       +18.6, +21.1 ps
Setup slack, shift, SS          +4.28 ns              +4.28 ns              +4.26 ns
Output setup, func, SS          +214 ps               +206 ps               +212 ps
Output hold, func, FF           +40.2 ps              +40.2 ps              +41.6 ps
Port register skew, SS          24.0 ps               27.2 ps               27.1 ps
Clock latency, skew at SS       307 ps, 50.5 ps       310 ps, 51.7 ps       306 ps, 49.9 ps
Clock slew at TT                31.4 ps               37.5 ps               31.3 ps
Static drop, VDD and VSS        1.89%, 1.81% (est.)   1.89%, 1.81% (est.)   1.88%, 1.81% (est.)
Power on the workload           147.8 mW (est.)       147.7 mW (est.)       147.3 mW (est.)
Standard-cell power             14.14 mW              14.01 mW              13.62 mW
Leakage                         2.92 mW               2.90 mW               2.90 mW
Hold cells                      13,660                2,954                 1,984
Placed cells                    47,554                36,892                35,670
Cell area, utilization          7,655 um², 55.7%      6,801 um², 53.3%      6,662 um², 52.9%
Wire length                     656,379 um            671,139 um            666,042 um
DRC markers, new kinds          0                     0                     0
Router violations               0                     0                     0
==============================  ====================  ====================  ====================

The standard-cell power is the sign-off's per-instance power summed by
``scripts/power_split.py``: hold cells 0.10 mW
(0.51 in release 1.0), clock tree 3.60 mW, other cells 9.92 mW, 13.62 mW in
all against 14.14 mW. The sign-off's total adds the limits' 62 mW of macro
power to the macros' Liberty power (estimate). The worst setup path runs
from the replay queue macro's read data into the miss handler's state, as
in runs 12 and 16, and the worst hold path is a scan path inside a frame
bank's read register at 10.9 ps in both modes.

The goals read 271.47 Gb/s, a 7-cycle hit on every bank, a stall at 3
cycles, 32 and 64 link cycles beyond the board latency for a clean and a
dirty miss, 37,623 um² of die and 35,670 placed cells (at most 40,000).
The four faults of the project's own checks were caught. Mutants: 29 of 30 caught and 20 of 20 in control, the survivor being release 1.0's.

3. Hold cells after the fix
===========================

The hold cells of the final layout by class and stage
(``scripts/hold_buffers.py``, in the backend checks of the same build) are
listed below, against run 14's count on release 1.0.

============  ======================  =====================================
Class         Release 1.0 (run 14)    Release 1.1: tree, route, ECO, total
============  ======================  =====================================
sram          788                     78, 0, 478, 556
scan          10,535                  1, 0, 262, 263
functional    1,146                   33, 2, 304, 339
input         1,114                   55, 64, 701, 820
mixed         77                      2, 0, 4, 6
Total         13,660                  169, 66, 1,749, 1,984
============  ======================  =====================================

They are 1,452 ``HB1xp67``, 303 ``HB2xp67``, 183 ``HB3xp67``, 21
``HB4xp67``, 15 ``BUFx2`` and 10 ``BUFx4``, 127 um², 6% of the placed cells.

4. Own checks in the same build
===============================

Scan shift passed on all 16 chains (692 and 693 flops). The four-state
reset check, the clock report (insertion 303.4, 226.5 and 183.5 ps at SS,
TT and FF), the stall path at SS (+287.2 ps into the stall register, the
pin reached 160.6 ps after the mean arrival against 396 ps), the SLVT share
(0.7%), the utilization (52.9%), the model check at SS and FF (worst
residual +8.2 ps at SS and -1.3 ps at FF, bound 15 ps), the ECO stage's
count of broken slew and load limits (0) and the hold cell count passed.
