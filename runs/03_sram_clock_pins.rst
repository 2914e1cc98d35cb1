.. ---------------------------------------------------------------------------
.. 03_sram_clock_pins.rst : clocking of the SRAM macros
.. ---------------------------------------------------------------------------

==============================
Run 03: SRAM clock pins
==============================

1. Run
======

The 22 SRAM clock pins were hung on the register tree after it was built,
in five variants, on the placement of 15:10 (27,735 cells). The macros
need 50 ps of hold at every corner, so the aim is to clock each macro a
little before the registers that drive it.

2. Result
=========

The table gives hold at FF before repair and the hold buffers that
repair then added.

========================================  ======================  ============  =============
Variant                                   Hold FF before repair   Hold buffers  Setup SS after
========================================  ======================  ============  =============
Leaf with most connected registers        -268 ps (-58.1 ns)      7,813 (cap)   -62 ps
Nearest ungated leaf                      -78 ps (-54.9 ns)       7,819 (cap)   -36 ps
Parent of that leaf                       -120 ps (-48.2 ns)      7,816 (cap)   -50 ps
Walk up the tree by advance               -116 ps (-55.9 ns)      9,735         -12 ps
One BUFx6f per SRAM, 30 ps early or more  -50 ps (-17.8 ns)       5,778         -3 ps
========================================  ======================  ============  =============

The vote by connected registers chose gated leaves and, for the queue
macros, the write staging 170 um away (queue read clock at 730 ps). A
macro pin of 25 fF (100 fF for the queue) added to a leaf made that
leaf's clock gate late.

3. Decision
===========

Each SRAM gets its own BUFx6f on the nearest suitable leaf, so that it is
clocked at least 30 ps before its registers. A later run (the east-end
banks on a one-level subtree) made the walk up the tree stop on distance
(three times the 25 um reach), which brought banks 10, 11, 14 and 15 from
6 to 10 ps late to 13 to 30 ps early and cut the hold buffers at the tree
from 5,724 to 4,828.
