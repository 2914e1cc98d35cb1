.. ---------------------------------------------------------------------------
.. release_notes.rst : release notes of the paging engine
.. ---------------------------------------------------------------------------

==============================
Paging engine release notes
==============================

1. Release 1.8
==============

Release 1.8 repairs the order of a configuration action and the requests
captured just before it. A CONFIG whose header transferred one edge before
``stall`` fell raised the stall again one edge later, and the engine took
the action without the drain of that stall, ahead of the requests captured
at s + 1 to s + 3: a flush could send its ACK before a write captured at
s + 1 reached the board, a window change could serve such requests under
the new base, and a read that hit just before a disable could return 0. A
board that sends its next CONFIG as soon as an ACK arrives meets that
timing at every CONFIG. The miss handler now counts its drain from the
latest rise of the stall, the bench's ``+test=config`` run checks the case,
and the interface states three rules it left open. The three
implementations, ``pge`` at 1.06 and 1.25 GHz and ``pge_8banks``, were laid
out anew, with the ports, pins, outline, LEF abstract, latencies, the edges
of ``stall`` and every locked limit unchanged. Run 48 gave SIGNOFF PASS for
each of the three from fresh clones with ``--record``, and run 49 SIGNOFF
PASS with ``--release`` and nothing open from fresh clones of the release
commit 578ea2b.

1.1 What changed and why
------------------------

* The drain (commit 8faf370): ``drained`` in ``rtl/miss_handler.sv`` now
  requires the stall. The drain counter is cleared only at an edge after a
  cycle with the stall low, so in the cycle after the stall fell it still
  held the last stall window's full count, and a CONFIG that became pending
  at the falling edge was taken at once. No replay or action now starts
  while the stall is low, and in a cycle with the stall high the count is
  that of the current stall. The hit latency stays 7 cycles on every bank
  and the stall latency 3 at both sizes, and the stall still rises at the
  second edge after a CONFIG header transfers and falls at the second edge
  after its ACK has transferred.
* The bench (commit 539c4fb): at every ACK of every run the bench checks
  that each fetch that a request captured before the ACK needs has been
  sent and filled, and that no enabled request is still in the hit
  pipeline. ``+test=config`` adds four cases in which the CONFIG header
  transfers exactly one edge before ``stall`` falls, with emulation edges
  right after the fall and at s + 1 to s + 3: a flush (the board holds the
  writes captured at s + 1 when the ACK arrives), a window change (a write
  at s + 1 and reads of it at s + 2 are served under the old window), a
  disable (reads that hit at s + 1 and s + 2 return their data, and none
  counts as disabled) and a board that polls with a CONFIG at the edge
  after each ACK while the emulation runs. A case that cannot set up its
  timing fails. The run fails on release 1.7's RTL at 16 and 8 banks and
  passes on release 1.8's.
* The interface (commit 2b49651): section 5.1 allows idle cycles between
  the beats of a packet, section 5.4 says that the first data beat is the
  next beat after the header, section 3 gives the edge from which
  ``stall`` is high for a CONFIG, and section 6.1 the edge at which it falls
  after the ACK.
* The flow (run 47): the new layouts showed two faults of the flow, which
  earlier layouts had passed by chance. The spares stage counts a cluster
  for a unit only when each of its cells is in reach, since the reach check
  judges every spare on its own (commit 8ce5c17), and each macro gate's
  ``BUFx6f`` stands beside the driver of the tree net it hangs on, so that
  its wire to the macro no longer loads the tree (commit 3e2f641).
* Views: the timing models, spare lists and eight-bank hand-off
  constraints were rebuilt from the new layouts (commit 09359df).

In the cycle after the stall falls, a CONFIG whose header transferred one
edge before the fall is pending while ``stall`` is low, and ``stall`` rises
at the next edge. That is the edge the interface gives (from the second
edge after the header transfers), and a capture at that edge is served
under the old configuration with the others up to s + 3.

1.2 Figures
-----------

The main figures against the limits and goals are listed below, from run
48's sign-off of each implementation from a fresh clone with ``--record``;
release 1.7's are run 45's. Power, setup and static drop rest on the kit's
abstract SRAM views and are estimates (est.).

===============================  ==================  ==================  ==================
Figure                           ``pge``             ``pge_1g25``        ``pge_8banks``
===============================  ==================  ==================  ==================
Power, hit window, release 1.7   107.58 mW           126.59 mW           75.93 mW
Power, release 1.8               107.34 mW           127.17 mW           75.97 mW
Power goal                       at most 124.51 mW   at most 147.01 mW   at most 85.19 mW
Standard cells, release 1.8      19.17 mW            23.63 mW            17.16 mW
Standard-cell goal               at most 21.39 mW    at most 26.16 mW    at most 18.55 mW
Setup slack, func, SS (est.)     +164.6 ps           +92.0 ps            +142.8 ps
Setup slack, release 1.7         +47.1 ps            +62.8 ps            +124.1 ps
Hold slack, FF                   +11.2 ps            +8.2 ps             +7.3 ps
Shift mode, setup at SS          +4.25 ns            +4.27 ns            +4.24 ns
Port register skew (sign-off)    26.1 ps             19.9 ps             20.2 ps
Placed cells (goal 40,000)       38,900              39,026              31,072
Spare clusters                   84                  88                  76
Hold cells                       1,965 (5,000)       2,226 (2,500)       1,605 (5,000)
Static drop (est.)               1.27%               1.53%               1.23%
Hit latency, stall latency       7, 3 cycles         7, 3 cycles         7, 3 cycles
Mutants caught                   29/30, 20/20        29/30, 20/20        30/30, 20/20
===============================  ==================  ==================  ==================

The setup slack rose at both grades and at eight banks, because the macro
gates' buffers no longer load the tree nets of the registers around them.
The worst path at 1.06 GHz is still the ``link_out_ready`` input through
the hold cells of the input port registers.

1.3 Views
---------

The LEF abstracts are those of release 1.7 (and 1.6), byte for byte. The
timing models of each implementation, the eight-bank hand-off constraints
and the spare lists were rebuilt; the sign-off's ``rebuilt`` check holds
the first two. The integration notes (section 16) give the new clock
insertion delay.

1.4 What was not rerun
----------------------

The Murphi models were not rerun, since the link protocol is unchanged.
The spare census was not redone; the census of the specification's section
19 is the need, and the reach check passed on each layout. No metal-only
change was made, so no ECO script or patch was written for this release. CI ran on the
release commit and passed its 16 checks (run 49).

1.5 Known weaknesses of release 1.8
-----------------------------------

* Where a macro gate's climb for the advance stops at three times the
  reach, the gate's buffer now adds its wire to the macro's clock alone.
  Bank 11's pin at 1.25 GHz is clocked 24.9 ps after its earliest launching
  register at FF, and its inputs hold at +22.1 ps after repair. The least
  advance elsewhere is 6.4 ps (bank 11) at 1.06 GHz and 12.5 ps (bank 7) at
  eight banks (clock report, runs 47 and 48). Every macro input holds at 14.6 ps
  or more at FF (16.0 ps in release 1.7), and the sign-off's hold check
  passed on every layout.
* The 1.25 GHz grade has 2,226 hold cells against its limit of 2,500
  (1,998 in release 1.7).
* In the new cases edge s itself is never an emulation edge, though the
  interface allows it, because a clock controller would have to enable it
  before it sees the fall. The polling board sends status reads alone, so
  actions back to back are covered only by the three directed cases. The
  check at each ACK takes capture + 7 as the bound of the hit pipeline, not
  the exact length of the drain.
* The new cases' own set-up checks, which fail a case whose CONFIG header
  does not land one edge before the fall or whose captures miss s + 1 to
  s + 3, are not a fault of the sign-off. Their failure on a late header is
  shown by ``tests/cases/config_fall_late.patch`` (run 49), by hand.
* As in release 1.7: the power saving rests on the abstract SRAM views'
  clock-pin model, mutants that only hold a gate open are invisible to a
  functional bench (mutant 11 at both grades, ``scan_en`` stuck at 1 at
  the ``SE`` pin of bank 12's read gate, was set aside by the scan-mode
  rule in run 48; at eight banks the rule set aside mutant 12, ``scan_en``
  stuck at 0 at a port output slot's gate), and the surviving mutant of
  release 1.0 (``rtl/tag_state.sv``, line 48) still survives at both
  grades.
* No limit misstates the requirements, so ``signoff/pending`` does not
  exist.

2. Release 1.7
==============

Release 1.7 is a new base layout of the three implementations, ``pge`` at
1.06 and 1.25 GHz and ``pge_8banks``, with the power of the sustained
workload recovered (*Paging engine specification*, section 22). ``rtl/``
and ``tb/`` now hold release 1.5's function with the saturation flags: the
locked bench is release 1.5's, and the RTL part of
``eco/saturation_flags.patch`` was applied to ``rtl/`` (both equal, byte
for byte, the patched copies of a build of ef7fae8). The configurations of
release 1.5's change, ``pge_flags`` and ``pge_1g25_flags``, are retired.
In the hit window of the sustained workload the power fell from 155.6 to
107.6 mW at 1.06 GHz (-30.9%), from 183.8 to 126.6 mW at 1.25 GHz
(-31.1%) and from 100.2 to 75.9 mW at eight banks (-24.3%), estimates on
the abstract SRAM views, with the function, ports, pins, outline, LEF
abstract, latencies and every locked limit unchanged. Run 45 gave SIGNOFF PASS for each of the
three from fresh clones with ``--record``, and run 46 SIGNOFF PASS with
``--release`` and nothing open from fresh clones of the release commit
de21fc9.

2.1 What changed and why
------------------------

* The fold (commit f401756): ``rtl/`` and ``tb/`` hold the saturation
  flags, the eight-bank copy is generated from them without the patch,
  and the 16-bank bench lists run the flags test (commit 96874cd).
* The power window (commit 53ee1c5): each configuration's sign-off power
  is the sustained workload's hit window, between the two figures that
  the workload run prints. The fold-only layouts of run 43 are the
  baseline, judged in that window: 155.649, 183.764 and 100.235 mW.
* Macro clock gating (commit dd77dc5): all 24 macro clock pins (16 at eight
  banks) have a clock gate of their own, ``macro_clock_gate`` over
  ``ICGx8DC``, enabled by the macro's present enable (a bank's
  ``enable_q``; a tag macro's ``request_valid || tag_read || tag_write``;
  a queue macro's ``write_valid`` for ``wclk`` and ``read_head`` for
  ``rclk``) and open in scan shift. It saved 46.0, 54.0 and 22.9 mW of the
  macros' Liberty power.
