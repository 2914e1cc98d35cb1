.. ---------------------------------------------------------------------------
.. 22_grade_timing.rst : where 800 ps fails, on release 1.1 and in the grade's flow
.. ---------------------------------------------------------------------------

=====================================================
Run 22: where the 1.25 GHz grade fails at 800 ps
=====================================================

1. Runs
=======

* A. Release 1.1's routed layout (run 20's build, layout sources of commit
  0cd96d8) timed at 800 ps: ``constraints/func_1g25.sdc`` (the 800 ps
  clock, 28/8 ps uncertainty, ports at 320/360/440 ps), the flow's SS
  extraction of the final layout, STA only. The flow's extraction reads
  setup within a few ps of sign-off's (run 14 measured hold: at most 6.1 ps
  apart, 99% of endpoints within 2.5 ps).
* B. The grade's flow (commit 41cbb6c, ``make route GRADE=1g25``):
  synthesis against 800 ps, the same floorplan, pins, grid, scan and
  stage scripts and the 1.06 GHz grade's margins, through detailed
  placement, the clock tree and global route, and on through detailed
  routing because global route showed no overflow and 36.9 ps of setup
  miss before repair.

``scripts/setup_paths.tcl`` lists the failing setup endpoints at SS by
class, the unit that launches the path and the unit that captures it, and
breaks the worst path of each class into the launching register's or SRAM's
clock-to-output, cell delay, wire delay (pin to pin), the largest fanout and
the number of cells. The excerpts are in ``reports/22_setup_classes.txt``.
Figures on SRAM paths are estimates: the SRAM views are abstract and
typical only.

2. Release 1.1's layout at 800 ps
=================================

Worst -30.0 ps, 13 failing endpoints, all in the miss handler:

==================================  =====  ========  ========  =====  =====  ====  =====
Class                               Count  Worst     TNS       C-Q    Cells  Wire  Cells
                                                                                     on path
==================================  =====  ========  ========  =====  =====  ====  =====
replay queue SRAM -> miss handler   8      -30.0 ps  -115.6    239.8  582.4  0.1   19
miss handler -> miss handler        4      -21.0 ps  -73.9     68.0   675.2  0.0   20
configuration -> miss handler       1      -15.1 ps  -15.1     62.4   692.8  0.0   20
==================================  =====  ========  ========  =====  =====  ====  =====

Reading the worst paths:

* Replay queue SRAM into the miss handler's state: the SRAM's read data
  (240 ps of clock-to-output, 10% derate included) enters the
  window check ``head_page < window_size`` and then the next-state logic.
  Synthesis against 943 ps had built the compare as a ripple chain of six
  ``OA332x1`` cells and a dozen more gates (582 ps of cells, fanout at
  most 3). The wire share is negligible: the path is logic depth.
* Miss handler into itself and configuration into the miss handler: the
  victim page adder ``window_base + {victim_tag, frame}`` and the fetch page
  adder were built as ripple-carry chains of ``FAx1`` cells (12 full adders
  on the worst path, 675 to 693 ps of cells). The launching register is
  clocked 54 ps after the capturing one (339 against 286 ps), which the
  path also pays.
* No other class fails: the crossbars, the frame bank inputs, the ports
  and the clock gates keep their slack at 800 ps.

3. The grade's flow
===================

Synthesis against 800 ps gave 28,294 cells (11,077 registers) against
27,700 at 943 ps; the area of cells and macros is 16,800.3 against
16,772.8 um². The miss handler's chains are shorter: on the final layout
of the grade (the flow's extraction), the worst path into ``victim_page``
has 7 full adders (14 on release 1.1's layout) and +59.0 ps at 800 ps,
into ``fetch_page`` 5 (9) and +99.2 ps, and into ``state`` no ``OA332x1``
chain (6) and +79.6 ps. No miss-handler class fails at any stage below.

==========================  ========  =========  ======================================
Step                        Worst     Failing    Classes
==========================  ========  =========  ======================================
Detailed placement, ideal   +38.3 ps  0
Clock tree built            -9.6 ps   2          link inputs -> link transmit (-9.6),
                                                 replay queue -> its clock gate (-2.0)
After the tree's repair     +69.9 ps  0
Global route                -36.9 ps  6          lookup -> frame bank (-36.9, TNS -131.8)
Global route after repair   -7.2 ps   2          lookup -> frame bank (-7.2)
Routed and extracted        +52.5 ps  0
==========================  ========  =========  ======================================

Reading the worst paths:

* Link inputs into the link transmitter (tree): ``link_out_ready`` with
  360 ps outside, then nine cells (344 ps) into the transmit buffer count.
  A port path that the tree's setup repair closed by sizing.
* Replay queue into its clock gate enable (tree): fanout of 39 on the
  path; repaired by buffering.
* Lookup into the frame banks (global route), the forward bus to the end
  banks: ``port[3]``'s decision register (105 ps clock-to-output at
  fanout 10) drives the bank select through two inverters, an ``AND2x4``
  at fanout 16 and a buffer at fanout 27 into bank 1's write enable at the
  west end (611 ps of cells, 8 cells). The launching register in the
  centre column is clocked 84 ps after bank 1's (375 against 292 ps). The
  route stage's repair took it to -7.2 ps on the global-route estimates,
  and the extracted routes gave +52.5 ps: the global-route estimate reads
  these long nets 40 to 60 ps slower than extraction does, as it did at
  the 1.06 GHz grade.

4. Conclusions
==============

* At 800 ps the design fails only where synthesis against 943 ps had
  traded speed for area: ripple comparators and adders in the miss
  handler. Synthesis against the grade's period shortens them with 2% more
  cells and no RTL change, so the cycle behaviour is the same by
  construction (the same RTL in both grades).
* The placement, the clock tree, the floorplan and the pins need no change
  for the grade at this stage: the tree's and route's repairs close the
  port path and the forward bus, and the routed layout has +52.5 ps of
  setup on the flow's extraction. The next step is the whole sign-off of
  the grade's layout (run 23).
