.. ---------------------------------------------------------------------------
.. 32_signoff.rst : sign-off of both grades' base layouts, release 1.4
.. ---------------------------------------------------------------------------

=====================================================================
Run 32: base layouts with spare cells and their sign-off, release 1.4
=====================================================================

1. Base layouts
===============

Each grade was laid out from ``rtl/`` with the reach of run 31, in three
runs of the working build. The slacks are the flow's own extraction at SS
and FF.

====  ===================================================  ================  ================  ===========================
Run   Change                                               1.06 GHz          1.25 GHz          Model check, link inputs
====  ===================================================  ================  ================  ===========================
1     Reach 24.5 um, 79 and 78 clusters                    +90.8, +8.9 ps    +76.5, +8.3 ps    1.25 GHz: +21.3 ps, FAIL
2     A first pass keeping clusters 6.48 um apart          +37.9, +10.0 ps   +61.5, +11.0 ps   1.25 GHz: +24.0 ps, FAIL
3     Pass dropped; synthesis buffers off input ports      +90.8, +8.9 ps    +67.1, +10.0 ps   +7.9 ps, PASS
====  ===================================================  ================  ================  ===========================

* Run 1. Every check of ``make signoff`` passed at 1.06 GHz. At 1.25 GHz
  the check of the timing models failed at six link inputs
  (``FAIL link inputs: residual beyond 15 ps at 6 of 130 ports, the largest
  +21.3 ps where link_in_data[21] reads 195.9 ps in the model and 174.6 ps
  flat``). The picture showed each small unit's clusters stacked in one
  column, 17 of them at the west edge and 9 beside the link receiver.
* Run 2 kept the clusters apart in a first pass. The residual stayed
  (+24.0 ps), and the 1.06 GHz grade ended 53 ps lower, so the pass was
  dropped. The flat path showed the cause: ``link_in_data[21]`` drove
  ``rebuffer5435`` (HB1xp67) 52 um inside the die, which drove 11.7 fF to
  ``u_link_receive.beat_data[21]`` with a slew of 218 ps. Synthesis at
  800 ps had left that buffer as the port's only load, and the flow's port
  buffering takes such a buffer for the port's own. Release 1.3's layout
  had a port buffer beside the pin. The register itself lies 57 um east of
  release 1.3's place in global placement, before any spare is placed.
* Run 3 removes such buffers before the port buffers are placed
  (``flow/place_detail.tcl``). The 1.06 GHz grade has none, and its layout
  is that of run 1, byte for byte.

2. Sign-off run
===============

A fresh clone at commit 92784fa with an empty build folder. Both grades
ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=6``, which rebuilt
the layouts and views and ran the reset check, scan shift, backend checks,
spare reach, model check and pictures before the sign-off command. The
1.25 GHz grade started 20 minutes after the other, the two side by side.
Before it, a sign-off of run 3's layouts in the working build without
``--record`` failed only the rebuilt check, on the timing models that were
then still release 1.3's, and the record check (section 4).

3. Verdicts
===========

Both grades gave SIGNOFF PASS, 30 checks passed, with frozen, antenna,
levels and record not applicable (``reports/32_1g06_verdict.txt``,
``reports/32_1g25_verdict.txt``):

::

    PASS  rebuilt      4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       5 of 5 items passed
    N/A   record       41 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pge: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS pge_1g25: 30 passed; not applicable: frozen, antenna, levels, record

The faults include ``spare_reach_short``, which the spare reach check
failed as it must (``SPARE REACH FAIL``). The project's own checks passed
in both builds: the reset check, scan shift through all 16 chains (697 and
698 flops, the spare flops among them), the clock report, the stall path,
the SLVT share, utilization, hold cells, the spare reach and the model
check at SS and FF. Each build's spare list and final DEF equalled those
of the working build byte for byte, and ``make signoff`` took 52 minutes
for each grade, at 6 cores and 4 layout threads.

4. Figures against release 1.3
==============================

The base layouts against run 28. Figures that rest on the kit's abstract
SRAM views are estimates (est.).