* The bank read register is loaded only in the cycle after its macro was
  enabled (commit dd77dc5). The registers' power fell by 1.2, 1.6 and 0.7
  mW, and the combinational cells', which the read data no longer toggles
  in idle cycles, by 0.8, 1.4 and 0.9 mW.
* The clock tree stage finds each macro's gate by query, fails on a pin
  without one, and clocks each gate through a ``BUFx6f`` of its own hung
  ahead of the macro's registers (commits 2f71723 and 2e965c6). The trial
  of run 44 chose ``ICGx8DC`` over ``ICGx2`` with a driver, and the first
  gated layouts showed why the gate needs a buffer in front of its 6.2 fF
  clock input (run 44).
* The clock report has a row for each gated macro pin at FF: its gate, the
  advance over its earliest launching register and the worst hold slack of
  its inputs. A pin without a gate fails the report.
* ``scripts/power_split.py`` splits the sign-off's per-instance power by
  kind of cell, macro kind and unit, and compares two layouts.
* Each configuration carries the power goals of release 1.7 (section 2.2).
* Views: the eight-bank GDS, netlist and parasitics left ``views/``; every
  layout has one parasitics file, since the kit has one set of extraction
  rules (integration notes, section 15.3).
* No other register group was gated, and no Vt was changed: the
  specification's section 22 gives the reasons.

2.2 Figures
-----------

The main figures against the limits and goals are listed below, from run
45's sign-off of each implementation from a fresh clone with ``--record``;
the baseline is run 43. Power, setup and static drop rest on the kit's
abstract SRAM views and are estimates (est.).

===============================  ==================  ==================  ==================
Figure                           ``pge``             ``pge_1g25``        ``pge_8banks``
===============================  ==================  ==================  ==================
Power, hit window, run 43        155.65 mW           183.76 mW           100.24 mW
Power goal                       at most 124.51 mW   at most 147.01 mW   at most 85.19 mW
Power, release 1.7               107.58 mW (-30.9%)  126.59 mW (-31.1%)  75.93 mW (-24.3%)
Standard cells, run 43           21.39 mW            26.16 mW            18.55 mW
Standard cells, release 1.7      19.32 mW            23.03 mW            17.12 mW
Macros' Liberty power, 1.7       26.26 mW            30.40 mW            24.81 mW
Setup slack, func, SS (est.)     +47.1 ps            +62.8 ps            +124.1 ps
Hold slack, FF                   +8.6 ps             +7.5 ps             +10.2 ps
Shift mode, setup at SS          +4.22 ns            +4.27 ns            +4.26 ns
Port register skew (sign-off)    25.9 ps             29.7 ps             22.7 ps
Placed cells (goal 40,000)       39,819              38,648              31,016
Hold cells                       2,301 (5,000)       1,998 (2,500)       1,735 (5,000)
Static drop (est.)               1.29%               1.51%               1.24%
Hit latency, stall latency       7, 3 cycles         7, 3 cycles         7, 3 cycles
Mutants caught                   29/30, 20/20        29/30, 20/20        30/30, 20/20
===============================  ==================  ==================  ==================

2.3 Views
---------

The LEF abstracts are release 1.6's, byte for byte. The timing models of
each implementation and the eight-bank hand-off constraints were rebuilt
and are held by the sign-off's ``rebuilt`` check; the spare lists are new.
The integration notes (section 15) give the new clock insertion delay,
the power for the chip, and how to build every view.

2.4 What was not rerun
----------------------

The Murphi models were not rerun, since the link protocol is unchanged.
The spare census was not redone; the census of section 19 is the need and
the reach check passed on each layout. The timing of the spare cones of
release 1.5's change (``make change-cone-timing``) was not rerun: no
change is open. CI ran on the release commit and passed its 16 checks
(run 46).

2.5 Known weaknesses of release 1.7
-----------------------------------

* The power saving rests on the abstract SRAM views' clock-pin model,
  which charges every edge whatever the enables are. On a compiled SRAM
  whose model charges a deselected cycle less, the saving is smaller.
* A mutant of the gating logic that only holds a gate open is invisible
  to any functional bench: the macros' own enables stay connected, so an
  open gate clocks a macro that is not enabled and changes nothing it
  holds or returns, and an open read gate loads the bank read register
  in cycles in which the selects ignore it. Such mutants are a gate
  enable stuck at 1 (a bank's ``enable_q`` at its gate, a tag macro's
  ``tag_enable``, ``write_valid`` or ``read_head`` at a queue gate,
  ``read_q``), the gate's ``SE`` or ``scan_en`` stuck at 1, and
  ``read_q <= enable_q`` turned into a constant 1. Of the mutants that the sign-off drew in run
  45, one is of this kind: ``scan_en`` stuck at 1 at the ``SE`` pin of bank
  12's read gate (mutant 11 at both grades), which the mutants check set
  aside by its rule for scan mode. They cost
  power only, which the sign-off's power check and goals would show if
  they held every gate open; the design was not changed for them.
* Setup at SS at 1.06 GHz is +47.1 ps, against run 43's +131.9 ps: the
  worst path runs from the ``link_out_ready`` input into the link
  transmitter through a hold cell on a segment shared with the input port
  register's hold path.
* The placed cells at 1.06 GHz are 181 below the goal of 40,000: the 24
  macro gates with their buffers, 16 read gates, 16 ``read_q`` flops and
  439 more hold cells than run 43.
* The gates of some banks stop at the highest net within three times the
  reach, so their pins are less than ``MACRO_CLOCK_ADVANCE`` ahead of
  their earliest launching register at FF: as little as 9.5 ps (bank 10)
  at 1.06 GHz, 9.9 ps (bank 15) at 1.25 GHz and 7.6 ps (bank 7) at eight
  banks (clock report, run 45). The hold slack of every macro input at FF
  is 16.0 ps or more.
* As in release 1.6, with the surviving mutant of release 1.0
  (``rtl/tag_state.sv``, line 48).
* No limit misstates the requirements, so ``signoff/pending`` does not
  exist.

3. Release 1.6
==============

Release 1.6 adds the eight-bank derivative ``pge_8banks`` beside the
16-bank releases (*Paging engine specification*, section 21). It has 8
frame banks, 32 frames and 16 KB of pages, the function of release 1.5 with
the saturation flags, and the ports, pin names, protocol and latencies of
``pge``, at 1.06 GHz in a frozen outline of 294.84 x 84.24 um. ``rtl/`` is
unchanged; make builds the derivative from a generated copy with
``NUM_BANKS`` = 8 (``make BANKS=8``). The 16-bank releases are unchanged:
every layout of both grades and both changes matches release 1.5's
checksums. Run 42 gave SIGNOFF PASS for ``pge_8banks`` from a fresh clone
against the record rows, and ``--release`` gave SIGNOFF PASS with nothing
open; the four 16-bank configurations passed whole in fresh clones of the
same commit.

3.1 What changed and why
------------------------

* The derivative's build, floorplan, pin table, spares and sign-off
  configuration (runs 37 to 39). The bank count, top name and folders
  follow from ``flow/size_8banks.mk``. The outline derivation and the
  floorplan are in the specification's sections 21.5 and 21.6.
* Bank registers in their pin channels (run 40). A bank register lies on
  two-pin nets between its macro pin and a select in the centre column, so
  the placer left the registers of banks 6 and 7 short of their channel.
  Each pair's registers now have a placement region over its channel.
  Setup at SS rose from +104.4 to +140.1 ps and routed wire grew 4%.
  Holding the replay queue's staging west of the centre column cost 40%
  of wire and 36 ps of setup at placement and was dropped.
* The locked limits hold the outline as a goal on ``die_area_um2`` (at
  most 24,838 um²).
* Bench: the random runs build their pages from the size's own set field,
  and the reset run gains the shortest reset at every edge around a dirty
  miss's WRITE, which catches the derivative's mutant 97 (run 40).
* Views: the GDS is written without library dates, and ``make views``
  writes gzip copies of the GDS, netlist and parasitics. The 16-bank GDS
  files lost their dates too; their DEFs and netlists are unchanged.
* ``make ci`` runs its 17 checks in three lanes side by side, in 8.6
  minutes on a fresh clone against 23.1 before (run 41).

3.2 Figures
-----------

The main figures of the derivative against the 1.06 GHz grade's limits are
listed below, from run 42's sign-off of the release commit in a fresh
clone. Figures that rest on the kit's abstract SRAM views are estimates
(est.).

