.. ---------------------------------------------------------------------------
.. interface.rst : ports, packets and registers of the paging engine
.. ---------------------------------------------------------------------------

=========================
Paging engine interface
=========================

1. Ports
========

The engine has one clock, ``clk``, and every port is synchronous to its
rising edge except ``rst_n``. The ports are listed below. A budget is the part
of the 943 ps period that the outside world uses, counted from the mean
arrival of the clock at the block's registers. Inputs end at registers beside
their pins, and outputs come from registers beside their pins. In the
1.25 GHz grade (800 ps) the ports, pins and cycle behaviour are the same and
each budget keeps its share of the period: 320 ps where 377 ps stands
below, 360 ps for 424 ps and 440 ps for 519 ps.

==================  ===  =====  ============  ======  =============================================
Port                Dir  Width  Edge          Budget  Function
==================  ===  =====  ============  ======  =============================================
``clk``             in   1      west                  Core clock (943 or 800 ps, 10 ns in shift)
``rst_n``           in   1      west                  Asynchronous reset, active low (section 8)
``emuN_valid``      in   1      north, south  377 ps  Request at this emulation edge
``emuN_write``      in   1      north, south  377 ps  1 for a write, 0 for a read
``emuN_addr``       in   36     north, south  377 ps  Byte address, bits 2:0 ignored
``emuN_wdata``      in   64     north, south  377 ps  Write data, whole word
``emuN_rdata``      out  64     north, south  377 ps  Read data (section 2.3)
``link_in_valid``   in   1      west          424 ps  Inbound beat valid
``link_in_data``    in   128    west          424 ps  Inbound beat
``link_in_ready``   out  1      west          424 ps  High whenever out of reset
``link_out_valid``  out  1      west          424 ps  Outbound beat valid
``link_out_data``   out  128    west          424 ps  Outbound beat
``link_out_ready``  in   1      west          424 ps  Board takes outbound beats
``stall``           out  1      west          519 ps  Stop the emulation (section 3)
``step_enable``     in   1      west          519 ps  High at edge E - 1 marks edge E (section 2.1)
``scan_in``         in   16     east          377 ps  Scan chain inputs
``scan_out``        out  16     east          377 ps  Scan chain outputs
``scan_en``         in   1      east                  Scan shift and clock gate test enable
``test_mode``       in   1      east                  Reset from ``rst_n`` directly
==================  ===  =====  ============  ======  =============================================

N is 0 to 3. Ports 0 and 1 are on the north edge, 0 in the west half of the
centre column and 1 in the east half. Ports 2 and 3 are on the south edge in
the same way. In functional mode ``scan_en`` and ``test_mode`` are held at 0.
In scan shift both are held at 1.

2. Emulation ports
==================

2.1 Emulation edges
-------------------

The clock controller marks emulation edges with ``step_enable``. If
``step_enable`` is sampled high at core edge E - 1, then edge E is an
emulation edge. ``step_enable`` is sampled at every edge, during reset too.
The ports capture requests and update their read data only at emulation
edges. At every other edge they capture nothing, and ``emuN_rdata`` holds its
value.

2.2 Capture
-----------

At an emulation edge port N captures ``emuN_valid``, ``emuN_write``,
``emuN_addr`` and ``emuN_wdata``. A capture with ``emuN_valid`` = 1 is a
request. Each port can make one request at every emulation edge. A write
always writes the whole 64-bit word.

2.3 Read data
-------------

At the seventh emulation edge after the capture edge (the capture edge is
number 0), ``emuN_rdata`` loads the value listed below for that capture. The
processor samples it at the eighth emulation edge. With no suppressed edge
between them, the port input register at edge 0 and the port output register
at edge 7 are exactly seven core cycles apart, for every bank.

============================================================  =============================================
Capture at emulation edge 0                                   Value loaded at emulation edge 7
============================================================  =============================================
Read that executes or is replayed                             The word's value after every earlier write in
                                                              request order (section 4)
Read outside the window                                       0
Read while the engine is disabled                             0
Write                                                         0
No request                                                    0
Any capture before a reset whose seventh edge comes after it  0
============================================================  =============================================

2.4 Example
-----------

In the example below a read is captured at core edge 100, and the controller
suppresses edges 103 and 104. The read data reaches its return slot at core
edge 106 and waits there for the seventh emulation edge.