===============================  ================  ================  ================  ================
Figure                           1.06 GHz, run 28  1.06 GHz, run 32  1.25 GHz, run 28  1.25 GHz, run 32
===============================  ================  ================  ================  ================
Setup slack, func, SS            +111.9 ps (est.)  +103.3 ps (est.)  +67.2 ps (est.)   +74.4 ps (est.)
Hold slack, func and shift, FF   +10.9 ps          +8.8 ps           +6.7 ps           +10.0 ps
Setup slack, shift, SS           +4.26 ns          +4.31 ns          +4.26 ns          +4.29 ns
Port register skew (sign-off)    26.5 ps           36.5 ps           32.4 ps           29.5 ps
Hit throughput                   271.47 Gb/s       271.47 Gb/s       320 Gb/s          320 Gb/s
Placed cells                     35,828            37,938            36,184            38,055
Of them spares                   -                 2,370             -                 2,340
Hold cells                       1,974             1,687             1,677             1,712
Cell area                        6,676 um²         6,901 um²         6,636 um²         6,947 um²
Utilization                      53.0%             53.6%             52.9%             53.8%
SLVT share                       0.8%              2.5%              1.7%              1.7%
Wire length                      670,708 um        667,464 um        647,787 um        677,578 um
Die share over routing capacity  8.5%              10.0%             8.8%              9.6%
Standard-cell power              13.66 mW          13.72 mW          15.88 mW          16.21 mW
Static drop, VDD                 1.89% (est.)      1.89% (est.)      2.22% (est.)      2.22% (est.)
Stall path at SS, in and out     +284.2, +263.0    +246.8, +243.6    +211.6, +180.9    +177.3, +192.4
Mean insertion, SS               303.5 ps          309.3 ps          300.9 ps          299.1 ps
Port registers from mean, SS     21.8 ps           23.3 ps           19.1 ps           11.8 ps
===============================  ================  ================  ================  ================

The congestion figure is the flow's global route: the share of the die
where the demand exceeds what detailed routing can fill, with no overflow
in any layout. Release 1.3's is that of its start layout, since the ECO
routed incrementally. Power is the sign-off's on the workload, less the
macros.

Figures that moved by more than 2%, and their cause:

* Cell area, +3.4% and +4.7%. The spares take 243.0 and 239.9 um². The
  rest of the 1.25 GHz layout grew by 71 um² (1.1%), in repair and hold
  cells of a placement made from scratch; the 1.06 GHz rest shrank by
  18 um².
* Placed cells, +5.9% and +5.2%. The spares add 2,370 and 2,340. The rest
  fell by 260 and 469 cells, mainly hold cells at 1.06 GHz (1,687 against
  1,974).
* Wire length at 1.25 GHz, +4.6%. The spares' own nets are small: the tie
  nets take 825 um and the scan chain nets into and out of the spare flops
  1,620 um, 0.4% together. The rest comes from a new placement of the
  changed RTL, where release 1.3 kept release 1.2's placement: the link
  receiver's data registers, for one, lie up to 57 um further east after
  global placement, before any spare is placed. At 1.06 GHz the same rule
  gave 0.5% less wire.
* Standard-cell power at 1.25 GHz, +2.1% (0.33 mW), which follows the wire
  and the clock pins of 78 spare flops. It was not split further.
* Port register skew, +38% at 1.06 GHz (36.5 ps against the limit of
  47 ps, 5% of the period). The clock tree is new: the stall control's
  ``step_q`` beside its pin on the west edge is the earliest port register
  and a port input register the latest. The project's clock report holds
  every port register within 23.3 ps of the mean, against 30 ps.
* Hold cells, -14.5% at 1.06 GHz and +2.1% at 1.25 GHz, and the SLVT
  share at 1.06 GHz, from 0.8% to 2.5%, follow the new placement and the
  repairs on it.
* The stall path lost 37 ps into the register and 19 ps out at 1.06 GHz
  and 34 ps in at 1.25 GHz, while its pin slack rose there by 12 ps. The
  stall register stays beside its pin. The driver into it changed with
  the placement.
* Setup and hold moved by at most 8.6 ps, within 2% of the period. The
  repairs stop at their margins, so the final slack above them follows the
  placement (section 1).

