.. ---------------------------------------------------------------------------
.. 43_power_baseline.rst : fold-only baselines of the power recovery
.. ---------------------------------------------------------------------------

=====================================================
Run 43: fold-only baselines of the three layouts
=====================================================

1. Runs
=======

Three fresh clones of the folded tree (commit f401756, then 96874cd, which
gives the 16-bank bench lists the flags test and changes no source of the
layout), each with an empty ``build/`` folder, built and judged one
implementation each, side by side with 4 threads for the layout and 4 for
the sign-off:

=================  ============================================  ==============
Clone              Command                                       Configuration
=================  ============================================  ==============
1.06 GHz           ``make signoff SIGNOFF_CORES=4``              ``pge``
1.25 GHz           ``make signoff GRADE=1g25 SIGNOFF_CORES=4``   ``pge_1g25``
Eight banks        ``make signoff BANKS=8 SIGNOFF_CORES=4``      ``pge_8banks``
=================  ============================================  ==============

No power change is in these layouts: ``rtl/`` is the fold of release 1.5's
function, and the flow is release 1.6's.

2. Verdicts
===========

Every check passed but these (``reports/43_*_verdict.txt``):

* ``power`` and ``ir`` could not run. The configurations named the window's
  ends by the bench check's recorded names (``bench_workload_start_ns``),
  while the power check takes the names that the workload run prints
  (``workload_start_ns``). Commit 53ee1c5 changed the names, and
  ``signoff run --only power,ir`` on the same builds then passed (below).
* ``rebuilt`` (16-bank grades): the committed timing views were release
  1.6's; the fold changes the logic, so the views of these layouts differ.
  The LEF abstract was byte-identical. Release 1.7 commits new views.
* ``record``: ``power_mw`` was not measured, and at 1.06 GHz setup (131.9
  against 103.3 ps) and ``synth_cells`` (28,331 against 27,672) moved off
  release 1.4's rows, since the fold adds the flags' logic to ``rtl/``.

The whole runs' verdicts were SIGNOFF FAIL on these items alone. The power
runs gave SIGNOFF PARTIAL with ``power`` and ``ir`` passed:

==============  ==========  ===========  ===========  ============  ==========
Configuration   Power (mW)  Setup, SS    Hold, FF     Placed cells  Hold cells
==============  ==========  ===========  ===========  ============  ==========
``pge``         155.649     +131.9 ps    +10.9 ps     38,999        1,862
``pge_1g25``    183.764     +78.3 ps     +9.0 ps      38,334        1,891
``pge_8banks``  100.235     +140.1 ps    +9.2 ps      30,820        1,395
==============  ==========  ===========  ===========  ============  ==========

The power is the hit window's at TT and an estimate on the abstract SRAM
views. The fold moved no target: every locked limit held in each
configuration. The eight-bank layout is release 1.6's, figure for figure
(setup, hold, cells, wire 423,044 um), since its generated copy held the
flags before the fold. The 16-bank layouts are new layouts of the folded
RTL with release 1.4's spares.

3. Power split
==============

``scripts/power_split.py`` with the layout's netlist split each power run's
``power/instances.tsv`` (``reports/43_*_split.txt``). The tables of the
specification's section 22.2 come from these files. In short, at 1.06
GHz: the macros' Liberty power is 72.3 mW (48.7 on the 16 banks, 11.9 on
the tags, 11.7 on the two queue macros), the fixed macro figure 62.0 mW,
and the standard cells 21.4 mW (clock tree buffers 3.5, registers 8.9,
combinational 8.5, hold cells 0.24), of which 0.07 mW is leakage.

4. What was not run
===================

The faults of the project's own checks ran inside the whole sign-off
(``faults``, 5 of 5). CI was not run on this commit.
