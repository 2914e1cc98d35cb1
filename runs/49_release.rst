.. ---------------------------------------------------------------------------
.. 49_release.rst : release 1.8 signed off with --release from fresh clones, and CI
.. ---------------------------------------------------------------------------

=================================================================
Run 49: release 1.8 signed off with --release, and CI
=================================================================

1. CI
=====

``.ci/run`` on a fresh clone of the release commit 578ea2b with an empty
home folder gave ``ci: 16 passed, 0 failed`` in 5 minutes 35 seconds
(``reports/49_ci.txt``), the longest lanes the eight-bank derivative's
bench with its mutants (241 s) and the bench, coverage and mutants of
``pge`` (258 s).

2. Runs
=======

Three fresh clones of 578ea2b, each with an empty ``build/`` folder, laid
out one implementation each and ran its whole sign-off with
``--release``, side by side with 4 threads for the layout and 5 for the
sign-off (``make signoff SIGNOFF_CORES=5 SIGNOFF_ARGS=--release``, with
``GRADE=1g25`` and ``BANKS=8``). Between run 48 and the release commit
only records and documents changed, none of them an input of the layout.

3. Verdicts
===========

==============  ================================================================
Configuration   Verdict (``reports/49_*_release_verdict.txt``)
==============  ================================================================
``pge``         SIGNOFF PASS pge: 31 passed; not applicable: frozen, antenna,
                levels
``pge_1g25``    SIGNOFF PASS pge_1g25: 31 passed; not applicable: frozen,
                antenna, levels
``pge_8banks``  SIGNOFF PASS pge_8banks: 31 passed; not applicable: frozen,
                antenna, levels
==============  ================================================================

Nothing is open. The record check compared every figure with run 48's
rows of ``signoff.csv`` and passed (46 of 46 items at both grades, 38 of
38 at eight banks), and the final DEFs are byte-identical to run 48's. The not-applicable checks are those of every
release: nothing is frozen, the kit has no antenna rules, and no macro is
a hardened block.

4. Set-up checks of the new bench cases
=======================================

The new cases of ``+test=config`` fail when their CONFIG header does not
land one edge before ``stall`` falls. To see that check fail,
``tests/cases/config_fall_late.patch`` sends the first case's CONFIG two
edges later. Applied to a copy of ``tb/`` and run with ``tb/run_bench.sh``
on ``+test=config`` alone, it failed at once (``reports/49_config_fall_late.txt``):

::

    Flush whose header transfers one edge before stall falls, after a bank
    conflict: CONFIG header at edge 153541 and stall fell at 153540, so the
    header did not transfer one edge before the fall

The patch is not one of the sign-off's faults, so the sign-off does not
repeat it.

5. What was not run
===================

The Murphi models were not rerun, since the link protocol is unchanged.
The specification's table of bench runs (section 17) was brought up to the
new cases, and the release notes name the release commit, after the
release commit; no input of the layout or the sign-off changed with them.
