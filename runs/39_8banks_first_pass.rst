.. ---------------------------------------------------------------------------
.. 39_8banks_first_pass.rst : first full pass of pge_8banks
.. ---------------------------------------------------------------------------

===============================================
Run 39: first full pass of pge_8banks
===============================================

1. Run
======

At commit 02b0c80 the working tree ran ``make signoff BANKS=8
SIGNOFF_ARGS=--record`` (4 threads for the layout, 8 for the sign-off):
the derivative's layout from its generated copy through the clock tree,
routing, the timing ECO and the final layout, its views, the reset check,
the scan shift, the clock, stall, Vt, utilization and hold cell reports,
the spare reach check, the model check and the pictures, then the whole
sign-off of ``signoff/pge_8banks.toml`` in both modes. The layout stages
took about three minutes from floorplan to final layout. The floorplan is
that of run 38.

The whole sign-off passed at the first run:

::

    PASS  slack        36 of 36 items passed, 307 s
    PASS  lvs          7 of 7 items passed, 354 s
    PASS  coverage     3 of 3 items passed, 766 s
    PASS  bench        15 of 15 items passed, 992 s
    PASS  power        3 of 3 items passed, 1326 s
    PASS  drc          3 of 3 items passed, 1510 s
    PASS  gatesim      24 of 24 items passed, 1564 s
    PASS  ir           2 of 2 items passed, 1573 s
    PASS  mutants      2 of 2 items passed, 1608 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       5 of 5 items passed, 16 s
    N/A   record       35 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pge_8banks: 30 passed; not applicable: frozen, antenna, levels, record

The whole verdict is in ``reports/39_8banks_record_verdict.txt``. The
record check had no rows to compare with, so the run wrote the
configuration's 35 figures into ``runs/signoff.csv``.

2. Results
==========

The derivative's figures against the 1.06 GHz grade's limits are listed
below. Timing, power and IR drop rest on the abstract SRAM views and are
estimates.

==============================  ======================  ====================================
Figure                          Limit                   Run 39
==============================  ======================  ====================================
Setup at SS, func               943 ps                  +104.4 ps (est.)
Hold at FF, func                8 ps uncertainty        +9.9 ps
Shift mode at SS                10 ns                   +4.28 ns, hold +9.9 ps at FF
Hit throughput                  270 Gb/s                271.47 Gb/s
Hit latency, every bank         at most 7 cycles        7 on each of banks 0 to 7
Stall latency                   at most 4 cycles        3 cycles
Stall path at SS, routed        519 ps outside          +355.9 ps in, +195.0 ps out
Clean and dirty miss            32 and 64 link cycles   32 and 64 beyond the board latency
Port register clock             5% or 30 ps             16.4 ps (sign-off); 19.7 ps from mean
Static IR drop                  3% per rail             1.55% VDD, 1.57% VSS (est.)
Power on the workload at TT     none                    94.0 mW, 81.7 mW of it macros (est.)
SLVT share                      at most 35%             0.5%
Outline                         294.84 x 84.24 um       24,837 um², core 23,218 um²
Placed cells                    about 30,000 to 32,000  30,629 (5,741 um²), 52.7% of the core
Hold cells                      at most 5,000           1,668
Synthesis                       none                    22,947 cells
Bank conflicts, random runs     reported                20.19% (16 banks 18.85%), seed 1
==============================  ======================  ====================================

The worst setup path runs from ``link_out_ready`` into the link
transmitter's buffer count, and the worst hold path is a scan shift path
inside the replay queue. The final netlist passes every bench run in the
sign-off's gate-level simulation from three random starts and from all
ones; its workload run prints 7 cycles on each of the eight banks and
271.47 Gb/s (``reports/39_8banks_netlist_workload.txt``). The routed
design has no router violation; DRC ran on 54 of the die's 270 windows,
and LVS traced every pin to its net. The spare reach check passed on the
final DEF with the 1.06 GHz census as the need, over 30 units taken from
the design (6 control units, 8 banks and 16 other units), with 1,943
unused spares.

