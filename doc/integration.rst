.. ---------------------------------------------------------------------------
.. integration.rst : requirements on the chip around the paging engine
.. ---------------------------------------------------------------------------

=================================
Paging engine integration notes
=================================

1. Block
========

The paging engine ``pge`` is a flat hard block with one clock, ``clk``, at
1.06 GHz, or at 1.25 GHz in the faster speed grade (section 10). It sits between the two processor arrays of a quadrant, which abut
its north and south edges. The board memory link and the clock controller
connect at its west edge, and scan at its east edge. The chip carries four
engines, one per quadrant. The ports and packets are specified in *Paging
engine interface*. This document lists what the chip, the clock controller,
the link controller and the board must do for the engine to work.

The views handed to chip integration are listed below. ``make views`` builds
all of them from the final layout, and the LEF abstract and the three timing
models are also kept in the repository's ``views/`` folder.

=========================  ================================================
View                       Contents
=========================  ================================================
LEF abstract               Outline, pins, obstructions, ``SYMMETRY X Y``
Timing models              Liberty at SS, TT and FF, one session a corner
Hand-off constraints       One SDC for each mode (func and shift)
Parasitics                 SPEF of the one extraction, for SS, TT and FF
Netlist                    Final Verilog netlist, fill and taps left out
GDS                        Final layout, cells and macros merged
=========================  ================================================

The block may be placed in any of the orientations below, so that the four
quadrants can mirror one another. It must never be turned by 90 degrees,
because its pins and supply straps would then run across their layers'
preferred directions.

===========  ======================================================
Orientation  Use
===========  ======================================================
R0           As drawn, link and controls on the west
MY           Mirrored about y, link and controls on the east
MX           Mirrored about x, ports 2 and 3 on the north edge
R180         Both mirrors
===========  ======================================================

The die is 7,560 M5 tracks wide and 2,160 M4 tracks high at the kit's
0.048 um pitch, and every pin sits 0.012 um above a multiple of the pitch.
An unmirrored copy is therefore on the chip's tracks at an origin on a
multiple of 0.048 um, and a copy mirrored about y (or x) at an x (or y)
origin of 0.024 um plus a multiple of 0.048 um.

2. Clock controller
===================

The emulation clock is shared by the whole chip, and any engine can stop it.
The controller tells each engine which core edges are emulation edges and
obeys each engine's ``stall``. Its duties are listed below.

1. It drives ``step_enable`` high at core edge E - 1 to make edge E an
   emulation edge, and low to suppress edge E. The emulation edges are the
   ones that clock the processor arrays, so the engine and the processors
   count the same edges.
2. ``stall`` is synchronous to ``clk`` and comes from a register, so it can be
   sampled directly with no synchronizer.
3. If ``stall`` rises at edge s, no edge from s + 4 up to the edge at which
   ``stall`` falls may be an emulation edge. A controller that samples
   ``stall`` at s + 1 and drives ``step_enable`` from a register at s + 2 meets
   this rule.
4. The rule applies to every rise of ``stall``, whatever its cause. ``stall``
   is high after reset and while the engine is disabled, so the emulation
   stays stopped until the board has enabled every engine.
5. Emulation may resume at any edge after ``stall`` falls. The controller may
   suppress emulation edges at any other time.

Both signals have 519 ps of the period outside the block (55%), counted from
the mean arrival of ``clk`` at the block's registers. The controller sits
across the quadrant, so the wire from the west edge to it must fit in that
share. Inside the block, ``step_enable`` goes straight to a register in the
row beside its pin, and ``stall`` comes from a register beside its own pin.
On the signed-off layout ``stall`` reaches its pin 161 ps after the mean
clock arrival at SS, against the 396 ps that the block may use (run 24;
at 1.25 GHz 189 ps against 332 ps, section 10).
After a reset, edge R is an emulation edge only if ``step_enable`` was high
at R - 1, and ``stall`` is high from the first edge in reset, so a
controller that follows rule 3 has stopped the emulation before the engine
leaves reset.

3. Board memory link
====================

The link controller connects the engine's two 128-bit valid/ready interfaces
to the board. It runs on ``clk`` at the block's edge, and any crossing into
the board's clock is synchronized on the controller's side. Each direction
has 424 ps of the period outside the block (45%).

The link controller and the board must meet the requirements below.

1. After a reset of the engine the board answers the engine's SYNC with a
   SYNC of its own.
2. When the board receives SYNC, it cancels any outstanding fetch and any
   outstanding CONFIG. No FILL or ACK for work from before the SYNC may reach
   the engine after the board's SYNC.
3. The link controller is reset with the engine. It drops the rest of any
   packet, inbound or outbound, that the reset cut, so that both directions
   restart on a header.
4. The board discards a WRITE or WRITEBACK that a new header cuts short, and
   it stores no part of such a packet.
