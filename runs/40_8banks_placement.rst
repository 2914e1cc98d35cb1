.. ---------------------------------------------------------------------------
.. 40_8banks_placement.rst : pge_8banks placed along the data flow
.. ---------------------------------------------------------------------------

===============================================
Run 40: pge_8banks placed along the data flow
===============================================

1. Bank registers outside their channel
=======================================

Run 39's picture showed the input and read registers of banks 6 and 7
20 to 40 um west of their pin channel, which held 12 um² of cells (2%).
A query of the placed database gave the mean x of each bank's registers
against the mean x of the cells that drive their D pins and of the loads
of their outputs (run 39, after detailed placement, in um):

=====  ===========  =========  ===========  ==============  =============
Bank   Channel      Registers  Input D      Input Q loads   Read D
                               drivers                      (macro pins)
=====  ===========  =========  ===========  ==============  =============
0      62.1-74.2    68.9       113.9        67.8            62.1
4      210.7-222.9  209.1      175.1        210.1           210.7
5      210.7-222.9  219.3      176.6        221.3           222.9
6      258.5-270.5  226.9      176.1        237.3           258.5
7      258.5-270.5  236.9      179.9        248.3           270.6
=====  ===========  =========  ===========  ==============  =============

A bank register lies on two-pin nets between its macro pin and the forward
select (input registers) or the return select (read registers), both of
which sit in the centre column with the ports. Wire length gives such a
register no place of its own between the two ends, and timing gave none
either: every path into and out of the bank registers had 330 ps or more
of slack at placement. The placer filled from the centre outward, so the
far pair's registers queued behind those of banks 4 and 5, over bank 5.

The fix is a placement region for each pair's registers over its pin
channel, made in ``flow/place.tcl`` from the macros' places (a mirrored
bank and the next unrotated bank east in its row) when the size lists the
guide ``bank_registers`` (``flow/size_8banks.mk``). The regions must be
made after scan insertion, because the scan flops are new instances: a
first try that made them with the floorplan lost all but the clock gates.
The 16-bank sizes list no guide.

2. Replay queue staging
=======================

Run 39 spread the staging rows from the west bank group to past bank 5,
24% of them east of the centre column, while the west end was 22% full.
Each of the 405 request bits fans out to the seven staging rows, against
103 write-entry nets from the rows' select into the queue macros, so wire
length holds the staging beside the ports. One attempt held the staging,
its write register and pointers in a region over the north strip from the
queue macros to the centre column. It was judged at placement and dropped:

==========================  ===============  ===============  ===============
Figure after placement      Run 39           Bank guides      Bank and
                                                              staging guides
==========================  ===============  ===============  ===============
Setup WNS at SS             +49.1 ps         +41.4 ps         -36.0 ps
Hold WNS at FF              -14.6 ps         -12.3 ps         not reported
Legalized wire (HPWL)       329,738 um       354,092 um       496,831 um
Global-route overflow       0                0                not reported
==========================  ===============  ===============  ===============

With the staging held west, its drain path from ``row_mask`` through the
28-to-1 select into ``write_entry`` missed setup by 36 ps and the wire grew
by 40%. The report stage of that trial was stopped after 13 minutes in its
checks, so its hold and overflow were not reported. The bank guides alone
removed the east spill: in run 40's final layout no staging cell lies east
of the centre column (24% in run 39), the cells' mean x moved from 145.7 to
120.3 um, and the farthest from 224.0 to 174.2 um. The staging still stays
out of the west end (3.6% of its cells there), for the fan-out above.

3. Routed layout
================

The main figures of the final layouts are listed below (flow reports and
sign-off of run 39 and of this run's ``make signoff BANKS=8
SIGNOFF_ARGS=--record`` at commit 683a9f5, 4 threads for the layout and
8 for the sign-off).

==============================  ===============  ===============
Figure                          Run 39           Run 40
==============================  ===============  ===============
Setup at SS (sign-off)          +104.4 ps        +140.1 ps (est.)
Hold at FF (sign-off)           +9.9 ps          +9.2 ps
Setup at FF (sign-off)          +276.5 ps        +280.9 ps
Hold at SS (sign-off)           +27.8 ps         +30.8 ps
Placed cells                    30,629           30,820
Hold cells                      1,668            1,395
Spare clusters (spares)         67 (2,010)       75 (2,250)
Routed wire                     406,504 um       423,044 um
Power at TT (est.)              94.04 mW         94.43 mW
Port skew (sign-off)            16.4 ps          21.0 ps
Port registers from mean, SS    19.7 ps          15.4 ps
Stall path at SS, in and out    +355.9, +195.0   +330.5, +230.5 ps
SLVT share                      0.5%             1.0%
==============================  ===============  ===============

The densities of run 38's regions in the final layouts, as cell area over
the area free of macros, and the routed wire of the nets that each unit's
named registers drive, are listed below. The other nets (synthesis's
unnamed logic) took 309,763 um in run 39 and 333,586 um in run 40, since
the forward and return selects of the far banks now reach the channel.

