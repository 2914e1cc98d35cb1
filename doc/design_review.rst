.. ---------------------------------------------------------------------------
.. design_review.rst : review findings on the paging engine plan
.. ---------------------------------------------------------------------------

=============================
Paging engine design review
=============================

1. Review
=========

The plan was reviewed twice against the requirements alone, before design
work and again on the revised plan. Each review worked
concrete cases through the plan and recomputed its budgets. The findings
below were accepted and the plan was changed as stated. *Paging engine
specification* and *Paging engine interface* hold the result. Bench runs are
named by their ``+test`` argument, and physical runs by their record in
``runs/``.

2. Findings
===========

Findings R1 to R11 come from the first review and R12 to R17 from the second.
Where a later finding changed an earlier fix, the earlier row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 34 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - Serious
     - A flush or invalidate arrives while a hit write is in flight.
       Invalidate clears valid before the write sets dirty, and the invalid
       dirty frame is later written over the board's page. A flush passes the
       frame as clean, and the write never reaches the board.
     - Every configuration action runs like a miss: stall, drain, empty the
       queue, act, ACK and release. Flush writes back only valid dirty frames.
     - ``+test=config``, with writes in the last cycles before each flush and
       invalidate, then a read of board memory
   * - R2
     - Serious
     - The window shrinks from 1,000 to 500 pages while page 900 is on chip
       and dirty. A read of page 900 still hits, and its eviction writes
       outside the new window. A new base makes old pages go to wrong board
       addresses.
     - A window change is a flush and an invalidate under the old window,
       after which the new window is loaded.
     - ``+test=config``, changing size and base with dirty pages on chip
   * - R3
     - Serious
     - Reset falls in the middle of a FILL or WRITE. The next data beat is
       decoded as a header, or a FILL for a READ from before the reset fills a
       new frame.
     - SYNC starts the link after reset, the board cancels its work on SYNC,
       the FILL header echoes the page address, and the link controller drops
       a packet cut by the reset.
     - ``+test=reset`` in mid-FILL, in mid-WRITE and with a fetch
       outstanding, and the link model
   * - R4
     - Serious
     - Scan flops in the reset synchronizer delay the reset by two edges, and
       the ports accept requests and beats that the reset then destroys.
     - The synchronizer flops stay out of the scan chains. The forcing of the
       port outputs was replaced by R16.
     - ``+test=reset``, reset alone in mid-traffic, and the four-state
       simulation of reset
   * - R5
     - Serious
     - A fill of set 7 with a dirty victim in way 0 must write the whole
       46-bit tag row, but no unit holds way 1's tag, and the WRITE header
       needs the victim's tag.
     - The miss handler reads the set's tag row, takes the victim's tag for
       the WRITE address and writes the other way back unchanged.
     - ``+test=miss``, filling one way of a set whose other way is valid and
       dirty, then reading both pages
   * - R6
     - Serious
     - The packet format made a clean miss 34 beats plus latency and a dirty
       miss 67, against 32 and 64.
     - A dirty miss sends one WRITE whose header also requests the page. Board
       latency runs from the last beat of the requesting packet to the first
       FILL data beat, with the FILL header inside it.
     - ``+test=miss``, which prints both costs at a fixed board latency
   * - R7
     - Serious
     - Another engine's miss stops the shared emulation clock while this
       engine's stall is low. The held request is captured again at every
       suppressed edge, and read data is released unseen.
     - A new input, ``step_enable``, marks emulation edges. Capture, slot
       release and the output register follow it. R12 moved its timing.
     - ``+test=random``, with gaps in ``step_enable`` independent of
       ``stall``
   * - R8
     - Minor
     - The processor was said to sample at the seventh emulation edge, which
       is the edge that loads the output register, so the bench would be one
       edge off.
     - The register loads at the seventh emulation edge, and the processor
       samples at the eighth.
     - Latency check of ``+test=workload``
   * - R9
     - Serious
     - M5 and M7 run in y, so over a bank row only M6 runs in x (656 tracks).
       The crossbar needed 85 to 100% of them, and a cut across the west bank
       group 81% of all tracks in x.
     - The forward buses go once to each side along the central channel, with
       the select in each pin channel. The returns use M6 over the rows. The
       queue staging sits beside the lookups, so one 103-bit path runs west.
     - Global-route congestion record in ``runs/`` at each floorplan change
   * - R10
     - Serious
     - At 8 banks the outline is about 88 um high, and two 42 um bank rows
       leave a channel of 4 to 6 um.
     - At 8 banks each side holds one row of two bank pairs.
     - Floorplan run at the bank count chosen after trial synthesis (16 for
       the main block), and the 8-bank floorplan of the derivative
       (section 6, D1)
   * - R11
     - Minor
     - The SRAM views need 50 ps of hold at FF, and a flop beside a macro
       gives about 28 ps, so about 1,550 macro inputs need two or three hold
       buffers each.
     - The cell estimate and the pin channel density include about 4,000 hold
       buffers.
     - Hold repair count at FF after clock tree synthesis, recorded in
       ``runs/``; the hold budget of the specification (section 16.7)
       replaces the estimate, with the counts of each class in runs 14
       and 15
   * - R12
     - Serious
     - ``step_enable``, high in the cycle before edge E, arrives 519 ps into
       that cycle. It must then reach the capture and output registers of four
       ports, 250 to 330 um away, in the remaining 396 ps, or pass a register
       that knows about edge E only once it has passed.
     - ``step_enable`` sampled high at edge E - 1 marks edge E. Its register
       at the west edge has a full cycle to reach the ports.
     - ``+test=random``, and the step path in the sign-off timing
   * - R13
     - Serious
     - The controller suppressed edges only from capture + 7 of a queued
       request. A CONFIG raises the stall with nothing queued, so emulation
       runs on during a flush and its writes land in frames being written
       back. A replay that starts at once can also overtake requests captured
       just after the stall rose.
     - The controller stops emulation within four edges of every rise of the
       stall. A replay or an action starts only after every request captured
       up to s + 3 has passed its lookup and the hit pipeline is empty.
     - ``+test=config`` with traffic, ``+test=conflict`` and
       ``+test=random``
   * - R14
     - Serious
     - The engine takes a beat of two words at every cycle. A fill path of one
       word a cycle needs 64 cycles for a 32-beat FILL and overflows. A
       writeback path of one word a cycle sends the victim at half rate, so a
       dirty miss costs 96 cycles rather than 64.
     - The fill and writeback paths are 128 bits wide and serve one bank pair
       a cycle.
     - ``+test=miss``, which measures both miss costs
   * - R15
     - Serious
     - After reset the engine is disabled with every frame invalid. A request
       captured before the controller stops misses and is queued, but a
       disabled engine cannot replay it. The queue never empties, and the
       CONFIG that would enable the engine waits for it forever.
     - A disabled engine queues nothing. Reads return 0, writes are dropped,
       and both are counted.
     - ``+test=reset`` with an access in the first cycle after reset, and
       ``+test=config``
   * - R16
     - Serious
     - The synchronizer asserted reset asynchronously, and gates forced the
       link and stall outputs from it. The logic saw the reset rise at any
       point in a cycle, so some flops reset one edge before others, and
       ``link_in_ready`` could fall at any time in a cycle, outside its timed
       budget.
     - Both edges of ``rst_n`` pass through the two flops. The logic and the
       registers behind the ports enter and leave reset at the same edge, and
       ``rst_n`` is held low for at least three cycles.
     - ``+test=reset``, the four-state simulation of reset and the
       clock-domain crossing check
   * - R17
     - Serious
     - With no M6 over a bank row, M5 and M7 never cross there. A bank's
       5 mA runs along M5 for up to 42 um to reach M6 in the central channel,
       about 130 mV on M5 alone against a limit of 21 mV.
     - Narrow M6 straps at a coarse pitch over each bank row, four pairs of
       0.16 um at 10.368 um centred on the row. They take 44 of the 656 M6
       tracks, which the track budget deducts.
     - Static IR-drop record and global-route congestion record in
       ``runs/``