5. The engine must not be reset again before the board's SYNC has come back.
   A second reset before then leaves two SYNC answers on the link. The board
   can then cancel a CONFIG that the engine has already taken, and the ACK
   that follows answers no CONFIG of the board.
6. The board keeps at most one CONFIG outstanding, until its ACK arrives.
   A CONFIG with bit 5 set (clear counters, release 1.3) reads and restarts
   the three status counters: its ACK reports the counts, and the next ACK
   counts from the clear (*Paging engine interface*, section 6.3). Software
   that samples the counters once an interval sends one such CONFIG an
   interval and needs no reset.
7. The board serves packets in the order it receives them. It stores the
   victim of a WRITE before it reads the fetched page, and it sends the FILL
   only after it has received the WRITE's last data beat.
8. The FILL header carries the board address of the fetched page exactly as
   the READ or WRITE sent it.
9. The board holds the emulated memory of this engine at board byte address
   (base + page) x 512, with base and size set by CONFIG.

Rules 4 and 5 come from the model check of the link protocol, which fails
without either of them.

The engine takes an inbound beat at every cycle once it is out of reset, so
the link controller needs no buffer for inbound back-pressure. The board may
hold ``link_out_ready`` low for any time, which only lengthens the miss or the
action under way. A clean miss occupies the link for L + 32 cycles and a dirty
miss for L + 64, where L is the board latency defined in *Paging engine
interface*, section 5.7.

4. Reset
========

``rst_n`` is asynchronous and active low. It must be held low for at least
three ``clk`` cycles, with ``clk`` running. Both edges are synchronized inside
the block by two flops, so the engine enters and leaves reset two to three
cycles after ``rst_n`` changes. After ``rst_n`` falls the ports still transfer
for those cycles, and what they transfer is lost with the rest of the state.
After ``rst_n`` rises the engine stays in reset for the same time and accepts
nothing.

A reset of the engine alone, with the rest of the chip running, has the
effects below.

* Every request in flight is lost, and reads captured before it return 0.
* Dirty data that was not written back is lost, and the board memory keeps
  what it had.
* ``stall`` stays high until the board has enabled the engine again, which
  stops the whole chip's emulation.
* The link restarts with SYNC, under the rules of section 3.

The wire from the west pin of ``rst_n`` to the synchronizer's first flop is
bounded at 400 ps. The chip may drive ``rst_n`` of the engine and of its
link controller from one source. The controller may leave reset at any edge
relative to the engine, because the engine's first outbound packet, SYNC,
waits for ``link_out_ready``, and the engine drops every inbound packet until
the board's SYNC has arrived (*Paging engine interface*, section 8). The
board's SYNC must answer a SYNC that the engine sent after its last reset,
which rule 5 of section 3 ensures.

In test mode the block takes its reset from ``rst_n`` directly, so the tester
controls it.

5. Pins
=======

5.1 Placement
-------------

Every signal pin stands at a track that the floorplan script computes from
the layer's track grid, so the order below holds for every build of the
block. The groups are listed below. Their order and pitches are derived in
*Paging engine specification*, section 12.1.

=====  ==============================================  ====  =====  ===================
Edge   Group                                           Pins  Layer  Offsets (um)
=====  ==============================================  ====  =====  ===================
north  Port 0, from the midpoint westward              166   M5     208.140 to 160.620
north  Port 1, from the midpoint eastward              166   M5     208.716 to 256.236
south  Port 2, as port 0                               166   M5     208.140 to 160.620
south  Port 3, as port 1                               166   M5     208.716 to 256.236
west   Link outbound (``link_out_*``), southward       130   M4     34.092 to 9.324
west   ``rst_n``, ``clk``, ``step_enable``, ``stall``  4     M4     50.700 to 54.156
west   Link inbound (``link_in_*``), northward         130   M4     69.612 to 94.380
east   ``scan_in``, ``scan_out`` and test controls     34    M4     4.764 to 98.892
=====  ==============================================  ====  =====  ===================

Each port runs ``valid``, ``write``, ``addr[35]`` to ``addr[0]``, then
``wdata[0]``, ``rdata[0]``, ``wdata[1]`` and so on to ``rdata[63]``, at six M5
tracks (0.288 um). Each link group runs ``valid``, ``ready``, then ``data[0]``
to ``data[127]`` away from the middle of the west edge, at four M4 tracks
(0.192 um). The processor arrays connect over the centre column only, about
a third of the north and south edges.

The tables in sections 5.2 to 5.7 are generated from the committed LEF
abstract by ``scripts/pin_tables.py`` (``make pin-tables``).

.. include:: pin_order.inc

6. Power
========

