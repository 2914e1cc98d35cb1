.. ---------------------------------------------------------------------------
.. 27_function_eco.rst : functional ECO of the clear counters action
.. ---------------------------------------------------------------------------

=====================================================
Run 27: functional ECO of clear counters, both grades
=====================================================

1. Run
======

The clear counters action (CONFIG bit 5) was patched into the routed
layout of release 1.2 in each grade by the ECO stage
(``flow/function_eco.tcl``, ``make function-eco``), from the start layouts
of run 26. Trials ran in the working build; the figures of section 4 are
those of the final trial, which the fresh clone of run 28 repeated.

2. Changed registers and the estimate
=====================================

The new synthesis of ``rtl/`` (release synthesis script, each grade's
constraints) against the release synthesis, by the cone finder
(``make cones``, 4,096 patterns, seed 1). Both grades give the same
registers:

======================================  =========  ===================================
Registers                               Count      Cone cells of each (1.06 GHz)
======================================  =========  ===================================
``drop_count[15:0]``, changed           16         45 to 46 copied, 136 to 137 in the
                                                   old cone
``window_count[15:0]``, changed         16         11 to 12 copied, 29 in the old cone
``disabled_count[15:0]``, changed       16         4 to 11 copied, 35 to 36 in the old
                                                   cone
``action[5]``, added                    1          4
``pending_action[5]``, added            1          8
``drop_last``, added                    1          34
Removed, clock gates changed            0
======================================  =========  ===================================

No output port or macro input differs. Before the first ECO run the cells
were estimated from the finder's first version, which copied each cone down
to registers and ports: 321 cone cells and 3 registers to add and 188 cells
to remove in the 1.06 GHz grade, 326, 3 and 196 in the 1.25 GHz grade. The
goals of at most twice that many added cells (648 and 658) were set from
those figures. Once the cones stop at start logic (section 3, runs 8 and 10),
the finder gives 174 cone cells (105 start nets reused) and 98 cells to
remove at 1.06 GHz, and 136 (76 reused) and 101 at 1.25 GHz.

3. Attempts
===========

Each row is one run of the stage on the grade named, with the change that
led to it. Slacks are the flow's own extraction at SS and FF; the start
layouts read +113.2 and +11.1 ps (1.06 GHz) and +52.5 and +11.4 ps
(1.25 GHz) on it.

====  ======================================================  =========  ================  ============
Run   Change                                                  Grade      Setup, hold (ps)  Slew faults
====  ======================================================  =========  ================  ============
1     Cones copied to registers and ports, new cells at the   1.25 GHz   +16.5, +11.4      4
      mean of their pins, repair before the first route
2     A buffer at each port that a cone reads; repair on the  1.25 GHz   +29.1, +11.4      0
      extracted patch after a first route, to 30 ps
3     Setup repaired to 60 ps                                 1.25 GHz   +52.5, +11.4      0
                                                              1.06 GHz   -203.3, +11.1     6
4     A tap buffer on each start net whose new loads lie      1.06 GHz   -189.8, +11.1     -
      over 10 um from its driver
5     New cells placed by least wire length, legalized and    1.06 GHz   +62.2, +11.1      0
      annealed, start cells locked
6     Setup repaired to the start's worst slack               1.06 GHz   stopped           -
7     Start cells locked during repair as well                1.06 GHz   +112.0, +11.1     2
8     Cones stop at nets that start gates already compute     1.06 GHz   +110.6, +11.1     0
                                                              1.25 GHz   +52.5, +11.4      0
9     Added registers under the new synthesis's names         both       as run 8          0
10    A start net is reused only where it reads the same      1.25 GHz   +52.5, +11.4      0
      leaves, in three pattern sets
====  ======================================================  =========  ================  ============

* Run 1. The cones of the counters run through the reset mux of
  ``u_reset_sync`` to the ``rst_n`` and ``test_mode`` ports, so the copy
  put new loads on both port nets, and ``test_mode`` (east edge) drove a
  wire to the copy near ``rst_n`` (west edge): 432 ps of slew against 320.
  Repair ran before the new nets had any parasitics and added nothing.
* Run 3 at 1.06 GHz. The drop count's cone (the FILL address compare and
  the drop decode, 45 cells a bit) was strung to and fro between leaves in
  the link receiver, the miss handler and the configuration unit: the mean
  of each cell's pins put successive cells up to 60 um apart, 15 fF a hop.
  The worst path (``fetch_page[0]`` to ``drop_count[12]``) ran through 14
  cells in 1,033 ps.
* Run 4 moved three start pins back under the slew limit but not the setup
  miss. Run 5 fixed the placement: least wire length from the mean places,
  then legalization and annealing for wire and timing among the locked
  start cells, -100 ps before repair and +62.2 ps after.
* Run 6 stopped at the stage's own check: repair had moved two start
  buffers (``rebuffer2345``, ``rebuffer6138``) by one site while they were
  only kept from changes, not locked. Run 7 locks them through repair.
