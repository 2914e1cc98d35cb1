.. ---------------------------------------------------------------------------
.. 33_release.rst : release runs of both grades' base layouts, release 1.4
.. ---------------------------------------------------------------------------

==============================================================
Run 33: release runs of both grades' base layouts, release 1.4
==============================================================

1. Run
======

The release bars of the sign-off on the builds of run 32 (the fresh clone
at commit 92784fa), each run with its own output folder:

::

    signoff run signoff/pge.toml --release -j 6 --out build/signoff-release/pge
    signoff run signoff/pge_1g25.toml --release -j 6 --out build/signoff-release/pge_1g25

2. Result
=========

Both gave SIGNOFF PASS, 31 checks passed, with frozen, antenna and levels
not applicable, nothing pending and nothing left out
(``reports/33_1g06_verdict.txt``, ``reports/33_1g25_verdict.txt``). The
record check compared the 43 figures of each grade with those that run 32
wrote, and all lay within its bounds:

::

    PASS  record       43 of 43 items passed, 0 s
    SIGNOFF PASS pge: 31 passed; not applicable: frozen, antenna, levels
    PASS  record       43 of 43 items passed, 0 s
    SIGNOFF PASS pge_1g25: 31 passed; not applicable: frozen, antenna, levels

The release runs took 37 and 36 minutes, side by side with each other and
with run 32's 1.25 GHz grade at first. They rebuilt nothing; the figures
are run 32's.

3. Landing checks
=================

``.ci/run`` in a fresh clone of commit 92784fa, with an empty ``HOME``,
printed ``ci: 11 passed, 0 failed`` in 14 minutes: the bench, coverage and
mutants, the reset check, the flow of ``rtl/`` through placement with its
spare clusters, floorplan check and equivalence, the early sign-off, the
hold buffer and setup path cases, the 1.25 GHz grade's bench at 800 ps,
the cone finder and except list on their cases, and the spare reach on the
placed design and on a copy short of one NAND2 near the stall control,
which failed as it must:

::

    FAIL u_stall_control nand2 31 32
    SPARE REACH FAIL: 1 shortfalls

The later commits change records and documents only.

4. Not done
===========

The release runs did not repeat the project's own checks (reset check,
scan shift, clock report, stall path, SLVT, utilization, hold cells, spare
reach, model check), which ran in run 32's ``make signoff`` on the same
builds.
