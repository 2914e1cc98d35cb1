.. ---------------------------------------------------------------------------
.. release_notes.rst : release notes of the paging engine
.. ---------------------------------------------------------------------------

==============================
Paging engine release notes
==============================

1. Release 1.2
==============

Release 1.2 adds the 1.25 GHz speed grade: the same design synthesized and
laid out against 800 ps, in the same outline and with the same pins, as a
second signed-off implementation beside the 1.06 GHz grade. Both layouts
are built from the sources of commit 90d1796, one flow and one set of stage
scripts, the grade chosen by ``GRADE=1g25``. Run 24, from a fresh clone of
that commit with an empty build folder, gave SIGNOFF PASS for both grades
(``make signoff`` and ``make signoff GRADE=1g25 SIGNOFF_ARGS=--record``),
and run 25, ``--release`` on the same builds, gave SIGNOFF PASS with
nothing open for both. Of the layout's inputs, later commits change only
the comments of the grade settings files, after which both grades rebuilt
to byte-identical layouts (run 25); the rest are records, documents and a
CI check. The RTL, the outline, the macros, the
pins and the 1.06 GHz constraints are unchanged.

1.1 What changed and why
------------------------

* The specification's limits for the grade are locked in
  ``signoff/pge_1g25.limits.toml``: 800 ps with the same uncertainty, the
  port budgets at the same shares (320, 360 and 440 ps), macro power at the
  higher access rate, 318 Gb/s of hit throughput, the same latencies, miss
  costs, outline, layers and drop.
* ``flow/grade_1g06.mk`` and ``flow/grade_1g25.mk`` hold what differs by
  grade; everything else is common. ``make`` without ``GRADE`` builds the
  1.06 GHz grade as before. The grade has its own constraints
  (``constraints/func_1g25.sdc``, ``handoff_func_1g25.sdc``; shift mode is
  common), design file (``design_1g25.json``: every bench and gate-level
  run at 0.8 ns), sign-off file (``signoff/pge_1g25.toml``, with the goal of
  at most 40,000 placed cells) and build folder. Its margins, SRAM clock
  advance and placement density are those of the 1.06 GHz grade: the
  grade's flow closed with them (run 22).
* Run 22 timed release 1.1's routed layout at 800 ps: 13 endpoints failed
  by up to 30.0 ps, all in the miss handler, where synthesis against 943 ps
  had built the window compare and the page adders as ripple chains. The
  grade is synthesized against 800 ps, which shortens those chains (7
  full adders on the worst adder path instead of 14) with 2% more cells
  and no RTL change. Its flow then failed only transiently (after the tree
  by 9.6 ps at a link input, at global route by 36.9 ps on the forward bus
  to the west-end banks) and the routed layout had +52.5 ps.
* The ECO stage repairs port hold against the register nearest the mean
  clock arrival of each corner. Sign-off times one corner at a time and
  takes that corner's register as the ports' reference; the flow, with two
  corners loaded, took one register nearest both, 7 ps later at FF. The
  grade's first layout met hold in the flow by 7.4 ps and missed it by
  2.45 ps at one emulation input in sign-off (run 23). This changes the
  1.06 GHz grade's ECO stage and final layout too (hold cells 1,974
  instead of 1,984), whose timing models were rebuilt.
* ``scripts/setup_paths.tcl`` reports failing setup endpoints by class of
  path with the parts of each class's worst path; the tree and route stages
  write it at each step.
* The clock report fails when a port register lies more than 30 ps from
  the mean arrival at any corner; the stall check reads the period and
  budget of the grade's constraints; ``hold_buffers.py --limit`` fails
  over a count (5,000 at 1.06 GHz, 2,500 at 1.25 GHz, in the backend
  checks). CI also runs the grade's design and bench checks at 800 ps.
* The specification (section 11.1), the interface and the integration
  notes (section 10) state the grade's clock, budgets and views.

1.2 Figures
-----------

The main figures of run 24 against release 1.1 (run 20). Figures that rest
on the kit's abstract SRAM views are estimates (est.). ``runs/24_signoff.rst``
has the full table.

===============================  ==================  ==================  ==================
Figure                           1.06 GHz, run 20    1.06 GHz, run 24    1.25 GHz, run 24
===============================  ==================  ==================  ==================
Setup slack, func, SS            +114.5 ps (est.)    +114.7 ps (est.)    +67.2 ps (est.)
Hold slack, func and shift, FF   +10.9 ps            +10.9 ps            +7.0 ps
Setup slack, shift, SS           +4.26 ns            +4.26 ns            +4.26 ns
Port register skew (sign-off)    27.1 ps             27.1 ps             32.4 ps
Hit throughput                   271.47 Gb/s         271.47 Gb/s         320 Gb/s
Placed cells                     35,670              35,660              36,105
Hold cells                       1,984               1,974               1,675
Cell area, utilization           6,662 um², 52.9%    6,661 um², 52.9%    6,629 um², 52.9%
SLVT share                       0.7%                0.7%                1.6%
Wire length                      666,042 um          666,038 um          646,359 um
Standard-cell power              13.62 mW            13.63 mW            15.87 mW
Power on the workload            147.3 mW (est.)     147.3 mW (est.)     173.1 mW (est.)
Static drop, VDD                 1.88% (est.)        1.88% (est.)        2.22% (est.)
===============================  ==================  ==================  ==================

