.. ---------------------------------------------------------------------------
.. 30_spare_trial.rst : first layouts with spare cells, 1.06 GHz grade
.. ---------------------------------------------------------------------------

==================================================
Run 30: trial of spare clusters in the base layout
==================================================

1. Run
======

Before the spare count was settled, the 1.06 GHz grade was laid out from
``rtl/`` with a few clusters of spare cells placed after global placement
(``flow/spares.tcl``), and the flow's checks and the sign-off's early,
structure and equivalence checks were run on it. Each row below is one
trial in the working build, with the change that led to it. The cluster
holds 29 spares and a tie cell (*Paging engine specification*, section
19.2).

====  ===========================================================  ==========================
Try   Change                                                       Result
====  ===========================================================  ==========================
1     Every spare ``dont_touch``, the flops included               stitch stopped (ODB-0369)
2     Spare flops left free of ``dont_touch``                      placed, 52 clusters
3     Clusters of two rows in place of one                         placed, 52 clusters (4.6%)
4     Clusters packed beside each unit's densest group of cells    final, setup +40.4 ps
5     Clusters in the least dense bins near that group             final, setup +105.3 ps
6     Unit names with a bank or port index read                    65 clusters, +49.7 ps
7     Clusters spread over the least dense bins in reach of any    63 clusters, +84.7 ps
      cell of the unit, each cluster counted in the density
====  ===========================================================  ==========================

2. What the checks said of the spares
=====================================

Scan stitch. With the spare flops ``dont_touch``, the stitch stopped on the
first spare flop that it took into a chain:

::

    [ERROR ODB-0369] Attempt to connect iterm of dont_touch instance spare_49_sdfh_0

The stitch, the tree builder and hold repair on the shift paths must
connect pins of every flop, so only the combinational spares, the ties and
the tie nets are ``dont_touch``. Every stage instead checks that each spare
keeps its master and its place (``check_spares`` in ``flow/stage.tcl``),
which no exception by name needs. The spare flops' clock pins were at
first skipped with the supply pins; once only supply pins were skipped they
joined the clock net, and the stitch of try 6 reported
``11143 scan flops in 16 chains of 696 to 697``.

Clock tree stage. The spare flops are clocked from the tree and their scan
enables hang on the ``scan_en`` tree like every flop. The stage passed with
``scan_en drives 1 cells from its port and 11211 of 11211 enable pins in
23 levels`` (release 1.3: 11,143 pins in 16 levels).

Flow timing check and floorplan check (``make ci-flow check-floorplan``) on
the placed layout of try 3: the report passed with setup +26.7 ps at the
global-route estimate and no route overflow, and the floorplan check gave
``PASS floorplan and scan targets``. No register pin was unclocked.

Early sign-off (``signoff run signoff/pge.toml --early``) on the placed DEF
of try 3 ran lock, placement and the constraints:

::

    PASS  placement    taps, 34878 of 34878 cells
    PASS  sdc          20 of 20 items passed
    SIGNOFF PARTIAL pge: 5 passed

Structure and equivalence (``--only structure,equiv``) on the finished
layout of try 4: equivalence passed (6 of 6 items, 73 s). The structure
check found nothing on the spares. Its only failure was the
``[[allow]]`` entry for the spares' constant and open outputs that the
configuration then held, which it rejects because it matches no finding
(``[[allow]] names that match no finding``). The entry was removed, so the
configurations list no spare under ``[[allow]]``.

3. Placement and its cost
=========================

Try 4 packed each unit's clusters on the free rows nearest the unit's
densest group of cells. At the miss handler that put 11 clusters in one
block at (147, 50) um, on the path from the replay queue macro's read data
into ``u_miss_handler.state``, and the final setup slack was +40.4 ps
against +89.1 ps for the same flow without spares. Try 5 put each cluster
in the least dense bin of 4.32 um within reach of that group.

Try 6 still lost 60 ps against release 1.3 at the same endpoint class
(``u_replay_queue.u_ram_high.u_macro`` to ``u_miss_handler.state[1]``,
+49.7 ps). The path is the queue head's 12-level comparison chain, whose
wires load each stage by about 1 fF, so the loss came from the cells'
sizes and the clock, not the wire. Repair at global route reached +41.2 ps
(release 1.3's start: +102.0 ps), because the ten clusters beside the chain
left the resizer no room to upsize its cells in place. Try 7 spreads each
unit's clusters over the least dense bins within reach of any of its
cells, and counts each cluster's rows and gaps in the density of the bins
it covers. The same endpoint class then read +84.7 ps.

===============================  ============  ============  ============
Figure (1.06 GHz, flow's own)    Try 6         Try 7         Release 1.3
===============================  ============  ============  ============
Clusters, spares                 65, 1,950     63, 1,890     none
Setup at SS after global route   +41.2 ps      +46.7 ps      +102.0 ps
Final setup at SS                +49.7 ps      +84.7 ps      +110.5 ps
Final hold at FF                 +11.4 ps      +8.7 ps       +11.1 ps
Router violations                0             0             0
===============================  ============  ============  ============

Release 1.3's figures are its layout as commit b86c788 rebuilds it. The
trial figures are the flow's own extraction, which ran within 3 ps of the
sign-off at release 1.3.

4. Not done
===========

* The early, structure and equivalence checks ran on the layouts of tries
  3 and 4, not on the final placement rule. The sign-off of the base
  layouts (run 32) runs all of them again.
* The trials were judged at the 1.06 GHz grade only. The 1.25 GHz grade's
  layouts with tries 6 and 7 finished at +74.1 ps and +46.6 ps.