* Run 7 still copied the reset mux, whose ``test_mode`` wire broke the
  slew limit at two new pins after the second route. Run 8 stops each cone
  at a net that a gate of the old netlist, still in the start layout with
  the same function, computes in every pattern. The reset is read from
  the start's reset net, and no cone reads a port.
* Run 9. With ``eco_`` names for the added registers, the equivalence
  check of the 1.25 GHz ECO netlist against ``rtl/`` found no partner for
  them and ended undecided (the 1.06 GHz one passed). They now keep the
  new synthesis's names, as every other register does.
* Run 10. With the names fixed, the sign-off's equivalence check of the
  1.25 GHz ECO still found ``action[5]``, ``drop_count[0]`` and
  ``window_count[0]`` differing. One cut was false: a start NOR2 (``_44998_``)
  agreed with the new reset term of ``action[5]`` in all 4,096 patterns but
  read other leaves. The finder now takes a cut only where both nets read
  the same leaves and agree in three independent pattern sets; it refused
  that one, and the copy grew by one cell. The 1.06 GHz grade's cuts were
  the same before and after. Both grades' ECO netlists then passed the
  sign-off's equivalence and RTL checks and the project's own
  (``tools/logs/equiv.txt``).

4. Result
=========

The final run of each grade (run 9 at 1.06 GHz, run 10 at 1.25 GHz), as the
fresh clone of run 28 repeated it. The cells are the stage's lists; the
slacks are its own extraction.

=====================================  ====================  ====================
Figure                                 1.06 GHz              1.25 GHz
=====================================  ====================  ====================
Start cells removed                    100                   101
Cells added                            268                   180
Of them: cone cells, registers, taps   174, 3, 91            136, 3, 39
Of them: repair                        0                     2 hold cells
Start cells moved or resized           0                     0
Nets rerouted (stage)                  492                   329
Nets rerouted (sign-off, run 28)       1,816                 446
Wire length change (run 28)            +4,670 um (+0.7%)     +1,428 um (+0.2%)
Setup, SS, flow's extraction           +110.6 ps             +52.5 ps
Hold, FF, flow's extraction            +11.1 ps              +11.4 ps
Changed registers, setup SS            +117.0 ps             +56.1 ps
Changed registers, hold FF             +36.0 ps              +31.8 ps
Router violations                      0                     0
Slew and load limits broken            0                     0
=====================================  ====================  ====================

The clock leaf of each added register, from the stage's ``changes.rpt``:

=====================  ====================================  ======================================
Register               1.06 GHz leaf (beside)                1.25 GHz leaf (beside)
=====================  ====================================  ======================================
``action[5]``          ``clknet_leaf_33_clock_tap_2_out``    ``clknet_leaf_29_clock_tap_1_out``
                       (``drop_count[10]``, 2.3 um)          (``u_miss_handler.state[3]``, 1.2 um)
``drop_last``          ``clknet_leaf_35_clock_tap_2_out``    ``clknet_leaf_28_clock_tap_1_out``
                       (``drop_count[8]``, 2.8 um)           (``data_phase``, 10.4 um)
``pending_action[5]``  ``clknet_leaf_12_clock_tap_2_out``    ``clknet_leaf_20_clock_tap_1_out``
                       (``bank[0]`` read register, 2.0 um)   (``credit_release``, 0.2 um)
=====================  ====================================  ======================================

Each joins the leaf net of the nearest register clocked from ``clk`` with
no gate between, and the three are stitched into a scan chain ahead of the
start register nearest their centre (``u_miss_handler.state[4]`` and
``u_miss_handler.fetch_outstanding``; chains of 692 to 696 flops, scan shift
passes on all 16). The clock report after the ECO's routes (make
backend-checks): every port register within 21.8, 17.2 and 14.5 ps of the
mean at SS, TT and FF (1.06 GHz) and 19.0, 15.4 and 13.6 ps (1.25 GHz),
against 30 ps. The abstract of both grades equals ``views/pge.lef`` byte
for byte; the timing models were rebuilt and committed.

The equivalence check of the final netlist against ``rtl/`` (``make
eco-equiv``, scan outputs off, ``scan_en`` at 0) passed on the 1.06 GHz
ECO, and failed on the start's final netlist (release 1.2), as it must:
``tools/logs/equiv.txt`` has the verdicts.

5. Not done
===========

* The finder's random simulation proves nothing. A cut at a start net
  that differed in some rare pattern would be caught by the sign-off's
  equivalence check, not by the finder.
* The ECO added 91 tap buffers at 1.06 GHz, more than the cones' own
  registers and more than needed where a leaf only just passes 10 um. The
  distance was not tuned.
* Run time in the fresh clone (run 28): ``make function-eco`` (synthesis
  of ``rtl/``, cone finder and the stage) took 2 min 49 s at 1.06 GHz and
  1 min 7 s at 1.25 GHz, against 6 min 51 s and 5 min 18 s for the start's
  whole flow from synthesis to the final layout (4 threads each, the two
  grades side by side).
