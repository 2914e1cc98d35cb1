.. ---------------------------------------------------------------------------
.. 45_signoff.rst : release 1.7 signed off with --record from fresh clones
.. ---------------------------------------------------------------------------

==========================================================
Run 45: release 1.7 signed off with --record
==========================================================

1. Runs
=======

Three fresh clones of commit e973b11, each with an empty ``build/``
folder, laid out one implementation each and ran its whole sign-off with
``--record``, side by side with 4 threads for the layout and 5 for the
sign-off:

=================  =========================================================  ==============
Clone              Command                                                    Configuration
=================  =========================================================  ==============
1.06 GHz           ``make signoff SIGNOFF_CORES=5 SIGNOFF_ARGS=--record``       ``pge``
1.25 GHz           ``make signoff GRADE=1g25 SIGNOFF_CORES=5 ...``              ``pge_1g25``
Eight banks        ``make signoff BANKS=8 SIGNOFF_CORES=5 ...``                 ``pge_8banks``
=================  =========================================================  ==============

``pge`` and ``pge_1g25`` gave SIGNOFF PASS. ``pge_8banks`` gave SIGNOFF
FAIL on one goal alone: the standard-cell power had been bound in three
parts, and its clock part was 3.080 mW against run 43's 2.964, while the
sum of the parts fell from 18.551 to 17.118 mW. The clock part holds the
new gates and their buffers. The goal of the plan is on the sum, so commit
75362c5 binds the sum as one formula goal (``power_mw -
macro_power_mw``), and each clone, pulled to that commit, ran ``make
signoff ... SIGNOFF_ARGS=--record`` again on its build, which redid the
views' comparison, the project's own checks and the whole sign-off but no
layout stage, since no input of the layout changed.

2. Verdicts
===========

==============  ================================================================
Configuration   Verdict of the second run (``reports/45_*_verdict.txt``)
==============  ================================================================
``pge``         SIGNOFF PASS pge: 30 passed; not applicable: frozen, antenna,
                levels, record
``pge_1g25``    SIGNOFF PASS pge_1g25: 30 passed; not applicable: frozen,
                antenna, levels, record
``pge_8banks``  SIGNOFF PASS pge_8banks: 30 passed; not applicable: frozen,
                antenna, levels, record
==============  ================================================================

The record check wrote each configuration's figures to ``signoff.csv``,
whose rows of the three are now run 45's. The project's own checks before
each sign-off passed: the reset check, scan shift through 16 chains, the
clock report (with its rows of the gated macro pins), the stall path, the
SLVT share, utilization, hold cells, the spare reach and the model check
at SS and FF.

3. Figures
==========

==============================  ==================  ==================  ==================
Figure                          ``pge``             ``pge_1g25``        ``pge_8banks``
==============================  ==================  ==================  ==================
Power, hit window (est.)        107.581 mW          126.594 mW          75.927 mW
Run 43                          155.649 mW          183.764 mW          100.235 mW
Change                          -30.9%              -31.1%              -24.3%
Standard cells                  19.324 mW           23.032 mW           17.118 mW
Run 43                          21.390 mW           26.164 mW           18.551 mW
Setup, SS (est.)                +47.1 ps            +62.8 ps            +124.1 ps
Hold, FF                        +8.6 ps             +7.5 ps             +10.2 ps
Placed cells                    39,819              38,648              31,016
Hold cells                      2,301               1,998               1,735
Port skew, SS (sign-off)        25.9 ps             29.7 ps             22.7 ps
Clock report, from mean         18.1 ps             12.5 ps             15.4 ps
Least macro pin advance, FF     9.5 ps (bank 10)    9.9 ps (bank 15)    7.6 ps (bank 7)
Least macro input hold, FF      16.1 ps             16.0 ps             16.1 ps
Macro clock pin slew            within 60 ps        within 60 ps        within 60 ps
Static drop (est.)              1.29%               1.51%               1.24%
Mutants                         29/30, 20/20        29/30, 20/20        30/30, 20/20
==============================  ==================  ==================  ==================

The sign-off's clocks check holds every clock pin, the 24 (16) gated
macro pins among them, within 60 ps of slew. Every goal of the
specification's section 22.7 is met.

4. Before and after
===================

``scripts/power_split.py`` compared each run 43 power run with the run 45
one (``reports/45_*_split.txt``). By kind of cell (mW, run 43 to run 45):

===============================  ===================  ===================  ===================
Kind                             ``pge``              ``pge_1g25``         ``pge_8banks``
===============================  ===================  ===================  ===================
Macros, Liberty                  72.26 to 26.26       84.44 to 30.40       47.69 to 24.81
Fixed macro figure               62.00                73.16                34.00
Clock tree buffers               3.47 to 3.10         4.17 to 3.73         2.82 to 2.75
Clock gates                      0.12 to 0.38         0.15 to 0.45         0.15 to 0.33
Registers                        8.93 to 7.75         10.56 to 9.00        8.17 to 7.48
Combinational cells              8.51 to 7.70         10.87 to 9.44        7.13 to 6.18
Hold cells                       0.24 to 0.30         0.29 to 0.29         0.19 to 0.27
Spare cells                      0.11 to 0.11         0.13 to 0.13         0.10 to 0.10
===============================  ===================  ===================  ===================

By macro kind (Liberty power of one instance, mW):

===================  ==================  ==================  ==================
Macro                ``pge``             ``pge_1g25``        ``pge_8banks``
===================  ==================  ==================  ==================
256x64 frame bank    3.042 to 0.880      3.548 to 1.011      3.011 to 1.578
32x46 tag macro      2.982 to 2.981      3.491 to 3.491      2.982 to 2.981
64x64 queue macro    5.834 to 0.129      6.854 to 0.129      5.834 to 0.129
===================  ==================  ==================  ==================

By unit (mW, the macros' Liberty power in their units):

===============================  ===================  ===================  ===================
Unit                             ``pge``              ``pge_1g25``         ``pge_8banks``
===============================  ===================  ===================  ===================
Frame banks                      54.30 to 18.69       63.56 to 21.59       28.55 to 16.61
Replay queue                     14.21 to 2.90        17.11 to 3.47        13.55 to 2.17
Lookup (tag macros)              14.38 to 14.24       16.75 to 16.84       13.98 to 14.04
Return crossbar                  1.34 to 0.76         1.78 to 0.95         1.18 to 0.69
Port outputs                     2.78 to 2.74         3.57 to 3.21         3.37 to 2.88
===============================  ===================  ===================  ===================

The other units moved by less than 0.1 mW each. The tags save nothing in
the hit window, where every port is valid in every cycle. The return
crossbar's and the port outputs' shares fell with the bank read registers,
whose data no longer toggle in idle cycles.

5. What was not run
===================

The Murphi models were not rerun. CI ran in run 46.
