.. ---------------------------------------------------------------------------
.. 15_hold_repair.rst : hold repaired at its cause, judged at each stage
.. ---------------------------------------------------------------------------

===============================================
Run 15: hold repair at its cause
===============================================

1. Run
======

Starting from release 1.0's placement (unchanged), the clock tree, route and
ECO stages were run five times in the working tree, each to the final
layout, with the changes below. Each was judged first at the clock tree
stage, where hold is first timed with a built tree. Figures are the flow's
(its timer; placement estimates at the tree, global-route estimates at the
route stage, its own extraction after routing) unless marked sign-off.

* Trial 0: the scan chains stitched again after the tree, in the order of
  its leaves (``flow/scan_order.tcl``); margins as in release 1.0 (tree
  +5 ps, route 0, ECO +15 ps).
* Trial A: tree -15 ps (misses beyond 15 ps only), route -6 ps, ECO +3 ps.
* Trial B: as A, with no hold repair at the route stage.
* Trial C: as B, with the tree at -25 ps.
* Trial D: as B, with the ECO at +6 ps, the difference between the flow's
  extraction and sign-off's found in run 14. This is the layout of
  release 1.1.

2. Scan chains in clock order
=============================

At the clock tree stage, before any repair, hold at FF read -52.4 ps with a
total of -12,105 ps as the chains were stitched, and -30.0 ps with a total of
-6,487 ps once stitched again: 11,075 flops in 16 chains of 692 to 693, over
544 leaf nets, with 543 steps between leaves. The repair of the tree stage
at release 1.0's margin then inserted 108 buffers on scan inputs, against
4,618 before. The new scan nets cost setup at first (-293 ps on a few long
nets before the buffering of ``repair_design``), and the stage's setup
repair ended at +66.7 ps against release 1.0's +88.1 ps; the route stage's
repair brought it back to +85.8 ps. ``make scan-shift`` on trial D's
netlist passed on all 16 chains.

3. Margins by stage
===================

The hold buffers of each trial are listed below by the stage that inserted
them (``hold_buffers.py``), with the placed cells and the flow's slack on
its extraction after the ECO stage.

=====  ==========  =====  =====  ======  ======  ===========  ==========
Trial  Clock tree  Route  ECO    Total   Cells   Setup SS     Hold FF
=====  ==========  =====  =====  ======  ======  ===========  ==========
1.0    6,171       2,154  5,335  13,660  47,554  +97.5 ps     +14.7 ps
0      1,665       1,914  2,408  5,987   39,956  +87.4 ps     +15.4 ps
A      555         1,287  883    2,725   36,685  +92.2 ps     +7.3 ps
B      555         51     2,088  2,694   36,654  +93.0 ps     +7.3 ps
C      195         27     2,587  2,809   36,780  +70.2 ps     +7.3 ps
D      555         51     2,348  2,954   36,914  +93.2 ps     +10.2 ps
=====  ==========  =====  =====  ======  ======  ===========  ==========

* Trial 0 shows that the chains' order was the main cause: scan buffers fell
  from 10,535 to 2,413, most of the rest padding to the ECO's 15 ps.
* The route stage's estimates: in trial B, with no hold repair there, the
  global-route estimates read hold at -36.8 ps with a total of -5,766 ps
  after the setup repair, and the extracted routes of the same stage
  -19.0 ps and -1,917 ps. The 1,287 buffers of trial A's route stage saved
  the ECO stage only 1,205.
* The tree stage's depth: trial C, which repaired only misses beyond 25 ps
  there, left more to the ECO stage and ended with more buffers, and its
  route stage's setup repair closed 23 ps lower. The tree stage keeps
  -15 ps, which covers the SRAM inputs and the input port registers.
* Trial D's 6 ps at the ECO stage cost 260 buffers over trial B's 3 ps.

The hold buffers of trial D by class: SRAM inputs 683, scan 233, register
inputs from inside the block 940, from input ports 1,093, and 5 that serve
more than one class. The input port registers (about 470, each behind the
enable multiplexer of its register) now take the largest share: their
inputs change at the mean clock arrival with no minimum delay, and they are
clocked 10 to 15 ps after the mean.

4. Sign-off timing of trial D
=============================

``signoff run signoff/pge.toml --only slack`` on trial D's layout: setup
+96.5 ps at SS, hold +9.4 ps at FF, 36 of 36 items passed. The whole
sign-off of the same layout from a fresh clone is run 16.
