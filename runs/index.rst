.. ---------------------------------------------------------------------------
.. index.rst : table of the layout runs of the paging engine
.. ---------------------------------------------------------------------------

=====================
Runs of the layout
=====================

1. Table of runs
================

Each run that decided something is listed below with the last stage it
reached. Setup is the worst slack at SS and hold the worst slack at FF, both
with the specification's uncertainty and 5% derates. Figures before routing
use ideal clocks or global-route parasitics, and figures that involve the
abstract SRAM views are estimates.

===  =========================  ==========  ==========  ==========  ========  =====  ==============
Run  Stage reached              Setup WNS   Setup TNS   Hold WNS    Overflow  DRC    Cell area
===  =========================  ==========  ==========  ==========  ========  =====  ==============
01   Detailed placement         -8.4 ps     -8.4 ps     -14.4 ps    0         n/a    6,634 um²
02   Clock tree (four trials)   -122 ps     n/a         n/a         n/a       n/a    n/a
03   Clock tree (SRAM pins)     -3 ps       n/a         +5 ps       n/a       n/a    n/a
04   Sign-off timing            -75.1 ps    -137 ps     -35.7 ps    0         0      7,252 um²
05   Final layout               +87.9 ps    0           +2.7 ps     0         0      7,227 um²
06   Sign-off, new grid, ECO    +70.9 ps    0           +7.3 ps     0         0      7,301 um²
07   Whole sign-off, ir fails   +76.9 ps    0           +6.9 ps     0         0      7,301 um²
08   Whole sign-off, PASS       +88.2 ps    0           +7.2 ps     0         0      7,264 um²
10   Final layout, fixed pins   +96.6 ps    0           +7.3 ps     0         0      7,343 um²
11   Whole sign-off, PASS       +100.4 ps   0           +6.6 ps     0         0      7,343 um²
12   Whole sign-off, PASS       +101.2 ps   0           +14.1 ps    0         0      7,655 um²
13   Release sign-off, PASS     +101.2 ps   0           +14.1 ps    0         0      7,655 um²
14   Hold buffers measured      +101.2 ps   0           +14.1 ps    0         0      7,655 um²
15   Sign-off timing, trial D   +96.5 ps    0           +9.4 ps     0         0      n/a
16   Whole sign-off, PASS       +96.5 ps    0           +9.4 ps     0         0      6,801 um²
17   Release sign-off, PASS     +96.5 ps    0           +9.4 ps     0         0      6,801 um²
18   Sign-off timing, trial F   +114.5 ps   0           +10.9 ps    0         0      n/a
19   Whole sign-off, slew FAIL  +114.5 ps   0           +10.9 ps    0         0      6,662 um²
20   Whole sign-off, PASS       +114.5 ps   0           +10.9 ps    0         0      6,662 um²
21   Release sign-off, PASS     +114.5 ps   0           +10.9 ps    0         0      6,662 um²
22   1.25 GHz grade, ECO        +52.5 ps    0           +7.4 ps     0         0      n/a
23   1.25 GHz trial, hold FAIL  n/a         n/a         -2.45 ps    0         n/a    n/a
24   1.06 GHz, whole, PASS      +114.7 ps   0           +10.9 ps    0         0      6,661 um²
24   1.25 GHz, whole, PASS      +67.2 ps    0           +7.0 ps     0         0      6,629 um²
25   Release, 1.06 GHz, PASS    +114.7 ps   0           +10.9 ps    0         0      6,661 um²
25   Release, 1.25 GHz, PASS    +67.2 ps    0           +7.0 ps     0         0      6,629 um²
28   1.06 GHz ECO, whole, PASS  +111.9 ps   0           +10.9 ps    0         0      6,676 um²
28   1.25 GHz ECO, whole, PASS  +67.2 ps    0           +6.7 ps     0         0      6,636 um²
30   Spare trials, 1.06 GHz     +84.7 ps    0           +8.7 ps     0         0      n/a
32   1.06 GHz base, PASS        +103.3 ps   0           +8.8 ps     0         0      6,901 um²
32   1.25 GHz base, PASS        +74.4 ps    0           +10.0 ps    0         0      6,947 um²
33   Release, 1.06 GHz, PASS    +103.3 ps   0           +8.8 ps     0         0      6,901 um²
33   Release, 1.25 GHz, PASS    +74.4 ps    0           +10.0 ps    0         0      6,947 um²
34   Change trial, 1.25 GHz     +64.9 ps    0           +10.0 ps    0         0      6,947 um²
35   1.06 GHz change, bench     +103.0 ps   0           +8.8 ps     0         0      6,901 um²
35   1.25 GHz change, bench     +75.0 ps    0           +10.0 ps    0         0      6,947 um²
36   1.06 GHz change, PASS      +103.0 ps   0           +8.8 ps     0         0      6,901 um²
36   1.25 GHz change, PASS      +75.0 ps    0           +10.0 ps    0         0      6,947 um²
38   8 banks, placement trial   +49.1 ps    0           -14.6 ps    0         n/a    5,657 um²
39   8 banks, whole, PASS       +104.4 ps   0           +9.9 ps     0         0      5,741 um²
40   8 banks, staging trial     -36.0 ps    -36.0 ps    n/a         n/a       n/a    n/a
40   8 banks, whole, PASS       +140.1 ps   0           +9.2 ps     0         0      5,782 um²
42   8 banks, release, PASS     +140.1 ps   0           +9.2 ps     0         0      5,782 um²
42   1.06 GHz base, PASS        +103.3 ps   0           +8.8 ps     0         0      6,901 um²
42   1.25 GHz base, PASS        +74.4 ps    0           +10.0 ps    0         0      6,947 um²
43   1.06 GHz fold baseline     +131.9 ps   0           +10.9 ps    0         0      6,932 um²
43   1.25 GHz fold baseline     +78.3 ps    0           +9.0 ps     0         0      6,947 um²
43   8 banks fold baseline      +140.1 ps   0           +9.2 ps     0         0      5,782 um²
44   Gate trial, clock tree     +10.2 ps    0           -5.4 ps     n/a       n/a    n/a
44   1.06 GHz gated, PASS       +91.8 ps    0           +11.3 ps    0         0      n/a
44   1.25 GHz gated, FAIL       +91.4 ps    0           +7.8 ps     0         0      n/a
45   1.06 GHz 1.7, PASS         +47.1 ps    0           +8.6 ps     0         0      7,030 um²
45   1.25 GHz 1.7, PASS         +62.8 ps    0           +7.5 ps     0         0      6,971 um²
45   8 banks 1.7, PASS          +124.1 ps   0           +10.2 ps    0         0      5,835 um²
46   Release 1.7, three, PASS   +47.1 ps    0           +7.5 ps     0         0      n/a
===  =========================  ==========  ==========  ==========  ========  =====  ==============

