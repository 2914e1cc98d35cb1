.. ---------------------------------------------------------------------------
.. release_notes.rst : release notes of the paging engine
.. ---------------------------------------------------------------------------

==============================
Paging engine release notes
==============================

1. Release 1.0
==============

Release 1.0 delivers the paging engine ``pge`` as a hard block for the
quadrants of the emulation compute chip: a flat ASAP7 layout at 943 ps with
16 frame banks, 4 tag macros and 2 replay queue macros, 362.88 x 103.68 um.
The layout is built from the sources of commit 4f2b375, and every view
below is rebuilt from them by ``make views``. Run 12, a whole ``make signoff`` from a fresh clone of
that commit, gave SIGNOFF PASS, and run 13, ``signoff run
signoff/pge.toml --release`` on the same build, gave SIGNOFF PASS with
nothing open.

2. Delivered views
==================

The views are listed below. The LEF abstract and the timing models are
committed in ``views/`` and held by the sign-off's ``rebuilt`` check, so a
moved pin or a changed arc shows at the next sign-off. The other views are
built into ``build/flow/views/`` and are not kept in the repository.

========================  ==============================  ===========
View                      File                            Committed
========================  ==============================  ===========
LEF abstract              ``pge.lef``                     yes
Timing model, SS          ``pge_ss.lib``                  yes
Timing model, TT          ``pge_tt.lib``                  yes
Timing model, FF          ``pge_ff.lib``                  yes
Constraints, functional   ``pge_func.sdc``                no
Constraints, shift        ``pge_shift.sdc``               no
Parasitics                ``pge_ss.spef`` and TT, FF      no
Final netlist             ``pge.v``                       no
Layout                    ``pge.gds``                     no
========================  ==============================  ===========

How the chip uses them, the pin order of every edge, the allowed
orientations, the clock insertion delay at each corner and the comparison
of the timing models with the flat layout are given in *Paging engine
integration notes*.

3. Figures
==========

The main figures of run 12 are listed below. Figures that rest on the
kit's abstract SRAM views are estimates (est.).

==============================  =======================================
Figure                          Value
==============================  =======================================
Setup slack, func, SS           +101.2 ps (est.)
Hold slack, func and shift, FF  +14.1 ps
Setup slack, shift, SS          +4.28 ns
Clock insertion at SS, TT, FF   303.1, 226.4, 183.5 ps (port registers)
Port register skew, SS          24.0 ps (limit 47.2 ps)
Clock slew at TT                31.4 ps (limit 60 ps)
Hit throughput                  271.47 Gb/s
Hit latency                     7 cycles on every bank
Stall latency                   3 cycles
Miss cost, clean and dirty      32 + L and 64 + L link cycles
Static drop, VDD and VSS        1.89% and 1.81% (est.)
Power on the workload           147.8 mW, 133.7 mW in macros (est.)
Die                             362.88 x 103.68 um, 37,623 um²
Placed cells, cell area         47,554, 7,655 um²
Utilization                     55.7%
SLVT share                      0.5%
DRC markers of new kinds        0
Router violations               0
Mutants caught                  29 of 30, and 20 of 20 in control
==============================  =======================================

4. Checks
=========

4.1 Run and passed
------------------

The sign-off passed 30 checks in run 12: lock, rebuilt, size,
structure, design, bench, placement, coverage, crossings, equiv, electrical,
parasitics, corners, slack, rtl, lvs, grid, routing, gatesim, power,
macros, exceptions, clocks, constrained, sdc, ir, mutants, drc, goals and
faults. The project's own checks passed in the same build, and each of them
was seen to fail on a bad input, as listed below.

=================================  ===========================================  =======================================
Check                              Passed on the release build                  Bad input
=================================  ===========================================  =======================================
Floorplan, pin order, scan chains  ``make check-floorplan``                     two pins swapped (sign-off fault)
Four-state reset check             ``make xcheck``                              stall register without reset (fault)
Scan shift, 16 chains              ``make scan-shift``                          one scan input tied low (fault)
Timing models against flat         ``make model-check``, SS and FF              one arc dropped (fault)
Clock report                       ``scripts/clock_report.tcl``                 by hand, run 09
Stall path at SS                   ``scripts/stall_path.tcl``                   by hand, run 09
SLVT share, utilization            ``scripts/vt_share.py``, ``utilization.py``  by hand, run 09
Layout pictures                    ``make pictures``                            a DEF without bank 15, by hand, run 09
Pin tables                         ``make pin-tables``                          a pin off the edge, by hand, run 09
=================================  ===========================================  =======================================

4.2 Not applicable or not run
-----------------------------

The checks below had nothing to judge, or were left out, for the reasons
given.

* Frozen: no part of the design is frozen, since the block is flat and no
  ECO on a frozen database is configured.
* Antenna: the kit has no antenna rules.
* Levels: the block is flat, with no hardened block inside it.
* Record: not compared in run 12, which wrote ``runs/signoff.csv``, and
  compared in run 13.
* DRC: 65,342 markers of 14 rule kinds that stock blocks of the kit break
  too are not judged. No marker of another kind was found.
* LVS: the kit has no LVS deck. The sign-off traced the GDS's metal and vias
  to the cells' pins without extracting devices, and the SRAMs are black
  boxes taken as their LEF pins.
* Equivalence compares the design with ``scan_en`` = 0 and leaves the scan
  outputs out. The chains are covered by the scan shift instead.
* Crossings: the shift mode's direct reset from ``rst_n`` is listed with a
  reason and not verified.
* The timing models are written in the functional mode only. The shift
  constraints are read against them, and the model check compares SS setup
  and FF hold, not TT.
* The Murphi replay model is cut down to finish in five minutes (at most
  three requests in flight, one word a page, edges 0 to 4). *Model
  checking* lists what it leaves out.

5. Known weaknesses
===================

* One mutant survives of the 50 drawn, within the bars: bit 6 of the offset
  in ``valid[{lookup_set[port], 1'b0} +: 2]`` (``rtl/tag_state.sv``, line
  48) inverted. It moves the selection past the vector's end, which the
  sign-off's simulator does not distinguish, so no bench run can catch it.
  No test was changed for it.
* Hold at FF has 14.1 ps of slack. The ECO stage leaves 15 ps on its own
  extraction, at the cost of about 5,300 hold buffers, and a top that times
  the block flat will read hold a few ps worse.
* The SRAM views of the kit are abstract and typical only. The sign-off
  derates their timing by 10%, and every path through them is an estimate.
* The drop analysis adds the limits' per-macro power to the Liberty power of
  the abstract macros, so it charges about 134 mW of macro power against
  the specification's 62 mW. The drop of 1.89% is therefore pessimistic.
* The Murphi replay model is cut down, as listed in section 4.2.
* With the fixed pin order the link outputs kept less margin at placement
  (82 ps, against 151 ps with pins that followed the placement), because
  the outbound data pins now spread down the west edge.
* The pictures shade logic cells without a unit in their name by the unit of
  the cells they connect to, which is an inference.
