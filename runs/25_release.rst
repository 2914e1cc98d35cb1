.. ---------------------------------------------------------------------------
.. 25_release.rst : release runs of the sign-off on both grades' builds
.. ---------------------------------------------------------------------------

=======================================================
Run 25: release runs of both speed grades, release 1.2
=======================================================

1. Run
======

In run 24's fresh clone of commit 90d1796, on its builds, side by side,
each with its own output folder so that run 24's reports stayed:

::

    signoff run signoff/pge.toml --release -j 7 --out build/signoff-release/pge
    signoff run signoff/pge_1g25.toml --release -j 7 --out build/signoff-release/pge_1g25

Both took 35 minutes.

2. Verdicts
===========

::

    SIGNOFF PASS pge: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS pge_1g25: 31 passed; not applicable: frozen, antenna, levels

Nothing is open in either. ``record`` passed 43 of 43 figures in both: the
1.06 GHz grade against release 1.1's recorded figures (run 20), the
1.25 GHz grade against its figures of run 24. The check lists are in
``reports/25_release_1g06_verdict.txt`` and
``reports/25_release_1g25_verdict.txt``.

3. Rebuild after commit ce59d07
===============================

Commit ce59d07 changes only comments in ``flow/grade_1g06.mk`` and
``flow/grade_1g25.mk`` (the reason and run of each setting), which are
inputs of every layout stage. Both grades were rebuilt from it in a working
build (``make finish`` and ``make finish GRADE=1g25``, every stage from the
floorplan on): the placed, tree, routed, ECO and final DEFs and the final
netlists are byte-identical to run 24's.

4. Landing checks
=================

``.ci/run`` in a fresh clone of commit 8961efb, with an empty home folder:
``make ci`` printed ``ci: 8 passed, 0 failed`` in 15 minutes (the 1.06 GHz
grade's function checks, reset check, flow through placement with its
floorplan check, equivalence, early sign-off, the hold buffer and setup
path cases, and the 1.25 GHz grade's lock, design and bench at 800 ps).
