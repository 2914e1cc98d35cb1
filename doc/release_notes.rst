.. ---------------------------------------------------------------------------
.. release_notes.rst : release notes of the paging engine
.. ---------------------------------------------------------------------------

==============================
Paging engine release notes
==============================

1. Release 1.1
==============

Release 1.1 is release 1.0 with its hold repair done at the cause. The RTL,
the outline, the macros, the pins and the constraints are unchanged; the
clock tree, route and ECO stages changed. The layout is built from the
sources of commit 0cd96d8. Run 20, a whole ``make signoff
SIGNOFF_ARGS=--record`` from a fresh clone of that commit, gave SIGNOFF
PASS, and run 21, ``signoff run signoff/pge.toml --release`` on the same
build, gave SIGNOFF PASS with nothing open. An earlier layout of the same
work (commit 23cadd5, without the hold delay cells) was signed off in runs
16 and 17 in the same way. The layout with the hold delay cells first
failed the sign-off's slew limit on two pins (run 19), which the ECO
stage now repairs.

1.1 What changed and why
------------------------

Release 1.0 carried 13,660 hold buffers, 29% of its 47,554 placed cells,
against about 4,000 planned. Run 14 measured them: 10,535 served scan data
inputs, because the chains were stitched by location before the clock tree
existed, so nearly every shift path ran between flops on different leaves
of the tree; the route stage repaired hold on global-route estimates that
read it far worse than the extracted routes; and the ECO stage padded every
endpoint to 15 ps. The flow's timer was not more pessimistic than
sign-off's on the same wires. The changes:

* The clock tree stage stitches the scan chains again in the order of the
  tree's leaves: the flops of a leaf follow each other, and the leaves of a
  chain go from the latest clock arrival to the earliest. Every chain keeps
  its pins and its length (692 or 693 flops).
* Hold is repaired where its wires are known: the tree stage only beyond
  15 ps, the route stage not at all, and the ECO stage on its extraction
  with 6 ps beyond the 8 ps uncertainty, the most by which that extraction
  reads hold better than sign-off's (6.1 ps in run 14).
* Hold repair may use the kit's hold delay cells ``HB1xp67`` to
  ``HB4xp67``, which the don't-use list otherwise keeps out with the other
  small ``xp`` cells (run 18).
* The setup margins of the tree and route stages are 40 and 30 ps (were 10
  and 5), because those repairs stop at their margin and the routes then
  moved the worst path by up to 20 ps (run 15's trials ended between +70
  and +93 ps).
* The specification's section 16.7 is now a hold budget by endpoint class,
  and the integration notes state the hold margin that a chip's flat timing
  gets (section 8).
* The floorplan and the grid read the macro sizes from the macro masters.
* The ECO stage repairs slew and load limits on the routed design before
  its timing repairs (run 19 had failed on two pins at 370 ps of slew).
* ``signoff/pge.toml`` has the goal ``placed_cells`` at most 40,000.
* The README and these notes no longer claim a tag: each release is named
  by its commit.

1.2 Figures
-----------

The main figures of run 20 against run 12 (release 1.0) are listed below.
Figures that rest on the kit's abstract SRAM views are estimates (est.).

===============================  ====================  ====================
Figure                           Release 1.0, run 12   Release 1.1, run 20
===============================  ====================  ====================
Setup slack, func, SS            +101.2 ps (est.)      +114.5 ps (est.)
Hold slack, func and shift, FF   +14.1 ps              +10.9 ps
Hold slack, func, TT and SS      +19.3, +25.8 ps       +18.6, +21.1 ps
Setup slack, shift, SS           +4.28 ns              +4.26 ns
Port register skew, SS           24.0 ps               27.1 ps
Clock slew at TT                 31.4 ps               31.3 ps
Power on the workload            147.8 mW (est.)       147.3 mW (est.)
Standard-cell power              14.14 mW              13.62 mW
Hold cells                       13,660                1,984
Placed cells                     47,554                35,670
Cell area, utilization           7,655 um², 55.7%      6,662 um², 52.9%
Wire length                      656,379 um            666,042 um
Static drop, VDD and VSS         1.89%, 1.81% (est.)   1.88%, 1.81% (est.)
DRC markers of new kinds         0                     0
Bench goals                      all met               all met, same figures
===============================  ====================  ====================

