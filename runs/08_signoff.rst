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

4. Known weaknesses
===================

The mutants check passed its bars with one survivor among the 50 drawn:
bit 6 of the constant offset in ``valid[{lookup_set[port], 1'b0} +: 2]``
(``rtl/tag_state.sv``, line 48) inverted. The change moves the selection
past the end of the 64-bit valid vector, which the simulator used by the
sign-off command does not distinguish from the original selection, so no
bench run can catch it. It stays listed here, and no test was changed for
it.

Hold at FF has 7.2 ps of slack after the ECO stage, and the timing of every
path that touches an SRAM rests on the kit's typical-only abstract views.

The drop analysis charges each macro its Liberty internal power and, on
top, the specification's figure from the locked limits (3.5 mW a frame
bank, 1 mW a tag or queue macro). The kit's abstract views give about
2.9 mW to every fakeram and 5.7 mW to each fakeregfile, so the macro power
of 133.7 mW is about twice the specification's assumption of 62 mW, and
the 1.89% drop is pessimistic.
