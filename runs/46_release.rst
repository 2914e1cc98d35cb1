.. ---------------------------------------------------------------------------
.. 46_release.rst : release 1.7 signed off with --release from fresh clones, and CI
.. ---------------------------------------------------------------------------

=================================================================
Run 46: release 1.7 signed off with --release, and CI
=================================================================

1. Runs
=======

Three fresh clones of the release commit de21fc9, each with an empty
``build/`` folder, laid out one implementation each and ran its whole
sign-off with ``--release``, side by side with 4 threads for the layout and
5 for the sign-off:

=================  =========================================================  ==============
Clone              Command                                                    Configuration
=================  =========================================================  ==============
1.06 GHz           ``make signoff SIGNOFF_CORES=5 SIGNOFF_ARGS=--release``      ``pge``
1.25 GHz           ``make signoff GRADE=1g25 SIGNOFF_CORES=5 ...``              ``pge_1g25``
Eight banks        ``make signoff BANKS=8 SIGNOFF_CORES=5 ...``                 ``pge_8banks``
=================  =========================================================  ==============

Between run 45 and the release commit only records, documents and the CI
case of the change scripts changed, none of them an input of the layout.
The final DEF of each implementation is byte-identical to run 45's.

2. Verdicts
===========

==============  ================================================================
Configuration   Verdict (``reports/46_*_release_verdict.txt``)
==============  ================================================================
``pge``         SIGNOFF PASS pge: 31 passed; not applicable: frozen, antenna,
                levels
``pge_1g25``    SIGNOFF PASS pge_1g25: 31 passed; not applicable: frozen,
                antenna, levels
``pge_8banks``  SIGNOFF PASS pge_8banks: 31 passed; not applicable: frozen,
                antenna, levels
==============  ================================================================

Nothing is open. The record check compared every figure with run 45's
rows of ``signoff.csv`` and passed (46 of 46 items at 1.06 GHz), and each
figure is run 45's: 107.58, 126.59 and 75.93 mW in the hit window, setup
+47.1, +62.8 and +124.1 ps at SS, hold +8.6, +7.5 and +10.2 ps at FF.
The not-applicable checks are those of every release: nothing is frozen,
the kit has no antenna rules, and no macro is a hardened block.

3. CI
=====

``.ci/run`` on a fresh clone of commit b6a95bd with an empty home folder
ran 16 checks: 15 passed and ``change-script-cases`` failed, because the
fold had left the scan flop kinds of the change scripts' cases defined
only with a change open (``reports/46_ci_first.txt``). Commit de21fc9
defines them for both. ``.ci/run`` on a fresh clone of de21fc9 with an
empty home folder then gave ``ci: 16 passed, 0 failed`` in about six
minutes (``reports/46_ci.txt``), the longest lane the bench, coverage and
mutants of ``pge`` (227 s).

4. What was not run
===================

The Murphi models were not rerun, since the link protocol is unchanged.