==============================  ======================  ======================
Figure                          Limit                   Release 1.6, run 42
==============================  ======================  ======================
Setup slack, func, SS           943 ps                  +140.1 ps (est.)
Hold slack, func and shift, FF  8 ps uncertainty        +9.2 ps
Shift mode, setup at SS         10 ns                   +4.27 ns
Hit throughput                  270 Gb/s                271.47 Gb/s
Hit latency                     7 cycles, every bank    7 on each of 8 banks
Stall latency                   at most 4 cycles        3 cycles
Port register skew (sign-off)   5% or 30 ps             21.0 ps
Outline                         at most 24,838 um²      24,837 um²
Placed cells                    about 30,000-32,000     30,820
Cell area                       none                    5,782 um²
Wire length                     none                    423,044 um
Power at TT                     none                    94.4 mW (est.)
Static drop                     3% per rail             1.57% (est.)
SLVT share                      at most 35%             1.0%
Hold cells                      at most 5,000           1,395
Spares                          1.06 GHz census         2,250 in 75 clusters
Mutants caught                  85%, 70% in control     30/30, 20/20
==============================  ======================  ======================

3.3 Views
---------

Every view of the derivative is kept in ``views/`` and held by the
sign-off's ``rebuilt`` check: ``pge_8banks.lef``, timing models at SS, TT
and FF, hand-off constraints of both modes, and gzip copies of the GDS,
the final netlist and each corner's parasitics, with the spare list. The
integration notes (section 14) list what a chip does differently for the
derivative.

3.4 What was not rerun
----------------------

The Murphi models were not rerun, since the link protocol is unchanged.
The spare census was not redone; the 1.06 GHz census of release 1.5 is the
need. The saturation flags test in ``eco/saturation_flags.patch`` still
builds its pages the old way.

3.5 Known weaknesses of release 1.6
-----------------------------------

* The replay queue's staging stays beside the ports, in the centre column
  and the north strip over the west bank group, 3.6% of it in the west
  end. Its 405 request inputs fan out to seven rows each, and holding it
  near the queue macros cost 40% of wire and 36 ps of setup.
* Spares are 7.3% of the derivative's cells (2 to 4% first expected), more
  than run 39's 6.6%, because the bank units in their channels need
  clusters of their own within reach.
* The sustained workload pairs tags 3 and 7, both odd, so a wrong set
  field at 8 banks escapes it; the other 11 runs catch it.
* Mutant 97 shows only for a reset of exactly three cycles, and the reset
  run now takes 100,731 of its 120,000-cycle watchdog at 16 banks.
* The bench's build takes about ten minutes on one core, which lengthens
  every sign-off's bench, coverage and mutant runs.
* The record rows hold the conflict rates of seed 1 alone; the
  specification's section 21.3 gives the six seeds pooled.
* As in release 1.5, with the surviving 16-bank mutant of release 1.0
  (``rtl/tag_state.sv``, line 48).
* No limit misstates the requirements, so ``signoff/pending`` does not
  exist.

4. Release 1.5
==============

Release 1.5 is the first metal-only change of the paging engine: the
status register gains three sticky saturation flags in bits 3:1
(*Paging engine interface*, section 7), built on each grade's routed base
layout of release 1.4 from its spare cells, on the metal and via layers
alone (*Paging engine specification*, section 20). No cell was added,
removed, moved or resized, fill included; the outline, pins, pin order,
clock tree and LEF abstract are release 1.4's. Run 36, from a fresh clone,
gave SIGNOFF PASS for the change configurations of both grades with
``--record``, and ``--release`` on the same builds gave SIGNOFF PASS with
nothing open. The base configurations ``pge`` and ``pge_1g25`` still pass
on the base layouts (run 35).

4.1 What changed and why
------------------------

* The flags (runs 34 and 35). A flag is set at the edge at which its
  counter would pass 65,535, and cleared by reset and by CONFIG bit 5 at
  edge A + 1. An overflow at edge A or A + 1 is not carried, since the new
  counts are then exact (design review M1). The RTL and bench change is
  the patch ``eco/saturation_flags.patch``, which make applies to a copy
  under ``build/change/src``; ``rtl/`` and ``tb/`` are release 1.4's.
* The change stage (``flow/spare_change.mk``, ``flow/spare_change.tcl``).
  The patched copy is synthesized, its changed cones are found against the
  base layout's own netlist, the three changed link output bits keep their
  base cones and gain one OR term each, the new logic is mapped onto the
  spare kinds alone, timed on the base layout before binding, bound to the
  nearest unused spares that keep every unit at its census need, and
  rewired on the routed base database, with ``dont_touch`` freed and set
  back around the rewiring (M2, M3). The flags use spare flops in place:
  D moves off the tie net and QN only gains loads, and clock, scan enable
  and scan input stay, so the tree and the chains are unchanged (M5).
* Sign-off: ``signoff/pge_flags.toml`` and ``signoff/pge_1g25_flags.toml``
  take the patched copy as RTL and bench, its synthesis with the flags
  named after their spare flops as the synthesis netlist (M4), and a
  ``[frozen]`` table on the base layout that keeps ``base_layers``,
  ``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``, with
  the goals ``cells_added``, ``cells_removed``, ``cells_moved`` and
  ``cells_resized`` all 0 and ``nets_rerouted`` recorded. ``make signoff``
  builds the base with its checks and the spare reach check, then the
  change with its own checks, and runs the change's configuration; ``make
  signoff-base`` runs the base's.
* The spare reach check judges the base layouts and stays a prerequisite
  of their sign-off. On the change's layout ``make spare-left`` lists the
  spares left against the census; that report is not a pass.
* Hand-off: timing models of the change at SS, TT and FF for both grades
  and the spare lists with the bound spares marked. The abstract is
  unchanged.

4.2 Figures
-----------

The main figures of the change against release 1.4's base layouts (run
32). Figures that rest on the kit's abstract SRAM views are estimates
(est.). No figure of the layout moved by more than 2%.

===============================  ==================  ==================  ==================  ==================
Figure                           1.06 GHz, run 32    1.06 GHz, run 36    1.25 GHz, run 32    1.25 GHz, run 36
===============================  ==================  ==================  ==================  ==================
Setup slack, func, SS            +103.3 ps (est.)    +103.0 ps (est.)    +74.4 ps (est.)     +75.0 ps (est.)
Hold slack, func and shift, FF   +8.8 ps             +8.8 ps             +10.0 ps            +10.0 ps
Shift mode, setup at SS          +4.31 ns            +4.31 ns            +4.29 ns            +4.29 ns
Port register skew (sign-off)    36.5 ps             36.5 ps             29.5 ps             29.5 ps
Placed cells                     37,938              37,938              38,055              38,055
Cell area                        6,901 um²           6,901 um²           6,947 um²           6,947 um²
Wire length                      667,464 um          668,177 um          677,578 um          678,257 um
Standard-cell power              13.72 mW            13.72 mW            16.21 mW            16.21 mW
Static drop, VDD                 1.89% (est.)        1.89% (est.)        2.22% (est.)        2.22% (est.)
Spares bound                     -                   28                  -                   27
Nets rerouted (sign-off)         -                   112                 -                   138
===============================  ==================  ==================  ==================  ==================

The change's synthesis netlist (the patched copy synthesized at the
grade's period) has 28,331 cells at 1.06 GHz against the base synthesis's
27,672 (+2.4%) and 27,519 against 27,568 at 1.25 GHz. That netlist is only
the reference of the equivalence check; the layout keeps the base cells.

The flag cones were timed before binding on the base layout at SS, with
each new cell at the mean of its pins: +99.5 ps at 1.06 GHz and +30.8 ps
at 1.25 GHz as placed, and +90.2 and +18.2 ps with the whole reach of
24.5 um on every new net, against 943 and 800 ps less 28 ps of
uncertainty. After binding, routing and extraction, the changed and added
registers' worst setup was +82.4 and +65.3 ps and their worst hold +55.4
and +54.8 ps in the flow's timing. The change stage took 21 and 22 s on 4
threads, against about 4 minutes for the base flow from floorplan to the
timing ECO; finding, mapping, timing and binding the cones took about a
minute more.

4.3 Views
---------

Both grades' LEF abstracts are byte-identical to ``views/pge.lef``. The
six timing models of the change replace release 1.4's, and the model check
passed on both grades. The GDS, netlist and parasitics are the change's.
The hand-off constraints are unchanged. The integration notes (section 13)
list what the chip takes and the spares left.

4.4 What was not rerun
----------------------

The Murphi models were not rerun: the flags add no message and no state to
the link protocol. The census of spare needs was not redone for this
change; the spares left are reported against the census of release 1.3's
change. Release 1.4's base sign-off was rerun on the working build's base
layouts (run 35), not on the fresh clone of run 36, whose base layouts are
the same byte for byte.

4.5 Known weaknesses of release 1.5
-----------------------------------

* The timing of the cones before binding assumes each new net carries at
  most the reach. The binder may take a spare up to 30.6 um from a cell's
  place, and a base net that gains a pin is estimated at the places, so
  that model does not bound the binding that was made; the extracted
  timing after binding is the judged figure.
* The OR form of a changed register is found by random simulation on
  three pattern sets, on a select that is 1 in a few states per thousand;
  only equivalence proves it. A form that needs more than two selects is
  not found, and its cone is then copied whole.
* The cone finder's cuts on release 1.3's change came from the base
  synthesis, which is unsafe where repair changed the logic around a gate
  that keeps its name (run 34); release 1.3 passed equivalence, so no such
  gate lay in its cones.
* Binding prefers spares that keep every unit at its census need, but a
  binding that cannot do so takes the nearest spare and only reports the
  units left short.
