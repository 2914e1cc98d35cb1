.. ---------------------------------------------------------------------------
.. specification.rst : specification of the paging engine
.. ---------------------------------------------------------------------------

=============================
Paging engine specification
=============================

1. Design
=========

The paging engine ``pge`` caches pages of emulated DRAM models for one
quadrant of the emulation compute chip. Four emulation ports read and write
64-bit words at 1.06 GHz. A page of 512 bytes that is on chip hits and
returns its data seven cycles after capture. A page that is not on chip
misses, the emulation clock is stopped, and the page is fetched over the
board memory link. The chip carries four engines, one per quadrant.

The block is implemented flat on ASAP7 as one level with one clock domain.
Its main figures are listed below. Figures marked as estimates rest on the
kit's abstract SRAM views or on the plan before synthesis.

=====================  =========================================================
Item                   Value
=====================  =========================================================
Clock                  1.06 GHz (943 ps), one domain; the 1.25 GHz grade at
                       800 ps (section 11.1)
Emulation ports        4, each one 64-bit access per cycle
Hit latency            7 cycles from port input register to port output register
Stall latency          3 cycles from capture to the stall register (limit 4)
Hit throughput         4 x 64 bits x 1.06 GHz = 271 Gb/s without bank conflicts
                       (320 Gb/s at 1.25 GHz)
Frame store            64 frames of 512 bytes (32 KB) in 16 banks
Translation            2 ways, 32 sets, 22-bit tags, one tag macro per port
Replay queue           64 entries, at most 28 in use
Board link             128 bits each way, 136 Gb/s each way (160 Gb/s at
                       1.25 GHz)
Miss cost on the link  clean L + 32 cycles, dirty L + 64 cycles (L is the board
                       latency)
Macros                 22 (16 frame banks, 4 tag macros, 2 queue macros)
Cells                  35,660 placed and routed (6,661 um²) at 1.06 GHz and
                       36,105 (6,629 um²) at 1.25 GHz (run 24), planned about
                       48,000
Outline                3.5:1, die 362.88 x 103.68 um, frozen at RTL freeze
=====================  =========================================================

The ports, registers and link packets are specified in *Paging engine
interface*. The requirements on the clock controller, the link controller,
the board and the chip are collected in *Paging engine integration notes*.
A derivative with 8 frame banks, ``pge_8banks``, is built from the same RTL
for chips that need less page capacity (section 21).

2. Units
========

The engine is built from the units below, one module per file. SRAMs, clock
gates and the reset synchronizer stand behind wrapper modules.

================  =====  =============================================================
Unit              Count  Function
================  =====  =============================================================
port input        4      Capture register of the port, also loaded by a replay
lookup            4      Tag macro of the port (32x46), compare of both ways, queue
                         decision
tag state         1      Valid, dirty and LRU flops of all 64 frames
forward crossbar  1      Four ports and the fill path onto 16 bank request buses
frame bank        16     One 256x64 macro with its input and read registers
return crossbar   1      16 bank read registers onto four port returns and the 128-bit
                         writeback path
port output       4      Eight return slots, emulation-time release and the read data
                         register
replay queue      1      Write staging and a 64-entry queue in two 64x64 two-port
                         macros
miss handler      1      Victim choice, writeback, fill, tag update, replay, flush and
                         invalidate
link receive      1      Inbound 128-bit packets, SYNC, FILL and CONFIG decode
link transmit     1      Outbound 128-bit packets from registers at the west edge
configuration     1      Window, enable, pending CONFIG, status counters and their
                         clear
stall             1      OR of the queue decisions, stall register and ``step_enable``
                         register
================  =====  =============================================================

The macros are the kit's abstract views ``fakeram_256x64`` (16),
``fakeram_32x46`` (4) and ``fakeregfile_64x64`` (2). Their timing is
characterized at the typical corner only, so every figure that depends on an
access, setup or hold time of a macro is an estimate.

3. Addressing
=============

A port address is a 36-bit byte address in the emulated DRAM model. Bits 2:0
are ignored because every access is a whole 64-bit word. The fields for 16
banks are given below.

============  =====  ================================================
Field         Bits   Use
============  =====  ================================================
word in page  8:3    Bank = bits 6:3, row within the frame = bits 8:7
set           13:9   One of 32 sets
tag           35:14  22 bits, compared with both ways of the set
page number   35:9   27 bits, checked against the window size
============  =====  ================================================

A frame is named by its set and way, frame = 2 x set + way, which gives 64
frames. Frame f occupies rows 4f to 4f + 3 of every bank, so the bank row
address is the frame number followed by address bits 8:7. A page therefore
spreads over all 16 banks, and consecutive words fall in consecutive banks.

The tag macro row of a set holds two 23-bit fields, way 0 in bits 22:0 and
way 1 in bits 45:23. With 16 banks the top bit of each field is zero.

The sizing parameter ``NUM_BANKS`` takes 8 or 16, because the word interleave
is taken from address bits. Both counts are built. The main block ``pge``
has 16 banks, and the eight-bank derivative ``pge_8banks`` is a second block
for a chip that needs less page capacity per quadrant (section 21). With 8
banks capacity halves and the bank conflict rate doubles for random
addresses. The derivative's address fields are given in section 21.1.

The count of the main block was set from the trial synthesis. At 16 banks the
RTL synthesizes to 27,700 cells and the routed design holds 42,337, below the
planned 48,000. Eight banks would remove about half of the bank registers,
crossbar lanes and macros and move the count further away, so the main block
keeps 16 banks. The difference from the plan is not made up by added logic.

4. Hit pipeline
===============

Edges are counted from the capture edge (0) at the port input register. The
registers of a hit and their placement are listed below. The read data
reaches the port output register at edge 7 for every bank, and the queue
decision for all four ports is made in the cycle that ends at edge 2.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register or macro
     - Work in the cycle before
     - Placement
   * - 0
     - Port input register
     - Port pins
     - Centre column, beside the port's pins
   * - 1
     - Tag macro, lookup stage register
     - Set index to the macro, valid bits, same-bank compare of the four
       ports
     - Centre column, beside the tag macro
   * - 2
     - Lookup register
     - Compare of both ways, hit, queue decision in port order
     - Centre column, beside the tag macro
   * - 3
     - Bank input register
     - Forward crossbar, five-source select
     - Pin channel of the bank
   * - 4
     - Bank macro
     - Macro access
     - Bank row
   * - 5
     - Bank read register
     - Read data out of the macro
     - Pin channel of the bank
   * - 6
     - Return slot register
     - 16-to-4 AND-OR select
     - Centre column
   * - 7
     - Port output register
     - Release of the slot of the emulation edge
     - Centre column, beside the port's pins

The tag macro registers its address at edge 1 and its read data is compared
in the following cycle. The valid bits of the set and the same-bank flags
are registered beside the macro at the same edge, so that the cycle that ends
at edge 2 holds only the compare and the decision.

The stall register is placed at the west edge beside the ``stall`` pin. It is
set at edge 3 from the queue flags of the four lookup registers, so the stall
reaches its output register three cycles after capture against a limit of
four. The OR of the four flags travels from the middle of the block to the
west edge in that cycle (see section 16.5).

5. Emulation time and return slots
==================================

The emulation clock is shared by the whole chip, and any of the four engines
can stop it. The clock controller therefore marks emulation edges with
``step_enable``. The engine registers ``step_enable`` at the west edge, and a
high value sampled at edge E - 1 marks edge E as an emulation edge. The
register's output has the whole cycle before edge E to reach the capture and
output registers of the four ports.

A port captures a request only at an emulation edge. Each port output counts
emulation edges modulo 8 and keeps eight return slots of 64 bits, indexed by
the count at capture. Read data enters its slot at edge 6 after a hit, or
when a replayed read executes, and the port output register loads the slot at
the seventh emulation edge after the capture. The slot then reads as empty
until it is written again. With no suppressed edge between capture and
return, the latency is seven cycles. Data that arrives while the emulation is
stopped waits in its slot for its edge.

The exact rules of capture, release and the clock controller are given in
*Paging engine interface*, sections 2 and 3.

6. Queue decision and replay queue
==================================

Requests are ordered by capture edge and then by port number. A request is
queued when it misses, when it shares a bank with a lower-numbered request of
the same cycle, or when an earlier request is still queued. Every other
request executes on the hit pipeline. The rules are stated in full in
*Paging engine interface*, section 4.

The decision is made in one cycle for the four ports. The same-bank compare
uses only address bits 6:3, so it is done in the cycle before the tag read
and registered. In the decision cycle each lookup compares both ways, and a
queue chain runs from port 0 to port 3. Port 0's chain input is high while
the staging, the queue or the replay holds a request.

Queued requests enter a write staging buffer beside the lookups. The staging
has seven rows, one for each capture cycle, of four entries, one for each
port. It is drained oldest row first and lowest port first, one entry a
cycle, into a single write register that drives the queue macros at the west
end. Section 16.6 shows that 28 entries hold the worst case without relying
on the rate of the queue write.

A queue entry holds the fields below, 103 bits in all. The two 64-bit macros
are used side by side as one 128-bit word, with the write data in the low
macro.

============  ====  ==================================================
Field         Bits  Use
============  ====  ==================================================
port          2     Port whose lookup and return slot serve the replay
write         1     Write or read
slot          3     Return slot, from the emulation edge count at
                    capture
word address  33    Address bits 35:3
write data    64    Data of a write
============  ====  ==================================================

7. Replay and miss handling
===========================

A replay starts after the drain. The drain ends when every request captured
up to three edges after the stall rose has passed its lookup and every hit in
flight has left the hit pipeline. It is timed from the latest rise of the
stall, so no replay or action starts while the stall is low. The miss handler
then works on the head of the queue as follows:

1. The head is read from the queue macros and loaded into the port input
   register of its own port, from where it passes through that port's lookup.
2. A hit executes on the hit pipeline. Read data goes to the request's return
   slot, and the head is popped.
3. A miss whose page number is not below the window size is popped with no
   link traffic. A read leaves its slot empty so that it returns 0, a write
   is dropped, and the out-of-window counter is incremented.
4. Otherwise the victim is an invalid way of the set (way 0 if both are
   invalid), or else the LRU way. The lookup has already read the set's whole
   tag row, which gives the victim's tag.
5. A valid and dirty victim is sent in a WRITE packet, whose header also
   requests the new page. Otherwise a READ packet requests the page. The
   victim is read two words a cycle, one bank pair at a time, over the
   128-bit writeback path.
6. The FILL data is written two words a cycle as it arrives. Beat k writes
   words 2k and 2k + 1 into banks 2j and 2j + 1 (j = k mod 8), which sit in
   one pin channel.
7. The full tag row, new tag and the other way's tag unchanged, is written
   into the tag macros of all four ports. The tag macros have no write mask.
   The frame becomes valid, clean and most recently used.
8. The head is replayed again and now hits.

Each fill is followed at once by the replay of the request that caused it, so
three or more pages that compete for one set all make progress. The stall
falls when the queue is empty, every queued read has its data in its slot,
no configuration action is pending or running, and the engine is enabled.

8. Configuration actions
========================

Configuration is written by CONFIG packets on the board link. An action is
carried out like a miss. The stall is raised, the hit pipeline drains, the
queue is replayed until it is empty, the action runs, the ACK is sent, and
then the stall falls if the engine is enabled. A window change is a flush and
an invalidate under the old window, after which the new base and size are
loaded, so no frame of the old window survives it.

A CONFIG that arrives while a miss, a replay or another action is under way
waits in a one-entry pending register until that work ends. While the engine
is disabled nothing is queued, so a CONFIG never waits for a queue that
cannot drain. The fields, the order of actions within one CONFIG and the
status register are given in *Paging engine interface*, sections 6 and 7.