=======================================  ===========  ===========
Region                                   Run 39       Run 40
=======================================  ===========  ===========
West end (43.20 x 79.92 um)              23.5%        25.2%
Centre column (55.42 x 79.92 um)         59.4%        59.5%
North strip over the west bank group     49.7%        49.8%
North strip over the east bank group     21.8%        19.4%
South strip over the west bank group     33.0%        29.0%
South strip over the east bank group     17.7%        19.6%
Pin channel of banks 0 and 1             25.7%        22.0%
Pin channel of banks 2 and 3             27.4%        23.7%
Pin channel of banks 4 and 5             24.4%        22.0%
Pin channel of banks 6 and 7             2.4%         23.8%
=======================================  ===========  ===========

=====================  ===========  ===========
Unit                   Run 39 (um)  Run 40 (um)
=====================  ===========  ===========
frame_bank             29,078       23,911
replay_queue           25,994       22,226
port_output            9,255        10,130
lookup                 9,215        7,696
link_transmit          8,168        6,536
forward_crossbar       2,176        4,781
return_crossbar        1,730        2,680
miss_handler           3,517        3,352
=====================  ===========  ===========

Timing holds and improves by 36 ps, and the layout follows the data flow,
so the guide is kept. The spare clusters grew from 67 to 75 (7.3% of the
cells, against 6.6%), because the bank units in their channels need
clusters of their own within reach. The final picture is
``doc/images/pge_8banks_layout.png`` and the density picture
``images/pge_8banks_density.png``.

4. Sign-off
===========

The sign-off of the working tree passed every check at the first run and
renewed the derivative's record rows (``reports/40_8banks_record_verdict.txt``):

::

    PASS  rebuilt      11 of 11 items passed, 10 s
    PASS  slack        36 of 36 items passed, 348 s
    PASS  bench        15 of 15 items passed, 717 s
    PASS  ir           2 of 2 items passed
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       35 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pge_8banks: 30 passed; not applicable: frozen, antenna, levels, record

The rows that moved are setup slack, hold slack, wire length, cell area,
power and timed endpoints, each by the change of placement. The goal on
``die_area_um2`` now comes from the locked limits. ``rebuilt`` holds the
committed views: LEF, timing models, hand-off constraints of both modes,
and gzip copies of the GDS, the final netlist and each corner's
parasitics. The GDS is now written without library dates, so a rebuild
gives the same file (the final GDS of two builds compared equal).

After the flow changes, both 16-bank grades and their changes were rebuilt
in the same tree, twice (after the placement change and after the GDS
change), and every 16-bank checksum matched each time (``CHECKSUMS PASS``
for ``build/flow``, ``build/flow_flags``, ``build/flow_1g25`` and
``build/flow_1g25_flags``).

5. Bench
========

The random runs now build their pages from the size's own set field, in
every pool that the random, reset, miss, conflict and configuration runs
draw from. On a copy of the 8-bank RTL that takes the set from address
bits 13:9 instead of 12:9, the bench before the change caught it in 2 of
its 12 runs (miss, configuration) and after it in 11 (all but the
workload). The workload pairs tags 3 and 7, both odd, and keeps its pages
so that the 16-bank workload stays as it is, so it still misses this fault.
Every PASS and FIGURE line of both sizes on the correct RTL is unchanged.

The reset run gained a phase that applies the shortest reset the interface
allows (three cycles) with ``rst_n`` falling at each edge from 10 before a
dirty miss's WRITE header to 32 after it, each followed by a flush whose
WRITEBACK data the board checks. The hand analysis of run 39 was wrong: a
reset of exactly three cycles gives three edges in reset, and a victim
read in the cycle before the reset enters ``victim_delay`` and raises
``writeback_valid`` at the first edge after it. On a copy of the 8-bank
RTL with mutant 97 (no reset of ``victim_delay``), resets at 32 of the 43
edges shift the next WRITEBACK by one beat and the run fails, where the
old bench passed all 12 runs. ``make size-function`` then caught mutant 97
with ``test=reset``: 30 of 30 general and 20 of 20 control mutants of the
derivative. The 16-bank draw is 29 of 30 and 20 of 20, release 1.0's
``tag_state.sv`` line 48 surviving as before. The reset run now takes
100,731 of its 120,000-cycle watchdog at 16 banks.

The bank conflict rates of run 39 were derived from the bench's own draw
(specification, section 21.3): every pooled rate lies within one standard
error of the rate that the draw predicts for the settings that each run
drew, and the ratio of 2.5 on randomly drawn banks comes from the settings
that one seed draws at each size (1.95 at equal settings). The counts per
request came from copies of the run 39 benches with print lines added,
which reproduced the sign-off's figures exactly and were not committed.

6. Not done
===========

The record rows were written before the bench changes were merged. The
bench's figures are unchanged by them, and the fresh clone's sign-off of
the release compares the rows with the changed bench. The trial with the
staging region has no folder in the build.