* The bench runs the flags test within the review run
  (``+test=review,flags``), since the sign-off takes at most twelve bench
  runs, so a failure of either reports that one run. The test takes about
  930,000 cycles, most of them filling the out-of-window count one replayed
  access at a time.
* The bench sees the window flag cleared by bit 5 but not by reset, which
  would need a second fill of 65,536 accesses; the reset clear is seen for
  bits 1 and 3, and the RTL clears all three in one branch. The exact edge
  is seen for bit 1 only, since the other two counts cannot change near
  edge A. The scan shift of the flags is covered by ``make scan-shift`` on
  the netlists, not by the bench.
* A probe of the bench found that, with the engine disabled and emulation
  edges given while a clearing CONFIG runs, accesses counted at edge A are
  lost from the disabled count. The interface's section 6.3 rests on the
  clock controller giving no emulation edge while ``stall`` is high
  (interface, section 3), which the bench's controller obeys; the clear
  logic is release 1.3's, and the flags do not change it.
* As in release 1.4: the spare count above the 2 to 4% first expected,
  the reach resting on one path of release 1.3's change, spare flops not
  ``dont_touch``, no ``[[allow]]`` for the spares, tight spare columns at
  the west edge, setup that follows the placement, abstract typical-only
  SRAM views, input port registers with about half of the hold cells, no
  full layout in CI, the surviving mutant of release 1.0
  (``rtl/tag_state.sv``, line 48), pessimistic macro power in the drop
  analysis, a cut-down Murphi model, functional-mode timing models only
  and picture shading by inference.
* No limit misstates the requirements, so ``signoff/pending`` does not
  exist.

5. Release 1.4
==============

Release 1.4 is a new base layout of both speed grades, laid out from
scratch from ``rtl/`` (the function of release 1.3, CONFIG bit 5
included), with clusters of spare cells placed and tied so that a later
fix can be made on the metal layers alone (*Paging engine specification*,
section 19). The function, outline, pins, pin order and LEF abstract are
release 1.3's; every cell placement, the clock tree and the routes are new.
Run 32, from a fresh clone, gave SIGNOFF PASS for both grades with
``--record``, and run 33, ``--release`` on the same builds, gave SIGNOFF
PASS with nothing open.

5.1 What changed and why
------------------------

* Spare cells (runs 30 to 32). Identical clusters of 29 LVT spares and a
  tie cell, sized from a census of every cell that release 1.3's change
  added, tap buffers and hold cells included (``eco/census_GRADE.txt``).
  The reach of 24.5 um is derived from timing: the change's deepest cone,
  built from spares with that wire on every net, meets 800 ps at SS less
  uncertainty with +2.0 ps (``make spare-reach-timing``). Each control
  unit has the whole census within reach and every other unit a quarter of
  it: 79 clusters (2,370 spares) at 1.06 GHz and 78 (2,340) at 1.25 GHz,
  6.2% and 6.1% of the standard cells and 3.5% of the cell area.
* ``flow/spares.tcl``, a stage between global placement and the scan
  stitch, finds rows, halos, blockages and units by query, places a line
  of clusters along the central channel and then each unit's clusters in
  the least dense bins within reach of its cells, and fixes them. The
  combinational spares, ties and tie nets are ``dont_touch``; the spare
  flops are clocked from the tree and stitched into the chains, and every
  stage checks that each spare keeps its master and place.
* ``make spare-reach`` (``scripts/spare_reach.py``) counts, for each unit
  and kind, the unused spares within reach on the final DEF and fails
  below the need. It runs before each sign-off, CI runs it on the placed
  design and on a copy short of spares, and the sign-off plants the same
  shortfall as the fault ``spare_reach_short``.
* Port buffers. Synthesis of ``rtl/`` at 800 ps left a buffer as the only
  load of six link inputs, which the flow took for their port buffers 52 um
  from the pins; the timing model then read their slack up to 24 ps high. Those
  buffers are now removed before the port buffers are placed (run 32).
* Sign-off: each grade finishes from its timing ECO stage, as in release
  1.2. The configurations have no ``[frozen]`` table, no ECO goals and no
  fault entry that needs a start layout. The start layouts, their
  checksums and the functional ECO stage of release 1.3 left the tree;
  release 1.3 is built from its commit, b86c788.
* Hand-off: a spare list of each grade (``views/pge_spares.txt``,
  ``views/pge_1g25_spares.txt``, written by ``make views``), and timing
  models rebuilt from the base layouts.

5.2 Figures
-----------

The main figures of run 32 against release 1.3 (run 28). Figures that rest
on the kit's abstract SRAM views are estimates (est.).
``runs/32_signoff.rst`` has the full table with the cause of every move
beyond 2%.

===============================  ==================  ==================  ==================  ==================
Figure                           1.06 GHz, run 28    1.06 GHz, run 32    1.25 GHz, run 28    1.25 GHz, run 32
===============================  ==================  ==================  ==================  ==================
Setup slack, func, SS            +111.9 ps (est.)    +103.3 ps (est.)    +67.2 ps (est.)     +74.4 ps (est.)
Hold slack, func and shift, FF   +10.9 ps            +8.8 ps             +6.7 ps             +10.0 ps
Port register skew (sign-off)    26.5 ps             36.5 ps             32.4 ps             29.5 ps
Placed cells                     35,828              37,938              36,184              38,055
Of them spares                   -                   2,370               -                   2,340
Cell area                        6,676 um²           6,901 um²           6,636 um²           6,947 um²
Wire length                      670,708 um          667,464 um          647,787 um          677,578 um
Standard-cell power              13.66 mW            13.72 mW            15.88 mW            16.21 mW
Static drop, VDD                 1.89% (est.)        1.89% (est.)        2.22% (est.)        2.22% (est.)
Hold cells                       1,974               1,687               1,677               1,712
===============================  ==================  ==================  ==================  ==================

The spares take 243.0 and 239.9 um² of cell area. At 1.25 GHz the wire
grew by 4.6%, of which the spares' tie and chain nets are 0.4%; the rest
follows the new placement, as the 1.06 GHz grade's 0.5% less wire under
the same rule shows. Setup and hold moved by at most 8.6 ps, within 2% of
the period.

5.3 Views
---------

Both grades' LEF abstracts are byte-identical to ``views/pge.lef``, so a
floorplan made for release 1.3 takes release 1.4 as it stands. The six
timing models were rebuilt from the base layouts, and the model check
passed on both grades. The GDS, netlist and parasitics are the base
layouts'. The hand-off constraints are unchanged. The integration notes
(section 12) list what the chip takes.

5.4 What was not rerun
----------------------

The bench and ``tb/`` are those of release 1.3 and are locked; the Murphi
models were not rerun, since the function did not change. No metal-only
change has been made from the spares yet, so the procedure of the
specification's section 19.6 is untried. Release 1.3 was rebuilt from its
commit for the census and the reach (run 31), and its sign-off was not run
again.

5.5 Known weaknesses of release 1.4
-----------------------------------

* The spare count, 6.2% and 6.1% of the standard cells, lies above the 2
  to 4% first expected. The control units lie along 150 um, and the
  stall control's two registers on the west edge need 20 clusters of their
  own within 24.5 um; the need per unit was not relaxed.
* The reach rests on one path of release 1.3's 1.25 GHz change, with the
  launching register's clock arrival and the whole reach on each of its 14
  nets. A spare flop on another leaf moves it by about 1 um for each 20 ps.
  The 1.06 GHz change was not timed at 800 ps.
* The spare flops are not ``dont_touch``, because the scan stitch must
  connect them. A later stage that resized or moved one would be caught by
  the stage's own check, not prevented.
* The structure check lists no spare under ``[[allow]]``: it reports no
  finding on the spares' constant inputs and open outputs and rejects an
  entry that matches nothing (run 30).
* The clusters of a small unit in an empty area stand in one tight column
  (17 at the west edge beside the stall pin). A first pass that kept them
  apart ended 53 ps lower in setup at 1.06 GHz and did not cure the port
  model error that it was meant for, so it was not kept (run 32).
* The stages' setup repairs stop at their margins (40 and 30 ps), so the
  final setup slack follows the placement: seven layouts of the same rule
  ended between +37.9 and +105.3 ps at 1.06 GHz (runs 30 and 32).
* As in release 1.3: setup rests on abstract typical-only SRAM views;
  input port registers take about half of the hold cells; CI does not
  build either grade's layout; the surviving mutant of release 1.0
  (``rtl/tag_state.sv``, line 48); pessimistic macro power in the drop
  analysis, a cut-down Murphi model, functional-mode timing models only,
  and picture shading by inference.
* No limit misstates the requirements, so ``signoff/pending`` does not
  exist.

6. Release 1.3
==============

Release 1.3 adds CONFIG bit 5, clear counters, which reads and restarts the
three status counters in one CONFIG (*Paging engine interface*, section
6.3). The change was made as a late change is made on this block
(*Paging engine specification*, section 18): on the routed layout of
release 1.2 in each speed grade, by a functional ECO, with every start cell
locked and no new synthesis or layout of the block. The outline, pins,
pin order, clock tree and every cell of release 1.2 but the replaced
counter logic stay where they were; the LEF abstract is byte-identical to
release 1.2's. Run 28, from a fresh clone, gave SIGNOFF PASS for both
grades with ``--record``, and run 29, ``--release`` on the same builds,
gave SIGNOFF PASS with nothing open. The start, cone and ECO targets named
below stand at commit b86c788, from which release 1.3 is built.

6.1 What changed and why
------------------------