Since release 1.3 a CONFIG can also clear the three status counters (bit 5).
The clear is not one of the ordered actions. The miss handler sends the ACK
after the ordered actions as before; the edge at which the transmitter loads
the ACK header into its output register sets its ``header_taken`` register,
and in the cycle after it the configuration decodes the clear from three
registers: that one, the miss handler's state (sending the ACK) and bit 5 of
the action register. The counters are cleared at the next edge, so the ACK
reports the counts before the clear. The drop event of the ACK's own edge is
held in one register and added to the drops of the clearing edge, so that
every drop is counted once, in the ACK or after the clear. The out-of-window
and disabled counts cannot change at those edges, because an action starts
only after the hit pipeline has drained, and they load their increments of
the clearing edge. No port pin
reaches the counters combinationally. The outcome in every case that meets
the clear is given in *Paging engine interface*, section 6.3.

9. Board memory link
====================

Each direction is a 128-bit valid/ready interface on ``clk``. A beat carries
two words of a page. Packets are contiguous, and the board serves them in
order with at most one fetch outstanding. The packets are listed below, and
their opcodes, fields and beat order are given in *Paging engine interface*,
section 5.

=========  =========  ======  =======================================================
Packet     Direction  Beats   Use
=========  =========  ======  =======================================================
SYNC       out, in    1       Start of the link after a reset of the engine
READ       out        1       Fetch of a page for a clean miss
WRITE      out        1 + 32  Fetch of a page and the dirty victim's data
WRITEBACK  out        1 + 32  Dirty frame written back by a flush
ACK        out        1       End of a CONFIG, with the status register
FILL       in         1 + 32  Fetched page, its header echoing the address
CONFIG     in         1       Window, enable, disable, flush, invalidate, clear counters,
                                      status read
=========  =========  ======  =======================================================

The engine takes an inbound beat at every cycle once it is out of reset, so
the fill path writes two words a cycle with no flow control. On the outbound
side ``link_out_ready`` drives only the load enable of the transmit register
at the west edge. The victim's data is read ahead of the link, and a beat that
finds the transmit register busy is read again.

Board latency L is counted from the last beat of the requesting packet (the
READ header, or the last victim beat of a WRITE) to the first FILL data beat,
so the FILL header is inside L. A clean miss then occupies the link for
L + 32 cycles and a dirty miss for L + 64 cycles, since the victim's 32 beats
go out before the fetch is served. The engine adds its own cycles for the
drain, the tag update and the replay, which the bench measures.

10. Reset
=========

``rst_n`` is asynchronous and active low. It enters a synchronizer of two
kit flops (``DFFHQNx1_ASAP7_75t_L``) on ``clk``, and both of its edges pass
through the two flops. The synchronizer's output is the synchronous reset of
all other logic, including the registers that drive ``stall``,
``link_in_ready`` and ``link_out_valid``. The logic and its ports therefore
enter and leave reset at the same clock edge, and no port accepts a transfer
while the logic behind it is in reset. ``rst_n`` must be held low for at least
three cycles so that the logic sees at least one edge in reset.

The two synchronizer flops have no scan version and stay out of the chains.
In test mode (``test_mode`` = 1) the reset is taken from ``rst_n`` directly,
so the tester controls it.

After reset the engine is disabled, every frame is invalid, the window size is
zero, the counters are zero and the link is not started. The first outbound
packet is SYNC, and inbound packets are dropped until the board's SYNC
arrives. The outcomes of a reset for requests and packets in flight are
given in *Paging engine interface*, sections 8 and 9.

11. Clocks, modes and port budgets
==================================

The design has one clock, ``clk``, on the rising edge, and two modes. The
constraints are written in ps and fF.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - Case analysis
     - Corners
   * - ``func``
     - 943 ps (1.06 GHz)
     - ``scan_en`` = 0, ``test_mode`` = 0
     - SS 0.63 V 100 C for setup and hold, FF 0.77 V 0 C for hold, TT
   * - ``shift``
     - 10 ns (100 MHz)
     - ``scan_en`` = 1, ``test_mode`` = 1
     - SS, FF, TT

Clock uncertainty is 28 ps for setup and 8 ps for hold in both modes. On-chip
variation is 5% on cell and net delays. The macros take 10% because their
views are characterized at the typical corner only.

Port budgets count from the mean arrival of the clock at the block's
registers, so the insertion delay of the clock tree is neither added to nor
taken from a port path. The share of the period left to the outside is listed
below. Every port path starts or ends at a register beside its pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside, less uncertainty
     - Reason
   * - ``emu*``
     - 377 ps (40%)
     - 538 ps
     - The processor arrays abut the block
   * - ``link_*``
     - 424 ps (45%)
     - 491 ps
     - Board link controller, configuration included
   * - ``stall``, ``step_enable``
     - 519 ps (55%)
     - 396 ps
     - The clock controller sits across the quadrant
   * - ``scan_in``, ``scan_out``
     - 377 ps (40%)
     - 538 ps
     - As the emulation ports

``rst_n`` enters only the first synchronizer flop. Its path to that flop has
a maximum delay of 400 ps, which keeps the wire from the west pin short, and
no hold check, because the input is asynchronous.

11.1 The 1.25 GHz grade
-----------------------

The faster version of the chip runs the quadrant clock at 1.25 GHz and
places the same block: the same outline, macros, pins and cycle behaviour.
The 1.25 GHz grade is a second implementation of the same RTL, synthesized
and laid out against 800 ps (``make ... GRADE=1g25``). The modes, corners,
uncertainty (28 ps setup, 8 ps hold) and derates are those above, and the
ports keep their shares of the period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside at 800 ps
     - Inside, less uncertainty
   * - ``emu*``, ``scan_in``, ``scan_out``
     - 320 ps (40%)
     - 452 ps
   * - ``link_*``
     - 360 ps (45%)
     - 412 ps
   * - ``stall``, ``step_enable``
     - 440 ps (55%)
     - 332 ps

Shift mode runs at 10 ns in both grades, with the same constraints. The
hit throughput at 1.25 GHz is 4 x 64 bits x 1.25 GHz = 320 Gb/s without
bank conflicts (at least 318 Gb/s on the workload). The fixed latencies
(seven cycles a hit, the stall at three) and the miss costs in link
cycles are those of the 1.06 GHz grade, because the RTL is the same. The
frame banks are then accessed at 1.25 GHz, so the power of a bank is taken
as 4.13 mW and that of a tag or queue macro as 1.18 mW.

The stage margins, the SRAM clock advance and the placement density are
set for each grade in its settings file (``flow/grade_1g25.mk``). The
1.25 GHz grade uses the values of the 1.06 GHz grade, with the reasons
given in section 16.7 and in the settings file: the grade's flow closed
with them (setup +52.5 ps at SS on the flow's extraction of the routed
layout before the ECO stage, run 22; +67.2 ps in sign-off, run 24).

12. Floorplan
=============

The outline is a 3.5:1 rectangle, long in x, whose size follows from the cell
area (section 16.1). The data flow sets the arrangement sketched below, with
the x positions given for the outline of 378 x 108 um that 7,000 um² of cells
give.

::

   y = 108 +--------+--------------------+-----------------+--------------------+---+
           | west   |  north bank row    |  centre column  |  north bank row    | s |
           | end    |  [b|ch|b] [b|ch|b] |  port 0  port 1 |  [b|ch|b] [b|ch|b] | c |
    y = 66 | link   +--------------------+  tags, lookups  +--------------------+ a |
           | config |   central channel  |  crossbar core, |   central channel  | n |
    y = 42 | miss   +--------------------+  staging, slots +--------------------+   |
           | queue  |  south bank row    |                 |  south bank row    |   |
           | stall  |  [b|ch|b] [b|ch|b] |  port 2  port 3 |  [b|ch|b] [b|ch|b] |   |
     y = 0 +--------+--------------------+-----------------+--------------------+---+
           0       54.0               147.2             274.0              367.2  378

The regions in x are listed below.

===============  ==============  ==========  =======================================================
Region           x (um)          Width (um)  Contents
===============  ==============  ==========  =======================================================
west end         0 to 54.0       54.0        Link receive and transmit, configuration, miss handler,
                                             both queue macros, stall and ``step_enable`` registers
west bank group  54.0 to 147.2   93.2        Banks 0 to 7, two rows of two pairs
centre column    147.2 to 274.0  126.7       Port input and output registers, tag macros, lookups,
                                             tag state, staging, crossbar core, return slots
east bank group  274.0 to 367.2  93.2        Banks 8 to 15, two rows of two pairs
east strip       367.2 to 378.0  10.8        Scan pins and the ends of the chains
===============  ==============  ==========  =======================================================

In y the south bank row occupies 0 to 42 um and the north bank row 66 to
108 um, flush with the core edges. The central channel between them is 24 um
high and carries the forward buses along the block. Two bank rows fill 78% of
the height, so the crossbar is wire-bound.

The banks (16.72 x 42 um) stay unrotated, R0 or MY, so that their M4 supply
stripes run in x. Their pins lie on one vertical edge, so they are paired face
to face across a shared pin channel of 12.1 um (section 16.2). The pair holds
banks 2j and 2j + 1, so that the two words of a link beat go to one channel.
The west bank of a pair is mirrored (pins east) and the east bank is not
(pins west). Pairs are 2.16 um apart on their pin-free edges. Each pin
channel holds the input and read registers and the forward select of its two
banks. The centre of the farthest pin channel lies 134 um in x from the middle
of the centre column.

The four tag macros sit in the centre column near its middle, one per port
on the side of the port's pins, with their pins facing the lookup logic. The
queue macros sit at the west end, stacked about the middle of the height,
with their pins facing east. Every macro has a halo of 0.54 um (two rows),
which keeps cells off its edge but leaves the hold buffers of its inputs next
to the pins. The pin channels are capped at 55% placement density, and soft
blockages keep the mouths of the pin channels free where the forward buses
turn into them.

At 8 banks the outline is too low for two bank rows and a channel, so each
side holds one row of two bank pairs. That floorplan is the eight-bank
derivative's and is given in section 21.6.

12.1 Pin placement
------------------

Every signal pin stands at a track computed by the floorplan script from the
layer's track grid, never at a place that the placer chooses. The order is
therefore an interface that the processor arrays and the link controller can
be drawn against, and it does not move with the netlist or the seed. The
floorplan check holds the order and side of every pin and fails on a pin out
of order. The groups on each edge are listed below, with offsets along the
edge from the die's south-west corner.

==========  ==================  ====  =====  ================  ==================
Edge        Group               Pins  Layer  Pitch             Offsets (um)
==========  ==================  ====  =====  ================  ==================
north       port 0              166   M5     6 tracks, 0.288   160.620 to 208.140
north       port 1              166   M5     6 tracks, 0.288   208.716 to 256.236
south       port 2              166   M5     6 tracks, 0.288   160.620 to 208.140
south       port 3              166   M5     6 tracks, 0.288   208.716 to 256.236
west        link outbound       130   M4     4 tracks, 0.192   9.324 to 34.092
west        controls            4     M4     24 tracks, 1.152  50.700 to 54.156
west        link inbound        130   M4     4 tracks, 0.192   69.612 to 94.380
east        scan                34    M4     one pair a chain  4.764 to 98.892
==========  ==================  ====  =====  ================  ==================

Each port counts outward from the midpoint of the centre column (208.44 um),
ports 0 and 2 to the west and ports 1 and 3 to the east, in this order:
``valid``, ``write``, ``addr[35]`` down to ``addr[0]``, then ``wdata[0]``,
``rdata[0]``, ``wdata[1]``, ``rdata[1]`` and so on up to ``rdata[63]``. The
handshake and the address feed the tag lookup, whose macros and logic sit
about the midpoint, so they take the pins nearest it, with the page number
closest. The data pins are interleaved by bit because a processor's
load and store path is sliced by bit, and inside the block ``wdata[i]`` and
``rdata[i]`` both meet bit i of the bank data buses. A lane of the neighbour
thus reaches both of its pins side by side. Ports 2 and 3 repeat ports 0 and
1 at the same offsets, so the south arrays, mirrored about x, see the same
order as the north ones.