3. Review of the clear counters change
======================================

The clear counters action of release 1.3 (CONFIG bit 5) was reviewed once
against the project at release 1.2, before its RTL was written and before the
change was made on the routed layouts of both grades. The findings below were
accepted and the plan was changed as stated. Edge A is the edge at which the
ACK header is loaded into the link output register.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 34 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - Serious
     - The clear cases were planned as new bench runs, but the sign-off bench
       takes at most twelve runs in 40 s in all, and the design file of the
       1.25 GHz grade would keep the old list of runs.
     - The clear cases are added to the config, reset, review and random
       runs of both design files, inside the same 40 s. The bench is no
       longer locked.
     - Both design files list the same twelve runs; sign-off bench on the
       RTL and both ECO netlists (runs/28_signoff.rst)
   * - E2
     - Serious
     - The ACK reported the status after all of the CONFIG's actions, so a
       clear among the ordered actions made it report zeros. A clear taken
       from ``link_out_ready`` would put a port pin on a path into 48 counter
       bits.
     - The clear is not an ordered action. It acts one edge after the ACK
       has taken the status and is decoded from registers only. The ACK rows
       of the interface were amended, and the events of edges A and A + 1
       are carried into the new count.
     - ``+test=config`` (clearing CONFIG whose ACK is held back by
       ``link_out_ready`` while events are counted)
   * - E3
     - Serious
     - The ECO must start from layouts identical to those of release 1.2,
       but no checksum of them was kept, and a build from the changed RTL
       would lay out the new RTL from scratch.
     - Both grades are rebuilt from the release before the RTL changes, and
       the SHA-256 sums of their routed and final DEF files and final
       netlists are committed. The start is built in its own folder from the
       release RTL and must match them.
     - Start layouts and checksums (runs/26_start_layouts.rst), with the
       failing comparison
   * - E4
     - Serious
     - Registers copied from the new synthesis would hang on the clock root
       net, about 300 ps ahead of the leaves, or a repair would resize a leaf
       buffer of the frozen clock tree.
     - Each added register joins the existing leaf net nearest it. Clock
       nets are kept out of repair, and only the added registers are
       excepted. Port register arrivals and FF hold are measured again after
       routing.
     - ECO record (runs/27_function_eco.rst): clock leaf of each added
       register, clock report and FF hold of both grades
   * - E5
     - Serious
     - The new logic loads existing drivers, which repair would upsize. A
       resized start cell moves in legalization, and the sweep would remove
       repair buffers that the cone search of the new synthesis cannot name.
     - Start cells are locked during the ECO. Repairs use new cells or sizes
       that fit in place, and the list of excepted cells is the difference
       between the start and ECO databases.
     - [frozen] placement in the sign-off of both grades with cells_moved 0
       (runs/28_signoff.rst)
   * - C1
     - Serious
     - The added registers (``pending_action[5]``, ``action[5]`` and the
       held events) come from synthesis as plain DFFHQNx1 cells. The scan
       chain check rejects a netlist with flops without scan, and full scan
       is lost for them.
     - Every added register is placed as the matching SDFH cell, its scan
       enable on the ``scan_en`` net of its neighbour, and the three are
       stitched into a scan chain ahead of the start register nearest their
       centre. The chain lengths are recorded in the ECO record.
     - Scan shift check (``make scan-shift``) on both ECO netlists in
       runs/28_signoff.rst. No bench run covers it, since the bench runs in
       functional mode.
   * - C2
     - Serious
     - The ECO rewrites the next-state logic of all 48 counter bits by hand
       in each grade. A wrong bit there, such as a held register wired to
       the wrong event or a clear that overrides reset, is seen in
       simulation only if a run reaches that case.
     - Each ECO netlist (scan outputs removed, ``scan_en`` at 0) is proven
       equivalent to the release 1.3 RTL (``make eco-equiv``) and, in
       sign-off, to its synthesis, and the project's check is seen to fail
       on the release 1.2 netlist.
     - ECO record (runs/27_function_eco.rst) with both proofs and the failing
       one. ``+test=config`` on both ECO netlists (the sign-off's
       gate-level runs) must clear all three counts from nonzero values and
       read them back with a status read.
   * - C3
     - Serious
     - The board sees neither edge A nor the edge at which an event is
       counted. A dropped header that transfers at edge X is counted at
       X + 1. When ``link_out_ready`` holds the last WRITEBACK beat of a
       flush, edge A is the edge at which that beat transfers. A bench written
       from the interface cannot place a drop on either side of the clear.
     - The interface defines edge A at the ports and states that a dropped
       packet is counted one edge after its header transfers. The bench
       checks the split at A and that the ACK and the next status read add
       up to the drops sent.
     - ``+test=config`` must hold ``link_out_ready`` low over the last
       WRITEBACK beat and the ACK of a flushing, clearing CONFIG while
       unknown-opcode headers arrive at every edge from A - 3 to A + 3.
   * - C4
     - Serious
     - The interface says that no ACK is sent on a reset before edge A + 1.
       The ACK is in the output register from edge A, so if the logic enters
       reset at edge A + 1 with ``link_out_ready`` high, the ACK transfers at
       that edge, followed by SYNC.
     - The reset row of the interface is split at edge A, and the bench
       expects the ACK by the same rule.
     - ``+test=reset`` must put the reset at edges A, A + 1 and A + 2 with
       ``link_out_ready`` high and low, then check the ACK and the counts
       after SYNC.
   * - C5
     - Minor
     - No out-of-window or disabled access can be counted at edge A or A + 1.
       An out-of-window count rises at least three edges before the ACK
       state, and disabled accesses are counted by s + 7, while an action
       waits for the drain of 8 cycles after s. Four of the five held
       registers and two adders serve a case that no run can reach.
     - Only the dropped count keeps a held register. The window and disabled
       counts load their increment of edge A + 1 at the clear, and the
       interface limits the carried case to dropped packets.
     - ``+test=config``, whose status read after a clear reports window and
       disabled counts of 0
   * - C6
     - Minor
     - The count is 65,535 before edge A and a packet is dropped at A. If the
       held register took the applied increment, which saturation makes 0,
       that drop would be neither in the ACK nor in the new count.
     - The held register takes the raw event (``drop`` or a second CONFIG),
       not the increment.
     - ``+test=review``, with the dropped count saturated by single-beat
       unknown headers before a clearing CONFIG, inside the 40 s
   * - C7
     - Minor
     - A board that breaks the rule of one CONFIG outstanding sends a
       clearing CONFIG that reaches the pending register at edge A or A + 1.
       The interface gives no outcome for it.
     - The case is added to the interface. The new CONFIG waits in the
       pending register, and its bit 5 acts only after its own ACK, because
       the action register changes only when a CONFIG is taken.
     - ``+test=review``, with a second clearing CONFIG at edges A and A + 1

