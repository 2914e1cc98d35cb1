.. ---------------------------------------------------------------------------
.. formal.rst : model checks of the link and replay
.. ---------------------------------------------------------------------------

===================================
Model checking of link and replay
===================================

The board link protocol and the replay pipeline of the paging engine are
checked in Murphi before the miss handler's RTL is final. Two models are
used, ``formal/link.m`` for the link messages and ``formal/replay.m`` for
the lookup, queue and replay pipeline. ``make -f formal/model.mk model``
runs them with the rumur checker on two threads. It fails when a model
reports an error, does not print its summary or runs past 300 s.
``make -f formal/model.mk model-selftest`` checks that the link model
without its reset rule is rejected.

1. Link message model
=====================

1.1 Contents
------------

The model has an engine side and a board side joined by two wires, each
holding up to two beats. The engine side holds one frame, a fetch
register, the one-entry CONFIG pending register and the ACK to be sent.
The board side holds its memory, the outstanding fetch, the outstanding
CONFIG and the SYNC answer that is due. Every packet of the specification
is modelled with its header and, for WRITE, WRITEBACK and FILL, two data
beats in place of 32. Beats carry a data value of three levels, so a stale
copy shows as a wrong value.

The engine can be reset at any point once its link has started
(section 4.2). The reset clears the engine and sends SYNC first. Its link
controller drops the rest of an inbound packet cut by the reset and the
rest of an outbound one. A beat that the
receiving state does not expect is an error on both sides.

1.2 Properties
--------------

The properties below are checked in every reachable state or transition.

=====================================  ==========================================
Property                               Check
=====================================  ==========================================
No stale FILL                          A FILL answering a request sent before the
                                       last reset is never accepted
Victim before refetch                  Every accepted FILL carries the last write
                                       of its page, and a valid frame holds it
One fetch, one CONFIG                  The board never sees a second fetch, the
                                       engine never sees a second CONFIG while one
                                       is pending, and every ACK answers the
                                       outstanding CONFIG
Framing                                No data beat where a header is due, no
                                       header inside a FILL, and a header inside
                                       a WRITE or WRITEBACK only where a reset
                                       cut it
No deadlock                            From every state, with no further reset,
                                       both sides reach a quiet link with no work
                                       outstanding
=====================================  ==========================================

1.3 What is left out
--------------------

Enable, disable, the window and the status counters are not modelled. A
CONFIG carries a status read, a flush or an invalidate. Out-of-window
accesses, the board's own reset, beat widths and the clock crossing of the
link controller are left out. The model has two pages and one frame, which
is enough for a dirty victim to be fetched again.

2. Replay pipeline model
========================

2.1 Contents
------------

The model steps the engine one core clock edge at a time. Every rule but
the arrival of a CONFIG is one edge, and every register is written from
the values before the edge. The model has two ports, one set of two ways
with tag, valid, dirty and LRU state, three pages of one word each (page p
in bank p mod 2), a four-entry replay queue and the miss handler.

The hit pipeline has the specified edges up to the bank access: input
register (edge 0), tag macro read (1), lookup register with the queue
decision (2), bank input register (3) and bank access (4). The stall
register is set at edge 3 from the decisions of edge 2.

The clock controller chooses at every edge whether it is an emulation
edge, and obeys the stall rule of the specification. After a stall rise at
edge s, no edge from s+4 until the fall is an emulation edge. An edge with no
request stands for a suppressed emulation edge.

The miss handler starts once no capture can come and the hit pipeline is
empty. It injects the queue head into the lookup, pops it on a hit, and on
a miss chooses the victim, writes it back if valid and dirty, fills the
way, writes the tag row and replays the head again. Writeback and fill
take one edge each. The second run of the model adds flush and invalidate
packets, which raise the stall and act once the queue is empty.

2.2 Properties
--------------

The properties below are checked in every reachable state or transition.

=====================================  ==========================================
Property                               Check
=====================================  ==========================================
Ownership                              A page is in at most one way
Data                                   At its bank access, a read returns the
                                       last write in request order
