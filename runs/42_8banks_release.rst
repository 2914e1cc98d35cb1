.. ---------------------------------------------------------------------------
.. 42_8banks_release.rst : release 1.6 signed off from fresh clones
.. ---------------------------------------------------------------------------

=================================================
Run 42: release 1.6 signed off from fresh clones
=================================================

1. Runs
=======

Three fresh clones of the release commit ef7fae8, each with an empty
``build/`` folder and an empty home folder, ran side by side with 4 threads
for the layout and 5 for each sign-off:

=================  ====================================================  ===============
Clone              Commands                                              Configurations
=================  ====================================================  ===============
1.06 GHz           ``make signoff-base signoff``                         ``pge``, ``pge_flags``
1.25 GHz           ``make GRADE=1g25 signoff-base signoff``              ``pge_1g25``, ``pge_1g25_flags``
Eight banks        ``make signoff BANKS=8``, then the same with          ``pge_8banks``
                   ``SIGNOFF_ARGS=--release``
=================  ====================================================  ===============

Later commits change only records and documents. The derivative's first
sign-off took 46 minutes from the empty clone.

2. Verdicts
===========

Every configuration passed, each against its record rows. The derivative's
first run compared its figures with the rows of run 40
(``reports/42_8banks_fresh_verdict.txt``):

::

    PASS  rebuilt      11 of 11 items passed
    PASS  mutants      2 of 2 items passed, 2271 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS pge_8banks: 31 passed; not applicable: frozen, antenna, levels

The same clone then ran ``make signoff BANKS=8 SIGNOFF_ARGS=--release``,
which rebuilt nothing and ran the whole sign-off again with ``--release``
in 42 minutes (``reports/42_8banks_release_verdict.txt``). Its report
gives release true and no check left unrun, so nothing is open:

::

    PASS  rebuilt      11 of 11 items passed, 8 s
    PASS  bench        15 of 15 items passed, 1082 s
    PASS  gatesim      24 of 24 items passed, 2118 s
    PASS  mutants      2 of 2 items passed, 2202 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS pge_8banks: 31 passed; not applicable: frozen, antenna, levels

All 50 mutants of the derivative's draw were caught, mutant 97 by
``test=reset``. Every figure equals run 40's: setup +140.1 ps (est.), hold
+9.2 ps, shift +4.27 ns, 30,820 placed cells, 423,044 um of wire, 94.4 mW
(est.), 1.57% drop (est.), port skew 21.0 ps, line coverage 99.62%, hit
throughput 271.47 Gb/s.

The 16-bank configurations (``reports/42_pge_verdict.txt`` and the three
beside it):

::

    SIGNOFF PASS pge: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS pge_1g25: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS pge_flags: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS pge_1g25_flags: 32 passed; not applicable: antenna, levels

Each of the four record checks passed 45 of 45 items, so the bench changes
of runs 39 and 40 moved none of their figures, and the changes' ``frozen``
check passed on the rebuilt base layouts. Each grade's clone took about
110 minutes for both configurations. Their mutants were
29 of 30 and 20 of 20 in control logic, release 1.0's ``tag_state.sv``
line 48 surviving as before, and their line coverage 99.62%.

3. Checksums
============

Each 16-bank flow folder of the fresh clones matched release 1.5's
checksums when ``make finish`` built it:

::

    CHECKSUMS PASS: 2 files of build/flow match eco/checksums/flow.sha256
    CHECKSUMS PASS: 2 files of build/flow_flags match eco/checksums/flow_flags.sha256
    CHECKSUMS PASS: 2 files of build/flow_1g25 match eco/checksums/flow_1g25.sha256
    CHECKSUMS PASS: 2 files of build/flow_1g25_flags match eco/checksums/flow_1g25_flags.sha256

The derivative's committed views equal those that the clone built
(``rebuilt``, 11 of 11), the GDS included, so its layout is that of run 40.

4. Not run
==========

The clones lie beside the project's own checkout, so the lock check
compared the locked limits. No ``--release`` run was made of the 16-bank
configurations, whose releases 1.4 and 1.5 were made in runs 33 and 36.