The pitch of the ports follows from the half column of 53.65 um, which holds
1,117 M5 tracks. With a gap of six tracks on each side of the midpoint, a
pitch of six tracks places 166 pins over 996 tracks (47.8 um) and leaves five
free tracks between pins for the escapes into the block. Seven tracks would
need 1,163 tracks, more than the half holds. The outermost pin stands 5.8 um
inside the end of the centre column.

On the west edge, ``clk`` stands at the middle of the height (51.852 um), in
line with the 2.16 um gap between the two queue macros, so the clock's first
wire runs east between them towards the centre of the block. ``rst_n`` is one
step below it, and ``step_enable`` and ``stall`` one and two steps above, at
steps of 24 tracks. Their registers and the reset synchronizer are fixed in
the rows beside their pins (section 10). The link's inbound group starts 370
tracks (17.76 um) above the middle and runs north, and the outbound group
starts 370 tracks below it and runs south. Each group holds ``valid``,
``ready`` and then ``data[0]`` to ``data[127]`` counting away from the middle,
so the two groups mirror each other about the middle of the edge and the
handshake pins stand closest to the link logic, which sits about the middle
of the height beside the queue macros. A third of the edge holds 720 M4
tracks, and 130 pins at four tracks take 517 of them (24.8 um), which leaves
three free tracks between pins and keeps each group 9.3 um from the corners.

On the east edge each chain has its ``scan_in`` ten tracks (0.48 um) above
and its ``scan_out`` ten tracks below the middle of the band of flops that
the first stitch gives the chain (chain c at 2.16 + (c + 0.5) x 6.21 um). ``scan_en`` and
``test_mode`` stand ten tracks above and below the middle of the edge,
between chains 7 and 8.

The full order, with the layer and offset of every pin, is generated from
the block's LEF abstract in the integration notes, section "Pin order".

13. Power grid
==============

The grid runs from M1 rails to straps on M9, where the block's supply pins
are. The straps are listed below.

=====  =========  ==========  ==========  =============================================
Layer  Direction  Width (um)  Pitch (um)  Where
=====  =========  ==========  ==========  =============================================
M1     x          0.018       0.27        Rails on every row edge, VDD and VSS in turn
M5     y          0.12        5.4         Whole core, crossing the macros' M4 stripes
M6     x          0.288       5.4         Outside the bank rows (central channel)
M6     x          0.16        10.368      Over each bank row, four pairs centred on the
                                          row
M7     y          0.544       21.6        Whole core
M8     x          1.6         21.6        Whole core
M9     y          1.6         43.2        Whole core, block supply pins
=====  =========  ==========  ==========  =============================================

The macros bring their supply on M4 stripes that run in x, and the M5 straps
connect to them where they cross. M5 and M7 both run in y, so only M6 can join
them. Over a bank row M6 is also the only layer left for signals in x, so the
straps there are narrow and coarse. Section 16.4 derives their pitch from the
drop along M5 and their cost in tracks.

Static IR drop is at most 3% of the supply on VDD and on VSS, which is 21 mV
at the nominal 0.7 V. This is the block's share, and the chip grid's drop adds
to it. For the analysis each frame bank is taken at 3.5 mW, accessed every
cycle, and each tag or queue macro at 1 mW. The macros then draw 62 mW
(89 mA at 0.7 V). The cells' power comes from the activity of the sustained
workload and is measured by the flow.

14. Layers and threshold voltages
=================================

Signals and clocks route on M1 to M7. M8 and M9 carry only the supply. The
macros block M1 to M4 over their whole area, and M5 and M7 run in y, so over
a bank row M6 is the only layer in x.

LVT is the main cell flavour. SLVT is allowed on at most 35% of the cells, a
limit set by the chip's leakage budget, and is meant for the lookup compare
and the long crossbar and stall wires. RVT and LVT are not restricted.

15. Scan
========

The design is full scan with 16 chains. Every flop is a scan flop except the
two reset synchronizer flops. Clock gates are integrated cells whose test
enable is ``scan_en``, so every gated flop shifts. They gate the return slots,
the bank input registers, the staging rows, the fill and writeback registers
and the link data registers.

The chains are stitched by location after the first global placement, so
that the placement sees the shift paths, and stitched again once the clock
tree is built, in the order of its leaves. The flops of one leaf buffer
follow each other, so that a shift path between them has its whole clock
path in common and needs no hold repair. The leaves of a chain follow each
other from the latest clock arrival at the fast corner to the earliest, so
that a shift path from one leaf to the next is launched no earlier than it
is captured. The chains take the leaves from west to east, each the same
number of flops to within one. The ``scan_in`` and ``scan_out`` pins of the
chains stay where section 12.1 places them on the east edge. The design holds
about 11,000 flops (estimate), so a chain is about 700 flops long and a full
load takes about 7 us at 100 MHz.

16. Sizes and margins
=====================

16.1 Outline
------------

The outline area A follows from the cell area C, the macro area and the
starting utilization of 47%.

::

   macro area  = 16 x (16.72 x 42.0) + 4 x (6.08 x 11.2) + 2 x (8.36 x 28.0)
               = 11,235.8 + 272.4 + 468.2 = 11,976 um²

   A           = (C + 11,976 um²) / 0.47
   height      = sqrt(A / 3.5)          width = 3.5 x height

For the planned C = 7,000 um² this gives A = 40,375 um², a height of 107.4 um
and a width of 375.9 um. Rounded to 107 x 374 um the utilization is 47.4%.
The floorplan takes the height as a multiple of 2.16 um, the common multiple
of the 0.27 um row and the 0.048 um M4 pitch, so that the north bank row sits
on the track grid of its pins. The planned outline is therefore entered as
108 x 378 um (40,824 um², 46.5%).

The outline is set at RTL freeze from the cell area of the first full
synthesis, which the flow measures and enters into the floorplan settings. It
never grows after that. The west end and the centre column take up any
difference, and the bank groups keep their size.

The first full synthesis gave 26,025 cells with C = 4,416.5 um², so
A = (4,416.5 + 11,976.4) / 0.47 = 34,878 um². With the height a multiple of
2.16 um and a margin of 2.16 um between core and die, the frozen outline is
listed below. The RTL at freeze synthesizes to 27,700 cells and 4,800 um²,
which starts placement at 47.1%.

=========  ===================  ==========
Item       Size (um)            Area (um²)
=========  ===================  ==========
Die        362.88 x 103.68      37,623
Core       358.56 x 99.36       35,626
=========  ===================  ==========

In the frozen core the west end is 59.4 um wide, each bank group 93.2 um,
the centre column 107.3 um (154.8 to 262.1 um on the die) and the east scan
strip 5.4 um. The x positions in section 12 are those of the planned 378 um
outline and scale accordingly.

16.2 Pin channel
----------------

A pin channel holds the registers and selects of two banks. Its cell area is
estimated below from the kit's SS library areas.

========================================  =================================  ==========
Contents                                  Cells                              Area (um²)
========================================  =================================  ==========
Bank input registers                      2 x 74 scan flops                  54
Bank read registers                       2 x 64 scan flops                  47
Five-source forward select                2 x 74 bits, about 0.39 um² a bit  58
First return AND-OR onto four port lanes  256 AO22                           34
Hold buffers on the macro inputs          148 inputs x 2.5 ``BUFx2``         27
Clock gates and repeaters                                                    15
Total                                                                        234
========================================  =================================  ==========

With a density cap of 55% over the 42 um height and a 0.54 um halo on each
macro, the channel must be 234 / (42 x 0.55) + 2 x 0.54 = 11.2 um wide. It is
set at 12.096 um (224 sites), where the density is 51%. The forward buses
enter the channel at its mouth on M3, M5 and M7, which give 777 tracks across
12.1 um. About 450 bits come in (four ports of 78 bits and the fill path of
141 bits), which is 58% of them.

16.3 Routing tracks in x
------------------------

Over a bank row only M6 runs in x. The M6 pitch is 0.064 um, so a 42 um row
has 656 tracks. Each of the four pairs of 0.16 um straps blocks about 11 of
them, which leaves 612. The central channel of 24 um offers M4 (500 tracks)
and M6 (375 tracks, less 56 under the 0.288 um straps), while M2 is left to
the cells. The load on each side of the centre column is listed below.

======================================================  =========  ======  ====
Route                                                   Bits       Tracks  Use
======================================================  =========  ======  ====
Returns over one bank row                               256        612     42%
Returns plus half of the west-end buses, west rows      256 + 167  612     69%
Returns plus the forward buses, if they ran over a row  256 + 453  612     116%
Forward buses and control in the central channel        453 + 50   819     61%
======================================================  =========  ======  ====

The returns are four port lanes of 64 bits. The west-end buses are the
128-bit writeback path, the 103-bit queue write and the 103-bit queue head,
split between the two west rows. The forward buses are four ports of 78 bits
(write, row, data, bank and execute) and the fill path of 141 bits. They
cannot share a row with the returns, which is why they are sent once to each
side along the central channel and selected in each pin channel.

16.4 Supply straps over the bank rows
-------------------------------------

A bank at 3.5 mW draws 5.0 mA at 0.7 V. About three M5 straps of each net
cross a bank, so each carries about 1.6 mA, spread over the 42 um height
(j = 38 uA/um). The kit's M5 resistance gives r = 3.9 ohm/um for a 0.12 um
strap (estimate). A run of length p that is fed at both ends drops
j x r x p² / 8, and one fed at one end drops j x r x p² / 2.

=======================================  ======================  ==========
M6 over the bank row                     Longest M5 run          Drop on M5
=======================================  ======================  ==========
none, fed from the central channel only  42 um from one end      130 mV
four pairs at 10.368 um, centred         10.4 um between straps  2.0 mV
same, outer run                          5.4 um from one end     2.2 mV
=======================================  ======================  ==========

Without M6 over the bank rows the drop on M5 alone is six times the 21 mV
limit. Four pairs centred on the row keep it near 2 mV at a cost of 44 of the
656 tracks. The pairs must be centred, because the core edge feeds no strap
from outside, and a run of 19 um from one end would already drop about 27 mV.

16.5 Timing at the slow corner
------------------------------

The budget of each stage is estimated at SS (0.63 V, 100 C) with LVT cells.
The figures used are listed below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Period less setup uncertainty
     - 915 ps (772 ps at 1.25 GHz)
     - 943 - 28 (800 - 28)
   * - Scan flop clock to output, setup
     - 67 ps, 24 ps
     - ``SDFHx1`` at 20 ps slew
   * - Gate level
     - about 40 ps
     - Two-input gates and ``AO22x1`` at 3 fF
   * - Repeated wire on M6 or M4
     - 55 ps per 100 um
     - Kit wire RC with ``BUFx8`` every 100 um
   * - Hold buffer
     - 23 ps, two or three per macro input
     - ``BUFx2`` (14 ps at FF)
   * - Macro access, setup
     - 218 ps (240 ps with 10% derate), 50 ps
     - Abstract SRAM views (estimate)
   * - Integrated clock gate setup
     - 48 ps
     - ``ICGx1``
   * - On-chip variation
     - 5% of the data path plus 10 ps of clock
     - Constraints

The stages of the hit pipeline and the other long paths are listed below, in
ps except for the wire length. Wire lengths are taken from the floorplan of
section 12. The stall path runs from the lookup registers to the stall
register at the west edge, and the step path from the ``step_enable`` register
to the clock gates of the port registers.