The block's supply pins are its VDD and VSS straps on M9, 17 of each, 1.6 um
wide at a pitch of 21.6 um, which run in y across the whole block (section
5.7). The chip grid connects to them from above. The block uses M1 to M7 for
its own signals and M8 and M9 for its supply, so no chip signal can cross it.

The static IR drop limit of the block is 3% of the supply on each rail. The
block's analysis assumes ideal supplies at its M9 pins, fed at the bump
pitch over the straps, so it covers the block's share only. The drop in the
chip grid down to the block's M9 pins adds to it, and the chip must keep its
own drop within the remainder of the chip's budget. For the chip's analysis
the macros draw 62 mW (16 banks at 3.5 mW and six tag and queue macros at
1 mW), and 73 mW in the 1.25 GHz grade (4.13 and 1.18 mW). The cells' power
on the sustained workload is 13.6 mW at 1.06 GHz and 15.9 mW at 1.25 GHz
(run 24, the sign-off's power less the macros).

7. Clock
========

``clk`` enters at the middle of the west edge and is buffered inside the
block. The chip's clock tree must reach the block's ``clk`` pin early by the
block's insertion delay, so that the block's registers are clocked with the
registers of the processor arrays and the controllers. The insertion delay
to the 929 port registers of the signed-off layout is listed below (run 24,
clock report with extracted parasitics). Section 10 gives the 1.25 GHz
grade's.

======  ==============  ============  ===========  ============
Corner  Mean (ps)       Earliest      Latest       Skew (ps)
======  ==============  ============  ===========  ============
SS      303.4           293.2         324.9        31.7
TT      226.5           214.9         243.6        28.7
FF      183.5           170.2         197.9        27.7
======  ==============  ============  ===========  ============

The port budgets of section 8 count from the mean arrival at these
registers. A chip tree that balances the block's pin to the mean arrival
above, at each corner, gives the neighbours exactly the budgets of section
8. The timing models carry the insertion delay inside their arcs.

8. Port budgets
===============

Each port group has a share of the period outside the block, counted from
the mean clock arrival at the block's registers, and the block is closed
with the drivers and loads below. The chip must meet the same shares with
its own wires and registers.

=====================================  =====  ========  =====================  ==========
Ports                                  Share  Max (ps)  Driver assumed         Load (fF)
=====================================  =====  ========  =====================  ==========
Emulation inputs (``emuN_*``)          40%    377       ``BUFx2_ASAP7_75t_L``
Emulation outputs (``emuN_rdata``)     40%    377                              4
Link inputs                            45%    424       ``BUFx4_ASAP7_75t_L``
Link outputs                           45%    424                              6
``step_enable``                        55%    519       ``BUFx4_ASAP7_75t_L``
``stall``                              55%    519                              8
``scan_in``, ``scan_out``              40%    377       ``BUFx2_ASAP7_75t_L``  4
``clk``, ``rst_n``                                      ``BUFx4_ASAP7_75t_L``
=====================================  =====  ========  =====================  ==========

The least input and output delay is 0 ps at every port, so hold is met
inside the block against a neighbour register that launches at the mean
arrival.

Hold margin. The block meets hold at FF with the 8 ps uncertainty of the
constraints and the sign-off's derates, and promises a chip that times it
flat no further margin inside the block: its internal paths have their
clock paths below the ``clk`` pin, so a different driver or slew at that
pin moves launch and capture alike, and a flat timer with the block's
parasitics reads them as the block's sign-off does. The chip keeps its
own uncertainty for its own paths. At the ports, a chip that reads the
timing models sees them within the residuals of section 9, at most 2.0 ps
lower than flat at FF, and every port group keeps more than that: the
least flat hold slack at FF of a port group is 16.3 ps (emulation inputs;
run 24). The block's own repair keeps 6 ps beyond the uncertainty on its
extraction, which reads hold up to 6.1 ps better than the sign-off's
(specification, section 16.7), and it repairs the ports against the
register nearest the mean arrival of each corner, as sign-off times them
one corner at a time.

In shift mode (10 ns) the scan and port budgets are 40% and the link 45%,
as in the functional mode.

9. Timing model
===============

The timing models are written from the final layout with its extracted
parasitics, one corner a session, from constraints without the drivers on
the ports. They are used with the hand-off constraints of each mode, which
name only ports and clocks and give the budgets of section 8 as numbers.
The budgets count from a virtual clock whose source latency is the clock
arrival at the block's register nearest the mean, measured at each corner
and written into the file. The timer must load one model library at a time.
The models' clock-to-output arcs are written without on-chip variation and
their setup and hold arcs with it, so the hand-off constraints carry the
sign-off's derates of 5% on cells and nets, which reach only the former. A
timer that leaves the derates out reads the outputs about 24 ps optimistic
at SS.

``make model-check`` times each model with its constraints and the flat
final layout with the sign-off constraints, and compares the worst slack of
each port group. The results on the signed-off layout are listed below
(run 24, in ps). The difference is the model's slack less the flat one.
The flat layout has credit for the clock path that a port register shares
with the register of the mean arrival (CRPR), which a model cannot have, so
the model reads lower at the outputs. The residual, the difference without
that credit, comes from the drivers that the sign-off constraints put on
``clk`` and the inputs, and the check fails beyond 15 ps at any port.

Setup at SS is listed below.

==================  ======  ======  ==========  =====  ========
Group               Flat    Model   Difference  CRPR   Residual
==================  ======  ======  ==========  =====  ========
Emulation inputs     237.4   245.3        +7.9    0.0      +9.1
Emulation outputs    308.7   281.6       -27.1   38.8      +2.1
Link inputs          144.7   152.9        +8.2    0.0      +8.2
Link outputs         200.9   185.0       -15.9   17.2      +1.8
``stall``            219.9   212.3        -7.6    9.5      +1.9
``step_enable``      184.0   190.5        +6.5    0.0      +6.5
==================  ======  ======  ==========  =====  ========

Hold at FF is listed below.

==================  ======  ======  ==========  =====  ========
Group               Flat    Model   Difference  CRPR   Residual
==================  ======  ======  ==========  =====  ========
Emulation inputs      16.3    15.3        -1.0    0.0      -2.0
Emulation outputs     25.6    15.8        -9.8   10.8      +1.0
Link inputs           21.4    20.4        -1.0    0.0      -1.2
Link outputs          43.2    38.5        -4.7   16.8      +1.0
``stall``             26.9    22.3        -4.7    5.5      +0.9
``step_enable``       33.4    32.5        -0.9    0.0      -0.9
==================  ======  ======  ==========  =====  ========

A model of the shift mode is not written. The shift constraints are read
against the functional models, which is close because the clock gates are
held open in both modes and the tree is the same, but the shift paths
inside the block are not in the model.

10. The 1.25 GHz grade
======================

The 1.25 GHz grade is the same block built again at 800 ps: the same RTL
and cycle behaviour, outline, macros, pins, orientations, supply pins and
scan chains. Its LEF abstract is byte-identical to the 1.06 GHz grade's
(``views/pge.lef``), so a chip's floorplan takes either grade. What the
chip must do differently is listed below; sections 2 to 6 apply unchanged.

Views. A chip clocked at 1.06 GHz takes ``views/pge_ss.lib``,
``pge_tt.lib`` and ``pge_ff.lib`` with the 1.06 GHz grade's GDS, netlist
and parasitics (``make views``). A chip clocked at 1.25 GHz takes
``views/pge_1g25_ss.lib``, ``pge_1g25_tt.lib`` and ``pge_1g25_ff.lib``
with the 1.25 GHz grade's GDS, netlist and parasitics (``make views
GRADE=1g25``, in ``build/flow_1g25/views``). Both grades' models name the
cell ``pge``, so one chip loads one grade only. The 1.06 GHz grade cannot
serve a chip at 1.25 GHz (it misses 800 ps by 30 ps, run 22). The 1.25 GHz
grade at 1.06 GHz was not signed off: its setup would gain the 143 ps of
the longer period and its hold does not depend on the period, but no run
has timed it with the 1.06 GHz constraints.

