.. ---------------------------------------------------------------------------
.. 12_signoff.rst : whole sign-off of the release layout from a fresh clone
.. ---------------------------------------------------------------------------

===============================================
Run 12: sign-off of the release layout, fresh
===============================================

1. Run
======

The project was cloned afresh at commit 4f2b375, with no build folder, and
``make signoff SIGNOFF_ARGS=--record`` rebuilt everything from synthesis to
the hand-off views, ran the project's own checks and then the whole
sign-off (40 minutes in all, the sign-off on 8 cores). The layout is run
10's with the ECO stage's hold margin raised from 3 to 15 ps. The final
DEF, the LEF abstract and the three timing models came out byte-identical
to the ones built in the working tree, and the committed views equal them.

2. Result
=========

The run ends in SIGNOFF PASS with 30 checks passed and frozen, antenna,
levels and record not applicable. The verdict lines and the items of the
timing, clock, drop, DRC, goal, fault and view checks are kept in
``reports/12_signoff_verdict.txt`` and ``reports/12_signoff_items.txt``, and
the recorded figures in ``signoff.csv``. The main figures are listed below,
against run 11.

==============================  ===================  ===================
Figure                          Run 11               Run 12
==============================  ===================  ===================
Setup slack, func, SS           +100.4 ps (est.)     +101.2 ps (est.)
Hold slack, func and shift, FF  +6.6 ps              +14.1 ps
Hold slack, func, TT and SS     +11.6, +20.0 ps      +19.3, +25.8 ps
Setup slack, shift, SS          +4.29 ns             +4.28 ns
Output setup, func, SS          +214 ps              +214 ps
Output hold, func, FF           +41.1 ps             +40.2 ps
Port register skew, SS          24.1 ps              24.0 ps
Clock latency, skew at SS       306 ps, 50.4 ps      307 ps, 50.5 ps
Clock slew at TT                31.4 ps              31.4 ps
Static drop, VDD and VSS        1.89%, 1.81% (est.)  1.89%, 1.81% (est.)
Power on the workload           147.7 mW (est.)      147.8 mW (est.)
Leakage                         2.91 mW              2.92 mW
Placed cells                    43,574               47,554
Cell area, utilization          7,343 um², 54.9%     7,655 um², 55.7%
Wire length                     653,248 um           656,379 um
DRC markers, new kinds          0                    0
Router violations               0                    0
==============================  ===================  ===================

The 3,980 more cells are the hold buffers of the ECO stage, which cost
312 um² and 0.1 mW. Setup did not move, because the hold repair puts buffers
only on paths with setup slack to spare. The worst hold path is now a scan path inside the port
output slots (``port[2].u_port_output.slots[1].data[10]``, SI pin), at 14.1
ps in both modes.

The goals of the locked limits read 271.47 Gb/s, a 7-cycle hit on every
bank, a stall at 3 cycles, 32 and 64 link cycles beyond the board latency
for a clean and a dirty miss, and 37,623 um² of die. The four faults of the
project's own checks were caught.

3. Own checks
=============

The project's own checks of the same build passed, as listed below.

===============================  ==================================================
Check                            Result
===============================  ==================================================
Four-state reset check           every output known for 64 cycles after reset
Scan shift                       16 chains of 692 and 693 flops, no wrong bit
Clock report                     mean insertion 303.1 / 226.4 / 183.5 ps at SS /
                                 TT / FF, 34.8 ps of spread at the port registers
Stall path at SS                 +251.0 ps into the stall register, pin 190.1 ps
                                 after the mean arrival (+232.8 ps)
SLVT share                       0.5%
Utilization                      55.7% of the core
Timing models against flat       residual +8.2 ps at most at SS, -1.5 ps at FF
Floorplan, pin order, scan       passed on the placed design of the same build
===============================  ==================================================

The continuous integration (``.ci/run``) passed on the same commit in a
fresh clone with an empty home folder, in 13.5 minutes.

4. Not checked
==============

The sign-off's notes stand as in run 11: the SRAM paths and the power are
estimates on the kit's abstract views, equivalence holds ``scan_en`` at 0,
the shift mode's reset bypass is listed and not verified, and 65,342 DRC
markers of 14 stock kinds are not judged.
