.. ---------------------------------------------------------------------------
.. 35_change_signoff.rst : first sign-off of the change, and the base
.. ---------------------------------------------------------------------------

=================================================================
Run 35: first recorded sign-off of the change, base still passes
=================================================================

1. Run
======

In the working build, ``make signoff SIGNOFF_ARGS=--record`` and ``make
signoff GRADE=1g25 SIGNOFF_ARGS=--record`` built the base layout of each
grade with its own checks and the spare reach check, then the change with
its own checks, and ran the change configurations ``pge_flags`` and
``pge_1g25_flags`` for the first time. The run gave the two configurations
their rows in ``runs/signoff.csv``. At that point the patch held only the
RTL part, so the bench was release 1.4's. ``make signoff-base
SIGNOFF_ARGS=--release`` of both grades then judged the base layouts with
the base configurations.

2. Change configurations
========================

Both grades passed 26 checks, the frozen check and the goals among them,
and failed five (``runs/reports/35_1g06_change_verdict.txt`` and
``35_1g25_change_verdict.txt``):

::

    PASS  frozen       6 of 6 items passed, 409 s
    PASS  equiv        6 of 6 items passed, 425 s
    PASS  slack        36 of 36 items passed, 706 s
    PASS  rtl          6 of 6 items passed, 1122 s
    FAIL  bench        14 of 15 items passed, 1676 s
            fail run/test=review: BENCH FAIL: 1 errors in test review, after:
            ERROR cycle 70332 time 66323.076 ns: ACK status bits 15:1 are 0001,
            expected 0
    SIGNOFF FAIL pge_flags (not signed off): 26 passed; failed: bench,
    coverage, mutants, gatesim, rebuilt; not applicable: antenna, levels,
    record

Bench, coverage, mutants and gatesim failed on one check of release 1.4's
review test, which saturates the drop count and expected status bits 15:1
to read 0. The RTL set the new drop flag there, and the gate-level runs on
both netlists gave the same, so the layouts behave as the patched RTL.
Fix: the patch's bench part (the reference models the flags, and the flags
test), which passes all 15 runs of ``signoff run --only
lock,design,bench`` on the 1.06 GHz configuration. ``rebuilt`` failed
because the change's timing models were not yet committed; they are now
(``views/pge_flags_*.lib``, ``views/pge_1g25_flags_*.lib``). Both LEF
abstracts equal ``views/pge.lef`` byte for byte.

The figures of the layout against release 1.4's base (run 32):

=============================  ==============  ==============  ==============  ==============
Figure                         1.06 GHz base   1.06 GHz change 1.25 GHz base   1.25 GHz change
=============================  ==============  ==============  ==============  ==============
Setup slack, SS (est.)         +103.3 ps       +103.0 ps       +74.4 ps        +75.0 ps
Hold slack, FF                 +8.8 ps         +8.8 ps         +10.0 ps        +10.0 ps
Cell area                      6,901 um²       6,901 um²       6,947 um²       6,947 um²
Wire length                    667,464 um      668,177 um      677,578 um      678,257 um
Power, whole block             147.48 mW       147.48 mW       173.43 mW       173.43 mW
Cells added, removed, moved    -               0, 0, 0         -               0, 0, 0
Cells resized                  -               0               -               0
Nets rerouted                  -               112             -               138
=============================  ==============  ==============  ==============  ==============

No figure of the layout moved by more than 2%. The one recorded figure
that did is ``synth_cells`` of the 1.06 GHz grade (28,331 against 27,672,
+2.4%): it counts the synthesis of the patched copy, which is only the
reference of the equivalence check, while the layout keeps the base cells.
The sign-off counts 112 and 138 nets rerouted, against the 46 and 47 nets
whose pins changed: the router also moved wires of neighbouring nets.

3. The change stage
===================

The stage's log of the 1.06 GHz grade:

::

    FLOW: base         setup ss    90.8 ps (tns       0.0), hold ff     8.9 ps
    FLOW: 28 spares bound in 6 clusters
    FLOW: 46 nets with changed pins
    FLOW: router violations 0
    FLOW: 581619 cells as in the base layout
    FLOW: changed      setup ss    82.4 ps (tns       0.0), hold ff     8.9 ps
    FLOW: changed registers, worst setup ss 82.38 ps
    FLOW: changed registers, worst hold ff 55.41 ps

The touched clusters' spares and tie nets were freed of ``dont_touch``,
rewired and set back (review finding M2), and the stage's spare check then
found every cluster complete. The cone timing before binding passed on
both grades:

=====================  =================  =================
Case                   1.06 GHz, setup    1.25 GHz, setup
=====================  =================  =================
New cells as placed    +99.5 ps           +30.8 ps
Reach on every net     +90.2 ps           +18.2 ps
After binding, routed  +82.4 ps           +65.3 ps
=====================  =================  =================

The binding left no unit below its census need (``binding.rpt``: ``units
left short none``), and ``make spare-left`` on the changes' final DEFs
reported ``0 of 38 units below the census need, 28 spares used, 2263
unused`` and ``27 spares used, 2235 unused``. The reach check on the base
DEFs passed (``SPARE REACH PASS: 38 units``). Scan shift passed through
all 16 chains of both changes' netlists (``SCAN SHIFT PASS: 16 chains``),
with the bound spare flops in their chains.

4. Base configurations
======================

The base configurations, run with ``--release`` on the same base layouts
(``runs/reports/35_1g06_base_release_verdict.txt`` and
``35_1g25_base_release_verdict.txt``), passed with nothing open, and their
figures stayed within the record of run 32:

::

    PASS  record       43 of 43 items passed, 0 s
    SIGNOFF PASS pge: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS pge_1g25: 31 passed; not applicable: frozen, antenna, levels

The base layouts of the working build equal those of a fresh clone byte for
byte (the timing ECO stage's DEF of both grades in run 36), so release 1.4
is what the change starts from.

5. Not checked in this run
==========================

Coverage, mutants and gate-level runs of the patched bench ran in run 36,
not here.