Port budgets. The shares of section 8 stay the same, so the budgets at
800 ps are 320 ps for the emulation and scan ports, 360 ps for the link
and 440 ps for ``stall`` and ``step_enable``, counted from the mean clock
arrival at the block's registers. Drivers and loads are those of section
8. The shift mode (10 ns) is the same in both grades.

Clock. The insertion delay to the 929 port registers is listed below (run
24, clock report with extracted parasitics). A chip tree that balances the
block's pin to the mean arrival at each corner gives the neighbours the
budgets above.

======  ==============  ============  ===========  ============
Corner  Mean (ps)       Earliest      Latest       Skew (ps)
======  ==============  ============  ===========  ============
SS      300.8           281.8         312.1        30.3
TT      225.7           210.2         235.9        25.7
FF      183.4           169.8         193.3        23.5
======  ==============  ============  ===========  ============

Stall timing (run 24, SS, extracted). ``stall`` reaches its pin 189.2 ps
after the mean clock arrival at the registers (299.5 ps), 181.1 ps inside
the 332 ps that the 440 ps budget leaves with the uncertainty. The worst path into the stall register keeps 210.5 ps. The
clock controller's rule of section 2 is the same in cycles.

Hold margin. As section 8: no margin beyond the uncertainty inside the
block, and at the ports the model's residual, at most 1.3 ps lower than
flat at FF, against at least 10.3 ps of flat port hold at FF (emulation
inputs). The block's worst hold at FF is 7.0 ps, inside the block.