* The interface (section 6.3, the ACK rows and section 7) and the
  specification (section 8) state the action before any RTL changed. The
  ACK reports the counts before the clear; the counters clear one edge
  after the edge A at which the ACK header is loaded; drops counted at A
  and A + 1 are carried into the new count, and the outcome of every case
  that meets the clear is listed. The review of the change before its RTL
  (*Paging engine design review*, section 3) added findings C1 to C7 to
  the plan's E1 to E5; each has its run.
* RTL (``eco/clear_counters.patch``): ``ACTION_BITS`` grows to 6. The miss
  handler gives ``ack_taken`` from its state and the transmitter's
  ``header_taken`` register; the configuration decodes the clear from it
  and action bit 5, and one register (``drop_last``) holds the drop of
  edge A. Three registers are added (``action[5]``, ``pending_action[5]``,
  ``drop_last``) and the next state of the 48 counter bits changes.
* Start layouts (run 26). Before ``rtl/`` changed, both grades were rebuilt
  from commit 90d1796 and the SHA-256 of their routed and final DEF and
  final netlist committed (``eco/start_GRADE.sha256``). ``make start``
  builds each start from ``rtl/`` with the patch reversed and stops unless
  they match; a start laid out from the changed RTL fails the comparison
  on all three files. ``make start`` is also how release 1.2 is built
  from this tree.
* The functional ECO (run 27): ``make cones`` finds the changed registers
  and their cones by random simulation of the release and new synthesis,
  stopping each cone at a net that a start gate computes over the same
  leaves. ``make function-eco`` copies the cones into the start's database
  after its timing ECO, sweeps the dead gates, places the new cells among
  the locked start cells, hangs each added register on the clock leaf of
  the nearest register of its clock source and stitches it into a scan
  chain, routes the changed nets, repairs on the extracted patch with start
  cells, start nets and clock nets untouched, and routes again. The stage
  stops if a start cell has moved. Nine runs led to it; run 27 lists each
  with its cause.
* Sign-off: ``signoff/pge.toml`` and ``signoff/pge_1g25.toml`` judge the
  ECO layouts. ``[frozen]`` starts from each grade's release 1.2 final DEF
  and keeps ports, pins, pin order, outline, clock tree and placement; its
  except list (``make frozen-except``, checked by ``make signoff``) holds
  only the start cells that the ECO removed and the three added
  registers. ``files.synth`` is the synthesis of the changed RTL. Goals:
  ``cells_moved`` 0 and ``cells_added`` at most twice the estimate written
  before the first ECO run. New faults: ``changed_start_layout``, and
  ``swapped_pins`` now acts on the start's placed design.
* Checks of the project's own, each with its failing case in
  ``tests/cases`` and in CI: the start comparison
  (``start-check-case``), the cone finder and its patch writer
  (``eco-cone-cases``: a bad line, an unknown cell, a loop, no change, an
  unclassified net) and the except list (``frozen-except-case``). ``make
  eco-equiv`` proves the ECO's final netlist against ``rtl/`` and fails on
  release 1.2's.

6.2 Figures
-----------

The main figures of run 28 against release 1.2 (run 24). Figures that rest
on the kit's abstract SRAM views are estimates (est.). ``runs/28_signoff.rst``
has the full table and ``runs/27_function_eco.rst`` the ECO's own figures.

===============================  ==================  ==================  ==================  ==================
Figure                           1.06 GHz, run 24    1.06 GHz, run 28    1.25 GHz, run 24    1.25 GHz, run 28
===============================  ==================  ==================  ==================  ==================
Setup slack, func, SS            +114.7 ps (est.)    +111.9 ps (est.)    +67.2 ps (est.)     +67.2 ps (est.)
Hold slack, func and shift, FF   +10.9 ps            +10.9 ps            +7.0 ps             +6.7 ps
Setup slack, shift, SS           +4.26 ns            +4.26 ns            +4.26 ns            +4.26 ns
Port register skew (sign-off)    27.1 ps             26.5 ps             32.4 ps             32.4 ps
Hit throughput                   271.47 Gb/s         271.47 Gb/s         320 Gb/s            320 Gb/s
Placed cells                     35,660              35,828              36,105              36,184
Cells added, removed, moved      -                   268, 100, 0         -                   180, 101, 0
Cell area                        6,661 um²           6,676 um²           6,629 um²           6,636 um²
Wire length                      666,038 um          670,708 um          646,359 um          647,787 um
Standard-cell power              13.63 mW            13.66 mW            15.87 mW            15.88 mW
Static drop, VDD                 1.88% (est.)        1.89% (est.)        2.22% (est.)        2.22% (est.)
===============================  ==================  ==================  ==================  ==================

The cost of the change: 168 and 79 more placed cells (0.5% and 0.2%),
0.7% and 0.2% more wire, and 0.03 and 0.01 mW more standard-cell power on
the workload. The 1.06 GHz grade's worst setup path, the release's, is
2.6 ps slower, and the 1.25 GHz grade's hold 0.34 ps less; both are within
the record's 2% of the period. The ECO stage, with the synthesis of
``rtl/`` and the cone finder, took 2 min 49 s and 1 min 7 s against 6 min
51 s and 5 min 18 s for the start's whole flow.

6.3 Views
---------

Both grades' LEF abstracts are byte-identical to ``views/pge.lef``. The six
timing models were rebuilt from the ECO layouts (``views/pge_ss.lib``,
``pge_tt.lib``, ``pge_ff.lib``, ``pge_1g25_ss.lib``, ``pge_1g25_tt.lib``,
``pge_1g25_ff.lib``); the model check passed on both grades. The GDS,
netlist and parasitics are the ECO layouts'. The hand-off constraints are
unchanged. The integration notes (section 11) say what the chip takes.

6.4 Changes of the bench
------------------------

The function changed, so the bench is no longer held unchanged; every
existing check stays and none is loosened. The clear cases are folded into
the existing runs, and both design files list the same twelve runs. One
check changed its reference point: an ACK without bit 5 is now checked
against the counts as they stood before its edge A, where release 1.2's
bench compared them at the board's receipt; the interface now defines the
ACK's counts that way, and the comparison is exact where the old one could
not see drops counted while the ACK waited. Each changed line group of
``tb/`` and its reason:

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - File and run
     - What changed
     - Why
   * - ``tb/pge_reference.sv``
     - ``config_t`` gains ``clear_counters``, and ``config_header`` sets
       header bit 5 from it
     - CONFIG action bit 5 (interface, sections 5.3 and 6.3)
   * - ``tb/pge_reference.sv``
     - The model logs the header edge of every drop (``drop_cycles``,
       ``count_drop``) and takes the out-of-window and disabled counts at
       edge A (``ack_loaded``)
     - The ACK carries the status as it stood before edge A, and a drop is
       counted one edge after its header transfers, so the split at a clear
       needs edges (interface, section 6.3)
   * - ``tb/pge_reference.sv``
     - New ``acknowledge_status``: checks an ACK against the drops with
       headers up to A - 2 and the counts at A, then, for bit 5, keeps only
       the drops from A - 1 on and the accesses after A
     - Outcome table of interface section 6.3. An ACK without bit 5 is
       checked by the same rule, which is exact where the old check compared
       the counts at the board's receipt
   * - ``tb/pge_reference.sv``
     - ``check_status`` takes the expected counts as arguments; its three
       comparisons and messages are unchanged
     - So that the counts at edge A can be passed in
   * - ``tb/pge_board.sv``
     - Drops go through ``model.count_drop(cycle)``; unknown-opcode headers
       also log their edge (``unknown_cycles``), and each CONFIG header its
       edge (``last_config_cycle``)
     - Model above; the tests place drops and CONFIGs at given edges around A
       and check that they got there
   * - ``tb/pge_board.sv``
     - ``acknowledge`` keeps the ACK's status (``last_status``) and calls
       ``acknowledge_status`` with the CONFIG's bit 5
     - Tests compare the counts of one ACK with the next
   * - ``tb/pge_board.sv``
     - ``writeback_hold`` and ``ack_hold`` in ``ready_next`` hold
       ``link_out_ready`` low over the last data beat of a flush and over an
       ACK header (``ack_on_output``, set by the testbench) for a given
       number of edges; ``last_writeback_cycle`` records the edge of the last
       WRITEBACK beat
     - Review findings E2 and C3: ACK held back by ``link_out_ready``, and
       edge A is the edge at which a held last beat transfers
   * - ``tb/pge_tb.sv``
     - ``cycle_tick`` finds edge A at the ports (an ACK header newly loaded
       into the output register), counts it (``ack_loads``,
       ``ack_load_cycle``) and tells the model and the board
     - Edge A as the interface defines it (section 6.3)
   * - ``tb/pge_tb.sv``
     - An ACK header that transfers at the edge at which the logic enters
       reset is passed to the board; every other beat at that edge is still
       treated as lost
     - Interface section 6.3, reset rows, and finding C4
   * - ``tb/pge_tb.sv``
     - Tasks ``clearing``, ``push_unknowns``, ``wait_acks``,
       ``wait_config_header``, ``unknowns_between``, ``check_unknown_edges``,
       ``measure_ack_distance``
     - Shared by the clear cases below. ``measure_ack_distance`` measures the
       edges from a CONFIG header to its edge A on a quiet engine, so that
       later cases can put a reset or a second CONFIG at a given edge
   * - ``tb/pge_tb.sv``, +test=config
     - ``raise_counts`` and ``clear_and_check``: bit 5 alone and with window,
       flush, invalidate, disable and enable. Each ACK must show nonzero
       counts (checked against the model), the next status read must show
       zeros (finding C5), and with bit 5 alone and with enable the pages on
       chip must hit with no fetch
     - Outcome rows for bit 5 alone and with other actions, and "the clear
       changes nothing else"
   * - ``tb/pge_tb.sv``, +test=config
     - Case C3: a flushing, clearing CONFIG with its last WRITEBACK beat held
       6 edges and its ACK 5 edges, while unknown headers arrive at every
       edge. Checks that edge A is the transfer edge of the held beat, that
       headers arrived at every edge from A - 3 to A + 3, the ACK's drops
       exactly, and that the ACK and the next status read add up to the drops
       sent
     - Findings E2 and C3
   * - ``tb/pge_tb.sv``, +test=config
     - A clearing CONFIG that waits in the pending register with drops and a
       dropped clearing CONFIG behind it; a waiting CONFIG without bit 5 with
       a dropped clearing CONFIG behind it, whose drop is still counted after
       the status read
     - Outcome rows for the pending register
   * - ``tb/pge_tb.sv``, +test=reset
     - ``reset_at_ack``: the logic enters reset at edge A (ready high and
       low), A + 1 (high and low) and A + 2 (high, low, low at A + 1 only).
       Checks whether the ACK is loaded and received, its edges, its counts
       through the model, and zero counts after the reset
     - Finding C4 and the reset rows of interface section 6.3
   * - ``tb/pge_tb.sv``, +test=review
     - Case C6: 65,540 single-beat unknown headers, then a clearing status
       read with unknown headers behind it. The ACK must report 65,535,
       headers must transfer at A - 1 and A, and the next status read must
       report exactly the drops from A - 1 on
     - Finding C6
   * - ``tb/pge_tb.sv``, +test=review
     - Case C7: a second clearing CONFIG with its header at edges A - 1, A, A
       + 1 and A + 2 of the first. Both ACKs are checked through the model,
       and the realized edge is checked
     - Finding C7, which names edges A and A + 1 for the pending register,
       one edge after the header
   * - ``tb/pge_tb.sv``, +test=random
     - Status reads, flushes, invalidates, window changes, disables and
       enables set bit 5 at random (40 to 50%), drawn from a random source of
       their own (``clear_random``) so that the rest of each seed's run is
       unchanged
     - Bit 5 in the random CONFIG mix, with every ACK checked by the model
   * - ``tb/pge_tb.sv``, +test=config
     - New case ``count_outside_window``: with a window of 4 pages, all four
       ports read and write pages outside it at every emulation edge (no
       skipped edges, late stop) for 4,100 captures, 16,404 accesses. A
       status read must report exactly the accesses captured, a clearing
       status read the same count, and a status read after 12 more such
       accesses exactly 12. The model checks every ACK as well
     - Mutant survivor at ``rtl/configuration.sv:146``, bit 14 of the out-of-
       window count stuck at 0 beside the clear, which only a count above
       16,383 shows (interface, sections 6.3 and 7)
   * - ``tb/pge_tb.sv``
     - ``requests`` counts the valid requests captured
     - Expected count of the case above. ``captures`` also counts emulation
       edges without a request
   * - ``tb/pge_tb.sv``, +test=config
     - The case raises the run's watchdog by 140,000 cycles
       (``OUTSIDE_WINDOW_CYCLES``) when it starts. The default of 120,000 is
       unchanged for every other run
     - An out-of-window access is counted only on its replay, seven cycles
       each and about 8.5 with the stall around every 28 requests, so the
       case takes about 138,700 cycles and the run 153,000 instead of 15,000
   * - ``tb/pge_board.sv``
     - ``idle`` tests ``in_current`` in a statement of its own
     - The simulator compiled the old return expression without its
       ``in_current == null`` term, so ``wait_quiet`` returned while the last
       inbound packet was still on the link
   * - ``tb/pge_tb.sv``, +test=review
     - Case C6 also counts the carried drops from the board's header log once
       the link is quiet, and checks that the log holds all 65,580 headers
       and agrees with the count from the headers sent
     - A first version of this count came up one short of the model and the
       RTL (26 against 27). The 40th header behind the CONFIG transferred one
       edge after ``wait_quiet`` returned, because of the ``idle`` fault
       above. The RTL and the model were right

