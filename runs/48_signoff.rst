.. ---------------------------------------------------------------------------
.. 48_signoff.rst : release 1.8 signed off with --record from fresh clones
.. ---------------------------------------------------------------------------

==========================================================
Run 48: release 1.8 signed off with --record
==========================================================

1. Runs
=======

Three fresh clones of commit 09359df, each with an empty ``build/`` folder,
laid out one implementation each with ``make base-checks`` (``GRADE=1g25``,
``BANKS=8``), side by side with 4 threads. Each clone was then pulled to
commit 539c4fb, which adds the bench's test of a CONFIG whose header
arrives one edge before ``stall`` falls, and ran its whole sign-off with
``--record`` (``make signoff ... SIGNOFF_CORES=4 SIGNOFF_ARGS=--record``).
The bench is no input of the layout, so no layout stage ran again.

The final DEFs equal those of run 47's third layouts byte for byte, and
every figure of the sign-off equals run 47's but the simulators' run
times.

2. Verdicts
===========

==============  ================================================================
Configuration   Verdict (``reports/48_*_verdict.txt``)
==============  ================================================================
``pge``         SIGNOFF PASS pge: 30 passed; not applicable: frozen, antenna,
                levels, record
``pge_1g25``    SIGNOFF PASS pge_1g25: 30 passed; not applicable: frozen,
                antenna, levels, record
``pge_8banks``  SIGNOFF PASS pge_8banks: 30 passed; not applicable: frozen,
                antenna, levels, record
==============  ================================================================

The record check wrote each configuration's figures to ``signoff.csv``,
whose rows of the three are now run 48's. The bench check ran the twelve
bench runs with the new cases on the RTL and on each final netlist, and
the mutants check caught 29 of 30 mutants at both grades (the survivor is
release 1.0's, ``rtl/tag_state.sv`` line 48, and mutant 11 was set aside
by the scan-mode rule) and 30 of 30 at eight banks, 20 of 20 among the
control mutants. The project's own checks before each sign-off passed:
the reset check, scan shift through 16 chains, the clock report, the stall
path, the SLVT share, utilization, hold cells, the spare reach and the
model check at SS and FF.

3. Figures
==========

==============================  ==================  ==================  ==================
Figure                          ``pge``             ``pge_1g25``        ``pge_8banks``
==============================  ==================  ==================  ==================
Power, hit window (est.)        107.345 mW          127.171 mW          75.967 mW
Release 1.7 (run 45)            107.581 mW          126.594 mW          75.927 mW
Standard cells                  19.172 mW           23.632 mW           17.156 mW
Release 1.7 (run 45)            19.324 mW           23.032 mW           17.118 mW
Setup, SS (est.)                +164.6 ps           +92.0 ps            +142.8 ps
Release 1.7 (run 45)            +47.1 ps            +62.8 ps            +124.1 ps
Hold, FF                        +11.2 ps            +8.2 ps             +7.3 ps
Placed cells                    38,900              39,026              31,072
Spare clusters                  84                  88                  76
Hold cells                      1,965               2,226               1,605
Port skew (sign-off)            26.1 ps             19.9 ps             20.2 ps
Clock report, from mean         15.9 ps             16.0 ps             17.1 ps
Least macro pin advance, FF     6.4 ps (bank 11)    -24.9 ps (bank 11)  12.5 ps (bank 7)
Least macro input hold, FF      14.6 ps             16.3 ps             16.8 ps
Static drop (est.)              1.27%               1.53%               1.23%
Hit throughput                  271.47 Gb/s         320 Gb/s            271.47 Gb/s
==============================  ==================  ==================  ==================

Every goal of the configurations is met, the power goals of release 1.7
among them. The clock report rows and the macro pins' advance are in run
47's ``reports/47_*_clock.txt``, which these layouts equal. The pictures
of the final layouts are ``doc/images/*_layout.png``, and their placement
densities ``images/48_*_density.png``.

4. What was not run
===================

The Murphi models were not rerun. The whole sign-off with ``--release``
and CI follow in run 49.