Timing model. The model check of the 1.25 GHz grade's models against its
flat layout (run 24, in ps, as section 9) is listed below: setup at SS,
then hold at FF.

==================  ======  ======  ==========  =====  ========
Group               Flat    Model   Difference  CRPR   Residual
==================  ======  ======  ==========  =====  ========
Emulation inputs     177.4   184.2        +6.9    0.0      +8.1
Emulation outputs    155.1   126.8       -28.3   45.2      +2.1
Link inputs           66.5    73.6        +7.2    0.0      +7.2
Link outputs         113.0   101.2       -11.8   13.6      +2.3
``stall``            129.4   121.4        -8.0    9.5      +1.5
``step_enable``      124.1   130.6        +6.6    0.0      +6.6
==================  ======  ======  ==========  =====  ========

==================  ======  ======  ==========  =====  ========
Group               Flat    Model   Difference  CRPR   Residual
==================  ======  ======  ==========  =====  ========
Emulation inputs      10.3     9.7        -0.6    0.0      -1.3
Emulation outputs     27.9    20.5        -7.4    8.3      +1.0
Link inputs           17.9    17.1        -0.8    0.0      -1.0
Link outputs          32.9    24.4        -8.5   15.9      +1.0
``stall``             38.7    34.2        -4.6    5.5      +1.0
``step_enable``       34.2    33.3        -0.9    0.0      -0.9
==================  ======  ======  ==========  =====  ========

The link inputs keep the least setup margin of the ports at 1.25 GHz:
66.5 ps flat at SS beyond the 360 ps budget. A chip that gives the link
controller more of the period takes it from there.

11. Release 1.3
===============

Release 1.3 adds CONFIG bit 5, clear counters, to both grades. The change
was made on the routed layouts of release 1.2 as a functional ECO: the
block's outline, pins, pin order, supply pins, clock tree and every cell of
the release but the 100 (1.06 GHz) or 101 (1.25 GHz) gates of the replaced
counter logic are where they were, and three registers were added on
existing clock leaves. For the chip this means:

* The LEF abstract of both grades is unchanged, byte for byte
  (``views/pge.lef``), so a floorplan made for release 1.2 takes release
  1.3 as it stands.
* The timing models of both grades were rebuilt from the ECO layouts and
  replace those of release 1.2 (``views/pge_ss.lib``, ``pge_tt.lib``,
  ``pge_ff.lib`` and the ``pge_1g25_`` models). No port register and no
  port path changed, and the model check of both grades passed (run 28).
  The clock tree is the release's, and the mean insertion delay at the
  port registers moved by 0.2 ps at most, so the figures of sections 7 and
  10 stand.
* The GDS, netlist and parasitics are those of the ECO layouts (``make
  views`` and ``make views GRADE=1g25``).
* The board's software may use bit 5 (section 3, item 6). A board that
  never sets it sees the engine of release 1.2.
* The hand-off constraints are unchanged.

Release 1.2 stays buildable: at commit b86c788, ``make start`` builds each
grade's release 1.2 layout from ``rtl/`` with ``eco/clear_counters.patch``
reversed, and checks it against the committed checksums.


12. Release 1.4
===============

Release 1.4 is a new base layout of both grades with the function of
release 1.3. Outline, pins, pin order, supply pins and the LEF abstract are
unchanged, and the placement, clock tree and routes inside are new. It
carries clusters of spare cells for a later fix on the metal layers alone
(specification, section 19). For the chip this means:

* The LEF abstract of both grades is unchanged, byte for byte
  (``views/pge.lef``), so a floorplan made for release 1.3 takes release
  1.4 as it stands.
* The timing models of both grades were rebuilt from the base layouts and
  replace those of release 1.3 (``views/pge_ss.lib``, ``pge_tt.lib``,
  ``pge_ff.lib`` and the ``pge_1g25_`` models), and the model check of both
  grades passed (run 32). The hand-off constraints are unchanged.
* The clock insertion delay to the 929 port registers is new. The table
  gives it for both grades (run 32, clock report with extracted
  parasitics) and replaces the tables of sections 7 and 10. The port
  budgets of section 8 still count from the mean.
* The GDS, netlist and parasitics are those of the base layouts (``make
  views`` and ``make views GRADE=1g25``).
* The spare list of each grade (``views/pge_spares.txt`` and
  ``views/pge_1g25_spares.txt``, written by ``make views``) gives every
  spare cell with its cell and place. The spares belong to the block. A fix
  of the block after the base layers are made is made by the block's own
  metal-only change, and the chip takes it as a new GDS, netlist and
  parasitics with the same abstract.

The clock insertion delay of release 1.4 is given below.