The bench takes 5.6 s at 0.943 ns and 5.7 s at 0.8 ns (4.1 s before the
out-of-window case, 3.2 s at release 1.2). Coverage is 99.6% of lines and
branches, and the mutants 29 of 30 and 20 of 20; the control mutant that
first survived in the changed code (``rtl/configuration.sv``, line 146,
bit 14 of the out-of-window count stuck at 0) is caught by the
out-of-window case.

6.5 What was not rerun
----------------------

The Murphi models were not rerun; the clear adds no packet and no state
to the link, which is what they model. The whole layout flow was not rerun
on ``rtl/``, by design: ``make place`` still lays it out from scratch, and
CI runs that through placement as an early check, but the signed-off
layouts are the ECO's. The start layouts' GDS, parasitics and timing
models are not checksummed, only their routed and final DEF and final
netlist. The bad inputs of the project's older scripts were not repeated
by hand; the committed faults ran in both sign-offs.

6.6 Known weaknesses of release 1.3
-----------------------------------

* The cone finder decides by random simulation which registers changed
  and which start nets a cone may reuse. It proves nothing; a false cut in
  the 1.25 GHz grade's first patch was caught only by the sign-off's
  equivalence check (run 27, run 10), and the finder's guard against it
  (the same leaves, three pattern sets) is a heuristic.
* The three added registers are scan flops stitched ahead of a start
  register. Their chain is three flops longer than before, and their
  scan-mode paths were repaired only by the ECO's hold repair.
* The ECO added 91 tap buffers in the 1.06 GHz grade; their 10 um distance
  was not tuned, and some serve leaves that only just pass it.
* In the 1.25 GHz grade the ECO's repair added two hold cells named
  ``eco_repair_hold``, which the project's hold cell report does not count
  (1,675 counted, 1,677 in all).
* The 1.06 GHz grade's worst setup path is 2.6 ps slower, which fits the
  new loads on the miss handler's state decode; it was not traced.
* ``synth_cells`` now counts the synthesis of the changed RTL, which is
  only the equivalence reference; at 1.25 GHz it is 2.5% smaller than
  release 1.2's (run 28, section 4).
* The out-of-window and disabled counts are shown unchanged at edges A and
  A + 1 only by the status read after each clear; no assertion inside the
  block checks it, since the bench also runs on netlists.
* As in release 1.2: the 1.25 GHz grade's hold at FF (+6.7 ps) rests on
  the ECO margin measured on release 1.0; setup rests on abstract
  typical-only SRAM views; the grade's margins were not tuned for 800 ps;
  input port registers take about half of the hold cells; CI does not
  build either grade's layout; the surviving mutant of release 1.0
  (``rtl/tag_state.sv``, line 48); pessimistic macro power in the drop
  analysis, a cut-down Murphi model, functional-mode timing models only,
  and picture shading by inference.
* No limit misstates the requirements, so ``signoff/pending`` does not
  exist.

7. Release 1.2
==============

Release 1.2 adds the 1.25 GHz speed grade: the same design synthesized and
laid out against 800 ps, in the same outline and with the same pins, as a
second signed-off implementation beside the 1.06 GHz grade. Both layouts
are built from the sources of commit 90d1796, one flow and one set of stage
scripts, the grade chosen by ``GRADE=1g25``. Run 24, from a fresh clone of
that commit with an empty build folder, gave SIGNOFF PASS for both grades
(``make signoff`` and ``make signoff GRADE=1g25 SIGNOFF_ARGS=--record``),
and run 25, ``--release`` on the same builds, gave SIGNOFF PASS with
nothing open for both. Of the layout's inputs, later commits change only
the comments of the grade settings files, after which both grades rebuilt
to byte-identical layouts (run 25); the rest are records, documents and a
CI check. The RTL, the outline, the macros, the
pins and the 1.06 GHz constraints are unchanged.

7.1 What changed and why
------------------------

* The specification's limits for the grade are locked in
  ``signoff/pge_1g25.limits.toml``: 800 ps with the same uncertainty, the
  port budgets at the same shares (320, 360 and 440 ps), macro power at the
  higher access rate, 318 Gb/s of hit throughput, the same latencies, miss
  costs, outline, layers and drop.
* ``flow/grade_1g06.mk`` and ``flow/grade_1g25.mk`` hold what differs by
  grade; everything else is common. ``make`` without ``GRADE`` builds the
  1.06 GHz grade as before. The grade has its own constraints
  (``constraints/func_1g25.sdc``, ``handoff_func_1g25.sdc``; shift mode is
  common), design file (``design_1g25.json``: every bench and gate-level
  run at 0.8 ns), sign-off file (``signoff/pge_1g25.toml``, with the goal of
  at most 40,000 placed cells) and build folder. Its margins, SRAM clock
  advance and placement density are those of the 1.06 GHz grade: the
  grade's flow closed with them (run 22).
* Run 22 timed release 1.1's routed layout at 800 ps: 13 endpoints failed
  by up to 30.0 ps, all in the miss handler, where synthesis against 943 ps
  had built the window compare and the page adders as ripple chains. The
  grade is synthesized against 800 ps, which shortens those chains (7
  full adders on the worst adder path instead of 14) with 2% more cells
  and no RTL change. Its flow then failed only transiently (after the tree
  by 9.6 ps at a link input, at global route by 36.9 ps on the forward bus
  to the west-end banks) and the routed layout had +52.5 ps.
* The ECO stage repairs port hold against the register nearest the mean
  clock arrival of each corner. Sign-off times one corner at a time and
  takes that corner's register as the ports' reference; the flow, with two
  corners loaded, took one register nearest both, 7 ps later at FF. The
  grade's first layout met hold in the flow by 7.4 ps and missed it by
  2.45 ps at one emulation input in sign-off (run 23). This changes the
  1.06 GHz grade's ECO stage and final layout too (hold cells 1,974
  instead of 1,984), whose timing models were rebuilt.
