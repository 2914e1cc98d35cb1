.. ---------------------------------------------------------------------------
.. 16_signoff.rst : whole sign-off of release 1.1 from a fresh clone
.. ---------------------------------------------------------------------------

===============================================
Run 16: sign-off of release 1.1, fresh
===============================================

1. Run
======

The project was cloned afresh at commit 23cadd5, with no build folder, and
``make signoff SIGNOFF_ARGS=--record`` rebuilt everything from synthesis to
the hand-off views, ran the project's own checks and then the whole
sign-off (44 minutes in all, the sign-off on 8 cores). The layout is run
15's trial D. The final DEF, the LEF abstract and the three timing models
came out byte-identical to the ones built in the working tree, and the
committed views equal them.

2. Result
=========

The run ends in SIGNOFF PASS with 30 checks passed and frozen, antenna,
levels and record not applicable. The verdict lines and the items of the
timing, clock, drop, DRC, goal, fault and view checks are kept in
``reports/16_signoff_verdict.txt`` and ``reports/16_signoff_items.txt``, and
the recorded figures in ``signoff.csv``. The main figures are listed below,
against run 12 (release 1.0).

==============================  ====================  ====================
Figure                          Run 12                Run 16
==============================  ====================  ====================
Setup slack, func, SS           +101.2 ps (est.)      +96.5 ps (est.)
Hold slack, func and shift, FF  +14.1 ps              +9.4 ps
Hold slack, func, TT and SS     +19.3, +25.8 ps       +16.4, +25.0 ps
Setup slack, shift, SS          +4.28 ns              +4.28 ns
Output setup, func, SS          +214 ps               +206 ps
Output hold, func, FF           +40.2 ps              +40.2 ps
Port register skew, SS          24.0 ps               27.2 ps
Clock latency, skew at SS       307 ps, 50.5 ps       310 ps, 51.7 ps
Clock slew at TT                31.4 ps               37.5 ps
Static drop, VDD and VSS        1.89%, 1.81% (est.)   1.89%, 1.81% (est.)
Power on the workload           147.8 mW (est.)       147.7 mW (est.)
Standard-cell power             14.14 mW              14.01 mW
Leakage                         2.92 mW               2.90 mW
Hold buffers                    13,660                2,954
Placed cells                    47,554                36,892
Cell area, utilization          7,655 um², 55.7%      6,801 um², 53.3%
Wire length                     656,379 um            671,139 um
DRC markers, new kinds          0                     0
Router violations               0                     0
==============================  ====================  ====================

The standard-cell power is the sign-off's per-instance power summed by
``scripts/power_split.py`` (run 14 for release 1.0): hold buffers 0.51 to
0.34 mW, clock tree 3.61 mW both, other cells 10.02 to 10.06 mW. The
wire grew by 14,760 um (2.3%), mostly the scan wires of the second stitch,
which load the flops' outputs. The worst setup path runs from the replay
queue macro's read data into the miss handler's state, as in run 12, and
lost 4.7 ps; how much of that comes from the scan wires and how much from
the changed repairs was not traced. The worst hold path is a scan path
inside the port output slots at 9.4 ps in both modes.

The goals read 271.47 Gb/s, a 7-cycle hit on every bank, a stall at 3
cycles, 32 and 64 link cycles beyond the board latency for a clean and a
dirty miss, 37,623 um² of die and 36,892 placed cells (at most 40,000). The
four faults of the project's own checks were caught. Mutants: 29 of 30
caught and 20 of 20 in control, the survivor being release 1.0's.

3. Hold buffers after the fix
=============================

The hold buffers of the final layout by class and stage
(``scripts/hold_buffers.py``, in the backend checks of the same build) are
listed below, against run 14's count on release 1.0.

============  ======================  =====================================
Class         Release 1.0 (run 14)    Release 1.1: tree, route, ECO, total
============  ======================  =====================================
sram          788                     147, 0, 536, 683
scan          10,535                  2, 0, 231, 233
functional    1,146                   36, 0, 904, 940
input         1,114                   370, 51, 672, 1,093
mixed         77                      0, 0, 5, 5
Total         13,660                  555, 51, 2,348, 2,954
============  ======================  =====================================

They are 2,040 ``BUFx2`` and 914 ``BUFx4``, 242 um², 8% of the placed cells.

4. Own checks in the same build
===============================

Scan shift passed on all 16 chains (692 and 693 flops). The four-state
reset check, the clock report, the stall path at SS (+221.6 ps into the
stall register, the pin reached 157.1 ps after the mean arrival against
396 ps), the SLVT share (0.6%), the utilization (53.3%), the model check at
SS and FF (worst residual +8.3 ps at SS and -1.6 ps at FF, bound 15 ps) and
the hold buffer count passed.