=======  ======  ==============  ============  ===========  ==============
Grade    Corner  Mean (ps)       Earliest      Latest       From mean (ps)
=======  ======  ==============  ============  ===========  ==============
1.06     SS      309.3           292.0         332.6        23.3
1.06     TT      232.3           214.1         247.2        18.2
1.06     FF      189.3           170.3         199.6        19.0
1.25     SS      299.1           290.3         310.9        11.8
1.25     TT      223.8           214.3         234.6        10.7
1.25     FF      181.5           171.5         191.6        10.1
=======  ======  ==============  ============  ===========  ==============

The other figures of sections 7 to 10 are those of release 1.2 (run 24).
The hold promise of section 8 holds for release 1.4: at FF the timing
models read every port group's hold at most 1.3 ps lower than flat,
against a least flat port hold of 17.4 ps at 1.06 GHz (link inputs) and
18.7 ps at 1.25 GHz (emulation and link inputs) (run 32).

Release 1.3 stays buildable from commit b86c788 (README, section 2).

13. Release 1.5
===============

Release 1.5 is release 1.4's base layout of each grade with the status
saturation flags (interface, section 7) built from its spare cells on the
metal and via layers alone (specification, section 20). No cell was added,
removed, moved or resized, and the outline, pins, pin order, supply pins,
clock tree and LEF abstract are release 1.4's. For the chip this means:

* The status register sent in every ACK carries the flags in bits 3:1. A
  driver that masked bits 15:1 as 0 must now read bits 3:1. Bits 15:4 stay
  0, and the counters, their clear and every latency are unchanged.
* The LEF abstract of both grades is unchanged, byte for byte
  (``views/pge.lef``), and a floorplan made for release 1.3 or 1.4 takes
  release 1.5 as it stands.
* The timing models of the change (``views/pge_flags_ss.lib``,
  ``pge_flags_tt.lib``, ``pge_flags_ff.lib`` and the ``pge_1g25_flags_``
  models) replace those of release 1.4. The model check passed on both
  grades, and the hand-off constraints are unchanged.
* The clock insertion delay to the 929 port registers is within 0.1 ps of
  section 12's table at every corner, since the clock tree is kept (clock
  report of the change's final layout).
* The GDS, netlist and parasitics are the change's (``make change-views``
  and ``make change-views GRADE=1g25``, from ``build/flow_flags`` and
  ``build/flow_1g25_flags``).
* The spare lists ``views/pge_flags_spares.txt`` and
  ``views/pge_1g25_flags_spares.txt`` mark the bound spares with their
  nets.

The spares bound by the change and those left for a next one are listed
below (``make spare-left``). The capacity left is the count of unused
spares within the reach of each unit against the census need of section
19 of the specification. No unit of either grade falls below it. The least
margins are those of the base layout, which the change did not touch: the
stall control's AO22 at exactly their need, and one spare over the need
for some kinds at the port units.

======================================  ===================  ===================
Item                                    1.06 GHz             1.25 GHz
======================================  ===================  ===================
Spares bound                            28                   27
Of them INVx1 / NAND2 / NOR2 / SDFH     9 / 7 / 9 / 3        8 / 7 / 9 / 3
Unused spares left, ties aside          2,263 of 2,291       2,235 of 2,262
Units below the census need             0 of 38              0 of 38
======================================  ===================  ===================

Releases 1.4 and 1.5, and the views of release 1.5 named above, are built
from the release 1.6 commit ef7fae8 (README, section 3); this tree no
longer holds the change's configurations or views.

14. The eight-bank derivative
=============================

14.1 Block
----------

The derivative ``pge_8banks`` (specification, section 21) has the ports,
pin names, protocol and rules of sections 1 to 9, at 1.06 GHz only, with 8
frame banks and 16 KB of pages. For the chip it differs from ``pge`` in
these points:

* Its outline is 294.84 x 84.24 um (24,837 um²), 3.5:1, with the same edges
  for the same groups of pins. The pin order is that of section 5, at the
  offsets of sections 14.2 to 14.7 below. The emulation pins stand at three
  M5 tracks (0.144 um) over the derivative's narrower centre column, and
  the link groups start 167 M4 tracks (8.016 um) from the middle of the west
  edge.
* Its views are named ``pge_8banks`` throughout, and ``make views BANKS=8``
  builds them in ``build/flow_8banks/views/``: the abstract
  ``pge_8banks.lef``, the timing models ``pge_8banks_ss.lib``,
  ``pge_8banks_tt.lib`` and ``pge_8banks_ff.lib``, the hand-off
  constraints ``pge_8banks_func.sdc`` and ``pge_8banks_shift.sdc``, the
  spare list ``pge_8banks_spares.txt``, and gzip copies of the GDS
  (``pge_8banks.gds.gz``), the final netlist (``pge_8banks.v.gz``) and the
  parasitics (``pge_8banks.spef.gz``, section 15.3). The repository's
  ``views/`` folder keeps the abstract, the timing models, the hand-off
  constraints and the spare list, and the sign-off compares the first
  three with those of a rebuild. The GDS, netlist and parasitics are not
  committed; they are built.