=========  ==================================  ==============  ======================================
Core edge  ``step_enable`` at the edge before  Emulation edge  Port activity
=========  ==================================  ==============  ======================================
100        1                                   0               Read captured
101        1                                   1
102        1                                   2
103        0                                   no              Nothing captured, ``emuN_rdata`` holds
104        0                                   no              Nothing captured, ``emuN_rdata`` holds
105        1                                   3
106        1                                   4               Read data enters its slot
107        1                                   5
108        1                                   6
109        1                                   7               ``emuN_rdata`` loads the read data
110        1                                   8               Processor samples ``emuN_rdata``
=========  ==================================  ==============  ======================================

3. Stall and the clock controller
=================================

``stall`` comes from a register at the west edge and changes only at clock
edges. It is high while the engine is in reset, while it is disabled, while a
configuration action is pending or running (from the second edge after the
CONFIG header transfers), and from edge c + 3 of every queued request captured
at edge c until the engine releases it. It falls when the queue is empty, every
queued read has its data in its return slot, no configuration action is pending
or running, and the engine is enabled.

The clock controller must obey one rule. If ``stall`` rises at core edge s,
no edge from s + 4 up to and including the edge f at which ``stall`` falls may
be an emulation edge. Edges s + 1 to s + 3 may still be emulation edges, and
so may any edge after f. The timing that this allows is shown below.

=====  ========================================
Edge   Event
=====  ========================================
s      ``stall`` register rises
s + 1  Controller samples ``stall``
s + 2  Controller drives ``step_enable`` low
s + 3  Engine samples ``step_enable`` low
s + 4  First edge that is not an emulation edge
=====  ========================================

Outside these windows the controller may suppress emulation edges at any
time, for example for another engine's miss. The engine captures at most 28
requests between the first queued request of a stall and the stop (four ports
at edges c to c + 6), and all of them are held in the replay queue.

4. Request order and queue decision
===================================

Requests are ordered by capture edge and then by port number, port 0 first.
The engine executes every request in this order, whether it hits at once or
is replayed after a miss.

Two cycles after capture the engine decides for all four requests of a cycle
together. A request is queued when the engine is enabled and any of the
following holds:

1. It misses, because no valid way of its set holds its tag.
2. It uses the same bank (address bits 6:3) as a lower-numbered port's
   request of the same cycle.
3. An earlier request in request order is still queued, in the staging, in
   the queue or under replay.

Every other request executes on the hit pipeline. A read returns its data at
the seventh emulation edge. A write writes the word and marks its frame
dirty. Either one makes its way the most recently used of its set. A queued
request captured at edge c sets ``stall`` at edge c + 3 and is replayed in
request order after the stall (see *Paging engine specification*, section 7).

While the engine is disabled no request is queued. Every request then passes
the hit pipeline without touching a bank. A read returns 0, a write is
dropped, and the count of accesses while disabled is incremented.

A read therefore always returns the value of the last earlier write to its
word in request order, or the board memory's value if there was none since
the page was fetched.

5. Board memory link
====================

5.1 Transfers
-------------

Each direction is a valid/ready interface of 128 bits on ``clk``. A beat
transfers at a clock edge at which valid and ready are both high. The sender
holds valid and the data until the transfer. The engine's ``link_in_ready`` is
high whenever the engine is out of reset, so the engine takes an inbound beat
at every edge at which ``link_in_valid`` is high. ``link_out_valid`` and
``link_out_data`` come from registers, and ``link_out_ready`` can hold them for
any number of cycles.

Packets are contiguous in both directions. A packet is a header beat followed
by its data beats, with no beat of another packet between them. Valid may be
low for any number of cycles between two beats of a packet.

5.2 Packets
-----------

The packets are listed below. The opcode is in bits 127:124 of the header.

======  =========  =========  ======  ==============================================
Opcode  Packet     Direction  Beats   Use
======  =========  =========  ======  ==============================================
0x1     SYNC       out, in    1       Start of the link after a reset of the engine
0x2     READ       out        1       Fetch of a page for a clean miss
0x3     WRITE      out        1 + 32  Fetch of a page, then the dirty victim's data
0x4     WRITEBACK  out        1 + 32  Dirty frame written back by a flush, then its
                                      data
0x5     ACK        out        1       End of a CONFIG, with the status register as
                                      it stood before its clear (section 6.3)
0x8     FILL       in         1 + 32  Fetched page, header echoing its address, then
                                      its data
