.. ---------------------------------------------------------------------------
.. 28_signoff.rst : sign-off of both grades' ECO layouts, release 1.3
.. ---------------------------------------------------------------------------

===============================================================
Run 28: sign-off of both grades' ECO layouts from a fresh clone
===============================================================

1. Run
======

A fresh clone of the repository with an empty build folder. The start
layouts were built at commit b8dc51f (``make start`` and ``make start
GRADE=1g25``, 4 threads each, side by side) and matched the release 1.2
checksums. The clone was then moved to commit 8335887, whose changes since
b8dc51f touch neither the start's inputs nor its checksums (the cone
finder, the sign-off faults and the 1.25 GHz timing models), and the rest
ran there:

::

    make function-eco                                   # 2 min 49 s
    make function-eco GRADE=1g25                        # 1 min 7 s
    make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=6  # 52 min
    make signoff GRADE=1g25 SIGNOFF_ARGS=--record SIGNOFF_CORES=6   # 53 min

The two sign-offs ran side by side. ``make signoff`` rebuilt the final
layouts and views from the ECO, checked the except lists against the DEFs,
and ran the reset check, scan shift, backend checks, model check and
pictures before the sign-off command.

2. Verdicts
===========

Both grades gave SIGNOFF PASS, 31 checks passed, with antenna and levels
not applicable and the record written rather than compared
(``reports/28_1g06_verdict.txt``, ``reports/28_1g25_verdict.txt``):

::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  goals        9 of 9 items passed
    PASS  faults       5 of 5 items passed
    SIGNOFF PASS pge: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS pge_1g25: 31 passed; not applicable: antenna, levels, record

The project's own checks passed in both builds: the reset check, scan shift
through all 16 chains, the clock report, the stall path, the SLVT share,
utilization, hold cells and the model check at SS and FF.

3. Figures
==========

The ECO's figures against release 1.2's sign-off (run 24). Figures that
rest on the kit's abstract SRAM views are estimates (est.).

===============================  ================  ================  ================  ================
Figure                           1.06 GHz, run 24  1.06 GHz, run 28  1.25 GHz, run 24  1.25 GHz, run 28
===============================  ================  ================  ================  ================
Setup slack, func, SS            +114.7 ps (est.)  +111.9 ps (est.)  +67.2 ps (est.)   +67.2 ps (est.)
Hold slack, func and shift, FF   +10.9 ps          +10.9 ps          +7.0 ps           +6.7 ps
Setup slack, shift, SS           +4.26 ns          +4.26 ns          +4.26 ns          +4.26 ns
Port register skew (sign-off)    27.1 ps           26.5 ps           32.4 ps           32.4 ps
Hit throughput                   271.47 Gb/s       271.47 Gb/s       320 Gb/s          320 Gb/s
Placed cells                     35,660            35,828            36,105            36,184
Cells added, removed, moved      -                 268, 100, 0       -                 180, 101, 0
Cells resized                    -                 0                 -                 0
Nets rerouted (sign-off)         -                 1,816             -                 446
Cell area                        6,661 um²         6,676 um²         6,629 um²         6,636 um²
Wire length                      666,038 um        670,708 um        646,359 um        647,787 um
Standard-cell power              13.63 mW          13.66 mW          15.87 mW          15.88 mW
Static drop, VDD                 1.88% (est.)      1.89% (est.)      2.22% (est.)      2.22% (est.)
Synthesized cells (files.synth)  27,678            27,672            28,272            27,568
===============================  ================  ================  ================  ================

The goals passed: ``cells_moved`` 0, and 268 and 180 cells added against
the limits of 648 and 658 (twice the estimates of run 27). The sign-off
counts rerouted nets by their wires, so it also counts the neighbours that
the router moved; the stage itself rerouted 492 and 329 nets.

4. Figures that moved
=====================

With ``--record`` the record check writes the figures and compares none.
Before it, a sign-off run of the 1.25 GHz grade's ECO layout without
``--record`` in the working build failed the record check on one item:

::

    FAIL  record       42 of 43 items passed
      fail synth_cells: 27568, recorded as 28272 (within 565)

``synth_cells`` counts ``files.synth``, which since release 1.3 is the
synthesis of the changed RTL. That netlist is the equivalence reference of
the ECO layout and is not laid out. Synthesized against 800 ps, the changed
RTL came out 704 cells smaller than the release RTL had (27,590 against
28,294 in the synthesis's own count), a different end point of the same
script on slightly different logic; the layout keeps release 1.2's cells
and adds the ECO's. Every other figure of both grades lies within 2% of the
recorded one (a slack within 2% of the period). The 1.06 GHz grade's worst
setup path is still the release's, from the replay queue macro's read data
(``rdata_out[7]``, est.) into the miss handler's ``state[2]``, now 2.6 ps
slower. That fits the loads that the ECO put on start nets of the miss
handler's state decode, from which the clear is taken; it was not traced
net by net. Its wire grew by 0.7% (the copied cones and the tap buffers'
wires across the link and configuration area), and the 1.25 GHz grade's
hold fell by 0.34 ps.

5. Clock and ports after the ECO
================================

The clock report of the ECO layouts (every port register against the mean
arrival) and the stall path at SS:

===========================  ======================  ======================
Figure                       1.06 GHz                1.25 GHz
===========================  ======================  ======================
Mean insertion, SS, TT, FF   303.5, 226.7, 183.6 ps  300.9, 225.7, 183.4 ps
From the mean, SS, TT, FF    21.8, 17.2, 14.5 ps     19.1, 15.4, 13.6 ps
Stall pin, SS                +263.0 ps               +180.9 ps
Hold cells                   1,974                   1,675 and 2 of the ECO
SLVT share, utilization      0.8%, 53.0%             1.7%, 52.9%
===========================  ======================  ======================

The hold cell count is the project's report, which counts the cells that
the hold repairs name ``hold``; the ECO's repair added two more in the
1.25 GHz grade, named ``eco_repair_hold``. The LEF abstract of both grades
equals ``views/pge.lef`` byte for byte (``rebuilt``), and the rebuilt
timing models equal the committed ones.

6. Not done
===========

* The two sign-offs ran side by side at 6 cores each; a single run at
  8 cores took about 50 minutes in earlier releases.
* The bench's and the gate-level runs' figures are those of the changed
  bench (release notes, section 1); the Murphi models were not rerun.