Storage                                Frames and board memory hold the last
                                       performed write of every page, and a clean
                                       way equals board memory
Order                                  Once the engine is idle, every captured
                                       write has been performed
No collision                           A capture never meets a replay in the
                                       input register, and the queue never
                                       overflows
Progress                               After its fill a replayed head hits, and a
                                       stop never spends 8 edges without a phase
                                       change, a pop or the stall fall
=====================================  ==========================================

The progress check replaces a liveness property, because the checker's
liveness proof did not finish within the time limit on this model. Once no
capture can come, a stop that never ends must either stand still or replay
a head that misses again, and both are caught.

2.3 What is left out
--------------------

The edges after the bank access, the return slots and the release of read
data at emulation edges are left out, so a read is checked at its bank
access. The staging buffer writes its entries at once, not one an edge.
The four tag macro copies are written together and are modelled as one,
and the queue head always goes through port 0. Enable, disable, the window,
reset and the link are left out. The link has its own model.

The traffic is cut down to fit the time limit. At most three requests are
in flight (captured and not yet done), so the queue never holds more than
three entries. The third page is only read. The run with flush and
invalidate allows two requests in flight.

Two larger runs passed once and are too slow for every check. The first
writes all three pages, and the second keeps the third page only read.
Both used the same flags.

================================================  ============  ==========
Run                                               States        Time
================================================  ============  ==========
Three requests in flight, every page written      12,051,190    230 s
Flush and invalidate, three requests in flight    13,336,340    265 s
================================================  ============  ==========

3. Results of the last run
==========================

The last run of ``make -f formal/model.mk model`` gave the figures below
on two threads, with the verifiers compiled at ``-O2 -mcx16``.

==============  ============  ============  ==========  ============
Model           States        Rules fired   Time        Result
==============  ============  ============  ==========  ============
link            258,480       728,424       3 s         No error
replay          1,928,573     3,761,898     37 s        No error
replay_config   1,572,188     2,909,220     27 s        No error
==============  ============  ============  ==========  ============

4. Findings
===========

4.1 Outbound packet cut by a reset
----------------------------------

The specification lets the link controller drop the rest of a packet cut
by a reset, but the board has no way to see where the cut packet ends. In the
counterexample a page is fetched and written, and a miss on the other page
sends a WRITE header with it as the victim. The engine is reset before the
first data beat, and the next beat that the board receives is the engine's
SYNC, in a data slot of the WRITE.

The link must give the board the packet boundaries (or the link
controller must send only whole packets), and the board must discard a cut
WRITE or WRITEBACK whole. The model checks the board that discards it.

4.2 Second reset before the SYNC answer
---------------------------------------

After a reset the engine cannot tell the board's answer to its own SYNC
from the answer to a SYNC sent before an earlier reset. In the shortest
counterexample the engine sends SYNC, is reset before the answer and sends
a second SYNC. It starts on the answer to the first and then receives the
answer to the second while running, which no state expects.

When the engine is made to ignore that SYNC, two worse traces follow. In
the first, the board sends a CONFIG between its two answers and cancels it
on the second SYNC, but the engine still takes it into its pending
register. The board's next CONFIG then finds the register full. The ACK
carries nothing that tells the board which CONFIG it answers. In the
second, with four resets, a READ sent before the last reset is served
before the board sees the last SYNC, and the engine, started on an older
answer, accepts its FILL. With that check off, the board then sees a
second fetch outstanding.

The model therefore adds an integration rule. The engine is not reset
again before it has received the board's SYNC. The board can make sure of
it by waiting for the ACK of a status read sent after its SYNC. A fix in
the engine alone would need a SYNC identifier that survives the engine's
reset, and has not been checked.

4.3 Replay pipeline
-------------------

The replay model found no violation of the specification. Each of its
rules was then removed in turn to confirm that a property catches it. The table
below lists what each removal gave.