0x9     CONFIG     in         1       Configuration actions and window fields
                                      (section 6)
======  =========  =========  ======  ==============================================

Every other opcode is unknown. Header bits that no field uses are sent as 0
and ignored on receipt.

5.3 Header fields
-----------------

The fields of each header are listed below. Board addresses are 40-bit byte
addresses of a page, so their bits 8:0 are zero.

=========  ======  =======================================================
Packet     Bits    Field
=========  ======  =======================================================
SYNC       123:0   None
READ       39:0    Board address of the page to fetch
WRITE      39:0    Board address of the page to fetch
WRITE      103:64  Board address of the victim
WRITEBACK  103:64  Board address of the victim
ACK        63:0    Status register after the CONFIG's ordered actions and
                   before its clear counters action (sections 6.3 and 7)
FILL       39:0    Board address of the page, as sent in the READ or WRITE
CONFIG     5:0     Actions: 0 window, 1 enable, 2 disable, 3 flush, 4
                   invalidate, 5 clear counters
CONFIG     58:32   Window size in pages, 27 bits
CONFIG     94:64   Window base page number, 31 bits
=========  ======  =======================================================

The board address of an emulated address is (base + page) x 512, taken to 40
bits, where page is ``emuN_addr`` bits 35:9 and base is the window base. A
page is in the window when page < size. A window of size 0 holds no page. If
base + page exceeds 31 bits, the carry is lost.

5.4 Data beats
--------------

A WRITE, WRITEBACK or FILL carries 32 data beats after its header. Data beat
k (0 to 31) holds page words 2k in bits 63:0 and 2k + 1 in bits 127:64, where
word w is address bits 8:3. The first data beat is the next beat after the
header.

5.5 Link start
--------------

After a reset the engine's first outbound packet is SYNC. Until a SYNC comes
in, the engine takes every inbound beat and drops it. It still parses the
headers, so the data beats of a FILL are skipped. Packets dropped before the
inbound SYNC are not counted. The link has started once the inbound SYNC has
been taken. The board's part is given in *Paging engine integration notes*,
section 3.

5.6 Inbound packets after the start
-----------------------------------

A FILL is accepted when a fetch is outstanding and its header address equals
the fetched page's board address. Its 32 data beats are written into the
frame as they arrive. Any other FILL is taken with its 32 data beats, dropped
and counted. A CONFIG goes to the configuration (section 6). A SYNC is taken
with no effect and not counted. A header with an unknown opcode, or with an
opcode that only the engine sends, is dropped as a single beat and counted.

5.7 Board latency and miss costs
--------------------------------

At most one fetch is outstanding. A clean miss sends a READ. A miss whose
victim is valid and dirty sends a WRITE, whose header requests the page and
whose data beats carry the victim.

The board latency L is the number of cycles from the last beat of the
requesting packet (the READ header, or the last data beat of the WRITE) to
the first FILL data beat, so that the FILL header falls inside L. With no
back-pressure a clean miss occupies the link for L + 32 cycles, from the READ
header to the last FILL data beat, and a dirty miss for L + 64 cycles, from
the WRITE header.

6. Configuration
================

6.1 Running a CONFIG
--------------------

A CONFIG is carried out like a miss. The engine raises ``stall``, drains the
hit pipeline, replays the queue until it is empty, runs the actions, sends an
ACK, and lets ``stall`` fall at the second edge after the ACK has transferred
if it is enabled. A CONFIG that arrives while a miss, a replay or another
CONFIG is under way waits in a one-entry pending register and runs when that
work ends. A CONFIG with no action bit set is a status read, which only sends
the ACK.

6.2 Actions
-----------

The actions of one CONFIG run in the order listed below. If both enable and
disable are set, the engine ends disabled.

=====  ===  ==========  ==========================================================
Order  Bit  Action      Effect
=====  ===  ==========  ==========================================================
1      0    window      Flush and invalidate under the old window, then load the
                        base (bits 94:64) and size (bits 58:32)
2      3    flush       For every frame that is valid and dirty, send a WRITEBACK
                        and clear dirty. Then clear every valid bit.
3      4    invalidate  Clear every valid and dirty bit at once, with no writeback
4      1    enable      The engine serves requests
5      2    disable     The engine queues nothing and serves reads as 0
=====  ===  ==========  ==========================================================

The order of the WRITEBACK packets within a flush is free. The ACK follows the
last of them. Disable keeps every frame, so data written before it is still on
chip after a later enable.

