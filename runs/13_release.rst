.. ---------------------------------------------------------------------------
.. 13_release.rst : release run of the sign-off on the release build
.. ---------------------------------------------------------------------------

=====================================
Run 13: release run of the sign-off
=====================================

1. Run
======

``signoff run signoff/pge.toml --release -j 8`` judged the build of run 12
in the same fresh clone (27 minutes). The clone's repository was first
brought forward past the commit that records run 12's figures (db714d5),
with documents only beyond it, so that the record check compares the run
with ``signoff.csv``. The sources of the layout are those of commit
4f2b375, and nothing was rebuilt.

2. Result
=========

The run ends in SIGNOFF PASS with 31 checks passed, nothing open and no
pending list, and frozen, antenna and levels not applicable. The record
check passed 43 of 43 items, so every main figure lies within 2% of run
12's (a slack within 2% of the period). The figures equal run 12's: setup
+101.2 ps at SS, hold +14.1 ps at FF, 147.8 mW, 7,655 um² of cells and
656,379 um of wire. The verdict lines are kept in
``reports/13_release_verdict.txt``.

3. Not applicable
=================

Frozen has nothing to judge, because the block is flat and no ECO on a
frozen database is configured. The kit has no antenna rules. Levels needs a
hardened block inside the design, and this block has none.