==========================  ======  =====  =========  ====  =====  ===  =====  =====
Path                        Launch  Logic  Wire (um)  Wire  Setup  OCV  Total  Slack
==========================  ======  =====  =========  ====  =====  ===  =====  =====
E0 to E1, tag address       67      98     20         11    50     19   245    670
E0 to E1, bank compare      67      120    140        77    24     23   311    604
E1 to E2, lookup decision   240     360    100        55    24     43   722    193
E2 to E3, forward crossbar  67      160    190        105   24     27   383    532
E3 to E4, bank input        67      58     10         6     50     17   198    717
E4 to E5, bank read         240     0      10         6     24     22   292    623
E5 to E6, return select     67      200    190        105   24     29   425    490
E6 to E7, slot release      67      160    60         33    24     23   307    608
Stall                       67      80     240        132   24     24   327    588
Step                        67      80     330        182   48     26   403    512
Queue head to port input    240     80     300        165   24     34   543    372
Queue write to macro        67      58     230        127   50     23   325    590
==========================  ======  =====  =========  ====  =====  ===  =====  =====

At the 1.25 GHz grade every slack above is 143 ps smaller, and the lookup
decision keeps about 50 ps by this estimate. The estimate counts 40 ps a
gate level; synthesis against 800 ps builds the wide compares and adders
with fewer levels (run 22).

The rows that start or end at a macro (the tag address, the lookup decision,
both bank stages and both queue paths) rest on the abstract SRAM views and
are estimates. The lookup decision is the tightest stage, with about 190 ps
of slack. Its
logic is the 22-bit compare of both ways, the hit, and the queue chain from
port 0 to port 3 across the four tag macros. It rests on the abstract SRAM
access time and is the first place to use SLVT. The stall path has more than
half a cycle of slack, so the OR of the four flags can reach the west edge in
one cycle.

The port paths inside the block are listed below in ps.

======================================================  ======  ========  =====
Port path                                               Inside  Estimate  Slack
======================================================  ======  ========  =====
``emu*`` inputs to port input register                  538     73        465
Port output register to ``emu*_rdata``                  538     118       420
``link_in_*`` to link input register                    491     73        418
``link_out_ready`` to transmit clock gate enable        491     213       278
Transmit register to ``link_out_*``, ``link_in_ready``  491     118       373
Stall register to ``stall``                             396     123       273
``step_enable`` to its register                         396     73        323
======================================================  ======  ========  =====

The inputs have a minimum delay of 0 ps. Hold at FF on the input registers
therefore depends on how far their clock arrival lies from the mean, and it
is checked on the routed design.

16.6 Queue staging
------------------

Let c be the capture edge of the first queued request of a stall. The stall
rises at s = c + 3, and the clock controller may still mark edges s + 1 to
s + 3 as emulation edges. Captures can therefore fall on edges c to c + 6,
seven edges of four ports. Every one of them is queued, because it follows a
queued request in request order, so the staging must hold 4 x 7 = 28 entries.

The staging passes one entry a cycle to the queue, so it would peak at 22
entries if that write never paused. It is sized at 28 so that its depth does
not depend on the write. The queue holds at most those 28 entries, because
the stall does not fall until the queue is empty, which leaves 36 of its 64
entries unused.

16.7 Hold budget
----------------

Hold is checked at FF with the 8 ps uncertainty of the constraints and the
derates of 5% on cells and nets (10% on the SRAMs), early on the launching
clock path and late on the capturing one; the timer credits the clock path
that both share (CRPR). A scan flop at FF gives about 35 ps from its clock
to ``QN`` and needs about 7 ps of hold at ``D`` and ``SI``. The table gives,
for each class of endpoint, the hold that it needs and how the layout
provides it.

==============================  =================  ==========================================================
Endpoint class                  Hold needed at FF  How the layout provides it
==============================  =================  ==========================================================
SRAM inputs (about 1,550        50 ps of the SRAM  The macro's clock pin hangs on the register tree at least
live pins)                      view + 8 ps        30 ps before the leaf of the registers that drive it, which
                                                   with their clock-to-output leaves up to about 30 ps for
                                                   one to three hold cells an input, beside the pins.
Scan data inputs (11,075)       7 + 8 ps           Chains in the order of the tree's leaves (section 15): a
                                                   shift path inside a leaf has 35 ps of clock-to-output
                                                   against 15 ps, and a path between leaves is launched no
                                                   earlier than it is captured. Hold cells only at the
                                                   chain inputs and at a few steps between leaves.
Register inputs from input      7 + 8 ps           The input changes at the mean clock arrival with no
ports (about 470)                                  minimum delay, on an early clock path without a shared
                                                   part, and the port registers are clocked up to about
                                                   15 ps after the mean. One to four hold cells each.
Register to register            7 + 8 ps           Clock-to-output and logic against the skew between
                                                   leaves that part high in the tree. Hold cells where
                                                   the parting is high.
Output ports                    0 ps               Clock-to-output and the port buffer against a neighbour
                                                   register clocked at the mean arrival. No hold cell.
==============================  =================  ==========================================================