6.3 Clear counters
------------------

Bit 5 clears the three status counters and their saturation flags
(section 7). It is not one of the ordered actions of section 6.2. It acts
after the CONFIG's ACK has taken its status, so that the ACK reports the
counts and flags before the clear, and the counters start again from zero
with every flag 0. The system software can thus read and restart the
counters in one CONFIG, with bit 5 alone or with other actions.

Let A be the last edge before ``link_out_valid`` is high with the ACK header
on ``link_out_data``. If ``link_out_valid`` is 0 when the ACK is ready, A is
the next edge. If a beat is still waiting for ``link_out_ready``, A is the
edge at which that beat transfers. The board receives the ACK at edge A + 1,
or at a later edge at which ``link_out_ready`` is high. The ACK carries the
status register as it stands before edge A, and the counters and flags are
cleared at edge A + 1.

A dropped packet is counted at the edge after the one at which its header
transfers. A packet whose header transfers at edge A - 2 or earlier is in
the ACK, and one whose header transfers at edge A - 1 or later is in the new
count, so every drop is counted once. After edge A + 1 the dropped count
holds the drops of edges A and A + 1, and it counts on from there.
Accesses outside the window and accesses while disabled cannot be counted
at these edges, because an action starts only after the drain that follows
the rise of ``stall`` (section 3), so those two counts are 0 after the
clear. The clear is taken from registers of the engine only, and no port
reaches the counters or flags combinationally. ``link_out_ready`` can hold
the ACK back for any number of cycles. The counters count on meanwhile and
can set their flags, and the ACK reports both as they stand before edge A.

A flag set at edge A - 1 or earlier is reported by the ACK. Every flag is 0
after edge A + 1, even when an overflow (section 7) is counted at edge A or
A + 1. Such an overflow is not carried, because the drop that the old count
could not take is counted in full in the new count, which is at most 2 and
exact after edge A + 1. Only bit 1 can meet these two edges, since the other
two counts do not change there.

The outcome in each case that meets the clear is listed below.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - CONFIG with bit 5 alone
     - A status read. The ACK reports the counts and flags, then the
       counters restart from zero and every flag is 0 from edge A + 1.
   * - Bit 5 with other actions
     - The ordered actions run first. The ACK follows them, with their
       effect on bit 0 and the counts and flags before the clear. Every
       flag is 0 from edge A + 1.
   * - ACK held back by ``link_out_ready``
     - Packets whose headers transfer up to edge A - 2 are in the ACK, and
       later ones in the new count. A flag set while the ACK waits, up to
       edge A - 1, is in the ACK and is 0 from edge A + 1. A flag set after
       edge A + 1 stays set, even while the ACK header still waits, and is
       reported by the next ACK.
   * - CONFIG that waits in the pending register
     - Runs when the work ahead of it ends. Events while it waits are
       counted and can set flags, and its ACK reports the status as it
       stands before its own edge A.
   * - CONFIG dropped because the pending register is full
     - Dropped and counted as a dropped packet, at the edge after its
       header. If the dropped count is 65,535 at that edge, the drop is an
       overflow and sets bit 1. The CONFIG clears nothing, even if its bit 5
       is set, so bit 1 stays set until the next clear or reset.
   * - CONFIG that reaches the pending register at edge A or A + 1
     - Waits in the pending register. Its bit 5 clears the counters and
       flags only after its own ACK.
   * - A packet dropped at edge A or A + 1
     - Carried into the new count. If the old count was 65,535, the drop
       at edge A sets bit 1 at that edge, and the clear makes it 0 again
       at edge A + 1, so no status read sees it.
   * - Counter at 65,535
     - The ACK reports 65,535 with the counter's flag as it stood before
       edge A. The counter restarts from zero plus the drops of A and
       A + 1, and its flag is 0.
   * - Overflow at edge A - 1 or earlier
     - The flag is set at that edge and is 1 in the ACK, which reports the
       count as 65,535. The flag is 0 from edge A + 1.
   * - Overflow at edge A. Dropped count at 65,535 with bit 1 = 0, a CONFIG
       with bit 5 alone, and a FILL that matches no fetch whose header
       transfers at edge A - 1.
     - The drop counted at edge A sets bit 1 at edge A. The ACK reports a
       dropped count of 65,535 with bit 1 = 0. At edge A + 1 the count is
       loaded with 1, or with 2 if a drop is also counted at A + 1, and
       bit 1 is 0. The next status read reports bit 1 = 0.
   * - Overflow at edge A + 1 (a drop counted at A + 1 with the dropped
       count at 65,535)
     - The clear takes precedence. The count is loaded with the drops of
       edges A and A + 1 (1 or 2), and bit 1 is 0.
   * - Logic enters reset at edge A or earlier
     - No ACK is sent (section 8). The counters and flags are 0 after the
       reset.
   * - Logic enters reset at edge A + 1 or later
     - The ACK transfers at the first edge from A + 1 on at which
       ``link_out_ready`` is high, up to and including the edge at which
       the logic enters reset, and is lost otherwise. The counters and
       flags are 0 after the reset.
   * - Scan shift (``scan_en`` = 1)
     - The counters and flags shift scan data, and the clear has no effect.