* The clock insertion delay to its 929 port registers was 295.6 ps at SS,
  220.8 ps at TT and 178.9 ps at FF in release 1.6 (mean, clock report of
  run 40), with every port register within 15.4 ps of the mean; section
  16.1 gives release 1.8's. A chip's clock tree balances to these, not to
  the 16-bank block's.
* It holds 32 frames of 512 bytes, 16 KB of pages against 32 KB, so a
  working set of more than 16 KB misses more often. The link protocol, the
  board's packets and the configuration registers are unchanged.
* Requests of one cycle meet in one bank more often. With four valid ports
  on uniformly drawn banks a request meets a lower port's request in its
  bank with a probability of 17.2% at 8 banks against 9.0% at 16
  (specification, section 21.3), and
  each such conflict queues a request and stalls the emulation. The
  sustained workload without conflicts reaches the same 271 Gb/s.

The tables below are generated from ``views/pge_8banks.lef`` by
``scripts/pin_tables.py`` (``make pin-tables BANKS=8``).

.. include:: pin_order_8banks.inc


15. Release 1.7
===============

Release 1.7 is a new base layout of each implementation, ``pge`` at 1.06
and 1.25 GHz and ``pge_8banks``, from ``rtl/``, which now holds release
1.5's function with the saturation flags. It lowers the power of the
sustained workload by clock gating of the macros (specification, section
22). The function, ports, pins, pin order, supply pins, outline and every
latency are unchanged. For the chip this means:

* The LEF abstracts are unchanged, byte for byte (``views/pge.lef``,
  ``views/pge_8banks.lef``), so a floorplan made for release 1.4, 1.5 or
  1.6 takes release 1.7 as it stands.
* The timing models of each implementation were rebuilt from the new
  layouts and replace the earlier ones (``views/pge_ss.lib``,
  ``pge_tt.lib``, ``pge_ff.lib``, the ``pge_1g25_`` and the
  ``pge_8banks_`` models). The model check passed on each. The 16-bank
  hand-off constraints are unchanged; the eight-bank ones carry the new
  clock arrival at their ports.
* The clock insertion delay to the 929 port registers is new (section
  15.2). The port budgets of section 8 still count from the mean.
* The spare lists are new (``views/pge_spares.txt``,
  ``views/pge_1g25_spares.txt``, ``views/pge_8banks_spares.txt``).
* The power for the chip's analysis is lower (section 15.1).

15.1 Clock gating of the macros, and the power
----------------------------------------------

Every macro clock pin (24 in ``pge``, 16 in ``pge_8banks``) is driven by a
clock gate of its own inside the block, enabled in exactly the cycles in
which the macro is enabled, and open in scan shift. Nothing of it reaches
a port: the chip's clock tree still reaches the one ``clk`` pin, and the
block clocks each macro pin ahead of the registers that feed it, as
before. The bank read registers are loaded only in the cycle after their
bank was read.

The sign-off's power is now the sustained workload's hit window: four
valid ports every cycle on four distinct banks, no miss and no queue
traffic, at TT. The preload of misses and the closing flush of the
workload run are left out, so that the figure is the engine's steady
power while it serves hits. In that window (runs 43 and 45, estimates on
the abstract SRAM views):

==================  ==================  ================  ==================
Implementation      Fold-only           Release 1.7       Standard cells,
                    baseline (run 43)   (run 45)          1.7 (baseline)
==================  ==================  ================  ==================
``pge``             155.6 mW            107.6 mW          19.3 mW (21.4)
``pge_1g25``        183.8 mW            126.6 mW          23.0 mW (26.2)
``pge_8banks``      100.2 mW            75.9 mW           17.1 mW (18.6)
==================  ==================  ================  ==================

Each figure holds the locked limits' fixed macro figure, which is the
macros' share for the chip's IR analysis (section 6: 62 mW, 73 mW at 1.25
GHz, 34 mW at eight banks). The saving rests on the abstract views'
clock-pin model, which charges each edge of a macro clock pin whatever the
macro's enables are. A chip that uses compiled SRAMs whose models charge
a deselected cycle less will see a smaller saving. A workload with more
misses or queue traffic clocks the queue macros and draws more.

15.2 Clock insertion delay
--------------------------

The insertion delay to the 929 port registers of release 1.7 is given
below (run 45, clock report with extracted parasitics). It replaces the
tables of sections 7, 10, 12 and 14.1.