The hold cells of release 1.1 by class are 556 on SRAM inputs, 263 on scan
inputs, 339 on register inputs from inside the block, 820 on register
inputs from input ports and 6 that serve more than one class
(``scripts/hold_buffers.py``): 1,452 ``HB1xp67``, 303 ``HB2xp67``, 183
``HB3xp67``, 21 ``HB4xp67``, 15 ``BUFx2`` and 10 ``BUFx4``. The input port
registers now take the largest share: their inputs change at the mean
clock arrival with no minimum delay, and they are clocked 10 to 15 ps
after the mean.

1.3 Views
---------

The LEF abstract is byte-identical to release 1.0's, pins included. The
three timing models were rebuilt and committed. The integration notes give
the new insertion delays, model residuals and stall timing (run 20).

1.4 What was not rerun
----------------------

The RTL did not change, so the bench, coverage and mutants were rerun
only as parts of the whole sign-off runs and of the landing checks, with
the same results as release 1.0, and the Murphi models were not rerun. The checks of section
5.2 that did not apply to release 1.0 do not apply to release 1.1 either.
The bad-input demonstrations of section 5.1 were not repeated by hand; the
committed faults ran in runs 16, 19 and 20. The new scripts ``hold_buffers.py``
(CI case ``hold-buffer-cases``, a DEF without NETS) and ``power_split.py``
(a file without its columns, by hand) were seen to fail on a bad input.
``hold_slack.tcl`` is a measurement, run by hand for run 14, with no bad
input shown.

1.5 Known weaknesses of release 1.1
-----------------------------------

* The mutant of release 1.0 still survives (bit 6 of the offset in
  ``valid[{lookup_set[port], 1'b0} +: 2]``, ``rtl/tag_state.sv``, line 48;
  section 6). The RTL did not change and no test was changed for it.
* Hold at FF has +10.9 ps of slack, less than release 1.0's 14.1 ps. The
  ECO stage's 6 ps cover the largest difference between the flow's
  extraction and sign-off's that run 14 found on release 1.0's layout; a
  layout on which the two differ more could be left short by the rest.
* The input port registers take 820 of the 1,984 hold cells, because they
  are clocked 10 to 15 ps after the mean arrival from which their inputs'
  zero minimum delay counts. Clocking them earlier would need a change of
  the clock tree that this release does not make.
* The western chains run from their pins on the east edge to the western
  leaves and back, so their first and last scan wires are long (buffered),
  and the second stitch added about 2% of wire. Shift setup has
  4.26 ns to spare.
* ``hold_buffers.py`` counts a register input as an input port path by
  structure (a port within three cells of the buffer), an approximation of
  the timing classes of ``hold_slack.tcl``.
* The hold delay cells are small ``xp`` cells, which the flow keeps out
  elsewhere; the router placed and routed all of them without a violation,
  and the kit's DRC found no marker of a new kind, but they are used only
  for hold.
* The SRAM views are abstract and typical only, the drop analysis charges
  about 134 mW of macro power against the specification's 62 mW, the Murphi
  model is cut down, the timing models cover the functional mode only, and
  the pictures shade unnamed cells by inference, as in release 1.0
  (section 6).

2. Release 1.0
==============

Release 1.0 delivers the paging engine ``pge`` as a hard block for the
quadrants of the emulation compute chip: a flat ASAP7 layout at 943 ps with
16 frame banks, 4 tag macros and 2 replay queue macros, 362.88 x 103.68 um.
The layout is built from the sources of commit 4f2b375, and every view
below is rebuilt from them by ``make views``. Run 12, a whole ``make signoff`` from a fresh clone of
that commit, gave SIGNOFF PASS, and run 13, ``signoff run
signoff/pge.toml --release`` on the same build, gave SIGNOFF PASS with
nothing open.

3. Delivered views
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

4. Figures of release 1.0
=========================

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

5. Checks of release 1.0
========================

5.1 Run and passed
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

5.2 Not applicable or not run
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

6. Known weaknesses of release 1.0
==================================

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
* The Murphi replay model is cut down, as listed in section 5.2.
* With the fixed pin order the link outputs kept less margin at placement
  (82 ps, against 151 ps with pins that followed the placement), because
  the outbound data pins now spread down the west edge.
* The pictures shade logic cells without a unit in their name by the unit of
  the cells they connect to, which is an inference.