The clear changes nothing else: window base and size, enable, the frames, the
pending register and the link are as they would be without bit 5.

7. Status register
==================

The status register is read through the ACK of any CONFIG. Its fields are
listed below. The counters are 16 bits wide and saturate at 65,535. Reset
clears the counters and flags, and so does a CONFIG with bit 5 set, at edge
A + 1 after its ACK has taken them (section 6.3).

=====  ========================================================
Bits   Field
=====  ========================================================
0      Engine enabled
1      Dropped count saturated
2      Out-of-window count saturated
3      Disabled count saturated
15:4   0
31:16  Dropped inbound packets after the link start (unmatched
       FILL, unknown or outbound-only opcode, CONFIG that found
       the pending register full)
47:32  Accesses outside the window
63:48  Accesses while disabled
=====  ========================================================

Bits 3:1 are sticky saturation flags, one for each counter, so that the
system software can tell a count of exactly 65,535 from one that has lost
events. Release 1.4 has no flags and reads these bits as 0.

An event that its counter cannot count in full is an overflow. It sets the
counter's flag at the edge at which it is counted, and the count saturates
at 65,535. A dropped packet or an access outside the window is an overflow
when it is counted while its count is 65,535. The accesses while disabled
that are captured at one emulation edge, up to four, are added at one edge,
and they are an overflow when the count plus their number exceeds 65,535. A
count of 65,534 with two such accesses therefore sets bit 3. A count that
reaches 65,535 exactly sets no flag. A flag stays set, through any number of
status reads without bit 5, until a reset or a clear.

The configuration registers themselves are listed below. They are written
only by CONFIG and cleared by reset.

=======================  ====  ===========
Register                 Bits  Reset value
=======================  ====  ===========
Window base page number  31    0
Window size in pages     27    0
Enabled                  1     0
=======================  ====  ===========

8. Reset
========

``rst_n`` is asynchronous and active low. Both of its edges pass through a
two-flop synchronizer on ``clk``, so the logic and the registers behind every
port enter and leave reset at the same clock edge. ``rst_n`` must be held low
for at least three cycles.

Let R be the first edge at which the logic samples the synchronized reset as
inactive. The state during and after reset is listed below.

========================  ============================================================
Item                      Value
========================  ============================================================
``stall``                 1 while in reset, and 1 after it because the engine is
                          disabled
``link_in_ready``         0 while in reset, 1 from edge R, so the first inbound beat
                          can transfer at edge R + 1
``link_out_valid``        0 while in reset, then the engine sends SYNC
``emuN_rdata``            0
Captures                  None at an edge at which the logic is in reset. Edge R is an
                          emulation edge if ``step_enable`` was high at R - 1.
Frames                    All invalid. Dirty data that was not written back is lost,
                          and the board memory keeps what it had.
Window, enable, counters  Size 0, base 0, disabled, counters 0
Saturation flags          0
Link                      Not started (section 5.5)
========================  ============================================================

A request or link beat transferred before the edge at which the logic enters
reset is lost with the rest of the state. In test mode (``test_mode`` = 1) the
reset follows ``rst_n`` directly, around the synchronizer.

9. Requests that meet
=====================