The DRC column counts router violations. Run 04's hold figure is in shift
mode and its setup figure is the ``rst_n`` bound after a later placement.
From run 22 on, a run of the 1.25 GHz grade is timed at 800 ps; its
figures in this table are the flow's, on its own extraction.

2. Records
==========

* ``01_first_placement.rst``: outline derivation and the RTL paths found
  at placement.
* ``02_clock_tree_structure.rst``: choice of the trunk along the channel.
* ``03_sram_clock_pins.rst``: clocking of the 22 SRAM macros.
* ``04_reset_bound.rst``: placement and constraints of the reset input.
* ``05_rtl_freeze_route.rst``: the routed design at RTL freeze.
* ``06_power_grid_and_eco.rst``: static drop, V1 spacing and the ECO stage.
* ``07_signoff.rst``: the first whole sign-off run, with the drop at the
  tag macros over the limit.
* ``08_signoff.rst``: the whole sign-off run of the final layout.
* ``09_own_checks.rst``: the project's own checks and their bad inputs.
* ``10_pin_order.rst``: every pin at a computed track, judged at placement
  and closed again.
* ``11_signoff.rst``: the whole sign-off of the fixed pin order from a fresh
  clone.
* ``12_signoff.rst``: the whole sign-off with 15 ps of hold margin from a
  fresh clone, the release layout.
* ``13_release.rst``: the release run of the sign-off on the same build.
* ``14_hold_measure.rst``: the hold buffers of release 1.0 by endpoint
  class and stage, hold slack before repair in the flow's and sign-off's
  timers, and the flow's extraction against sign-off's.
* ``15_hold_repair.rst``: scan chains in clock order and hold repaired on
  the extracted routes, judged in five trials.
* ``16_signoff.rst``: the whole sign-off of release 1.1 from a fresh clone,
  against release 1.0.
* ``17_release.rst``: the release run of the sign-off on the same build.
* ``18_hold_cells.rst``: the kit's hold delay cells for hold repair, and
  the setup margins of the tree and route stages.
* ``19_signoff.rst``: the whole sign-off of run 18's layout from a fresh
  clone, which failed the slew limit on two pins.
* ``20_signoff.rst``: the whole sign-off of release 1.1 from a fresh clone,
  with the ECO stage's slew repair, against release 1.0.
* ``21_release.rst``: the release run of the sign-off on the same build.
* ``22_grade_timing.rst``: the 1.25 GHz grade (800 ps): release 1.1's
  layout timed at 800 ps, and the grade's flow through placement, the
  tree and global route, failing endpoints by class of path.
* ``23_grade_trial.rst``: the first sign-off trial of the 1.25 GHz grade,
  which missed hold at one emulation input by 2.45 ps, its cause (the
  port reference register of each corner) and the ECO stage's fix.
* ``24_signoff.rst``: the whole sign-off of both speed grades from a fresh
  clone, release 1.2, with the cost of the 1.25 GHz grade against release
  1.1.