===================================  ======================================
Rule removed                         Counterexample
===================================  ======================================
Follow rule (c)                      A read returns the value from before a
                                     queued write
Bank conflict rule (b)               A read beside a same-cycle write returns
                                     the old value
Replay waits for the stop            A capture meets the replayed head in the
                                     input register
Dirty bit set by a hit write         The board keeps an old value of an
                                     evicted page
Stall held until the queue is empty  A capture meets the replayed head in the
                                     input register
Flush waits for the drain            A write in flight is lost by the flush
===================================  ======================================

5. Decisions
============

The specification leaves the points below open. The models use the
choices listed, and the RTL must follow them or be checked again.

Link:

* The board stores a victim only once all its data beats are in, so a cut
  WRITE or WRITEBACK leaves no partly written page.
* The board finishes a FILL it has started before it answers a SYNC, and
  answers SYNC before it serves anything else. A SYNC that arrives while
  an answer is still due gets a single answer.
* A CONFIG that arrives before the engine's SYNC is dropped by the engine
  and cancelled by the board when the SYNC arrives.
* A reset loses every dirty frame and every WRITE or WRITEBACK not wholly
  sent. The model treats such a page as unknown until it is fetched again.

Replay:

* An executing request updates LRU and its dirty bit at the lookup edge
  (edge 2) and writes its bank at edge 4.
* The miss handler replays one head at a time, and the next head enters
  the lookup after the previous decision. The tag row is written in one
  edge after the fill, and the head is replayed at the next edge.
* The victim is an invalid way (way 0 first), else the LRU way.
* "The queue not yet empty" in the follow rule counts the staging buffer
  and the entries queued by a lower port at the same edge.
* Replay and configuration actions start at the first edge at which no
  capture can come (s+4 or later) with the hit pipeline empty.
* The stall falls once the queue is empty and no replayed read is in
  flight. A replayed write may still be in flight, and the model shows that
  it reaches its bank before any new capture reaches the lookup.

6. Test cases from the models
=============================

Each counterexample is a case for the testbench. Cases T1 to T4 come from
the link model, and T5 to T11 from the rule checks of the replay model.
The table names the run that covers each case, in a phase whose label
carries the case number.

====  ============================================================  ===================
Case  Scenario                                                      Run
====  ============================================================  ===================
T1    Reset right after the header of a dirty miss's WRITE goes     ``+test=reset``
      out, then a read of the victim page returns the data from
      before the lost write
T2    Reset with a READ outstanding and its FILL in flight, then a  ``+test=reset``
      miss on the same page drops the stale FILL and returns board
      data
T3    Reset while the board's CONFIG is pending in the engine,      ``+test=reset``
      then the next CONFIG gets exactly one ACK
T4    A second reset in the first cycle after the board's SYNC      ``+test=reset``
      reaches the engine, with a READ sent in that cycle, then
      traffic
T5    Port 0 reads A and port 1 writes A in one cycle, then port 1  ``+test=review``
      reads A at the next emulation edge and gets the written
      value
T6    Port 0 writes A and port 1 reads A in one cycle, and the      ``+test=conflict``
      read returns the written value
T7    A miss, then requests at every emulation edge up to the       ``+test=review``
      stop, with the replay starting only after the stop
T8    A hit write to A, then misses on B and C in the same set,     ``+test=miss``
      then a read of A returns the written value from board memory
T9    Misses on A and B in consecutive cycles, with the stall held  ``+test=review``
      until both replays are done
T10   Hit writes captured in the cycles before and after a FLUSH    ``+test=config``
      arrives, then the page read from board memory
T11   Reads of three pages of one set in turn from two ports, each  ``+test=review``
      read returning the right data and the stall falling after
      each stop
====  ============================================================  ===================

In T4 the engine is still disabled when the second reset comes, so it
cannot send a READ in that cycle. The run captures requests on every port
in that cycle instead, and the board offers a CONFIG right behind its SYNC,
which the reset loses.
