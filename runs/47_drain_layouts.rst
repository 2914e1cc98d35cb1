.. ---------------------------------------------------------------------------
.. 47_drain_layouts.rst : the drain repair laid out, and two flow faults
.. ---------------------------------------------------------------------------

==================================================================
Run 47: the drain repair laid out, and two faults of the flow
==================================================================

1. Runs
=======

Commit 8faf370 counts the miss handler's drain from the latest rise of
the stall, so that a CONFIG whose header transfers one edge before the
stall falls waits for the drain of the stall that it raises. The change is
one term of the ``drained`` condition, so every implementation was laid
out anew from ``rtl/`` rather than changed in metal. Three fresh clones,
each with an empty ``build/``, ran ``make base-checks``, ``make
base-checks GRADE=1g25`` and ``make base-checks BANKS=8`` side by side
with 4 threads each. The layout and checks of each took under ten
minutes.

==========================  ===============  ===============  ===============
Layouts                     ``pge``          ``pge_1g25``     ``pge_8banks``
==========================  ===============  ===============  ===============
A: commit 8faf370           spare reach      pass             pass
                            fails
B: with 8ce5c17 (spares)    clock report     pass             pass
                            fails
C: with 3e2f641 (tree)      pass             pass             pass
==========================  ===============  ===============  ===============

2. Spare reach at 1.06 GHz
==========================

Layout A failed the reach check on one unit and kind:

::

    FAIL bank[15].u_frame_bank inv_small 23 24
    SPARE REACH FAIL: 1 shortfalls

The spares stage had counted five clusters within reach of bank 15. The
fifth stood with its centre within the stage's 22.5 um of one of the
bank's registers, but its ``INVx1`` spares sit at the cluster's west end,
and the reach check, which judges each spare on its own at 24.5 um, found
three of its five in reach. The stage judged a cluster by its centre, and
a cluster is 5.9 um wide, so a cluster near the edge of the reach could
hold spares outside it. Earlier layouts passed because no unit at the edge
of its need had such a cluster.

Commit 8ce5c17 keeps the box of each cluster's cell centres and counts a
cluster for a unit only when the farthest corner of the box is within
22.5 um of one of the unit's cells. At 1.06 GHz the stage then placed 84
clusters instead of 80 (2,520 spares against 2,400).

3. Clock report at 1.06 GHz
===========================

Layout B passed the reach check and failed the clock report at SS:

::

    latest       349.2 ps  u_link_transmit.read_pointer[0]$_DFFE_PP_/CLK
    skew          44.3 ps
    from mean     30.8 ps (at most 30)

The register hangs on the tree below the second trunk tap. The clock
stage had hung the ``BUFx6f`` drivers of the gates of banks 1, 4 and 5 on
one net of that subtree, ``clknet_3_0__f_clock_tap_1_out`` (11 loads, 55
fF, 70 ps of slew at SS). Each driver stood at its macro pin, so the wire
from the net to the pin was a load on the tree. With the three drivers
taken off that net, the register's clock arrival at SS fell from 373.1 to
356.8 ps at the stage's placement parasitics, while two port registers
on other nets did not move.

Commit 3e2f641 places each driver beside the driver of the tree net that
it hangs on, at every step of the climb for the advance. The wire to the
macro is then on the driver's own net, and the tree net takes a short
stub.

4. Layouts C
============

All three passed every backend check and the spare reach, and each ran
its whole sign-off (``make signoff ... SIGNOFF_CORES=4``). Every check
passed but two, which were expected: ``rebuilt``, because the committed
timing models, spare lists and eight-bank constraints were still those of
release 1.7 (the LEF abstracts matched), and ``record`` at both grades,
because the figures moved beyond 2% of run 45's (setup at SS, and the
standard-cell power at 1.25 GHz). Commit 09359df holds the new views.

==============================  ==================  ==================  ==================
Figure                          ``pge``             ``pge_1g25``        ``pge_8banks``
==============================  ==================  ==================  ==================
Setup, SS (est.), run 45        +47.1 ps            +62.8 ps            +124.1 ps
Setup, SS (est.), layout C      +164.6 ps           +92.0 ps            +142.8 ps
Hold, FF, layout C              +11.2 ps            +8.2 ps             +7.3 ps
Power, hit window (est.)        107.34 mW           127.17 mW           75.97 mW
Standard cells                  19.17 mW            23.63 mW            17.16 mW
Placed cells                    38,900              39,026              31,072
Hold buffers (backend check)    1,965               2,226               1,605
Clock report, from mean, SS     15.9 ps             11.3 ps             17.1 ps
Port skew (sign-off)            26.1 ps             19.9 ps             20.2 ps
==============================  ==================  ==================  ==================

The clock reports of layouts C are in ``reports/47_*_clock.txt``. The
macro pins' advance over their earliest launching register at FF went
the other way where the climb stops at three times the reach. Bank 11's
pin at 1.25 GHz is clocked 24.9 ps after its earliest launching register,
against an advance of 9.9 ps or more in run 45, and its inputs hold at
+22.1 ps after repair. At 1.06 GHz the least advance is 6.4 ps (bank 11)
and at eight banks 12.5 ps (bank 7). The driver now adds its wire to the
macro's arrival alone, where before the wire also delayed the registers
below the tree net. The sign-off's hold and clock checks passed on every
layout.

5. What was not run
===================

The sign-offs of layouts C ran the bench as it stood at commit 8faf370,
without the test of a CONFIG whose header arrives one edge before the
stall falls. The Murphi models were not rerun, since the link protocol is
unchanged.