==============  ======  ==========  ========  ========  ==============
Implementation  Corner  Mean (ps)   Earliest  Latest    From mean (ps)
==============  ======  ==========  ========  ========  ==============
``pge``         SS      314.2       299.0     332.3     18.1
``pge``         TT      234.8       221.5     248.8     14.0
``pge``         FF      190.0       177.7     201.7     12.4
``pge_1g25``    SS      304.4       291.9     316.6     12.5
``pge_1g25``    TT      228.0       218.5     234.9     9.5
``pge_1g25``    FF      185.5       175.4     192.8     10.1
``pge_8banks``  SS      298.5       283.1     309.9     15.4
``pge_8banks``  TT      224.6       212.6     235.6     12.0
``pge_8banks``  FF      183.3       170.1     195.3     13.2
==============  ======  ==========  ========  ========  ==============

15.3 Views and how to build them
--------------------------------

``make views`` builds every view of ``pge`` at 1.06 GHz in
``build/flow/views/``, ``make views GRADE=1g25`` those of the 1.25 GHz
grade in ``build/flow_1g25/views/``, and ``make views BANKS=8`` those of
``pge_8banks`` in ``build/flow_8banks/views/``; each first builds the
layout it needs. The repository's ``views/`` folder keeps the abstracts,
the timing models, the spare lists and the eight-bank hand-off
constraints, and the sign-off's ``rebuilt`` check compares all of them
but the spare lists with a rebuild. The GDS, final netlist and parasitics are
built, not committed:

==================  ====================================  ================
View                File in the build's ``views/``        Kept in
                                                          ``views/``
==================  ====================================  ================
LEF abstract        ``TOP.lef``                           yes
Timing models       ``TOP_ss.lib``, ``TOP_tt.lib``,       yes
                    ``TOP_ff.lib``
Constraints         ``TOP_func.sdc``, ``TOP_shift.sdc``   ``pge_8banks``
GDS                 ``TOP.gds.gz``                        no
Netlist             ``TOP.v.gz``                          no
Parasitics          ``TOP.spef.gz``                       no
Spare list          ``TOP_spares.txt``                    yes
==================  ====================================  ================

``TOP`` is ``pge`` or ``pge_8banks``; the 1.25 GHz grade's committed
timing models and spare list are named ``pge_1g25_``. The parasitics are
one file per layout: the kit has one set of extraction rules, so the layout is extracted once, and
the SS, TT and FF timing (the sign-off's, the timing models' and the
chip's) all read that file; the corners differ in their cell libraries,
not in their wires. Earlier releases copied that one extraction under
three corner names, which looked like three extractions.

Releases 1.4, 1.5 and 1.6 stay buildable from the release 1.6 commit
ef7fae8 (README, section 3).


16. Release 1.8
===============

Release 1.8 is a new layout of each implementation from ``rtl/``, in which
a configuration action waits for the drain of the stall that its CONFIG
raises, also when the CONFIG header transfers one edge before ``stall``
falls (*Paging engine interface*, section 9, row "CONFIG while the
emulation runs"). A board that sends its next CONFIG as soon as an ACK
arrives (section 3, rule 6) meets that timing. The ports, pins, pin order,
supply pins, outline, latencies and the edges of ``stall`` are unchanged.
For the chip this means:

* The LEF abstracts are unchanged, byte for byte.
* The timing models of each implementation, the eight-bank hand-off
  constraints and the spare lists were rebuilt from the new layouts and
  replace those of release 1.7. The model check passed on each.
* The clock insertion delay to the 929 port registers is new (section
  16.1). The port budgets of section 8 still count from the mean.
* The power in the sustained workload's hit window is within 0.6 mW of
  release 1.7's (section 15.1): 107.3 mW at 1.06 GHz, 127.2 mW at 1.25 GHz
  and 76.0 mW at eight banks (run 48, estimates on the abstract SRAM
  views).

16.1 Clock insertion delay
--------------------------

The insertion delay to the 929 port registers of release 1.8 is given
below (run 48, clock report with extracted parasitics). It replaces the
table of section 15.2.

==============  ======  ==========  ========  ========  ==============
Implementation  Corner  Mean (ps)   Earliest  Latest    From mean (ps)
==============  ======  ==========  ========  ========  ==============
``pge``         SS      307.9       292.6     323.8     15.9
``pge``         TT      230.4       216.7     244.9     14.5
``pge``         FF      186.8       174.4     200.3     13.5
``pge_1g25``    SS      318.4       307.1     328.1     11.3
``pge_1g25``    TT      240.4       226.6     252.8     13.8
``pge_1g25``    FF      196.9       180.8     210.7     16.0
``pge_8banks``  SS      307.7       290.6     318.5     17.1
``pge_8banks``  TT      230.1       218.0     238.6     12.1
``pge_8banks``  FF      186.3       175.3     193.6     11.0
==============  ======  ==========  ========  ========  ==============