4. Review of the spare cell plan
================================

The spare cells of release 1.4 were reviewed once against the project at
release 1.3, before the placement script was written and before the spare
count was settled. The findings below were accepted and the plan was
changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 34 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - Serious
     - Spare scan flops with SE and SI tied low are counted against the
       ``scan_en`` tree by the clock tree stage, which then finds no buffer
       tree to all enable pins and stops. The stitch takes every SDFH cell
       into a chain, and flops kept off the chains fail the chain check.
     - Each spare flop is clocked from the tree, has D on its cluster's tie
       net and SE on the ``scan_en`` tree, and is stitched into a chain by
       location like every flop. A spare flop is not ``dont_touch``, since
       the stitch must connect it (ODB-0369 in the trial); every stage
       checks instead that each spare keeps its master and place. No check
       needed an exception by name, so there is no fault case for one.
     - Trial (runs/30_spare_trial.rst): stitch and clock tree logs. Scan
       chains, ``make scan-shift`` and the clock report on both grades'
       base layouts (runs/32_signoff.rst)
   * - S2
     - Serious
     - A spare flop whose clock pin is tied low is an unclocked register
       pin. The flow's timing check fails on it, and the clock tree stage
       ends in a Tcl error at the tie cell when it walks up from that pin.
     - Resolved by S1's scheme. The flow's timing check and the early
       sign-off ran on a placed trial layout with spares before the count
       was settled.
     - Trial (runs/30_spare_trial.rst): ``make ci-flow``, the floorplan
       check and ``signoff run --early``. CI runs the same on the placed
       design with its spares.
   * - S3
     - Serious
     - A census of release 1.3's cone cells and registers alone misses the
       tap buffers (91 at 1.06 GHz, 39 at 1.25 GHz) and the 2 hold cells,
       which a metal-only change can take only from spares. A fixed reach
       of 50 um puts the 14-cell cone that failed by 203 ps in the ECO
       trials at about 860 ps, against 772 ps at 1.25 GHz.
     - The census counts every cell that the change added, by kind, taps
       and hold cells included. The reach is derived from the change's
       deepest cone, built from the spares' sizes and timed at SS against
       800 ps less uncertainty, and the count follows from census and
       reach.
     - *Paging engine specification*, section 19. Census, reach and count
       in runs/31_spare_derivation.rst
   * - S4
     - Serious
     - A reach check that reports only the distance to the nearest spare
       of each kind passes with one cluster per 60 x 50 um tile, though
       only two to four NAND2 then lie within reach of any point against
       the tens that a change needs. A fault that removes a whole kind
       proves only presence.
     - The check counts, for each unit and kind, the unused spares within
       reach of the unit's cells and fails below the census's need (the
       whole of it for a control unit, a quarter for the others). Its fault
       case removes NAND2 spares near the stall control until one fewer
       than its need is left in reach.
     - ``make spare-reach`` on both grades' final DEF (runs/32_signoff.rst),
       ``spare-reach-case`` in CI and the sign-off's ``spare_reach_short``
       fault
   * - S5
     - Serious
     - Release 1.3 is rebuilt by ``make start`` and the functional ECO
       through the same stage scripts. Spares in those stages change the
       start's DEF, and its checksum check fails. ``make signoff`` finishes
       from the functional ECO and has fault entries that need the start
       layouts.
     - Release 1.4 finishes from the timing ECO stage and has no start,
       functional ECO, ``[frozen]`` table, ECO goals or start fault entries.
       Release 1.3 is built from its commit, b86c788.
     - Release 1.3 rebuilt from commit b86c788 with its start checksums
       matching (runs/31_spare_derivation.rst). Fresh-clone ``make signoff``
       of both grades (runs/32_signoff.rst). The README's build section
   * - S6
     - Minor
     - Every pin channel is a partial density blockage until detailed
       placement, so a rule of no spare in any placement blockage rules the
       channels out, while the plan asks for a few there, and bank
       registers at a channel's north end would lie 45 um from the nearest
       allowed row.
     - Macro halos, the channel mouth blockages and the scan strip keep
       spares out. The pin channels' partial blockages do not, and spares
       there count in the channel's density.
     - Floorplan check of the placed design (CI) and the density pictures
       of both base layouts (runs/images)