* ``scripts/setup_paths.tcl`` reports failing setup endpoints by class of
  path with the parts of each class's worst path; the tree and route stages
  write it at each step.
* The clock report fails when a port register lies more than 30 ps from
  the mean arrival at any corner; the stall check reads the period and
  budget of the grade's constraints; ``hold_buffers.py --limit`` fails
  over a count (5,000 at 1.06 GHz, 2,500 at 1.25 GHz, in the backend
  checks). CI also runs the grade's design and bench checks at 800 ps.
* The specification (section 11.1), the interface and the integration
  notes (section 10) state the grade's clock, budgets and views.

7.2 Figures
-----------

The main figures of run 24 against release 1.1 (run 20). Figures that rest
on the kit's abstract SRAM views are estimates (est.). ``runs/24_signoff.rst``
has the full table.

===============================  ==================  ==================  ==================
Figure                           1.06 GHz, run 20    1.06 GHz, run 24    1.25 GHz, run 24
===============================  ==================  ==================  ==================
Setup slack, func, SS            +114.5 ps (est.)    +114.7 ps (est.)    +67.2 ps (est.)
Hold slack, func and shift, FF   +10.9 ps            +10.9 ps            +7.0 ps
Setup slack, shift, SS           +4.26 ns            +4.26 ns            +4.26 ns
Port register skew (sign-off)    27.1 ps             27.1 ps             32.4 ps
Hit throughput                   271.47 Gb/s         271.47 Gb/s         320 Gb/s
Placed cells                     35,670              35,660              36,105
Hold cells                       1,984               1,974               1,675
Cell area, utilization           6,662 um², 52.9%    6,661 um², 52.9%    6,629 um², 52.9%
SLVT share                       0.7%                0.7%                1.6%
Wire length                      666,042 um          666,038 um          646,359 um
Standard-cell power              13.62 mW            13.63 mW            15.87 mW
Power on the workload            147.3 mW (est.)     147.3 mW (est.)     173.1 mW (est.)
Static drop, VDD                 1.88% (est.)        1.88% (est.)        2.22% (est.)
===============================  ==================  ==================  ==================

The cost of the 1.25 GHz grade against release 1.1: 435 more placed cells
(+1.2%), 0.5% less cell area, 3.0% less wire, 16.5% more standard-cell
power for an 18% faster clock, 0.34 points more static drop, and setup and
hold slacks of 67.2 and 7.0 ps against 114.7 and 10.9 ps. The bench's
latencies (seven-cycle hits on every bank, the stall at three cycles) and
miss costs are the same in both grades, on the RTL and on each final
netlist.

7.3 Views
---------

