.. ---------------------------------------------------------------------------
.. 11_signoff.rst : whole sign-off of the fixed pin order from a fresh clone
.. ---------------------------------------------------------------------------

================================================
Run 11: sign-off of the fixed pin order, fresh
================================================

1. Run
======

The project was cloned afresh at commit 4535c50, with no build folder, and
``make signoff SIGNOFF_ARGS=--record`` rebuilt everything from synthesis to
the hand-off views and ran the project's own checks and the whole sign-off
(40 minutes in all, the sign-off on 8 cores). The layout is run 10's, with
the ECO stage's hold margin of 3 ps. The final DEF, the LEF abstract and the
three timing models came out byte-identical to the ones built in the
working tree.

2. Result
=========

The run ends in SIGNOFF PASS with 30 checks passed. It is the first run
with the outline and miss-cost goals of the locked limits, with the views
held by ``rebuilt`` and with four faults of the project's own checks. The
verdict lines and the items of the timing, clock, drop, DRC, goal, fault
and view checks are kept in ``reports/11_signoff_verdict.txt`` and
``reports/11_signoff_items.txt``. The main figures are listed below, against
run 08.

==============================  ==================  ==================
Figure                          Run 08              Run 11
==============================  ==================  ==================
Setup slack, func, SS           +88.2 ps (est.)     +100.4 ps (est.)
Hold slack, func and shift, FF  +7.2 ps (est.)      +6.6 ps
Setup slack, shift, SS          +4.29 ns            +4.29 ns
Output setup, func, SS          +204 ps             +214 ps
Port register skew, SS          24.1 ps             24.1 ps
Clock latency at SS             310 ps              306 ps
Static drop, VDD                1.89% (est.)        1.89% (est.)
Power on the workload           147.8 mW (est.)     147.7 mW (est.)
Placed cells                    42,551              43,574
Die area                        37,623 um²          37,623 um²
DRC markers, new kinds          0                   0
Router violations               0                   0
==============================  ==================  ==================

The worst hold path now ends at a scan input of the port output slots
(``port[0].u_port_output.slots[7].data[52]``, SI pin), 6.6 ps at FF in both
modes. The project's own checks of the same build passed: the four-state
reset check, the scan shift through all 16 chains, the clock report, the
stall path at SS (+251.0 ps into the stall register, +232.8 ps at the pin),
the SLVT share (0.6%), the utilization (54.9%) and the model check at SS
and FF.

3. Follow-up
============

The hold margin of 6.6 ps is thin for a block that a top will time flat,
where hold reads a few ps worse. The ECO stage's margin was raised to 15 ps
for run 12, which repeats this sign-off from a fresh clone. The figures of
this run were recorded in that clone only, and ``signoff.csv`` holds those
of run 12.