* ``25_release.rst``: the release runs of the sign-off on both grades'
  builds.
* ``26_start_layouts.rst``: release 1.2 rebuilt in both grades as the start
  of the functional ECO, its checksums, and the comparison failing on a
  start laid out from the changed RTL.
* ``27_function_eco.rst``: the functional ECO of the clear counters action
  on both grades' routed layouts, its ten runs with their causes, and its
  result.
* ``28_signoff.rst``: the whole sign-off of both grades' ECO layouts from a
  fresh clone, with ``--record``, release 1.3.
* ``29_release.rst``: the release runs of the sign-off on both grades'
  ECO builds.
* ``30_spare_trial.rst``: the first layouts with spare clusters, what the
  stitch, the tree, the flow's timing check and the early, structure and
  equivalence checks said of them, and the placement's cost in setup.
* ``31_spare_derivation.rst``: release 1.3 rebuilt from its commit, the
  census of its change, the reach derived from timing and the count.
* ``32_signoff.rst``: the base layouts of release 1.4, their three runs,
  and the whole sign-off of both grades from a fresh clone with
  ``--record``, against release 1.3.
* ``33_release.rst``: the release runs of the sign-off on both grades'
  base builds.
* ``34_change_trial.rst``: the first bindings of the saturation flags
  change on the 1.25 GHz grade, the equivalence failure of cones cut at
  the base synthesis, and the trial's four checks that then passed.
* ``35_change_signoff.rst``: the first recorded sign-off of both grades'
  change, which failed only on release 1.4's bench and the uncommitted
  views, the change stage's figures, and the base configurations' release
  runs.
* ``36_change_release.rst``: the sign-off of both grades' change from a
  fresh clone with ``--record`` and ``--release``.
* ``37_release_checksums.rst``: the checksums of release 1.5's layouts
  from a clean build of its commit, their check and its case, and the
  16-bank layouts rebuilt after the size change, still matching them.
* ``38_8banks_trial.rst``: the first synthesis of the eight-bank
  derivative, its outline, and its trial placements with the density of
  the centre column and the strips.
* ``39_8banks_first_pass.rst``: the derivative's first full pass, its
  recorded sign-off, its figures and its surviving mutant.
* ``40_8banks_placement.rst``: the derivative's bank registers held in
  their pin channels, the attempt on the replay queue's staging, the
  recorded sign-off after it, and the bench's random pages and reset test.
* ``41_ci_lanes.rst``: the time of each landing check, the three lanes of
  ``make ci`` and a fresh clone's run in them.
* ``42_8banks_release.rst``: release 1.6 from fresh clones: the
  derivative's sign-off against its rows and with ``--release``, and the
  four 16-bank configurations whole, with their checksums.

* ``43_power_baseline.rst``: the fold-only baselines of the three
  implementations judged with the sign-off, and their power split in the
  hit window.
* ``44_macro_gate_trial.rst``: the macro clock gate chosen at the clock
  tree stage, the first gated layouts with their whole sign-off, and the
  cause of their two clock misses.
* ``45_signoff.rst``: release 1.7, the whole sign-off of the three
  implementations from fresh clones with ``--record``, with the power
  split against run 43.
* ``46_release.rst``: release 1.7 from fresh clones of the release commit
  with ``--release``, and CI.
* ``47_drain_layouts.rst``: the drain repair laid out anew at both grades
  and eight banks, the spare reach and clock report faults that the new
  layouts showed in the flow, and the layouts' whole sign-off.
* ``48_signoff.rst``: release 1.8, the whole sign-off of the three
  implementations from fresh clones with ``--record``.
* ``49_release.rst``: release 1.8 from fresh clones of the release commit
  with ``--release``, CI, and the set-up check of the new bench cases on a
  late CONFIG header.

The figures of the last recorded sign-off run of each configuration are
kept in ``signoff.csv`` (rows ``pge``, ``pge_1g25`` and ``pge_8banks`` from
run 48), which the sign-off command writes and compares. The rows of the
retired configurations ``pge_flags`` and ``pge_1g25_flags`` were taken
out with them.
``images/48_pge_density.png``, ``images/48_pge_1g25_density.png`` and
``images/48_pge_8banks_density.png`` are the placement densities of the
three implementations' final layouts of release 1.8 (run 48), cell area in
5 um bins.
``images/45_pge_density.png``, ``images/45_pge_1g25_density.png`` and
``images/45_pge_8banks_density.png`` are the placement densities of the
three implementations' final layouts of release 1.7 (run 45), cell area in
5 um bins. ``images/pge_density.png`` and ``images/pge_1g25_density.png``
are those of the two grades' release 1.4 base layouts (run 32), which the
change of release 1.5 kept. ``images/pge_8banks_placed_density.png`` and
``images/pge_8banks_density.png`` are the eight-bank derivative's densities
after detailed placement (run 38) and in its final layout of release 1.6
(run 40).