The random runs' conflict figure counts every random request that meets a
lower port's request on its bank. Over the six seeds it is 21.5% at 8
banks against 17.9% at 16, because the runs also draw same-word and
same-bank requests on purpose. On requests whose banks are drawn at random
alone it is 10.8% against 4.3%, 2.5 times as many, near the doubling that
the specification gives for random addresses.

3. Mutants
==========

All 30 general mutants were caught, and 19 of the 20 in control logic.
The survivor is mutant 97: the reset condition of the return crossbar's
``victim_delay`` stuck at 0 (``return_crossbar.sv``, line 48 of
``rtl/``, line 49 of the generated copy). Without its reset the
three-stage delay still shifts in the miss handler's ``victim_read``,
which is 0 from the first edge in reset. ``rst_n`` must be held low for at
least three cycles (interface, section 8), so the synchronized reset lasts
at least five edges and flushes the delay before it ends, and the
writeback register behind it is reset itself. No input that the interface
allows can therefore show the mutant, and no test of the bench can catch
it. The reasoning is by hand and was not proved by a tool. The survivor is
listed as a miss beside release 1.0's ``tag_state.sv`` line 48, which the
16-bank draws keep.

4. Fresh clone
==============

A fresh clone of commit 498f5ab with an empty ``build/`` ran ``make
signoff BANKS=8`` (4 threads, sign-off with 4). Its timing ECO DEF, final
DEF and final netlist equal those of the working tree byte for byte (the
GDS differs only in its time stamps), and its sign-off passed every check,
the record check against the rows that this run wrote included
(``reports/39_8banks_fresh_verdict.txt``):

::

    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS pge_8banks: 31 passed; not applicable: frozen, antenna, levels

5. The 16-bank block after the change
=====================================

After this run, ``make finish change-finish`` of both 16-bank grades in
the same tree rebuilt the saturation flags change's patched copy (the
bench had changed), and every 16-bank checksum still matched
(``CHECKSUMS PASS`` for ``build/flow``, ``build/flow_flags``,
``build/flow_1g25`` and ``build/flow_1g25_flags``).

The bench now follows the bank count and its random runs print the
conflict rate, so the release 1.5 configurations were run whole again on
those layouts with the changed bench (``reports/39_pge_flags_verdict.txt``
and ``39_pge_1g25_flags_verdict.txt``). Every check passed but the record,
which failed only on the two new figures:

::

    FAIL  record       42 of 43 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them):
            bench_bank_conflict_pct, bench_bank_conflict_uniform_pct
    SIGNOFF FAIL pge_flags (not signed off): 31 passed; failed: record; not applicable: antenna, levels
    SIGNOFF FAIL pge_1g25_flags (not signed off): 31 passed; failed: record; not applicable: antenna, levels

Every other figure of both runs, the bench's 16-bank figures included,
lay within the record. ``signoff run ... --only bench --record`` then
added the two figures to the rows of ``pge``, ``pge_1g25``, ``pge_flags``
and ``pge_1g25_flags`` (18.85% and 3.32% at both grades, seed 1) and left
every other figure of those rows as it was. The base configurations
``pge`` and ``pge_1g25`` were not run whole again; their layouts are the
checksummed ones and their bench passed in the record runs.

6. Continuous integration
=========================

``.ci/run`` on a fresh clone of commit 495d111 with an empty ``HOME``
printed ``ci: 17 passed, 0 failed`` in 23.1 minutes. The three new checks
are the floorplan check's cases, the checksum case and the derivative's
lock, design, bench and mutants (about six minutes of it), which takes the
run above the 21.5 minutes of release 1.5.

7. Not done
===========

The derivative is not closed. No ``--release`` run was made, and no
release notes entry is written for it. CI takes 23 minutes, over the
target of about 20. The spares take 6.6% of the final
cells against the 2 to 4% that the spare plan expected. The registers of
banks 6 and 7 stand outside their pin channel (run 38). The random runs'
pages keep the 16-bank set numbering, so at 8 banks the directed cases
that use sets 16 and up share sets and evict more than at 16; a wrong set
field at 8 banks escapes the conflict, config and random runs and is caught
by the workload, miss, reset and review runs.
