.. ---------------------------------------------------------------------------
.. 04_reset_bound.rst : timing of the reset input
.. ---------------------------------------------------------------------------

===============================
Run 04: reset input timing
===============================

1. Run
======

The first routed design (41,282 cells, 7,252 um² of cells) was checked
with ``signoff run --only slack,electrical,clocks``. Electrical and
clock checks passed (clock latency 303 ps at SS, skew 48 ps, port skew
34 ps, clock slew 31.9 ps).

2. Result
=========

Two groups of paths failed, both on ``rst_n``.

=====================================================  =========  =========
Check                                                  Mode       Slack
=====================================================  =========  =========
hold, ``rst_n`` to ``u_reset_sync.u_first/D``, SS      shift      -35.7 ps
hold, same path, TT and FF                             shift      -21.9, -15.4 ps
setup, ``rst_n`` bound of 400 ps (later placement)     func       -75.1 ps
=====================================================  =========  =========

3. Cause and fix
================

The placer had put the synchronizer in the centre column, 188 um from its
pin, and the input delay of ``rst_n`` counted from the mean clock arrival
(about 300 ps at SS), so only 100 ps of the 400 ps bound was left for the
wire. Moving the flop closer would then break the shift-mode hold check,
which had no reason to exist: in test mode the synchronizer's output is
deselected. The fix has three parts. Both synchronizer flops are fixed
beside the ``rst_n`` pin by the floorplan script. The input delay of
``rst_n`` refers to the ideal clock edge. Shift mode removes the hold
check into the synchronizer's first flop, with its reason in the
constraint file. After the fix, setup at SS after the tree is +77.7 ps
with no ``rst_n`` path among the worst (run 05).
