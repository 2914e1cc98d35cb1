.. ---------------------------------------------------------------------------
.. 18_hold_cells.rst : hold delay cells for hold repair, setup margins
.. ---------------------------------------------------------------------------

===============================================
Run 18: hold delay cells and setup margins
===============================================

1. Run
======

Two further trials on run 15's trial D (the layout of runs 16 and 17), each
from the clock tree stage to the final layout in a separate working copy,
then ``signoff run signoff/pge.toml --only slack`` on the second.

* Trial E: hold repair at the tree and ECO stages may use the kit's hold
  delay cells ``HB1xp67`` to ``HB4xp67``, which the flow's don't-use list
  otherwise keeps out with the other small ``xp`` cells. They are freed
  just for the hold repair and barred again after it.
* Trial F: as E, with the setup margins of the tree and route stages
  raised from 10 and 5 ps to 40 and 30 ps.

2. Result
=========

The figures are the flow's on its extraction after the ECO stage, against
trial D (hold cells are the cells named ``hold<N>``, ``hold_buffers.py``).

=====  ==========  =====  =====  ==========  ======  ============  ==========
Trial  Hold cells  Tree   ECO    Area (um²)  Cells   Setup SS      Hold FF
=====  ==========  =====  =====  ==========  ======  ============  ==========
D      2,954       555    2,348  242.0       36,892  +93.2 ps      +10.2 ps
E      1,947       171    1,694  124.1       n/a     +83.6 ps      +11.1 ps
F      1,984       169    1,749  127.0       35,669  +113.0 ps     +11.1 ps
=====  ==========  =====  =====  ==========  ======  ============  ==========

* The delay cells took the place of chains of buffers: trial F's hold cells
  are 1,452 ``HB1xp67``, 303 ``HB2xp67``, 183 ``HB3xp67``, 21 ``HB4xp67``,
  15 ``BUFx2`` and 10 ``BUFx4``. By class: SRAM inputs 556, scan 263,
  register inputs from inside the block 339, from input ports 820, and 6
  that serve more than one class. The router reported no violation after
  either ECO stage, and the scan shift passed on all 16 chains of trial F.
* Trial E's setup fell to +83.6 ps: the route stage's repair, which stops at
  its margin, closed the worst path (the replay queue macro's read data
  into the miss handler's state) 10 ps lower than in trial D. Run 15's
  trials had ended between +70 and +93 ps for the same reason. With the
  margins of trial F the tree stage ended at +95.8 ps, the route stage at
  +102.0 ps on its global-route estimates and +113.1 ps extracted, for
  1,223 fewer cells than trial D in all.

3. Sign-off timing of trial F
=============================

``signoff run signoff/pge.toml --only slack`` on trial F's layout: setup
+114.5 ps at SS, hold +10.9 ps at FF, 36 of 36 items passed (trial D:
+96.5 and +9.4 ps).

The whole sign-off of trial F from a fresh clone is run 19, which failed
the slew limit on two pins. Trial F with the ECO stage's slew repair is the
layout of release 1.1 (runs 20 and 21).