5. Review of the metal-only change
==================================

The plan of release 1.5 (the saturation flags built from the spare cells
of release 1.4) was reviewed once against the project at release 1.4,
before the patch and the change stage were written. The four serious
findings and one minor finding below were accepted, and the plan was
changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 34 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - Serious
     - Drop count at 65,535 with its flag 0, a CONFIG with bit 5 alone and
       an unmatched FILL header at edge A - 1: the drop counted at A
       overflows, the ACK reports 65,535 with the flag 0, and the clear
       loads the count with 1. A flag carried into the new count like the
       drop would read 1 on a count of 1 that lost nothing, and carrying
       the overflow of A needs a fourth register, since 65,535 after A does
       not tell 65,534 + 1 from 65,535 + 1.
     - Every flag is 0 after the clear at A + 1, since the new counts are
       then at most 2 and exact. The interface's section 6.3 gains the row.
     - Bench of the patched copy, flag test (drop count at 65,535, drops
       at A - 1, A and A + 1 around a bit-5 clear, flag in the ACK and in
       the next status read), on the RTL and in the sign-off's gate-level
       runs of both grades (runs/36_change_release.rst)
   * - M2
     - Serious
     - Freeing only the bound spares of ``dont_touch``: connecting a
       spare's input first disconnects it from the cluster's tie net, which
       is ``dont_touch``, and the database stops (ODB-0372). Freeing the tie
       nets too makes the stage's spare check stop on every bound spare
       that lost ``dont_touch``.
     - For each touched cluster the stage frees the bound spares and the
       tie net, rewires, and sets ``dont_touch`` back on both before the
       database is written.
     - The change stage of both grades and its log
       (runs/34_change_trial.rst, runs/35_change_signoff.rst)
   * - M3
     - Serious
     - The flags reach the link output through gates beside the west-edge
       pins, about 20 um from the stall control's column, whose AO22 stand
       at exactly their need. Binding the nearest spares leaves the stall
       control below its census need, the reach check fails, and ``make
       signoff`` stops, since the check is its prerequisite.
     - Binding prefers spares that keep every unit at its census need. The
       reach check stays a prerequisite of the base's sign-off; on the
       change's layout it runs in a report mode that lists what is left and
       which units fall below the census, and that mode is not a pass.
     - ``make spare-reach`` on both base layouts (pass) and ``make
       spare-left`` on both changes (0 of 38 units below the need), in
       runs/35_change_signoff.rst; ``spare-left-case`` in CI
   * - M4
     - Serious
     - The patched synthesis names the flag registers under
       ``u_configuration``, while the layout keeps ``spare_<n>_sdfh_0``, and
       equivalence found no partner for renamed added registers in release
       1.3. Taking the synthesis names instead adds and removes three cells,
       changes the clock tree's sinks by name and fails the stage's spare
       check.
     - Bound spares keep their names, and the flag registers of the
       change's synthesis netlist are renamed to their spares. Equivalence
       and the RTL check run on the first binding before the rest of the
       layout work.
     - Trial of equivalence, RTL, frozen and structure checks on the 1.25
       GHz grade's first binding (runs/34_change_trial.rst); the sign-off's
       equivalence of both grades (runs/36_change_release.rst)
   * - M5
     - Minor
     - The reach of 24.5 um was derived on a path with +244.9 ps of layout
       slack, while the flag cones start at the FILL compare and the
       disabled adder's carry. The new configurations have no rows in the
       record file, so its check fails until a first ``--record``. A spare
       flop's QN already drives the next flop's scan input.
     - The cones are timed on the base layout before binding, the first
       sign-off of each new configuration runs with ``--record``, and QN
       only gains loads.
     - ``make change-cone-timing`` of both grades, the record rows in
       ``runs/signoff.csv``, and scan shift through all 16 chains of both
       changes' netlists (runs/35_change_signoff.rst)