The hold budget and its margins are the same in both speed grades. The
flow repairs hold where its wires are known. The clock tree stage,
on wires estimated from the placement, repairs only misses beyond 15 ps,
which the SRAM inputs and the input port registers have on any wires. The
route stage repairs setup only, because its global-route estimates read
hold much worse than the extracted routes. The ECO stage repairs every
miss on its extraction of the routed design and keeps 6 ps beyond the
8 ps uncertainty, because that extraction reads hold up to 6.1 ps better
than sign-off's on the same endpoints (99% of them within 2.5 ps). At the
ports it repairs against the register nearest the mean clock arrival of
each corner as well as against the one nearest both, because sign-off
times one corner at a time and takes that corner's register as the ports'
reference (7 ps apart at FF on the 1.25 GHz grade's first layout, run 23).
Margins beyond the uncertainty are not added anywhere else. Hold repair may use
the kit's hold delay cells (``HB1xp67`` to ``HB4xp67``), which the flow
otherwise keeps out with the other small ``xp`` cells: one gives the delay
of two or three ``BUFx2`` on less area.

The integration notes promise the chip's flat timing no margin beyond the
uncertainty inside the block: a top that times the block flat with its
parasitics reads the internal paths as the block's sign-off does, since
their clock paths run below the ``clk`` pin and a different driver at that
pin moves launch and capture alike. At the ports a top reading the timing
models sees the model's residual against the flat layout, which the model
check bounds; the block keeps at least that much at every port.

17. Verification
================

A reference model of the memory contents and the frame state comes before
the RTL. The self-checking testbench is written from this specification and
the interface document, independently of the RTL. It drives
``step_enable`` from a model of the clock controller that also stops the
emulation at random, as the other engines' misses do. At every ACK of every
run it checks that each fetch that a request captured before the ACK needs
has been sent and filled, and that no request is still in the hit pipeline.
Its runs are listed below.

==================  ================================================================
Run                 Checks
==================  ================================================================
``+test=workload``  Sustained traffic on every bank (16, or 8 in the derivative of
                    section 21) from all four ports without
                    conflict. Prints ``FIGURE hit_gbps``,
                    ``FIGURE hit_latency_cycles`` and
                    ``FIGURE stall_latency_cycles``, and gives the activity for
                    power.
``+test=miss``      Clean and dirty misses with a fixed board latency, both miss
                    costs, victims in either way of a set
``+test=conflict``  Bank conflicts and requests on one word within a cycle and
                    across cycles
``+test=config``    Every configuration action with traffic in flight, window
                    changes with dirty pages, CONFIG during a miss or flush,
                    clear counters alone and with each action, its ACK held back
                    with drops at every edge around it, clearing CONFIGs that wait
                    in or are dropped by the pending register, and a flush, a
                    window change, a disable and a polling board whose CONFIG
                    header transfers one edge before ``stall`` falls
``+test=reset``     Reset alone in mid-traffic, in mid-FILL, in mid-WRITE and with a
                    fetch outstanding, an access in the first cycle after reset,
                    reset at and after a clearing CONFIG's ACK, and the shortest
                    reset (three cycles) at every edge from before a dirty miss's
                    WRITE header to its last beat, each followed by a checked
                    WRITEBACK
``+test=random``    Random traffic, board latency and ``step_enable`` gaps, with
                    seeds. Prints the bank conflict rate
                    (``FIGURE bank_conflict_pct``, and
                    ``bank_conflict_uniform_pct`` over requests on random banks)
==================  ================================================================

The link protocol is model-checked in Murphi, with the engine, the wires and
the board as message machines at the smallest size at which requests collide.
It checks that a frame holds the last write, that no stale FILL is accepted,
and that the link always settles. The model added two rules to the protocol,
which the integration notes carry. The board discards a packet cut short by a
reset, and the engine is not reset again before the board's SYNC has come
back. The model has two pages, one frame, two data beats in place of 32 and
two beats in flight each way, and it leaves out the emulation ports and the
bank timing. The replay pipeline gets a second model, cycle by cycle with its
tag tables, at two ports, one set of two ways, three pages and a four-entry
queue.

18. Late changes
================

A change that comes after the layout is signed off is made on the routed
database of each grade, as a functional ECO, so that the rest of the layout
and its sign-off figures stay as they are. Release 1.3 (clear counters) was
made this way on the layouts of release 1.2. Its steps are listed below,
each with the make target that ran it. Release 1.4 is a new base layout, so
the start layouts, their checksums and the ECO stage of release 1.3 are no
longer in the tree. Release 1.3 is built from commit b86c788, whose
``make finish`` runs steps 3 to 8 for one grade. The cone finder and the
except list writer stay, with their test cases, for the next change.

1. The RTL change and its specification are reviewed before the RTL is
   written, and the bench gains the new cases in its existing runs.
2. The released layout of each grade is rebuilt before ``rtl/`` changes,
   and the SHA-256 of its routed DEF, final DEF and final netlist is
   committed (``eco/start_GRADE.sha256``).
3. The change is committed with its patch against the release RTL
   (``make change-patch``). ``make start`` lays out the release RTL, which is
   ``rtl/`` with the patch reversed, in ``build/start_GRADE`` and stops unless
   the checksums match.
4. ``rtl/`` is synthesized with the release's synthesis script and
   constraints. The cone finder (``make cones``) compares the release
   netlist with the new one by random simulation over the registers'
   leaves, and lists the registers whose next state changed, the added and
   removed registers, and the fan-in cone of each. A cone stops at a net
   that a gate of the start layout already computes, so that unchanged
   logic, the reset for one, is read rather than copied. The cells to be
   added and removed are estimated from this report before the first ECO
   run.
5. The ECO stage (``make function-eco``) reads the start's database after
   its timing ECO. It copies the cones in, connects the changed registers'
   data inputs to them and removes the gates that are left driving
   nothing. Each added register becomes a scan flop on the clock leaf net
   of the nearest start register with the same clock source and joins a
   scan chain ahead of that register. Start nets whose new loads lie more
   than 10 um from the driver get a buffer beside the driver.
6. The new cells are placed with every start cell locked: at the mean of
   their pins, then by least wire length, legalization and annealing. The
   changed nets are routed incrementally and extracted.
7. Setup, hold, slew and load are repaired on the extracted patch with
   start cells, start nets and clock nets kept out of the repair, so that
   only new cells are added or sized. Setup is repaired to the start
   layout's worst slack. The changed nets are routed again, the fill is
   put back, and the stage stops if any start cell has moved or changed.
8. The final layout, netlist, parasitics, GDS and hand-off views follow as
   for any layout (``make finish views``). The abstract must equal
   ``views/pge.lef`` byte for byte, and the timing models are committed
   again.
9. ``make frozen-except`` lists the start cells that the ECO removed and
   the registers that it added in the sign-off configuration, and the
   sign-off's frozen check holds ports, pins, pin order, outline, clock
   tree and placement against the start's final layout. Equivalence is
   proved against the new synthesis.

A change that cannot be placed, routed or timed inside the frozen layout
needs a new layout of the grade, which is a release of its own.


19. Spare cells
===============

Release 1.4 is a new base layout of both grades, laid out from ``rtl/``
with clusters of spare cells, so that a later fix can be made on the metal
layers alone. The function, outline, pins, abstract and every target of
sections 11 to 16 are those of release 1.3. The spares are sized from the
one late change that the block has had, release 1.3's clear counters ECO
(section 18), and placed by the same rule in both grades.

19.1 Census of the late change
------------------------------

Every cell that release 1.3's ECO added to a grade is counted, the cone
cells, the registers, the tap buffers on start nets and the hold cells of
its repair among them, and each is decomposed into the spare kinds that
would build it (``scripts/spare_census.py``, ``make census``, from the
final DEFs of release 1.3 and of its start). An inverter of drive 1 maps to
the small inverter and a larger one to the large inverter, and buffers and
hold cells likewise. AND and AND-OR gates map to AO22 cells with unused
pairs tied, OR gates to NOR2 with an inverter, and gates of more inputs to
trees of these. The table gives the need of each kind. A spare cluster is
sized for the larger of the two grades' needs.

============  ==================  ==================  ===========
Kind          1.06 GHz (268)      1.25 GHz (180)      Need
============  ==================  ==================  ===========
inv_small     87                  96                  96
inv_large     3                   4                   4
buf_small     89                  40                  89
buf_large     2                   1                   2
nand2         32                  15                  32
nor2          65                  66                  66
aoi22         10                  15                  15
oai22         14                  12                  14
xor2          12                  1                   12
ao22          140                 100                 140
sdfh          3                   3                   3
Spares        457                 353                 473
============  ==================  ==================  ===========

The census files are ``eco/census_1g06.txt`` and ``eco/census_1g25.txt``,
generated from release 1.3 as commit b86c788 builds it.

19.2 Cluster
------------

Every cluster holds the same 30 LVT cells in two rows, 5.886 um wide. The
counts follow the need in the ratio of the AO22 cells, so that 20 clusters
hold the whole census.

==========  ==========================  =====  ====================
Kind        Cell                        Count  Clusters for census
==========  ==========================  =====  ====================
tie         ``TIELOx1_ASAP7_75t_L``     1      -
inv_small   ``INVx1_ASAP7_75t_L``       5      20
inv_large   ``INVx3_ASAP7_75t_L``       1      4
buf_small   ``BUFx2_ASAP7_75t_L``       5      18
buf_large   ``BUFx4f_ASAP7_75t_L``      1      2
nand2       ``NAND2x1_ASAP7_75t_L``     2      16
nor2        ``NOR2x1_ASAP7_75t_L``      4      17
aoi22       ``AOI22x1_ASAP7_75t_L``     1      15
oai22       ``OAI22x1_ASAP7_75t_L``     1      14
xor2        ``XOR2x2_ASAP7_75t_L``      1      12
ao22        ``AO22x1_ASAP7_75t_L``      7      20
sdfh        ``SDFHx1_ASAP7_75t_L``      1      3
==========  ==========================  =====  ====================

Instances are named ``spare_<cluster>_<kind>_<index>`` (``spare_12_nand2_1``)
and the tie cell ``spare_<cluster>_tielo``, which drives the net
``spare_<cluster>_tie``. Every input of a combinational spare is on that
net, and its output is open. A spare flop has D on the tie net, its clock
pin on the clock tree and SE on the ``scan_en`` tree, and is stitched into
a scan chain by location like every flop, so that a change that uses it
rewires only D and QN and keeps the chain order and the shift hold.

19.3 Reach
----------

A spare counts for a unit when its centre lies within the reach of the
centre of one of the unit's cells, in Manhattan distance. The reach is the
longest wire that each net of the change's deepest cone can carry, once
that cone is built from spares, with the path still meeting 800 ps at SS
less the uncertainty of 28 ps (``scripts/spare_reach_timing.tcl``,
``make spare-reach-timing``). Every net gets the whole reach, since
successive levels can come from different clusters in reach of the unit.

The deepest cone is the path through the most added cells on release 1.3's
1.25 GHz layout: from the added register ``u_configuration.action[5]``
through 8 added gates into ``u_configuration.window_count[12]``. Built from
spares, it has 13 gate levels between two spare flops. The launch clock
arrival, the capture clock latency, the reconvergence credit and the
constraints' 5% late derates are those measured on the layout, and each
net carries the signal wire of the kit's RC rules as a pi model.

============  ============  ==============  ==========
Wire a net    Arrival       Required        Slack
============  ============  ==============  ==========
0 um          530.0 ps      1041.9 ps       +512.0 ps
20 um         935.2 ps      1038.2 ps       +103.1 ps
24.5 um       1034.5 ps     1036.6 ps       +2.0 ps
30 um         1151.5 ps     1035.4 ps       -116.2 ps
50 um         1602.1 ps     1031.2 ps       -570.9 ps
============  ============  ==============  ==========

The reach is therefore 24.5 um (``SPARE_REACH``). A cluster counts for a
unit when every one of its cells lies within 22.5 um of one of the unit's
cells, since legalization moves a unit's cells by up to about 2 um and the
reach check judges each spare on its own.

19.4 Count
----------

A control unit (the link receiver and transmitter, the configuration unit,
the miss handler, the replay queue and the stall control) must have the
whole census in reach, which is 20 clusters, and every other unit a quarter
of it, rounded up for each kind, which is 5 clusters. The count follows
from these needs and the places of the units in each grade's global
placement.

=========================  ==============  ==============
Clusters                   1.06 GHz        1.25 GHz
=========================  ==============  ==============
Central channel            13              13
Control units              39              50
Other units                32              25
Total                      84              88
Spares                     2,520           2,640
Share of standard cells    6.5%            6.8%
Share of cell area         3.7%            3.8%
=========================  ==============  ==============

The counts are those of release 1.8 (run 48). The shares are of the final
layout's standard cells (tap and fill cells aside), and a cluster covers
3.08 um² of cells.

The count lies above the 2 to 4% that a single set of 20 clusters for all
control units would give. The control units lie along 150 um of the west
end and the central channel, and the stall control, whose two registers
stand beside their pins on the west edge, has no other unit's clusters
within 24.5 um. Each group of control units therefore needs a set of its
own.

19.5 Placement
--------------

The clusters are placed by ``flow/spares.tcl`` after global placement, on
the free row pairs that the script finds by query, and before the scan
stitch and detailed placement.

1. The keep-outs are the macros with their halos, every hard blockage (the
   central channel's mouth blockages among them) and the scan strip east
   of the last bank. The pin channels' partial density blockages are not
   keep-outs, and a spare there counts in the channel's density.
2. A line of clusters runs along the central channel at a pitch of
   21.6 um, where the forward and return paths of every bank pass.
3. The units are taken in turn, the control units first and the smallest
   of each class first. A unit short of clusters gets them one at a time in
   the least dense bin of 4.32 um within reach of any of its cells, the bin
   nearest the unit's densest group of cells where shares are within a
   tenth of each other. Each cluster, its rows above and below and a gap of
   1.08 um at each end then count in the density of the bins they cover.
4. The clusters are FIRM, so that legalization moves the design around
   them. The combinational spares, the tie cells and the tie nets are
   ``dont_touch`` through repair, buffer removal, the clock tree and
   routing. The spare flops cannot be, because the stitch, the tree and
   hold repair connect their pins, so every stage checks that each spare
   keeps its master and its place.

The spare reach check (``make spare-reach``, ``scripts/spare_reach.py``)
reads the final DEF and, for each unit and kind, counts the unused spares
within the reach of the unit's cells. It fails where the count is below
the need, and runs before the sign-off of each grade.

19.6 A metal-only change
------------------------

A later fix is made on the routed database of each grade with the base
layers kept, and the sign-off's frozen check holds them.

1. The RTL and bench change is committed as a patch in ``eco/``, which make
   applies to a copy, so that ``rtl/``, ``tb/`` and the base flow stay as
   release 1.4 has them.
2. The cone finder (``scripts/eco_cones.py``) compares the base layout's
   netlist with the synthesis of the patched copy and lists the changed
   registers and their cones. The cones are mapped onto the spare kinds
   alone (section 20.1).
3. Each cone cell is bound to an unused spare of its kind near its pins. A
   register takes a spare flop, whose D is rewired and whose QN only gains
   loads, since its net already drives the next flop's scan input. Its
   clock and chain stay as they are.
4. The spares' inputs are taken off the tie net and joined to the cone's
   nets. Gates that the change no longer needs are disconnected and stay
   in place, with their inputs tied. Nothing is placed, moved or resized.
5. The changed nets are routed incrementally and extracted. Setup and hold
   are judged at SS and FF, and a miss is mended only by rewiring to a
   nearer spare or by a spare buffer.
6. The final layout, views, equivalence against the patched RTL and the
   whole sign-off follow, with ``[frozen]`` holding the base layers.

20. Saturation flags (release 1.5)
==================================

Release 1.5 adds three sticky saturation flags to the status register, one
for each counter, so that the system software can tell a count of exactly
65,535 from one that has lost events. Bits 15:0 of the status register are
listed below. The outcome in every case where a flag meets a clear, a reset
or scan shift is given in *Paging engine interface*, sections 6.3 and 7.

=====  =============================  ===================================================
Bits   Field                          Set at the edge at which
=====  =============================  ===================================================
0      Engine enabled
1      Dropped count saturated        A drop is counted while the count is 65,535
2      Out-of-window count saturated  An access outside the window is counted while the
                                      count is 65,535
3      Disabled count saturated       The accesses while disabled added at that edge
                                      take the count past 65,535
15:4   0
=====  =============================  ===================================================

The flags are three scan flops in the configuration unit. An event that its
counter cannot count in full is an overflow, and it sets the counter's flag,
which then holds until reset or the clear of CONFIG bit 5 (section 8). Both
take precedence over an overflow at the same edge. The disabled count adds
the accesses of one capture edge, up to four, in one step, and the carry out
of that sum is its overflow. A count of 65,534 with two such accesses thus
sets bit 3 and saturates at 65,535. A count that only reaches 65,535 sets
nothing. In scan shift the flags shift scan data like any register, and the
clear has no effect.

The clear makes every flag 0 at the edge at which it loads the counters,
one edge after the transmitter has loaded the ACK header (edges A + 1 and A
in *Paging engine interface*, section 6.3), so the ACK reports the flags as
they stood before edge A. An overflow at edge A or A + 1 is not carried,
although the drop behind it is, because that drop is counted in the new
count, which is then at most 2 and exact. A carried flag would mark a count
that lost nothing. Carrying it would also need a further register, since a
count of 65,535 after edge A does not show whether the drop of edge A was
counted or lost.

Latencies, throughput, ports, pins and the abstract are those of release
1.4. The change is made on the routed base layouts of release 1.4, in both
grades, from the spare cells of section 19 and on the metal and via layers
alone. The RTL and bench change is kept as a patch,
``eco/saturation_flags.patch``, which make applies to a copy under
``build/``, so that ``rtl/`` and ``tb/`` stay as release 1.4 has them.

20.1 Layout of the change
-------------------------

The change is a stage of its own (``flow/spare_change.mk``), run on each
grade's routed base database after the base's timing ECO. It adds, removes,
moves and resizes no cell, fill included, and changes only pins of bound
spares and the data inputs of changed registers.

1. The patched copy is synthesized with the grade's script and constraints.
2. The cone finder compares it with the base layout's own netlist, in which
   scan flops count as plain flops and the spares are left out
   (``scripts/functional_netlist.py``). Repair can change the logic around
   a gate that keeps its synthesis name, so a cut taken from the base
   synthesis is not safe (runs/34_change_trial.rst). A cone stops at a net
   that a base gate already computes.
3. The three flags are added registers. Link output bits 3:1 are changed
   registers whose new next state is the base one OR the flag AND the ACK
   header's select. Such a register keeps its base cone, and only the
   select and one OR term are new (``--rectify``). The cone finder checks
   the form on three sets of random states, and equivalence proves it.
4. The new logic is written as one module of plain logic and mapped onto a
   Liberty file that holds only the combinational spare kinds
   (``scripts/spare_map.py``). The mapping is built for the fewest cells.
5. The cones are timed on the base layout before any spare is bound, with
   each new cell at the mean of its pins, once with the wire as placed and
   once with the whole reach on every new net
   (``scripts/change_cone_timing.tcl``). The change stage runs only after
   both meet setup and hold.
6. Each cell is bound to the nearest unused spare of its kind, flops first
   (``scripts/spare_bind.py``). A spare whose use would leave a unit below
   its census need within the reach is taken only where no other spare of
   the kind lies within a reach of the nearest, and the binding report
   names such units.
7. The stage (``flow/spare_change.tcl``) frees the touched clusters' bound
   spares and tie nets of ``dont_touch``, because a pin cannot leave a
   ``dont_touch`` net, rewires them, and sets ``dont_touch`` back on both
   before the database is written. It stops if a bound spare is in use, if
   any other pin leaves its net, if a spare flop loses its clock, scan
   enable or scan input, or if any cell differs from the base afterwards.
8. Nets whose pins changed lose their wires and are routed incrementally.
   The router may also reroute neighbouring wires, which the sign-off
   counts as ``nets_rerouted``.
9. The synthesis netlist of the patched copy, with each flag register
   renamed to its spare flop (``scripts/bound_netlist.py``), is the
   sign-off's synthesis netlist, so that equivalence pairs each flag with
   its spare.

The result on each grade is listed below (run 35).

===================================  ===============  ===============
Item                                 1.06 GHz         1.25 GHz
===================================  ===============  ===============
Changed registers, OR form           3                3
Added registers                      3                3
Cone cells of the synthesis          7 and 3 OR       7 and 3 OR
Spares bound                         28               27
Of them INVx1, NAND2, NOR2, SDFH     9, 7, 9, 3       8, 7, 9, 3
Clusters touched                     6                8
Nets with changed pins               46               47
Router violations                    0                0
Cone timing before binding, setup    +90.2 ps         +18.2 ps
===================================  ===============  ===============

The spares left for a next change are reported by ``make spare-left`` on
the change's final DEF against the census. This report is no pass: the
reach check on the base layout remains the judged check and a
prerequisite of the base's sign-off.

21. Eight-bank derivative
=========================

The eight-bank derivative ``pge_8banks`` is a second block built from the
same RTL with ``NUM_BANKS`` = 8, for a chip that needs less page capacity
per quadrant. It holds 8 frame banks, 32 frames and 16 KB, and it is built
at 1.06 GHz only. Its level, top cell, LEF macro, Liberty cell, GDS top cell
and netlist module are all named ``pge_8banks``, so that no view of it can
be taken for the 16-bank block ``pge``. The 16-bank block of releases 1.4
and 1.5 is unchanged and is still built from the same tree.

The derivative has the function of release 1.5, the saturation flags of
section 20 included. Its ports, pin names, cycle behaviour, link packets,
configuration and status register are those of the 16-bank block, and what
differs at the ports is given in *Paging engine interface*, section 10. The
RTL's units follow ``NUM_BANKS``, and the hit pipeline of section 4 keeps
its depth, so a hit returns 7 cycles after capture for every bank and the
stall reaches its register 3 cycles after capture.

21.1 Addressing
---------------

At 8 banks the fields of a port address are those below. Bits 2:0 are
ignored as in section 3.

============  =====  ================================================
Field         Bits   Use
============  =====  ================================================
word in page  8:3    Bank = bits 5:3, row within the frame = bits 8:6
set           12:9   One of 16 sets
tag           35:13  23 bits, compared with both ways of the set
page number   35:9   27 bits, checked against the window size
============  =====  ================================================

A frame is named by its set and way, frame = 2 x set + way, which gives 32
frames. Frame f occupies rows 8f to 8f + 7 of every bank, so the bank row
address is the frame number followed by address bits 8:6, and the 32 frames
fill the 256 rows of a bank. A page spreads over all 8 banks, and
consecutive words fall in consecutive banks. The same-bank compare of the
queue decision (section 6) uses bits 5:3.

21.2 Tag macros and frame state
-------------------------------

The tag macros stay ``fakeram_32x46``, one per port, because the kit has no
shallower macro. The set index has 4 bits, so 16 of the 32 rows are used
and the top bit of the row address is tied low. A row holds way 0 in bits
22:0 and way 1 in bits 45:23 as in section 3, and with a 23-bit tag every
bit of both fields is used.

The valid, dirty and LRU flops of the tag state cover 32 frames in 16 sets.
A flush or an invalidate acts on those 32 frames.

21.3 Capacity and bank conflicts
--------------------------------

The derivative holds 32 frames of 512 bytes, 16 KB, which is half the
capacity of the 16-bank block. With random addresses two requests of one
cycle fall in one bank twice as often as at 16 banks, and every such
conflict queues a request and stalls the emulation (section 6). The
sustained workload has no conflicts, so its hit throughput is that of the
16-bank block, 4 x 64 bits x 1.06 GHz = 271 Gb/s.

Two requests of one cycle on independent, uniformly drawn banks meet in one
bank with a probability of 1/8, twice the 1/16 of the 16-bank block. With
four valid ports on such banks, a request meets a lower-numbered port's
request on its bank with a probability of 17.2% at 8 banks and 9.0% at 16,
averaged over the ports, a factor of 1.92.

The bench measures the rate in its six random runs (``+test=random``,
seeds 1 to 6). It counts a valid request as a conflict when a valid request
of a lower-numbered port falls in its bank in the same cycle. The rates of
run 39, pooled over the six seeds, are listed below with their binomial
standard errors and the rates that the bench's own draw predicts for the
valid, same-word and same-bank percentages that each run drew.

=============================  ======================  ======================  =========
Requests                       16 banks                8 banks                 Ratio
=============================  ======================  ======================  =========
All random requests            17.9% of 7,263 (0.45)   21.5% of 8,623 (0.44)   1.20
  expected for the draw        17.8%                   21.1%                   1.18
On randomly drawn banks        4.3% of 5,566 (0.27)    10.8% of 7,267 (0.36)   2.53
  expected for the draw        4.1%                    11.0%                   2.71
  expected at equal settings   5.4%                    10.5%                   1.95
=============================  ======================  ======================  =========

The rate over all random requests rises little because the runs also place
requests on an earlier port's word or bank on purpose, and those conflict
at either bank count. The rate on randomly drawn banks rises by 2.5 rather
than 2 because the runs of the two sizes draw different percentages from
one seed, the stimulus having parted before the settings are drawn, and the
8-bank runs held more valid requests on random banks in each cycle (2.75
against 2.18 valid ports). At equal settings the draw gives a ratio of
1.95. Every measured rate lies within one standard error of the value
expected for its settings. The record rows hold the rates of seed 1 alone.

21.4 Build
----------

The bank count and the top name are chosen at build time, by ``make
BANKS=8``, from one committed settings file, ``flow/size_8banks.mk``. Make
writes a copy of ``rtl/`` and ``tb/``, applies ``eco/saturation_flags.patch``
to it as for the 16-bank change, sets ``NUM_BANKS`` to 8 and renames the top
to ``pge_8banks``. The bench's bank count is set in the bench's own
package, apart from the RTL's, from the same build-time choice. Every
generated file states that it is generated and by what. ``rtl/`` and
``tb/`` stay as the frozen 16-bank design has them.

The derivative has the build folders listed below. The bank count is part
of what every stage stamp hashes, so a build of one size can neither reuse
nor overwrite a database of the other.

==============================  ==================================================
Folder                          Contents
==============================  ==================================================
``build/change_8banks/src``     Generated copy of ``rtl/`` and ``tb/`` with the
                                patch, at 8 banks
``build/flow_8banks``           Synthesis and layout stages
``build/signoff/pge_8banks``    Sign-off output
==============================  ==================================================

At 8 banks the bench runs every test of the 16-bank bench. Its reference
model follows the fields of section 21.1. The sustained workload preloads
two pages for each of the 16 sets, built from the set field of the size,
draws rows from all 8 rows of a frame and drives all 8 banks from all four
ports without conflict. Every page that random traffic draws from is also
built from the set field of the size, so pages that are meant to compete
for a set share it at 8 banks too, and their tags fill the low bits of the
8-bank tag. Requests are counted as meeting in one bank on the bank field
of the size.

21.5 Outline
------------

The outline follows the rule of section 16.1, with the derivative's macros
and the cell area of its first full synthesis. That synthesis of the 8-bank
copy gave 22,961 cells, 9,879 of them registers, and an area of
10,467.4 um² including 6,358.2 um² of macros, so C = 4,109.2 um². The
16-bank synthesis of the same patched RTL gives 28,353 cells.

::

   macro area  = 8 x (16.72 x 42.0) + 4 x (6.08 x 11.2) + 2 x (8.36 x 28.0)
               = 8 x 702.2 + 4 x 68.1 + 2 x 234.1 = 6,358 um²

   A           = (4,109.2 + 6,358.2) / 0.47 = 22,271 um²

The core must hold at least A. The die is a 3.5:1 rectangle whose height is
a multiple of 2.16 um, and the core lies 2.16 um inside the die on every
side. A die 82.08 um high gives a core of 282.96 x 77.76 um (22,003 um²),
which is less than A. The next height, 84.24 um, gives the outline below,
which is 45.1% full at the start.

=========  ===================  ==========
Item       Size (um)            Area (um²)
=========  ===================  ==========
Die        294.84 x 84.24       24,837
Core       290.52 x 79.92       23,218
=========  ===================  ==========

The core is 79.92 um high, too low for two bank rows of 42 um and a channel
between them, so each side holds one row of two bank pairs (section 21.6).

21.6 Floorplan
--------------

The derivative keeps the 3.5:1 outline and the edges of the 16-bank block,
with ports 0 and 1 on the north edge, ports 2 and 3 on the south edge, the
link and ``stall`` on the west edge and the scan pins on the east edge. The
eight banks lie in one row across the middle of the height, banks 0 to 3
west and banks 4 to 7 east of the centre column, as sketched below with
the x positions of the frozen die.

::

   y = 84.24 +--------+----------------------+---------------+----------------------+---+
             | west   |     north strip      | port 0 port 1 |     north strip      | s |
   y = 63.12 | end    +----------------------+  tag    tag   +----------------------+ c |
             | link   | [b0|ch|b1][b2|ch|b3] |  lookups,     | [b4|ch|b5][b6|ch|b7] | a |
             | config |       bank row       |  crossbar     |       bank row       | n |
   y = 21.12 | miss   +----------------------+  core, slots  +----------------------+   |
             | queue  |     south strip      |  tag    tag   |     south strip      |   |
             | stall  |                      | port 2 port 3 |                      |   |
       y = 0 +--------+----------------------+---------------+----------------------+---+
             0      45.36                 138.59          194.05                287.28 294.84

The regions in x are listed below. The core starts 2.16 um inside the die,
so the west end holds 43.2 um of core, and a margin of 2.16 um lies between
the east strip and the east edge of the die.

===============  ================  ==========  =======================================================
Region           x (um)            Width (um)  Contents
===============  ================  ==========  =======================================================
west end         0 to 45.36        45.36       Link receive and transmit, configuration, miss handler,
                                               both queue macros, stall and ``step_enable`` registers
west bank group  45.36 to 138.59   93.23       Banks 0 to 3, one row of two pairs
centre column    138.59 to 194.05  55.46       Port input and output registers, tag macros, lookups,
                                               tag state, staging, crossbar core, return slots
east bank group  194.05 to 287.28  93.23       Banks 4 to 7, one row of two pairs
east strip       287.28 to 292.68  5.4         Scan pins and the ends of the chains
===============  ================  ==========  =======================================================

In y the bank row occupies 21.12 to 63.12 um. The north strip (63.12 to
82.08 um) and the south strip (2.16 to 21.12 um) are 18.96 um high each.
They hold the port registers under their pins and carry the buses along the
block.

The banks keep the pairing of section 12. Each pair is a mirrored west bank
(MY, pins east) and an unrotated east bank (R0, pins west) face to face
across a pin channel of 12.1 um, and the pair holds banks 2j and 2j + 1.
Pairs are 2.16 um apart on their pin-free edges. The pin channels are
capped at 55% placement density. The forward buses reach a pin channel
from the strip on either side, so soft blockages keep both mouths of every
pin channel free.

Each pair's input and read registers are held in its pin channel by a
placement region. A bank register lies on two-pin nets between its macro
pin and the forward or return select in the centre column, so wire length
alone gives it no place between them, and in the single row the placer
left the registers of banks 6 and 7 behind those of banks 4 and 5, 20 to
40 um short of their channel. The replay queue's staging has no region.
Each of its 405 request inputs fans out to the seven staging rows, against
103 write-entry nets into the queue macros, so wire length keeps it beside
the ports, in the centre column and the north strip over the west bank
group. Held in that strip west of the centre column, it lengthened the
placed wire by 40% and missed setup by 36 ps on its drain path (run 40).

The four tag macros sit in the centre column, one per port on the side of
its pins, as in the 16-bank block. They stand 12.96 um from the core's
north and south edges and 16.2 um apart about the midpoint of the column
(166.32 um). The queue macros sit at the west end at x = 21.6 um, stacked
about the middle of the height (42.12 um) with a gap of 2.16 um, with their
pins facing east. Every macro has a halo of 0.54 um.

The power grid is that of section 13 applied to one bank row. The M6
straps run at the full pitch over both strips, and narrow, coarse M6 straps
run over the bank row. The clock trunk runs east from the ``clk`` pin along
the middle of the height, with taps at the west end, in each pin channel
and in the centre column.

21.7 Pin placement
------------------

The pins keep the order and layers of section 12.1, at offsets derived for
the derivative's die. The groups on each edge are listed below, with
offsets along the edge from the die's south-west corner.

==========  ==================  ====  =====  ================  ==================
Edge        Group               Pins  Layer  Pitch             Offsets (um)
==========  ==================  ====  =====  ================  ==================
north       port 0              166   M5     3 tracks, 0.144   142.284 to 166.044
north       port 1              166   M5     3 tracks, 0.144   166.620 to 190.380
south       port 2              166   M5     3 tracks, 0.144   142.284 to 166.044
south       port 3              166   M5     3 tracks, 0.144   166.620 to 190.380
west        link outbound       130   M4     4 tracks, 0.192   9.324 to 34.092
west        controls            4     M4     24 tracks, 1.152  40.956 to 44.412
west        link inbound        130   M4     4 tracks, 0.192   50.124 to 74.892
east        scan                34    M4     one pair a chain  4.188 to 80.076
==========  ==================  ====  =====  ================  ==================

Each port counts outward from the midpoint of the centre column
(166.32 um), ports 0 and 2 to the west and ports 1 and 3 to the east, in
the order of section 12.1. Half the centre column is 27.73 um, which holds
577 M5 tracks. With a gap of six tracks on each side of the midpoint, a
pitch of three tracks places 166 pins over 501 tracks (24.0 um) and leaves
two free tracks between pins. A pitch of four tracks would need
6 + 165 x 4 = 666 tracks, more than the half holds.

On the west edge, ``clk`` stands at the middle of the height (42.12 um), in
line with the gap between the queue macros. ``rst_n`` is one step of 24
tracks below it, and ``step_enable`` and ``stall`` one and two steps above,
as in the 16-bank block. Half of the edge holds 877 M4 tracks, and a link
group of 130 pins at four tracks takes 517 of them. The groups keep the 193
tracks (9.3 um) from the corners that the 16-bank block keeps, so each
starts 167 tracks (8.02 um) from the middle. The inbound group runs north
and the outbound group south.

On the east edge each chain has its ``scan_in`` ten tracks above and its
``scan_out`` ten tracks below the middle of its band, chain c at
2.16 + (c + 0.5) x 4.995 um. ``scan_en`` and ``test_mode`` stand ten tracks
above and below the middle of the edge, between chains 7 and 8.

The full order of the derivative, with the layer and offset of every pin,
is generated from its LEF abstract in *Paging engine integration notes*.

21.8 Sizes and margins
----------------------

The core is 79.92 um high, which holds the bank row of 42.0 um and two
strips of 18.96 um. A bank group is two pairs of 16.72 + 12.096 + 16.72 um
with 2.16 um between them, 93.23 um, as in the 16-bank block, since a bank,
its pin channel and the channel's density cap (section 16.2) are the same
at both sizes. The west end is sized to what it holds, 43.2 um of core, and
the centre column takes the rest of the core's length,
290.52 - 43.2 - 2 x 93.23 - 5.4 = 55.46 um. The centre column is about half
as wide as in the 16-bank block and holds the same port logic, so its
density is the floorplan's first risk. It is checked on the trial
placement (run 38).

The midpoint of the centre column lies 166.32 um from the west edge,
against 208.44 um in the 16-bank block, and the farthest pin channel lies
nearer to the centre column. Every distance that section 16.5 times from
the centre column to a pin channel or to the west end is therefore shorter
than at 16 banks.

The trial placement of the frozen outline gave the figures below (run 38).
The setup figure is taken with ideal clocks on a path that starts at a
macro, so it is an estimate.

===============================  ==========================================
Figure                           Trial placement, run 38
===============================  ==========================================
Cells after detailed placement   28,514
Utilization of the core          51.7%
Setup WNS at SS                  +49.1 ps (est.), replay queue macro's read
                                 data to its read pointer
Hold WNS at FF before repair     -14.6 ps
Global-route overflow            0
SLVT cells                       4.4%
===============================  ==========================================

Hold is repaired at the clock tree and ECO stages as section 16.7 states,
so the trial's hold figure before repair is not a margin.

21.9 Spare cells
----------------

The spare cells follow section 19. The need is the 1.06 GHz census of
section 19.1, and the reach is 24.5 um (section 19.3). That reach was
derived at 800 ps, so it is conservative at 943 ps. Every control unit
needs the whole census in reach and every other unit a quarter of it, as
section 19.4 states, with the clusters of section 19.2.

The placements hold the clusters listed below. With each pair's registers
in its pin channel (run 40), the bank units need clusters of their own
within reach.

===============================  ========================  ====================
Clusters                         Run 38                    Run 40
===============================  ========================  ====================
In two lines along the strips    22                        22
For units short of the need      45                        53
Total                            67                        75
Spares                           2,010                     2,250
Share of cells at that stage     7.3% of 27,395            8.1% of 27,826
Share of the final cells         6.6% of 30,629 (run 39)   7.3% of 30,820
===============================  ========================  ====================

The spare reach check runs on the derivative's final DEF and takes its list
of units from the design, so that it judges banks 0 to 7 and no bank that
the derivative lacks.

21.10 Targets
-------------

Every limit of the 1.06 GHz grade holds for the derivative, and none is
relaxed. The targets are listed below.

==========================  ==============================================================
Target                      Limit
==========================  ==============================================================
Clock, ``func``             943 ps (1.06 GHz), setup at SS (0.63 V, 100 C)
Uncertainty and variation   28 ps setup, 8 ps hold, 5% OCV
Hold                        Closed at SS and at FF
Clock, ``shift``            10 ns (100 MHz)
Port budgets                Those of section 11 (377 ps, 424 ps, 519 ps)
Static IR drop              At most 3% per rail, with 3.5 mW per frame bank and 1 mW per
                            tag or queue macro
Layers                      Signals and clocks on M1 to M7
SLVT                        At most 35% of cells
Hit throughput              At least 270 Gb/s on the sustained workload
Hit latency                 At most 7 cycles, the same for every bank
Stall latency               At most 4 cycles
Miss cost on the link       32 link cycles per clean miss and 64 per dirty miss, beyond
                            the board latency
Outline                     The die of section 21.11, as a goal on ``die_area_um2``
==========================  ==============================================================

21.11 RTL freeze
----------------

The derivative's RTL is frozen with the outline of section 21.5, a die of
294.84 x 84.24 um (24,837 um²) and a core of 290.52 x 79.92 um
(23,218 um²). The outline never grows after the freeze. It joins the
derivative's limits as a goal on ``die_area_um2``, and a floorplan that
cannot close inside it is redesigned from the data flow.

21.12 Results
-------------

The first full pass (run 39) built the derivative from its generated copy
and passed its whole sign-off at the first run. Release 1.6 (run 42) holds
each bank pair's registers in its pin channel (section 21.6), and its
sign-off from a fresh clone gives the figures of run 40. The main figures
are listed below. Timing, power and IR drop rest on the abstract SRAM views
and are estimates.

==========================  =====================  =================  =================
Figure                      Limit                  Run 39             Release 1.6
==========================  =====================  =================  =================
Setup at SS                 943 ps                 +104.4 ps (est.)   +140.1 ps (est.)
Hold at FF                  8 ps uncertainty       +9.9 ps            +9.2 ps
Shift mode                  10 ns                  +4.28 ns           +4.27 ns
Hit throughput              270 Gb/s               271.47 Gb/s        271.47 Gb/s
Hit latency                 7 cycles, every bank   7 on each bank     7 on each bank
Stall latency               at most 4 cycles       3 cycles           3 cycles
Static IR drop              3% per rail            1.57% (est.)       1.57% (est.)
Power at TT                 none                   94.0 mW (est.)     94.4 mW (est.)
SLVT share                  at most 35%            0.5%               1.0%
Placed cells                about 30,000 to        30,629             30,820
                            32,000
Hold cells                  at most 5,000          1,668              1,395
Mutants caught              85%, 70% in control    30/30, 19/20       30/30, 20/20
==========================  =====================  =================  =================

The bank conflict rates of the random runs and their derivation are given
in section 21.3.

22. Power recovery (release 1.7)
================================

Release 1.7 lowers the power of the sustained workload in the three
implementations, ``pge`` at 1.06 and 1.25 GHz and ``pge_8banks``, with the
function, ports, pins, outline, LEF abstract, latencies and every locked
limit unchanged. It is a new base layout of each from ``rtl/``, which since
this release holds the function of release 1.5, the saturation flags
included (section 20). Every power figure in this section rests on the
kit's abstract SRAM views and is an estimate.

22.1 Power window
-----------------

The sign-off's power is the sustained workload's, at TT, from the run's
switching activity. Until release 1.6 it was averaged over the whole run:
a preload of 64 misses, the hit window and a closing flush of nearly every
dirty frame. From this release each configuration sets the window to the
hit window, between the two figures that the workload run prints at its
start and end (recorded by the bench check as ``bench_workload_start_ns``
and ``bench_workload_end_ns``): 3,867 to 5,752 ns at 1.06 GHz, 3,281 to
4,880 ns at 1.25 GHz and 1,970 to 3,855 ns at eight banks. In that window
all four ports are valid every cycle, on four distinct banks, so each
bank is accessed in 4 of 16 cycles (4 of 8 at eight banks), every tag
macro in every cycle, and the replay queue not at all.

22.2 Where the power goes
-------------------------

The baseline of each implementation is a layout of the folded ``rtl/``
with no power change (run 43): ``pge`` and ``pge_1g25`` with the spares of
release 1.4, ``pge_8banks`` in its frozen outline with its placement
guides. Each passed every check of its sign-off but power and IR, which
could not find the window's figures by the names first given, the
16-bank timing views and the record rows that the fold moves; power and
IR then passed alone in the window on the same builds (run 43). Its power
split below comes from the sign-off's per-instance power
(``power/instances.tsv``) by ``scripts/power_split.py``. The locked
limits' fixed macro figure (3.5 mW a bank and 1 mW a tag or queue macro,
scaled by 1.18 at 1.25 GHz) is added by the sign-off to the macros'
Liberty power, and no design change moves it.

===============================  ==============  ==============  ==============
mW in the hit window (run 43)    ``pge``         ``pge_1g25``    ``pge_8banks``
===============================  ==============  ==============  ==============
Macros, fixed figure             62.000          73.160          34.000
Macros, Liberty                  72.259          84.440          47.685
Clock tree buffers               3.473           4.174           2.820
Clock gates                      0.123           0.149           0.145
Registers                        8.931           10.555          8.165
Combinational cells              8.512           10.865          7.130
Hold cells                       0.238           0.287           0.189
Spare cells                      0.113           0.134           0.102
Total (``power_mw``)             155.649         183.764         100.235
Standard cells                   21.390          26.164          18.551
Leakage, standard cells          0.069           0.090           0.059
Leakage, macros                  2.836           2.836           1.805
===============================  ==============  ==============  ==============

By macro kind and clock pin. The abstract views charge 1.345 pJ on each
edge of each clock pin, whatever ``ce_in``, ``wen_in`` or ``ren_in`` is, so
a clock pin costs 2 x 1.345 pJ x 1.06 GHz = 2.85 mW (3.36 mW at 1.25 GHz)
every cycle, used or not. Per instance, with each macro's own leakage:

==================  ====  ===========  ============  ============  ============
Macro               Pins  Instances    ``pge``       ``pge_1g25``  ``pge_8banks``
==================  ====  ===========  ============  ============  ============
256x64 frame bank   1     16 (8)       3.042 each    3.548 each    3.011 each
32x46 tag macro     1     4            2.982 each    3.491 each    2.982 each
64x64 queue macro   2     2            5.834 each    6.854 each    5.834 each
==================  ====  ===========  ============  ============  ============

By unit. A cell that synthesis named without its unit counts for the
units of the first named cells its outputs reach:

==========================  ==============  ==============  ==============
mW (run 43)                 ``pge``         ``pge_1g25``    ``pge_8banks``
==========================  ==============  ==============  ==============
Frame banks (with macros)   54.302          63.561          28.552
Lookup (with tag macros)    14.377          16.745          13.984
Replay queue (with macros)  14.209          17.109          13.549
Port outputs                2.779           3.570           3.373
Port inputs                 1.437           1.649           1.347
Return crossbar             1.339           1.781           1.181
Tag state                   0.632           0.693           0.359
Other units and ports       1.004           1.227           0.983
Clock tree buffers          3.473           4.174           2.820
Spare cells                 0.113           0.134           0.102
Fixed macro figure          62.000          73.160          34.000
==========================  ==============  ==============  ==============

The register groups with the most power are the bank read registers
(2.029 mW at 1.06 GHz over 1,024 flops, 1.454 mW over 512 at eight
banks), loaded every cycle although their macro is read in a quarter of
the cycles (half at eight banks), then the per-port pipeline registers of
the lookup and the port input (0.8 to 1.0 mW each group of 404 flops),
whose data change every cycle of the hit window.

Leakage of the standard cells is under 0.1 mW, under 0.1% of the power,
so a change of threshold voltage could not matter, and none is made; the
Vt rules of section 14 stand.

22.3 Levers and expected saving
-------------------------------

The levers and their expected saving in the hit window:

1. Macro clock gating (section 22.4). A bank's clock pin then runs in 4 of
   16 cycles (4 of 8), the queue's four clock pins not at all, and the tag
   macros every cycle as before. Expected: 16 x 2.85 x 12/16 = 34.2 mW on
   the banks and 4 x 2.85 = 11.4 mW on the queue at 1.06 GHz (45.6 mW,
   29.3%); 40.4 and 13.5 mW at 1.25 GHz (53.8 mW, 29.3%); 8 x 2.85 x 4/8 =
   11.4 and 11.4 mW at eight banks (22.8 mW, 22.8%). The tags save nothing
   in this window.
2. Register clock gating (section 22.5). The bank read register loads in
   a quarter of the cycles (a half), which saves about three quarters (a
   half) of its power: 1.5 mW at 1.06 GHz, 1.8 mW at 1.25 GHz and 0.7 mW
   at eight banks, less the gates and the added registers.
3. Nothing else is assumed. No other register group is clocked every
   cycle while its data seldom change in this window, and operand
   isolation or bus encoding would act on the combinational 8.5 mW, whose
   largest part switches with the four ports' data every cycle.

The expected totals are about 108 mW at 1.06 GHz, 128 mW at 1.25 GHz
(each about 30% below its baseline) and 77 mW at eight banks (about 23%
below), against the goals of section 22.7.

The macro saving rests on the abstract views' clock-pin model, which
charges every edge whatever the enables are. On a compiled SRAM whose
model charges a deselected cycle less, a gated clock saves only the
difference between a deselected and a stopped cycle, and the saving is
smaller, down to the gates' own cost on a memory that draws nothing when
deselected.

22.4 Macro clock gating
-----------------------

Each of the 24 macro clock pins (16 at eight banks) has a clock gate of its
own, the module ``macro_clock_gate`` inside the macro's wrapper, with the
macro's present enable as the gate's enable:

=====================  ============================================  ===============
Macro pin              Gate enable                                   Gate
=====================  ============================================  ===============
Frame bank ``clk``     ``enable_q``                                  ``u_ram.u_clock_gate``
Tag macro ``clk``      ``request_valid || tag_read || tag_write``    ``u_tag_ram.u_clock_gate``
Queue macro ``wclk``   ``write_valid``                               ``u_write_gate``
Queue macro ``rclk``   ``read_head``                                 ``u_read_gate``
=====================  ============================================  ===============

The macro is clocked in exactly the cycles in which it is enabled today,
and its own enables stay connected, so an open gate changes nothing that
the macro sees. The tag gate includes ``tag_read``, so the miss handler's
victim tag read from port 0's macro is clocked (design review, P4). Each
enable is a register output or logic of one early stage, never a port pin.
Every gate is open in scan shift through ``scan_en``.

A macro clock pin is 25 fF, about 27 fF with its wire, and the gate's net
has that pin as its only sink. The kit's ``ICGx2`` of ``clock_gate`` gives
about 103 ps of transition into it, against the 60 ps clock slew limit, so
``macro_clock_gate`` is a wrapper over ``ICGx8DC``, which gives about 43 ps
at SS. A trial at the clock tree stage (run 44) against ``ICGx2`` driving
the pin through a ``BUFx6f`` chose it: 33 to 36 ps of slew against 42 to
45 ps, and a shorter insertion delay, so that the gate can be hung lower
in the tree.

The clock tree stage (``flow/cts.tcl``) finds each macro clock pin's gate
by query, from the pin back through any buffer, and fails on a pin without
one or on a count other than ``MACRO_CLOCK_PINS``. It takes the gates off
``clk`` before the tree is built. After the tree, each gate stands beside
its pin and is clocked through a ``BUFx6f`` of its own, hung on the leaf
of the macro's registers and moved up the tree until the pin, after the
buffer's and the gate's delays, is ``MACRO_CLOCK_ADVANCE`` (30 ps) ahead
of the leaf at FF, within three times the reach. The buffer keeps the
tree's load as it was: the gate's clock input is 6.2 fF against a
``BUFx6f``'s 1.2 fF, and the four queue gates hung directly on one leaf
net put a link register 31 ps from the mean clock arrival at SS in the
first eight-bank layout. The buffer stands beside the driver of the net
that it hangs on, so that the wire to the gate is on the buffer's own net
and not on the tree. The gate's enable is timed against the early
edge by the clock gating check, at SS and FF in both modes. The clock
report (``scripts/clock_report.tcl``) gives each gated pin's advance at FF
over its earliest launching register and the worst hold slack of its
inputs.

22.5 Bank read register
-----------------------

The bank read register (64 flops a bank) is loaded only in the cycle
after its macro was enabled: ``read_q``, ``enable_q`` a cycle later,
enables a ``clock_gate`` of the register. The return select and the
writeback select ignore the register after an idle cycle of the macro, so
its value there is free. Hit latency stays 7 cycles on every bank.

No other register group is gated. The groups above 0.1 mW in the
baseline are the per-port pipeline registers of the lookup, the port input
and the port output, the bank input registers (already behind
``clock_gate`` on the bank's enable), the replay queue's staging rows
(already gated per row), and the return crossbar's delay lines, all of
which load new data in every cycle of the hit window.

22.6 Clock tree and hold
------------------------

The outline, pins and pin order, the LEF abstract (byte for byte), the
grid, the layers, the Vt rules, the 16 scan chains and the spare scheme of
section 19 with its reach check are those of release 1.6. Hold is repaired
at its cause as in section 16.7: each macro pin is early by the advance,
so the SRAM inputs need no hold cells for the gate's delay.

22.7 Targets
------------

Every locked limit holds at each grade. The project's own goals, in each
configuration's sign-off file (not locked, since this is a late change):

==================  ==================================  =====================================
Implementation      ``power_mw`` in the hit window      Standard-cell power
==================  ==================================  =====================================
``pge``             at most 124.51 mW (20% below        not above 21.390 mW, bound as clock
                    155.649, run 43)                    3.596, sequential 9.041 and
                                                        combinational 8.752 mW
``pge_1g25``        at most 147.01 mW (20% below        not above 26.164 mW, bound as 4.323,
                    183.764, run 43)                    10.687 and 11.154 mW
``pge_8banks``      at most 85.19 mW (15% below         not above 18.551 mW, bound as 2.964,
                    100.235, run 43)                    8.265 and 7.321 mW
==================  ==================================  =====================================

A goal takes one figure, so the standard-cell bound is held in its
sign-off parts (clock, sequential and combinational power), which bounds
their sum. The cells stay within the goals of at most 40,000 placed cells
and at most 5,000 hold cells (2,500 at 1.25 GHz).

22.8 Results
------------

The three layouts of release 1.7 were signed off from fresh clones with
``--record`` in run 45. The power in the hit window at TT and its split
against the baseline, from ``scripts/power_split.py`` on both runs'
per-instance power:

===============================  ===================  ===================  ===================
mW, run 43 to run 45             ``pge``              ``pge_1g25``         ``pge_8banks``
===============================  ===================  ===================  ===================
Frame bank macros, Liberty       48.67 to 14.08       56.77 to 16.18       24.09 to 12.62
Tag macros, Liberty              11.93 to 11.93       13.97 to 13.96       11.93 to 11.93
Queue macros, Liberty            11.67 to 0.26        13.71 to 0.26        11.67 to 0.26
Fixed macro figure               62.00                73.16                34.00
Clock tree buffers               3.47 to 3.10         4.17 to 3.73         2.82 to 2.75
Clock gates                      0.12 to 0.38         0.15 to 0.45         0.15 to 0.33
Registers                        8.93 to 7.75         10.56 to 9.00        8.17 to 7.48
Combinational cells              8.51 to 7.70         10.87 to 9.44        7.13 to 6.18
Hold cells                       0.24 to 0.30         0.29 to 0.29         0.19 to 0.27
Standard cells                   21.39 to 19.32       26.16 to 23.03       18.55 to 17.12
Total (``power_mw``)             155.65 to 107.58     183.76 to 126.59     100.24 to 75.93
Change                           -30.9%               -31.1%               -24.3%
===============================  ===================  ===================  ===================

The macro saving is the expected one of section 22.3 within 0.5 mW at
each implementation (46.0 mW against 45.6 at 1.06 GHz, 54.0 against 53.8
at 1.25 GHz, 22.9 against 22.8 at eight banks): a gated bank draws 0.880
mW (1.011 mW at 1.25 GHz, 1.578 mW at eight banks) against 3.042, and a
queue macro 0.129 mW, its leakage, against 5.834. The registers and the
combinational cells gave 2.0, 3.0 and 1.6 mW, more than the read
register's expected 1.5, 1.8 and 0.7 mW, because the read data and the
logic behind it no longer toggle in idle cycles. The gates and their
buffers cost about 0.3 mW. Every goal of section 22.7 is met, and the
standard cells fell below the baseline's in each implementation.

The bank and unit splits of each run are in ``runs/reports/``.

