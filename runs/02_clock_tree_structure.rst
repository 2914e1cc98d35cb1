.. ---------------------------------------------------------------------------
.. 02_clock_tree_structure.rst : choice of the clock tree structure
.. ---------------------------------------------------------------------------

==================================
Run 02: clock tree structure
==================================

1. Run
======

Four tree structures were built on the placement of run 01 (26,049
cells), each with the SRAM clock pins taken off the net, the clock wire
estimated on M5 and buffers from BUFx4f to BUFx16f, before any repair.
Latency and skew are those of the tree builder at SS.

2. Result
=========

The table compares the four structures.

===============================================  ===============  ======  =============
Structure                                        Latency (ps)     Skew    Setup SS (ps)
===============================================  ===============  ======  =============
Stock tree from the pin                          262 to 281       19      -122
H-tree, separate trees on taps and gated nets    88 to 110        319     -333
H-tree trunk, full tree below                    338 to 355       17      -286
Trunk along the channel, taps per column         266 to 285       19      -210
===============================================  ===============  ======  =============

The H-tree with separate trees left every gated net unbalanced against
the ungated registers (gated flops 200 ps late). The H-tree trunk costs
75 ps of insertion because the clock goes to the middle first and back
west. The setup misses in the table are the ``rst_n`` bound (run 04)
and clock gate enables, which repair closes.

3. Decision
===========

The trunk runs along the central channel with taps at the west end, in
each bank pair's pin channel and in the centre column (x = 31.9, 84.3,
132.0, 208.4, 284.8 and 332.5 um at y = 51.84 um), and the tree builder
works below the taps. It matches the stock tree's latency and skew and
keeps a designed trunk.