6. Review of the eight-bank derivative
======================================

The plan of release 1.6, the eight-bank derivative ``pge_8banks``
(*Paging engine specification*, section 21), was reviewed once against the
project at release 1.5. The review found that the RTL's units already
follow ``NUM_BANKS`` and that the hit and stall paths keep their depth at
8 banks. The four serious and five minor findings below were accepted, and
the plan was changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 34 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - Serious
     - The first plan kept the 16-bank height of 103.68 um and took the
       length from 47%, about 210 x 103.68 um. That outline is 2.0:1, while
       the requirements ask for 3.5:1 and the floorplan check in CI accepts
       no ratio outside 3.5 ± 0.01.
     - The derivative keeps 3.5:1 and 47% by the rule of the
       specification's section 16.1. Each side holds one row of two bank
       pairs across the middle of the height, the port registers stand in
       strips north and south of it, and the derivative has its own pin
       table with the pitch derived on each edge.
     - Floorplan check (``make check-floorplan BANKS=8``) at 3.5:1 on the
       derivative's placed design in runs 38, 39, 40 and 42; trial
       placement, run 38, with the centre column's density
   * - D2
     - Serious
     - The length was taken as A / 103.68 with A a core area. The core is
       then 205.68 x 99.36 um and starts 50.2% full, outside the floorplan
       check's band, and the outline would be frozen that way.
     - The core holds at least A, the die height is a multiple of 2.16 um
       and the core lies 2.16 um inside the die, as the specification's
       section 16.1 states.
     - Outline derivation in the specification's section 21.5 from the
       first 8-bank synthesis (run 38); floorplan check's utilization band
       and its failing case of the first outline (runs 38 to 42, CI); the
       locked goal on ``die_area_um2`` (runs 40 and 42)
   * - D3
     - Serious
     - The sustained workload preloads 64 pages over sets 0 to 31, built by
       ``make_page`` with a 5-bit set. With 16 sets four pages compete for
       each set of two ways, half of the steady phase misses, ``stall``
       rises in the hit window and the hit throughput falls far below
       270 Gb/s. Rows are drawn from the first 4 of a frame, so rows 4 to 7
       of an 8-row frame are never used.
     - The preload and the pool hold twice as many pages as there are sets,
       built from the set field of the size. Rows are drawn from every row
       of a frame, the distinct-bank function uses the bank field of the
       size, and the conflict-free pattern is chosen for 8 banks.
     - Sustained workload at 8 banks, with ``hit_gbps`` of at least 270, no
       stall in the hit window and the latency of all 8 banks (bench, runs
       39, 40 and 42); random runs with pages of the size's set field,
       which catch a wrong set field in 11 of 12 runs (run 40)
   * - D4
     - Serious
     - No SHA-256 of release 1.4's base layouts or release 1.5's change
       was committed, so a rebuild had nothing to be compared with. A base
       moved by one snap step would become the change's start, the frozen
       check would compare it with itself and pass, and release 1.5 would
       be signed off on base layers that differ from its masks.
     - Before ``rtl/``, ``tb/``, ``flow/`` or the Makefile changes, the
       SHA-256 of both grades' base (timing ECO DEF and netlist) and change
       (final DEF and netlist) is committed from a build of commit ce26785.
       Both 16-bank builds stop on a mismatch, with a case that must fail,
       and the sums are never renewed to make a build pass.
     - Checksums ``eco/checksums/*.sha256`` from a clean build of commit
       ce26785 (run 37), checked by ``make finish`` of each 16-bank flow
       folder in runs 37, 39, 40 and 42; case ``make release-sums-case``
   * - D5
     - Minor
     - At the first outline the centre column is 49.8 um wide, at about 76%
       local density, and 166 pins on each half of it need a pitch of three
       tracks. The 16-bank pin offsets, up to 256 um, lie off the
       derivative's die.
     - The west end is sized to its contents and the centre column takes
       the rest. The derivative has its own pin table with the pitch
       derived on each edge.
     - Trial placement's density map and pin table (run 38); region
       densities of the final layouts (runs 39 and 40)
   * - D6
     - Minor
     - ``random_requests`` marks banks on ``word[3:0]``. At 8 banks word 11
       looks free after bank 3 is taken, so the flush case of R1 gets
       queued writes and no longer tests what it should.
     - Banks are marked on the bank field of the size.
     - Random and config runs at 8 banks, with the check that
       distinct-bank traffic never meets (bench, runs 39, 40 and 42)
   * - D7
     - Minor
     - With ``BANKS=8`` at 1.06 GHz make still uses ``build/flow``,
       ``signoff/pge.toml`` and ``build/change/src``, and the stage stamps
       hash files only. An 8-bank run can then overwrite the frozen start
       of release 1.5's change.
     - The flow folder, the patched copy, the top name and the sign-off
       configuration follow from the bank count, and the count is stamped.
     - Both sizes built in one tree with the 16-bank checksums matching
       afterwards (runs 37, 39 and 40), and in fresh clones (run 42)
   * - D8
     - Minor
     - The level has no spare census, and the reach check lists
       ``bank[0..15]``.
     - The 1.06 GHz census is the need and 24.5 um the reach. The reach
       check takes its list of units from the design.
     - Spare reach check on the derivative's final DEF, unit list from the
       design (runs 39, 40 and 42)
   * - D9
     - Minor
     - Both blocks would carry the cell name ``pge`` in the LEF, Liberty,
       GDS and netlist.
     - The derivative's top is ``pge_8banks``, and each of its views is
       checked for that name.
     - Views of the derivative named ``pge_8banks``, checked by the
       sign-off's views and by the LEF, Liberty, GDS and netlist names
       (run 39); the committed views held by ``rebuilt`` (runs 40 and 42)

7. Review of the power recovery
===============================

The plan of release 1.7, the power recovery of ``pge``, ``pge_1g25`` and
``pge_8banks`` (*Paging engine specification*, section 22), was reviewed
once against the requirements and the project at release 1.6. The review
found the gate enables open in the right cycle (a bank's ``enable_q`` set
at the edge before the access, a tag macro's ``request_valid`` at the edge
before the lookup, the queue's ``write_valid`` and ``read_head``), the idle
values of the bank read register free, and the release 1.6 commit ef7fae8
holding the same ``rtl/``, ``tb/`` and ``flow/`` as the tree before the
fold. The two serious and two minor findings below were accepted, and the
plan was changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 34 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - Serious
     - The clock tree stage takes each macro clock pin off ``clk``, gives
       it a ``BUFx6f`` of its own and clocks it at least 30 ps
       (``MACRO_CLOCK_ADVANCE``) before the registers that drive it, which
       the hold budget of about 1,550 SRAM inputs rests on. With a gate
       inside the wrapper the stage finds no macro pin on ``clk`` and does
       nothing; a balanced pin loses 30 ps of hold at FF on every SRAM
       input, and 42 ps more if the gate's delay is not absorbed. One more
       hold cell per SRAM input takes 1,550 of the 2,062 cells left under
       the goal of 40,000 placed cells.
     - The stage finds each macro's gate by query through to its pin, fails
       on a macro pin without one, and hangs the gate high enough in the
       tree that the pin, after the gate's delay, is still early; the
       gate's enable is timed against that edge by the clock gating check.
     - The clock report's row of each gated macro pin at FF (advance over
       its earliest launching register, worst input hold slack), which
       fails on a pin without a gate (seen failing on run 43's ungated
       layout); hold cells against the goal; the sign-off's hold at FF
       (runs 45 and 46)
   * - P2
     - Serious
     - ``clock_gate`` is ``ICGx2``. A macro clock pin is 25 fF, about 27 fF
       with its wire, and the kit's tables give about 103 ps of rise
       transition into it at TT against the sign-off's 60 ps clock slew
       limit. A net with one sink gives the tree builder nothing to buffer,
       and repair does not resize clock cells, so all 24 gated pins would
       fail.
     - Either the gate drives the pin through the macro's own driver, or
       the macro gate is a wrapper of its own over a stronger gate,
       whichever a trial at placement and clock tree favours; the advance
       of P1 covers the gate's delay. The trial chose a wrapper of its own,
       ``macro_clock_gate``, over ``ICGx8DC``.
     - Trial of both at the clock tree stage (run 44); the sign-off's slew
       check on the 24 gated macro clock pins of each layout (runs 45 and
       46)
   * - P3
     - Minor
     - The savings were worked from the hit window, while the sign-off
       averaged power over the whole workload run, which also holds a
       preload of 64 misses and a flush of nearly every dirty frame. At
       1.25 GHz the fixed macro figure is 73.2 mW, not 62 mW.
     - Each configuration sets the sign-off's power window to the hit
       window by the two figures that the workload run prints; the
       baseline is a fold-only layout judged in the same window, and the
       targets are 20% (15% at eight banks) below it.
     - Fold-only baseline runs of the three implementations (run 43); the
       derivation in the specification's section 22.2; the goals' numbers
       with run 43 in each sign-off configuration
   * - P4
     - Minor
     - A tag gate opened by the lookup or the fill alone is shut at the
       miss handler's victim tag read (``tag_read``, port 0's macro): after
       a dirty miss from port 2, or in a flush, the WRITE would go to the
       page of the last lookup's set, and a wrong other-way tag would be
       written into all four copies.
     - Each macro gate's enable is the macro's present enable: for a tag
       macro ``request_valid || tag_read || tag_write``.
     - The locked bench's miss, dirty-miss and flush runs (``+test=miss``,
       ``+test=review,flags``, ``+test=config``) on the RTL and on the
       routed netlist at 16 and 8 banks, in the sign-off's bench and
       gate-level checks (runs 45 and 46)
