.. ---------------------------------------------------------------------------
.. integration.rst : requirements on the chip around the paging engine
.. ---------------------------------------------------------------------------

=================================
Paging engine integration notes
=================================

1. Block
========

The paging engine ``pge`` is a flat hard block with one clock, ``clk``, at
1.06 GHz. It sits between the two processor arrays of a quadrant, which abut
its north and south edges. The board memory link and the clock controller
connect at its west edge, and scan at its east edge. The chip carries four
engines, one per quadrant. The ports and packets are specified in *Paging
engine interface*. This document lists what the chip, the clock controller,
the link controller and the board must do for the engine to work.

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
share.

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

In test mode the block takes its reset from ``rst_n`` directly, so the tester
controls it.

5. Pins
=======

The pins are grouped by edge and interface as listed below. The exact order
on each edge is written by the flow's pin script and is part of the LEF
abstract.

=====  ==============================================  ====  ===========================================
Edge   Interface                                       Pins  Position
=====  ==============================================  ====  ===========================================
north  Port 0                                          166   West half of the centre column
north  Port 1                                          166   East half of the centre column
south  Port 2                                          166   West half of the centre column
south  Port 3                                          166   East half of the centre column
west   Link inbound (``link_in_*``)                    130   North third
west   ``clk``, ``rst_n``, ``stall``, ``step_enable``  4     Middle third
west   Link outbound (``link_out_*``)                  130   South third
east   ``scan_in``, ``scan_out``                       32    Each chain's pair at the height of its band
east   ``scan_en``, ``test_mode``                      2     Anywhere on the edge
=====  ==============================================  ====  ===========================================

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges. The processor arrays connect over the centre column only, about
a third of the north and south edges (*Paging engine specification*,
section 12).

6. Power
========

The block's supply pins are its VDD and VSS straps on M9, which run in y
across the whole block, and the chip grid connects to them from above. The
block uses M1 to M7 for its own signals and M8 and M9 for its supply, so no
chip signal can cross it.

The static IR drop limit of the block is 3% of the supply on each rail. This
is the block's share only. The drop in the chip grid down to the block's M9
pins adds to it, so the chip must keep its own drop within the remainder of
the chip's budget. For the chip's analysis the macros draw 62 mW (16 banks at
3.5 mW and six tag and queue macros at 1 mW). The cells' power comes from the
sustained workload and is given with the hand-off views.
