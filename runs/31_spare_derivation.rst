.. ---------------------------------------------------------------------------
.. 31_spare_derivation.rst : census, reach and count of the spare cells
.. ---------------------------------------------------------------------------

==================================================
Run 31: census, reach and count of the spare cells
==================================================

1. Release 1.3 rebuilt from its commit
======================================

The census and the reach are read from release 1.3's layouts. Both grades
were rebuilt on a new machine in a checkout of commit b86c788 (``git
worktree add ../pge-1.3 b86c788``, then ``make finish`` and ``make finish
GRADE=1g25``, 4 threads each, side by side, 7 to 10 minutes each). Each
build laid out release 1.2 as the start, compared it with the committed
checksums and patched the change in:

::

    START CHECK PASS: 3 files of build/start_1g06/flow match eco/start_1g06.sha256
    START CHECK PASS: 3 files of build/start_1g25/flow match eco/start_1g25.sha256

The final layouts gave the flow figures of run 27 (1.06 GHz: setup +110.5
ps at SS, hold +11.1 ps at FF; 1.25 GHz: +52.5 and +11.4 ps). ``make census
RELEASE_BUILD=../pge-1.3/build`` for both grades wrote census files equal
to the committed ones.

2. Census
=========

The cells of each grade's final DEF that its start lacks, decomposed into
spare kinds (*Paging engine specification*, section 19.1). The 1.06 GHz
grade's 268 cells need 457 spares and the 1.25 GHz grade's 180 need 353.
The larger need of each kind, 473 spares in all, sizes the cluster: 20
clusters of 29 spares hold it, limited by the AO22 cells (140 of 7 a
cluster) and the small inverters (96 of 5).

3. Reach
========

The first model rebuilt the whole deepest path of the changed registers in
the synthesis netlist from spares, with a wire of the reach on every net.
The deepest path (17 cells, ``disabled_count[0]`` to
``disabled_count[14]``, 27 spare levels) gave 7.0 um, and the cone of
``drop_count[12]`` that failed in run 27 (14 cells, 20 levels) 14.0 um. That
model rebuilds logic that a metal-only change keeps, and was not adopted.

The adopted model (``make spare-reach-timing``) keeps what the layout
measures and rebuilds only the cells that the change added. On release
1.3's 1.25 GHz layout the path through the most added cells runs from the
added register ``u_configuration.action[5]`` through 8 added gates into
``u_configuration.window_count[12]``, 9 added cells in all (8 paths tie at
9, and the latest is taken). It has slack +244.9 ps on the layout. Built
from spares it has 13 gate levels and 14 nets:

::

     wire (um)   arrival (ps)  required (ps)     slack
          0.0          530.0         1041.9     512.0
         20.0          935.2         1038.2     103.1
         24.5         1034.5         1036.6       2.0   reach
         30.0         1151.5         1035.4    -116.2
         50.0         1602.1         1031.2    -570.9

The reach is 24.5 um. Slack falls by about 20 ps for each um of wire a net
near the reach, so the figure rests on the model's assumptions (section 6).

4. Count
========

With the reach of 24.5 um, a control unit needs 20 clusters within 22.5 um
of its cells and every other unit 5. The figures below are those of the
base layouts of run 32.

=========================  ==============  ==============
Clusters                   1.06 GHz        1.25 GHz
=========================  ==============  ==============
Central channel            13              13
Stall control              20              20
Link receiver              12              12
Miss handler               13              16
Configuration unit         1               0
Other units                20              17
Total                      79              78
Spares                     2,370           2,340
Share of standard cells    6.2%            6.1%
=========================  ==============  ==============

The units are taken in turn, the control units first and the smallest
first, so the stall control's 20 clusters also serve the link units, and
the replay queue and the link transmitter needed none of their own in
either grade. With the provisional reach of 30 um the same rule gave 65 and 59
clusters (run 30). The count is above the 2 to 4% that was expected,
because the control units lie along 150 um and a reach of 24.5 um lets no
one set of 20 clusters serve them all.

5. Reach figures of the base layouts
====================================

``make spare-reach`` on each grade's final DEF counts, for each of the 38
units and 11 kinds, the unused spares within 24.5 um of the unit's cells
against the need. Both grades passed; run 32 gives the tightest unit of
each class and the whole reports.

6. Not done
===========

* Only the 1.25 GHz grade's change was timed. The 1.06 GHz change holds
  the same registers, and its deepest path was not rebuilt at 800 ps.
* The spare flop takes the launching register's measured clock arrival.
  A spare flop on another leaf can arrive tens of ps earlier or later,
  which moves the reach by about 1 um for each 20 ps.
* Every net of the rebuilt path carries the whole reach. Spares from one
  cluster lie within 6 um of each other, so the model is pessimistic for a
  change built from one or two clusters.
* The model's branches for start cells between added cells and for a path
  that ends at a start pin are written but were not exercised, since the
  deepest path has neither.
