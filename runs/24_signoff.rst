.. ---------------------------------------------------------------------------
.. 24_signoff.rst : whole sign-off of both speed grades from a fresh clone
.. ---------------------------------------------------------------------------

==================================================================
Run 24: whole sign-off of both speed grades, release 1.2
==================================================================

1. Run
======

A fresh clone of commit 90d1796 with a new, empty build folder, and in it:

* ``make signoff SIGNOFF_CORES=7``: the 1.06 GHz grade, rebuilt from
  synthesis to the views, the project's own checks, and
  ``signoff run signoff/pge.toml`` without ``--record``, so that its
  ``record`` check compares the new layout with release 1.1's recorded
  figures (run 20).
* ``make finish views GRADE=1g25``, then, once the first run had passed its
  reset check (the two share its folder), ``make signoff GRADE=1g25
  SIGNOFF_ARGS=--record SIGNOFF_CORES=7``: the 1.25 GHz grade, and
  ``signoff run signoff/pge_1g25.toml --record``, which wrote the grade's
  figures to ``signoff.csv`` for the first time.

The two ran side by side, 51 and 53 minutes.

2. Verdicts
===========

::

    SIGNOFF PASS pge: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS pge_1g25: 30 passed; not applicable: frozen, antenna, levels, record

The 1.06 GHz grade's ``record`` check passed 43 of 43 figures within 2% of
run 20's, so its figures were not written again. The 1.25 GHz grade's
``record`` had no figures to compare before this run; the release run 25
compares against them. The check lists are in
``reports/24_signoff_1g06_verdict.txt`` and
``reports/24_signoff_1g25_verdict.txt``.

The project's own checks passed in both builds
(``reports/24_own_checks.txt``): the four-state reset check, scan shift
through all 16 chains of each final netlist, the clock report (each port
register within 30 ps of the mean at SS, TT and FF), the stall path at SS,
the SLVT share, utilization, the hold cell count against each grade's
limit, and the model check at SS and FF. The pin order check and the other
faults ran in each sign-off's ``faults`` check.

3. Figures
==========

Sign-off's figures of both grades against release 1.1 (run 20). Figures
that rest on the kit's abstract SRAM views are estimates (est.). Hold
cells are counted by ``scripts/hold_buffers.py`` and the standard-cell
power is the sign-off's power on the workload less the macros
(``scripts/power_split.py`` on its per-instance power).

================================  ===================  ===================  ===================
Figure                            1.06 GHz, run 20     1.06 GHz, run 24     1.25 GHz, run 24
================================  ===================  ===================  ===================
Period                            943 ps               943 ps               800 ps
Setup slack, func, SS             +114.5 ps (est.)     +114.7 ps (est.)     +67.2 ps (est.)
Setup slack, func, TT and FF      n/a                  +229.5, +277.5 ps    +159.2, +211.3 ps
Hold slack, func and shift, FF    +10.9 ps             +10.9 ps             +7.0 ps
Hold slack, func, TT and SS       +18.6, +21.1 ps      +19.0, +23.1 ps      +15.7, +28.8 ps
Setup slack, shift, SS            +4.26 ns             +4.26 ns             +4.26 ns
Port register skew (sign-off)     27.1 ps              27.1 ps              32.4 ps
Clock insertion at SS             303.4 ps             303.4 ps             300.8 ps
Clock slew at TT                  31.3 ps              31.3 ps              31.4 ps
Synthesized cells                 27,678               27,678               28,272
Placed cells                      35,670               35,660               36,105
Hold cells                        1,984                1,974                1,675
Cell area, utilization            6,662 um², 52.9%     6,661 um², 52.9%     6,629 um², 52.9%
SLVT share                        0.7%                 0.7%                 1.6%
Wire length                       666,042 um           666,038 um           646,359 um
Power on the workload             147.3 mW (est.)      147.3 mW (est.)      173.1 mW (est.)
Standard-cell power               13.62 mW             13.63 mW             15.87 mW
Static drop, VDD                  1.88% (est.)         1.88% (est.)         2.22% (est.)
Router violations, new DRC kinds  0, 0                 0, 0                 0, 0
Hit throughput                    271.47 Gb/s          271.47 Gb/s          320 Gb/s
Hit latency, every bank           7 cycles             7 cycles             7 cycles
Stall latency                     3 cycles             3 cycles             3 cycles
Clean and dirty miss beyond L     32, 64 link cycles   32, 64 link cycles   32, 64 link cycles
================================  ===================  ===================  ===================

The port register skew of sign-off is its own figure; its limit for ASAP7
is 5% of the period or 30 ps, 40 ps at 800 ps. The project's own clock
report holds each port register within 30 ps of the mean at every corner:
19.0, 15.4 and 13.6 ps at SS, TT and FF for the 1.25 GHz grade, 21.6,
17.0 and 14.4 ps for the 1.06 GHz grade.

Standard-cell power on the workload, in mW:

=================  ================  ================
Kind               1.06 GHz, run 24  1.25 GHz, run 24
=================  ================  ================
Clock tree         3.60              4.33
Hold cells         0.10              0.13
Other cells        9.92              11.41
All cells          13.63             15.87
Macros (est.)      71.67             84.05
=================  ================  ================

4. The cost of the 1.25 GHz grade
=================================

Against release 1.1, the 1.25 GHz grade has 435 more placed cells (+1.2%;
594 more after synthesis, fewer hold cells), 33 um² less cell area
(-0.5%), 3.0% less wire, 16.5% more standard-cell power (the clock is
18% faster, the power per cycle is 1% lower), and 0.34 points more static
drop (2.22% against the 3% limit; the macro power of the drop analysis
rises with the access rate). Its setup slack at SS is 67.2 ps, 8.4% of the
period, against 114.7 ps (12.2%). Its hold at FF is 7.0 ps, against
10.9 ps.

The hold cells by class are 467 on SRAM inputs, 224 on scan inputs, 184
on register inputs from inside the block and 800 on register inputs from
input ports (1,324 ``HB1xp67``, 200 ``HB2xp67``, 111 ``HB3xp67``, 33
``HB4xp67``, 7 ``BUFx4``).

5. Views
========

Both grades' LEF abstracts are byte-identical to ``views/pge.lef``: the
same outline, pins and obstructions (``[[rebuilt]]`` in both sign-off
files). The timing models of both grades were rebuilt from these layouts
and equal the committed ones (``rebuilt`` passed 4 of 4 in both runs).