The record check of the working build's sign-off failed on exactly the
figures it records among these: ``cell_area_um2`` in both grades and
``wire_length_um`` at 1.25 GHz:

::

    fail cell_area_um2: 6900.8, recorded as 6675.8 (within 134)
    fail cell_area_um2: 6947.4, recorded as 6635.9 (within 133)
    fail wire_length_um: 6.7758e+05, recorded as 6.4779e+05 (within 1.3e+04)

5. Spares and their cost
========================

The spare cells of each grade's final layout (*Paging engine
specification*, section 19). Every cluster holds the same 30 cells.

==========  ==========================  ===========  ==============  ==============
Kind        Cell                        A cluster    1.06 GHz        1.25 GHz
==========  ==========================  ===========  ==============  ==============
tie         ``TIELOx1_ASAP7_75t_L``     1            79              78
inv_small   ``INVx1_ASAP7_75t_L``       5            395             390
inv_large   ``INVx3_ASAP7_75t_L``       1            79              78
buf_small   ``BUFx2_ASAP7_75t_L``       5            395             390
buf_large   ``BUFx4f_ASAP7_75t_L``      1            79              78
nand2       ``NAND2x1_ASAP7_75t_L``     2            158             156
nor2        ``NOR2x1_ASAP7_75t_L``      4            316             312
aoi22       ``AOI22x1_ASAP7_75t_L``     1            79              78
oai22       ``OAI22x1_ASAP7_75t_L``     1            79              78
xor2        ``XOR2x2_ASAP7_75t_L``      1            79              78
ao22        ``AO22x1_ASAP7_75t_L``      7            553             546
sdfh        ``SDFHx1_ASAP7_75t_L``      1            79              78
All         11.394 um of row            30           2,370           2,340
==========  ==========================  ===========  ==============  ==============

The clusters are 13 along the central channel in each grade, then 46 and
48 placed for control units (the stall control 20, the link receiver 12,
the miss handler 13 and 16, the configuration unit 1 and 0) and 20 and 17
for other units: five port units and banks 4, 12 and (at 1.06 GHz) 15,
which lie away from the channel line. A cluster covers 3.08 um² of cells,
so the spares take 243.0 and 239.9 um², 3.5% of the cell area in both grades,
and 6.2% and 6.1% of the standard cells.

The reach check of each grade's final DEF passed for all 38 units
(``reports/32_spare_reach_1g06.txt``, ``reports/32_spare_reach_1g25.txt``).
The tightest unit and kind of each class:

================  ==================================  ==================================
Class             1.06 GHz                            1.25 GHz
================  ==================================  ==================================
Control (6)       ``u_stall_control``, AO22, 140/140  ``u_stall_control``, AO22, 140/140
Other (32)        ``port[0].u_port_input``, AO22,     ``port[0].u_port_input``, small
                  35/35                               inverter, 25/24
================  ==================================  ==================================

Each figure is the unused spares of that kind within 24.5 um of the unit's
cells against the need. The stall control, with its two registers, has
exactly the census within reach, as the placement put it there, and the
sign-off's ``spare_reach_short`` fault, which removes NAND2 spares near it
until one fewer than the need is left, fails the check in both grades.

The pictures mark the spares in magenta (``doc/images/pge_layout.png``,
``doc/images/pge_1g25_layout.png``): the line along the central channel,
the column of the stall control at the west edge, the link receiver's
group above the first queue macro, the miss handler's block at the east
end of bank 3's channel and single clusters by the port units and banks.
In the density pictures (``images/pge_density.png``,
``images/pge_1g25_density.png``, cell area in 5 um bins) the densest bin
of the 1.06 GHz grade, 98% at (150, 50) um, is that block among the miss
handler's cells.

6. Not done
===========

* The spare flops' clock pins hang on the tree, so the tree has 79 and 78
  more sinks than without spares. Their share of the clock power was not
  split out.
* The setup cost of the spares cannot be told from the placement's own
  spread: the repairs stop at their margins, and run 2 changed setup by
  53 ps with the same count.
