.. ---------------------------------------------------------------------------
.. 29_release.rst : release runs of both grades' ECO layouts, release 1.3
.. ---------------------------------------------------------------------------

=============================================================
Run 29: release runs of both grades' ECO layouts, release 1.3
=============================================================

1. Run
======

The release bars of the sign-off on the builds of run 28 (the fresh clone
at commit 8335887), each run with its own output folder, side by side at
6 cores each:

::

    signoff run signoff/pge.toml --release -j 6 --out build/signoff-release/pge
    signoff run signoff/pge_1g25.toml --release -j 6 --out build/signoff-release/pge_1g25

2. Result
=========

Both gave SIGNOFF PASS, 32 checks passed, with antenna and levels not
applicable, nothing pending and nothing left out
(``reports/29_1g06_verdict.txt``, ``reports/29_1g25_verdict.txt``). The
record check compared the 43 figures of each grade with those that run 28
wrote, and all lay within its bounds:

::

    PASS  record       43 of 43 items passed, 0 s
    SIGNOFF PASS pge: 32 passed; not applicable: antenna, levels
    PASS  record       43 of 43 items passed, 0 s
    SIGNOFF PASS pge_1g25: 32 passed; not applicable: antenna, levels

The release runs took about 40 minutes each. They rebuilt nothing; the
figures are run 28's.

3. Landing checks
=================

``.ci/run`` in a fresh clone of commit 3e14cce, with an empty ``HOME``, printed
``ci: 11 passed, 0 failed`` in 13 minutes: the bench, coverage and mutants
of the changed RTL, the reset check, the flow of ``rtl/`` through placement
with its floorplan check and equivalence, the early sign-off, the hold
buffer and setup path cases, the 1.25 GHz grade's bench at 800 ps, and the
start comparison, cone finder and except list on their cases. The later
commits change documents only.

4. Not done
===========

The release runs did not repeat the project's own checks (reset check,
scan shift, clock report, stall path, SLVT, utilization, hold cells, model
check), which ran in run 28's ``make signoff`` on the same builds.