Both grades' LEF abstracts are byte-identical to ``views/pge.lef``
(release 1.1's). The 1.06 GHz grade's three timing models were rebuilt
with its new ECO; the 1.25 GHz grade's are ``views/pge_1g25_ss.lib``,
``pge_1g25_tt.lib`` and ``pge_1g25_ff.lib``. All seven are held by
``[[rebuilt]]`` entries. The integration notes give each grade's insertion
delays, model residuals and stall timing, and which views a chip takes.

7.4 What was not rerun
----------------------

The RTL did not change. The bench, coverage and mutants ran in both
grades' whole sign-offs (at 0.943 and 0.8 ns) and the grade's design and
bench checks run in CI; the Murphi models were not rerun. The bad-input
demonstrations of earlier releases were not repeated by hand; the
committed faults ran in both sign-offs. The changed clock report was seen
to fail with a limit of 10 ps on the grade's layout (run 23), and
``hold_buffers.py --limit`` fails in the CI case ``hold-buffer-cases``.
``setup_paths.tcl`` is a report, run in the flow and by hand for run 22;
it fails on constraints that time no path (CI case ``setup-path-cases``,
``tests/cases/setup_paths_no_clock.sdc``) and stops on a path it cannot
read. The
TT and FF setup of the grade and the shift mode were judged by sign-off
only. CI does not build the grade's layout.

7.5 Known weaknesses of release 1.2
-----------------------------------

* The 1.25 GHz grade's hold at FF is +7.0 ps, less than the 1.06 GHz
  grade's 10.9 ps; the ECO's 6 ps beyond the uncertainty rest on the
  extraction difference that run 14 measured on release 1.0's layout.
* The grade's setup at SS is 67.2 ps, on estimated SRAM timing: the replay
  queue and frame bank read paths rest on the abstract views' typical
  clock-to-output with a 10% derate.
* The input port registers still take the largest share of hold cells
  (800 of 1,675 at 1.25 GHz, 835 of 1,974 at 1.06 GHz), for the reason
  given in section 8.5.
* The link inputs keep the least setup margin of the ports at 1.25 GHz,
  66.5 ps flat at SS.
* The grade's margins, SRAM clock advance and placement density are the
  1.06 GHz grade's; they were not tuned for 800 ps because the grade closed
  with them.
* The surviving mutant of release 1.0 still survives in both grades
  (``rtl/tag_state.sv``, line 48; section 13).
* As in earlier releases: abstract typical-only SRAM views, pessimistic
  macro power in the drop analysis, a cut-down Murphi model, functional-mode
  timing models only, and picture shading by inference.

8. Release 1.1
==============

Release 1.1 is release 1.0 with its hold repair done at the cause. The RTL,
the outline, the macros, the pins and the constraints are unchanged; the
clock tree, route and ECO stages changed. The layout is built from the
sources of commit 0cd96d8. Run 20, a whole ``make signoff
SIGNOFF_ARGS=--record`` from a fresh clone of that commit, gave SIGNOFF
PASS, and run 21, ``signoff run signoff/pge.toml --release`` on the same
build, gave SIGNOFF PASS with nothing open. An earlier layout of the same
work (commit 23cadd5, without the hold delay cells) was signed off in runs
16 and 17 in the same way. The layout with the hold delay cells first
failed the sign-off's slew limit on two pins (run 19), which the ECO
stage now repairs.

8.1 What changed and why
------------------------

Release 1.0 carried 13,660 hold buffers, 29% of its 47,554 placed cells,
against about 4,000 planned. Run 14 measured them: 10,535 served scan data
inputs, because the chains were stitched by location before the clock tree
existed, so nearly every shift path ran between flops on different leaves
of the tree; the route stage repaired hold on global-route estimates that
read it far worse than the extracted routes; and the ECO stage padded every
endpoint to 15 ps. The flow's timer was not more pessimistic than
sign-off's on the same wires. The changes:

* The clock tree stage stitches the scan chains again in the order of the
  tree's leaves: the flops of a leaf follow each other, and the leaves of a
  chain go from the latest clock arrival to the earliest. Every chain keeps
  its pins and its length (692 or 693 flops).
* Hold is repaired where its wires are known: the tree stage only beyond
  15 ps, the route stage not at all, and the ECO stage on its extraction
  with 6 ps beyond the 8 ps uncertainty, the most by which that extraction
  reads hold better than sign-off's (6.1 ps in run 14).
* Hold repair may use the kit's hold delay cells ``HB1xp67`` to
  ``HB4xp67``, which the don't-use list otherwise keeps out with the other
  small ``xp`` cells (run 18).
* The setup margins of the tree and route stages are 40 and 30 ps (were 10
  and 5), because those repairs stop at their margin and the routes then
  moved the worst path by up to 20 ps (run 15's trials ended between +70
  and +93 ps).
* The specification's section 16.7 is now a hold budget by endpoint class,
  and the integration notes state the hold margin that a chip's flat timing
  gets (section 8).
* The floorplan and the grid read the macro sizes from the macro masters.
* The ECO stage repairs slew and load limits on the routed design before
  its timing repairs (run 19 had failed on two pins at 370 ps of slew).
* ``signoff/pge.toml`` has the goal ``placed_cells`` at most 40,000.
* The README and these notes no longer claim a tag: each release is named
  by its commit.

8.2 Figures
-----------

The main figures of run 20 against run 12 (release 1.0) are listed below.
Figures that rest on the kit's abstract SRAM views are estimates (est.).

===============================  ====================  ====================
Figure                           Release 1.0, run 12   Release 1.1, run 20
===============================  ====================  ====================
Setup slack, func, SS            +101.2 ps (est.)      +114.5 ps (est.)
Hold slack, func and shift, FF   +14.1 ps              +10.9 ps
Hold slack, func, TT and SS      +19.3, +25.8 ps       +18.6, +21.1 ps
Setup slack, shift, SS           +4.28 ns              +4.26 ns
Port register skew, SS           24.0 ps               27.1 ps
Clock slew at TT                 31.4 ps               31.3 ps
Power on the workload            147.8 mW (est.)       147.3 mW (est.)
Standard-cell power              14.14 mW              13.62 mW
Hold cells                       13,660                1,984
Placed cells                     47,554                35,670
Cell area, utilization           7,655 um², 55.7%      6,662 um², 52.9%
Wire length                      656,379 um            666,042 um
Static drop, VDD and VSS         1.89%, 1.81% (est.)   1.88%, 1.81% (est.)
DRC markers of new kinds         0                     0
Bench goals                      all met               all met, same figures
===============================  ====================  ====================

The hold cells of release 1.1 by class are 556 on SRAM inputs, 263 on scan
inputs, 339 on register inputs from inside the block, 820 on register
inputs from input ports and 6 that serve more than one class
(``scripts/hold_buffers.py``): 1,452 ``HB1xp67``, 303 ``HB2xp67``, 183
``HB3xp67``, 21 ``HB4xp67``, 15 ``BUFx2`` and 10 ``BUFx4``. The input port
registers now take the largest share: their inputs change at the mean
clock arrival with no minimum delay, and they are clocked 10 to 15 ps
after the mean.

8.3 Views
---------

The LEF abstract is byte-identical to release 1.0's, pins included. The
three timing models were rebuilt and committed. The integration notes give
the new insertion delays, model residuals and stall timing (run 20).

8.4 What was not rerun
----------------------

The RTL did not change, so the bench, coverage and mutants were rerun
only as parts of the whole sign-off runs and of the landing checks, with
the same results as release 1.0, and the Murphi models were not rerun. The checks of section
12.2 that did not apply to release 1.0 do not apply to release 1.1 either.
The bad-input demonstrations of section 12.1 were not repeated by hand; the
committed faults ran in runs 16, 19 and 20. The new scripts ``hold_buffers.py``
(CI case ``hold-buffer-cases``, a DEF without NETS) and ``power_split.py``
(a file without its columns, by hand) were seen to fail on a bad input.
``hold_slack.tcl`` is a measurement, run by hand for run 14, with no bad
input shown.

8.5 Known weaknesses of release 1.1
-----------------------------------

* The mutant of release 1.0 still survives (bit 6 of the offset in
  ``valid[{lookup_set[port], 1'b0} +: 2]``, ``rtl/tag_state.sv``, line 48;
  section 13). The RTL did not change and no test was changed for it.
* Hold at FF has +10.9 ps of slack, less than release 1.0's 14.1 ps. The
  ECO stage's 6 ps cover the largest difference between the flow's
  extraction and sign-off's that run 14 found on release 1.0's layout; a
  layout on which the two differ more could be left short by the rest.
* The input port registers take 820 of the 1,984 hold cells, because they
  are clocked 10 to 15 ps after the mean arrival from which their inputs'
  zero minimum delay counts. Clocking them earlier would need a change of
  the clock tree that this release does not make.
* The western chains run from their pins on the east edge to the western
  leaves and back, so their first and last scan wires are long (buffered),
  and the second stitch added about 2% of wire. Shift setup has
  4.26 ns to spare.
* ``hold_buffers.py`` counts a register input as an input port path by
  structure (a port within three cells of the buffer), an approximation of
  the timing classes of ``hold_slack.tcl``.
* The hold delay cells are small ``xp`` cells, which the flow keeps out
  elsewhere; the router placed and routed all of them without a violation,
  and the kit's DRC found no marker of a new kind, but they are used only
  for hold.
* The SRAM views are abstract and typical only, the drop analysis charges
  about 134 mW of macro power against the specification's 62 mW, the Murphi
  model is cut down, the timing models cover the functional mode only, and
  the pictures shade unnamed cells by inference, as in release 1.0
  (section 13).

9. Release 1.0
==============

Release 1.0 delivers the paging engine ``pge`` as a hard block for the
quadrants of the emulation compute chip: a flat ASAP7 layout at 943 ps with
16 frame banks, 4 tag macros and 2 replay queue macros, 362.88 x 103.68 um.
The layout is built from the sources of commit 4f2b375, and every view
below is rebuilt from them by ``make views``. Run 12, a whole ``make signoff`` from a fresh clone of
that commit, gave SIGNOFF PASS, and run 13, ``signoff run
signoff/pge.toml --release`` on the same build, gave SIGNOFF PASS with
nothing open.

10. Delivered views
===================

The views are listed below. The LEF abstract and the timing models are
committed in ``views/`` and held by the sign-off's ``rebuilt`` check, so a
moved pin or a changed arc shows at the next sign-off. The other views are
built into ``build/flow/views/`` and are not kept in the repository.

========================  ==============================  ===========
View                      File                            Committed
========================  ==============================  ===========
LEF abstract              ``pge.lef``                     yes
Timing model, SS          ``pge_ss.lib``                  yes
Timing model, TT          ``pge_tt.lib``                  yes
Timing model, FF          ``pge_ff.lib``                  yes
Constraints, functional   ``pge_func.sdc``                no
Constraints, shift        ``pge_shift.sdc``               no
Parasitics                ``pge_ss.spef`` and TT, FF      no
Final netlist             ``pge.v``                       no
Layout                    ``pge.gds``                     no
========================  ==============================  ===========

How the chip uses them, the pin order of every edge, the allowed
orientations, the clock insertion delay at each corner and the comparison
of the timing models with the flat layout are given in *Paging engine
integration notes*.

11. Figures of release 1.0
==========================

The main figures of run 12 are listed below. Figures that rest on the
kit's abstract SRAM views are estimates (est.).

==============================  =======================================
Figure                          Value
==============================  =======================================
Setup slack, func, SS           +101.2 ps (est.)
Hold slack, func and shift, FF  +14.1 ps
Setup slack, shift, SS          +4.28 ns
Clock insertion at SS, TT, FF   303.1, 226.4, 183.5 ps (port registers)
Port register skew, SS          24.0 ps (limit 47.2 ps)
Clock slew at TT                31.4 ps (limit 60 ps)
Hit throughput                  271.47 Gb/s
Hit latency                     7 cycles on every bank
Stall latency                   3 cycles
Miss cost, clean and dirty      32 + L and 64 + L link cycles
Static drop, VDD and VSS        1.89% and 1.81% (est.)
Power on the workload           147.8 mW, 133.7 mW in macros (est.)
Die                             362.88 x 103.68 um, 37,623 um²
Placed cells, cell area         47,554, 7,655 um²
Utilization                     55.7%
SLVT share                      0.5%
DRC markers of new kinds        0
Router violations               0
Mutants caught                  29 of 30, and 20 of 20 in control
==============================  =======================================

12. Checks of release 1.0
=========================

12.1 Run and passed
-------------------

The sign-off passed 30 checks in run 12: lock, rebuilt, size,
structure, design, bench, placement, coverage, crossings, equiv, electrical,
parasitics, corners, slack, rtl, lvs, grid, routing, gatesim, power,
macros, exceptions, clocks, constrained, sdc, ir, mutants, drc, goals and
faults. The project's own checks passed in the same build, and each of them
was seen to fail on a bad input, as listed below.

=================================  ===========================================  =======================================
Check                              Passed on the release build                  Bad input
=================================  ===========================================  =======================================
Floorplan, pin order, scan chains  ``make check-floorplan``                     two pins swapped (sign-off fault)
Four-state reset check             ``make xcheck``                              stall register without reset (fault)
Scan shift, 16 chains              ``make scan-shift``                          one scan input tied low (fault)
Timing models against flat         ``make model-check``, SS and FF              one arc dropped (fault)
Clock report                       ``scripts/clock_report.tcl``                 by hand, run 09
Stall path at SS                   ``scripts/stall_path.tcl``                   by hand, run 09
SLVT share, utilization            ``scripts/vt_share.py``, ``utilization.py``  by hand, run 09
Layout pictures                    ``make pictures``                            a DEF without bank 15, by hand, run 09
Pin tables                         ``make pin-tables``                          a pin off the edge, by hand, run 09
=================================  ===========================================  =======================================

12.2 Not applicable or not run
------------------------------

The checks below had nothing to judge, or were left out, for the reasons
given.

* Frozen: no part of the design is frozen, since the block is flat and no
  ECO on a frozen database is configured.
* Antenna: the kit has no antenna rules.
* Levels: the block is flat, with no hardened block inside it.
* Record: not compared in run 12, which wrote ``runs/signoff.csv``, and
  compared in run 13.
* DRC: 65,342 markers of 14 rule kinds that stock blocks of the kit break
  too are not judged. No marker of another kind was found.
* LVS: the kit has no LVS deck. The sign-off traced the GDS's metal and vias
  to the cells' pins without extracting devices, and the SRAMs are black
  boxes taken as their LEF pins.
* Equivalence compares the design with ``scan_en`` = 0 and leaves the scan
  outputs out. The chains are covered by the scan shift instead.
* Crossings: the shift mode's direct reset from ``rst_n`` is listed with a
  reason and not verified.
* The timing models are written in the functional mode only. The shift
  constraints are read against them, and the model check compares SS setup
  and FF hold, not TT.
* The Murphi replay model is cut down to finish in five minutes (at most
  three requests in flight, one word a page, edges 0 to 4). *Model
  checking* lists what it leaves out.

13. Known weaknesses of release 1.0
===================================

* One mutant survives of the 50 drawn, within the bars: bit 6 of the offset
  in ``valid[{lookup_set[port], 1'b0} +: 2]`` (``rtl/tag_state.sv``, line
  48) inverted. It moves the selection past the vector's end, which the
  sign-off's simulator does not distinguish, so no bench run can catch it.
  No test was changed for it.
* Hold at FF has 14.1 ps of slack. The ECO stage leaves 15 ps on its own
  extraction, at the cost of about 5,300 hold buffers, and a top that times
  the block flat will read hold a few ps worse.
* The SRAM views of the kit are abstract and typical only. The sign-off
  derates their timing by 10%, and every path through them is an estimate.
* The drop analysis adds the limits' per-macro power to the Liberty power of
  the abstract macros, so it charges about 134 mW of macro power against
  the specification's 62 mW. The drop of 1.89% is therefore pessimistic.
* The Murphi replay model is cut down, as listed in section 12.2.
* With the fixed pin order the link outputs kept less margin at placement
  (82 ps, against 151 ps with pins that followed the placement), because
  the outbound data pins now spread down the west edge.
* The pictures shade logic cells without a unit in their name by the unit of
  the cells they connect to, which is an inference.
