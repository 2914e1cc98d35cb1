.. ---------------------------------------------------------------------------
.. 23_grade_trial.rst : first sign-off trial of the 1.25 GHz grade, port hold
.. ---------------------------------------------------------------------------

=======================================================
Run 23: first sign-off trial of the 1.25 GHz grade
=======================================================

1. Run
======

``make signoff GRADE=1g25`` in the working build of run 22's layout (layout
sources of commit 41cbb6c, the checks of commit 545e45f), before the
grade's timing models were committed. The run was stopped after the
``power`` check, once the cause of its one failure was found; the later
checks (static drop, DRC, clocks, goals, faults, record) were not run on
this layout.

2. Result
=========

The project's own checks passed, after one change of the clock report:

* Scan shift through all 16 chains, the four-state reset check, the SLVT
  share (1.7%), utilization (52.8%), hold cells (1,392, at most 2,500) and
  the model check at SS and FF passed.
* The clock report first failed with the new limit, which was set on the
  spread from the earliest to the latest port register (30.2 ps at SS).
  The port budgets count from the mean arrival, so what they need is each
  port register within 30 ps of the mean (the smaller of 5% of the period
  and 30 ps); the check was changed to that (commit 545e45f). The grade's
  registers lie within 19.0, 15.4 and 13.6 ps of the mean at SS, TT and
  FF. With a limit of 10 ps the check fails at all three corners (run by
  hand on this layout, exit status 1).
* The stall path at SS: +210.5 ps into the stall register, +181.0 ps at
  the pin against 332 ps inside the budget.

The sign-off checks up to ``power`` passed except two items of ``slack``:

::

    FAIL  slack        34 of 36 items passed, 752 s
      fail hold/func/FF: -0.00245 ns (at least 0), emu1_wdata[32] to
        port[1].u_port_input.request[32]$_DFFE_PP_/D; 1 of 23738 endpoints miss
      fail hold/shift/FF: the same endpoint and figure

``rebuilt`` could not run, because the grade's timing models were not yet
committed.

3. Cause
========

The flow's ECO stage had left this endpoint with +7.4 ps of hold at FF on
its own extraction, which was the worst hold slack of the layout. The model
check's flat session, which loads one corner as sign-off does, read
+0.45 ps there.

The port budgets count from the register nearest the mean clock arrival
(the sign-off's ``at_mean_arrival``). With one corner loaded that is the
register nearest that corner's mean; with the flow's two corners loaded,
it is the one register nearest both means. On this layout the two
registers' early clock arrivals at FF were 175.9 ps (the flow's) and
168.9 ps (the one of FF alone): the input changes 7 ps earlier in
sign-off's reading, which took the path from +7.4 to +0.4 ps in the flow's
timer with the FF register as reference, and to -2.45 ps in sign-off's.

At the 1.06 GHz grade the same difference existed but did not show: the
port registers kept at least 19.9 ps of flat hold at FF (run 20).

4. Fix
======

The ECO stage adds each corner's own register as a second reference of the
least input and output delays before its hold repair
(``add_corner_hold_references`` in ``flow/eco.tcl``; the sign-off
constraints are unchanged). On the same routed layout the ECO then started
from -13.0 ps at FF (was -5.7) and ended at +9.8 ps on its extraction; the
model check's flat session reads at least +10.3 ps at every emulation input
at FF (was +0.45).

The change applies to both grades. The 1.06 GHz grade's ECO and final
layout change with it: 1,974 hold cells (1,984 in release 1.1), setup
+113.2 ps and hold +11.1 ps on the flow's extraction, the same LEF, and
new timing models (commit 90d1796).