The cost of the 1.25 GHz grade against release 1.1: 435 more placed cells
(+1.2%), 0.5% less cell area, 3.0% less wire, 16.5% more standard-cell
power for an 18% faster clock, 0.34 points more static drop, and setup and
hold slacks of 67.2 and 7.0 ps against 114.7 and 10.9 ps. The bench's
latencies (seven-cycle hits on every bank, the stall at three cycles) and
miss costs are the same in both grades, on the RTL and on each final
netlist.

1.3 Views
---------

Both grades' LEF abstracts are byte-identical to ``views/pge.lef``
(release 1.1's). The 1.06 GHz grade's three timing models were rebuilt
with its new ECO; the 1.25 GHz grade's are ``views/pge_1g25_ss.lib``,
``pge_1g25_tt.lib`` and ``pge_1g25_ff.lib``. All seven are held by
``[[rebuilt]]`` entries. The integration notes give each grade's insertion
delays, model residuals and stall timing, and which views a chip takes.

1.4 What was not rerun
----------------------

The RTL did not change. The bench, coverage and mutants ran in both
grades' whole sign-offs (at 0.943 and 0.8 ns) and the grade's design and
bench checks run in CI; the Murphi models were not rerun. The bad-input
demonstrations of earlier releases were not repeated by hand; the
committed faults ran in both sign-offs. The changed clock report was seen
to fail with a limit of 10 ps on the grade's layout (run 23), and
``hold_buffers.py --limit`` fails in the CI case ``hold-buffer-cases``.
``setup_paths.tcl`` is a report, run in the flow and by hand for run 22;
it fails on constraints that time no path (CI case ``setup-path-cases``,
``tests/cases/setup_paths_no_clock.sdc``) and stops on a path it cannot
read. The
TT and FF setup of the grade and the shift mode were judged by sign-off
only. CI does not build the grade's layout.

1.5 Known weaknesses of release 1.2
-----------------------------------

* The 1.25 GHz grade's hold at FF is +7.0 ps, less than the 1.06 GHz
  grade's 10.9 ps; the ECO's 6 ps beyond the uncertainty rest on the
  extraction difference that run 14 measured on release 1.0's layout.
* The grade's setup at SS is 67.2 ps, on estimated SRAM timing: the replay
  queue and frame bank read paths rest on the abstract views' typical
  clock-to-output with a 10% derate.
* The input port registers still take the largest share of hold cells
  (800 of 1,675 at 1.25 GHz, 835 of 1,974 at 1.06 GHz), for the reason
  given in section 2.5.
* The link inputs keep the least setup margin of the ports at 1.25 GHz,
  66.5 ps flat at SS.
* The grade's margins, SRAM clock advance and placement density are the
  1.06 GHz grade's; they were not tuned for 800 ps because the grade closed
  with them.
* The surviving mutant of release 1.0 still survives in both grades
  (``rtl/tag_state.sv``, line 48; section 7).
* As in earlier releases: abstract typical-only SRAM views, pessimistic
  macro power in the drop analysis, a cut-down Murphi model, functional-mode
  timing models only, and picture shading by inference.

2. Release 1.1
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

2.1 What changed and why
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

2.2 Figures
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

2.3 Views
---------

The LEF abstract is byte-identical to release 1.0's, pins included. The
three timing models were rebuilt and committed. The integration notes give
the new insertion delays, model residuals and stall timing (run 20).

2.4 What was not rerun
----------------------

The RTL did not change, so the bench, coverage and mutants were rerun
only as parts of the whole sign-off runs and of the landing checks, with
the same results as release 1.0, and the Murphi models were not rerun. The checks of section
6.2 that did not apply to release 1.0 do not apply to release 1.1 either.
The bad-input demonstrations of section 6.1 were not repeated by hand; the
committed faults ran in runs 16, 19 and 20. The new scripts ``hold_buffers.py``
(CI case ``hold-buffer-cases``, a DEF without NETS) and ``power_split.py``
(a file without its columns, by hand) were seen to fail on a bad input.
``hold_slack.tcl`` is a measurement, run by hand for run 14, with no bad
input shown.

2.5 Known weaknesses of release 1.1
-----------------------------------

* The mutant of release 1.0 still survives (bit 6 of the offset in
  ``valid[{lookup_set[port], 1'b0} +: 2]``, ``rtl/tag_state.sv``, line 48;
  section 7). The RTL did not change and no test was changed for it.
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
  (section 7).

3. Release 1.0
==============

Release 1.0 delivers the paging engine ``pge`` as a hard block for the
quadrants of the emulation compute chip: a flat ASAP7 layout at 943 ps with
16 frame banks, 4 tag macros and 2 replay queue macros, 362.88 x 103.68 um.
The layout is built from the sources of commit 4f2b375, and every view
below is rebuilt from them by ``make views``. Run 12, a whole ``make signoff`` from a fresh clone of
that commit, gave SIGNOFF PASS, and run 13, ``signoff run
signoff/pge.toml --release`` on the same build, gave SIGNOFF PASS with
nothing open.

4. Delivered views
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

5. Figures of release 1.0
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

6. Checks of release 1.0
========================

6.1 Run and passed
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

6.2 Not applicable or not run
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

7. Known weaknesses of release 1.0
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
* The Murphi replay model is cut down, as listed in section 6.2.
* With the fixed pin order the link outputs kept less margin at placement
  (82 ps, against 151 ps with pins that followed the placement), because
  the outbound data pins now spread down the west edge.
* The pictures shade logic cells without a unit in their name by the unit of
  the cells they connect to, which is an inference.
