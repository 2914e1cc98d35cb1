.. ---------------------------------------------------------------------------
.. 21_release.rst : release run of the sign-off on run 20's build
.. ---------------------------------------------------------------------------

=====================================
Run 21: release run of the sign-off
=====================================

1. Run
======

``signoff run signoff/pge.toml --release -j 12`` judged the build of run 20
in the same fresh clone (28 minutes), with the clone's
``runs/signoff.csv`` as run 20 had written it, so that the record check
compares the run with run 20's figures. The sources of the layout are those
of commit 0cd96d8, and nothing was rebuilt.

2. Result
=========

The run ends in SIGNOFF PASS with 31 checks passed, nothing open and no
pending list, and frozen, antenna and levels not applicable. The record
check passed 43 of 43 items, and the figures equal run 20's: setup
+114.5 ps at SS, hold +10.9 ps at FF, 147.3 mW, 6,662 um² of cells and
35,670 placed cells. The verdict lines are kept in ``reports/21_release_verdict.txt``.

3. Not applicable
=================

Frozen has nothing to judge, because the block is flat and no ECO on a
frozen database is configured. The kit has no antenna rules. Levels needs a
hardened block inside the design, and this block has none.
