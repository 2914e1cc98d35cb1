.. ---------------------------------------------------------------------------
.. 05_rtl_freeze_route.rst : routed design of the frozen RTL
.. ---------------------------------------------------------------------------

=====================================
Run 05: routed design at RTL freeze
=====================================

1. Run
======

The RTL with the timing fixes of run 01 and the reset fixes of run 04
(27,700 synthesized cells, 11,077 registers) was rebuilt from synthesis
to the final layout with ``make place report`` and ``make finish``, in
the outline fixed by run 01. This is the design that the sign-off run
(run 06) judges.

2. Result
=========

The figures after each stage are given below. Slack is setup at SS and
hold at FF, with 5% derates and the specification's uncertainty.

=======================  ==========  ==========  ========  =========  ======  ================
Stage                    Setup WNS   Setup TNS   Hold WNS  Overflow   DRC     Cells (um²)
=======================  ==========  ==========  ========  =========  ======  ================
Placement (ideal clock)  -1.4 ps     -2.4 ps     -14.8 ps  0          n/a     33,401 (6,608)
Clock tree, repaired     +77.7 ps    0           +5.3 ps   n/a        n/a     n/a
Global route, repaired   +79.8 ps    0           -0.4 ps   0          n/a     n/a
Routed, extracted        +87.9 ps    0           +2.7 ps   0          0       42,337 (7,227)
=======================  ==========  ==========  ========  =========  ======  ================

The tightest global-route cell (90.1, 2.3 to 92.3, 4.6 um, at the south
edge of the west bank group) is at 120%, and 7.6% of the die is above
100%, without overflow after the router's own rip-up. Layer use is M2
17.5%, M3 16.4%, M4 25.3%, M5 10.5%, M6 29.9% and M7 11.0%, so the M6
budget over the bank rows holds (review finding R9).

The project's own scripts on this layout gave the figures below.

=================================================  ================================
Check                                              Result
=================================================  ================================
Clock insertion at the 929 port registers, SS      304.3 ps mean, skew 29.7 ps
Clock insertion at the port registers, FF          185.1 ps mean, skew 20.9 ps
Path into the stall register, SS                   +278.5 ps
Stall output against its 519 ps budget, SS         +219.0 ps
Utilization of the core                            54.5% (cells 20.3%, macros 33.6%)
SLVT share of cells                                0.8% (limit 35%)
Scan shift through all 16 chains                   11,075 flops, chains of 692 and 693
=================================================  ================================

3. Notes
========

Hold repair (review finding R11) added 6,410 buffers at the tree stage
and 2,361 at global route, against the plan's estimate of about 4,000,
because the scan chains' SI pins need them too. The route stage sets a hold margin
of -5 ps because global-route estimates read hold about 6 ps worse than
extraction, and the last ps are left to the ECO on sign-off parasitics.
