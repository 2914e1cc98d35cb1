.. ---------------------------------------------------------------------------
.. 17_release.rst : release run of the sign-off on run 16's build
.. ---------------------------------------------------------------------------

=====================================
Run 17: release run of the sign-off
=====================================

1. Run
======

``signoff run signoff/pge.toml --release -j 8`` judged the build of run 16
in the same fresh clone (37 minutes), with the clone's ``runs/signoff.csv``
as run 16 had written it, so that the record check compares the run with
run 16's figures. The sources of the layout are those of commit 23cadd5,
and nothing was rebuilt.

2. Result
=========

The run ends in SIGNOFF PASS with 31 checks passed, nothing open and no
pending list, and frozen, antenna and levels not applicable. The record
check passed 43 of 43 items, and the figures equal run 16's: setup +96.5 ps
at SS, hold +9.4 ps at FF, 147.7 mW, 6,801 um² of cells and 36,892 placed
cells. The verdict lines are kept in ``reports/17_release_verdict.txt``.

The layout of runs 16 and 17 was then improved once more (run 18), and the
release is the layout of run 18's trial F, signed off in runs 19 and 20.