Wherever two requests can meet on one address or resource, the outcome is
listed below. Where the order is free, the table says so, and no check may
depend on it.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two ports on one word in one cycle
     - The lower port is decided as usual, and the higher is queued as a
       bank conflict. A read returns the last earlier write in request
       order, and two writes leave the higher port's data.
   * - Two or more ports on one bank in one cycle
     - The lowest port is decided as usual. The others are queued and
       replayed in port order, and ``stall`` rises three edges after the
       capture.
   * - Requests of one cycle on one set, different banks
     - All that hit execute. The highest port that uses the set decides
       its LRU bit.
   * - A hit behind a queued miss, same cycle or later
     - Queued, and executed after the miss in request order
   * - A read behind a queued write to its word
     - Queued, and returns the written data
   * - Two misses on one page
     - Both queued. The first fetches the page, and the second hits on
       replay with no second fetch.
   * - Misses on three pages of one set
     - Served one at a time. Each fill is followed at once by the replay
       of its request, so every request completes.
   * - Access outside the window
     - Queued as a miss. On replay nothing is sent, a read returns 0, a
       write is dropped, and the out-of-window count rises.
   * - Access while disabled
     - Not queued. A read returns 0, a write is dropped, and the disabled
       count rises. ``stall`` stays high.
   * - Access in the first cycle after reset
     - The engine is disabled, so the access is served as while disabled.
   * - Reset in mid-traffic
     - Every request captured before the reset is lost. Reads load 0 at
       their seventh emulation edge, and writes not yet written back to
       the board are lost.
   * - Reset in the middle of an inbound packet
     - The engine forgets the packet. The link controller drops its
       remaining beats, and the engine drops everything before the
       board's SYNC.
   * - Reset in the middle of an outbound packet
     - The engine stops sending it and starts again with SYNC. The link
       controller drops the rest, and the board discards the part it
       received.
   * - CONFIG during a miss, replay or flush
     - Held in the pending register and run when that work ends, after
       the queue is empty
   * - CONFIG while another CONFIG is pending
     - Dropped and counted
   * - CONFIG while the emulation runs
     - With s the edge at which ``stall`` rises, requests captured up to
       s + 3 are served under the old configuration, and requests after
       ``stall`` falls under the new. Where the CONFIG falls in request
       order depends on its arrival cycle and is free.
   * - FILL that matches no fetch, or with no fetch outstanding
     - Taken with its data beats, dropped and counted
   * - FILL data and the victim's data of the same frame
     - Cannot meet. The board sends the FILL of a WRITE after its last
       victim beat.
   * - SYNC after the link has started
     - Taken with no effect and not counted
   * - Header with an unknown opcode
     - Dropped as one beat and counted
   * - Flush or invalidate with writes in flight
     - Cannot meet. The action waits for the drain, so every write lands
       first.
   * - WRITEBACK packets of one flush
     - Order free. The ACK follows the last one.
   * - Enable and disable in one CONFIG
     - The engine ends disabled
   * - Replay and new captures
     - Cannot meet. No emulation edge falls from four edges after the
       rise of ``stall`` until its fall.
   * - Fill writes and the hit pipeline
     - Cannot meet. Fills run while the hit pipeline is empty.

10. Eight-bank derivative
=========================

The eight-bank derivative ``pge_8banks`` (*Paging engine specification*,
section 21) has the ports of this document with the same names, widths,
directions, edges and layers. Its capture and release rules, request order,
link packets, configuration, status register with the saturation flags,
reset, latencies and miss costs are those of sections 2 to 9. It is built
at 1.06 GHz only, so the budgets of section 1 apply at 943 ps.

The derivative differs at the ports only in its capacity and its bank
conflict rate. The fields that set them are listed below.

=========================  =========================  =========================
Item                       ``pge``                    ``pge_8banks``
=========================  =========================  =========================
Frames                     64, in 32 sets of 2 ways   32, in 16 sets of 2 ways
Capacity                   32 KB                      16 KB
Bank                       Address bits 6:3           Address bits 5:3
Set                        Address bits 13:9          Address bits 12:9
Tag                        Address bits 35:14         Address bits 35:13
=========================  =========================  =========================

In the derivative, case 2 of the queue decision (section 4) compares
address bits 5:3, so a request is queued when it shares those bits with a
lower-numbered port's request of the same cycle. With random addresses such
conflicts are twice as frequent as in ``pge``. Every outcome of section 9
holds with the fields above. The page number (bits 35:9), the window, the
board address and the word order of the data beats are unchanged.

The pins stand in the same order on each edge, but at other offsets,
because the derivative's die is 294.84 x 84.24 um. The offsets are given in
*Paging engine specification*, section 21.7, and in the pin order
generated from the derivative's LEF abstract in *Paging engine integration
notes*.
