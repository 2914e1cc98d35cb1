.. ---------------------------------------------------------------------------
.. 08_signoff.rst : whole sign-off run of the final layout
.. ---------------------------------------------------------------------------

======================================
Run 08: sign-off of the final layout
======================================

1. Run
======

``make finish`` rebuilt the layout at the pinned 4 threads with the
small-macro M6 straps of run 07, from the sources of commit 7ad45e7, and
``signoff run signoff/pge.toml --record`` judged it in both modes at SS, TT
and FF (28 minutes on 10 cores). The same layout built at 6 threads gave a
byte-identical DEF.

2. Result
=========

The run ends in SIGNOFF PASS. Its verdict lines and the items of the
timing, clock, drop and DRC checks are kept in ``reports/08_signoff_verdict.txt``
and ``reports/08_signoff_items.txt``. The main figures are listed below.

==============================  ============================================
Figure                          Value
==============================  ============================================
Setup slack, func, SS           +88.2 ps, queue macro to miss handler (est.)
Hold slack, func and shift, FF  +7.2 ps, into a frame bank's write data (est.)
Setup slack, shift, SS          +4.29 ns
Output setup, func, SS          +204 ps (link_out_data)
Clock latency at SS             310 ps
Clock skew                      38.6 ps
Port register skew, SS          24.1 ps (limit 47.2 ps)
Clock slew at TT                31.1 ps (limit 60 ps)
Power on the workload           147.8 mW, 133.7 mW of it in macros (est.)
Static drop, VDD and VSS        1.89% and 1.81% (est.)
Placed cells                    42,551, cell area 7,264 um²
Utilization                     54.6%
DRC markers                     0 (67,264 of kinds stock blocks have)
Router violations               0
==============================  ============================================

The drop moved from the tag macros (3.92% in run 07) to the banks, whose
worst point reads 1.89%.

3. Checks not applicable
========================

Frozen, rebuilt and levels have nothing to judge, because the block is flat
and no ECO on a frozen design or committed view is configured. The kit has
no antenna rules. The record check wrote ``signoff.csv`` and compared
nothing, since it was the recording run.
