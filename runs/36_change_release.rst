.. ---------------------------------------------------------------------------
.. 36_change_release.rst : sign-off of release 1.5 from a fresh clone
.. ---------------------------------------------------------------------------

=====================================================
Run 36: release sign-off of the change, both grades
=====================================================

1. Run
======

A fresh clone of commit 5ddd269 with an empty ``build/`` ran ``make
signoff SIGNOFF_ARGS=--record`` and ``make signoff GRADE=1g25
SIGNOFF_ARGS=--record``: the base layout of each grade from ``rtl/`` with
its own checks and the spare reach check, then the change with its cones,
their timing before binding, the binding, the change stage, the final
layout, views and checks, and the whole sign-off of the change
configuration. ``signoff run ... --release`` then ran on the same builds.
Later commits change only records, documents and ``tools/README.rst``.

The base layouts of the clone equal those of the working build byte for
byte (the timing ECO stage's DEF of both grades), and so did the change's
binding and final layout.

2. Verdicts
===========

With ``--record`` (``runs/reports/36_1g06_record_verdict.txt`` and
``36_1g25_record_verdict.txt``), both change configurations passed every
check, and the record file was rewritten with the same figures as run 35:

::

    PASS  equiv        6 of 6 items passed, 287 s
    PASS  frozen       6 of 6 items passed, 426 s
    PASS  slack        36 of 36 items passed, 770 s
    PASS  coverage     3 of 3 items passed, 1277 s
    PASS  bench        15 of 15 items passed, 1838 s
    PASS  gatesim      24 of 24 items passed, 2476 s
    PASS  mutants      2 of 2 items passed, 2856 s
    PASS  goals        11 of 11 items passed, 0 s
            note: nets_rerouted = 112, with no bound
    SIGNOFF PASS pge_flags: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS pge_1g25_flags: 31 passed; not applicable: antenna, levels, record

The one surviving mutant of the patched copy is release 1.0's listed miss
(``tag_state.sv``, line 48); 12 were set aside by the sign-off's rule as
changes of RAM idle pins, unused reads, word order or scan mode. The goals
hold ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` at 0, and ``nets_rerouted`` is 112 at 1.06 GHz and 138
at 1.25 GHz.

With ``--release`` on the same builds (``runs/reports/36_1g06_release_verdict.txt``
and ``36_1g25_release_verdict.txt``), both passed with nothing open, and
every recorded figure lay within the record:

::

    PASS  record       43 of 43 items passed, 0 s
    SIGNOFF PASS pge_flags: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS pge_1g25_flags: 32 passed; not applicable: antenna, levels

3. The change
=============

The change stage's figures, the binding and the spares left are those of
run 35 (``runs/35_change_signoff.rst``). The cells bound by kind, and the
unit regions that they lie in reach of, are listed below (``make
spare-left``, used spares by unit).

The table gives the spares bound, by kind, that lie within the reach of
each control unit (1.06 GHz / 1.25 GHz). None lies within the reach of the
stall control, whose column at the west edge kept every spare.

======================  =========  =========  =========  =========
Unit                    INVx1      NAND2      NOR2       SDFH
======================  =========  =========  =========  =========
Link receiver           7 / 7      5 / 6      9 / 8      3 / 3
Link transmitter        9 / 8      7 / 7      9 / 9      3 / 3
Configuration           7 / 7      5 / 6      9 / 9      3 / 3
Miss handler            7 / 7      5 / 6      9 / 9      3 / 3
Replay queue            9 / 8      7 / 7      9 / 9      3 / 3
Stall control           0 / 0      0 / 0      0 / 0      0 / 0
All bound spares        9 / 8      7 / 7      9 / 9      3 / 3
======================  =========  =========  =========  =========

The spares are bound in 6 and 8 clusters along the central channel between
bank 3 and the port logic and beside bank 4, and the units of the banks
and ports near them count them too. No unit fell below its census need.

The project's own checks passed on both changes: the reset check of the
patched copy (``XCHECK PASS``), scan shift through all 16 chains, the clock
report (every port register within 30 ps of the mean at SS, TT and FF),
the stall path, the SLVT share, utilization, hold cells (1,687 and 1,712,
as in the base) and the model check at SS and FF.

4. Not checked in this run
==========================

The base configurations were judged on the working build's base layouts
in run 35, which equal this run's. The Murphi models were not rerun.
