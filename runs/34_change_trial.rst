.. ---------------------------------------------------------------------------
.. 34_change_trial.rst : first bindings of the saturation flags change
.. ---------------------------------------------------------------------------

=======================================================
Run 34: trial of the metal-only change, 1.25 GHz grade
=======================================================

1. Run
======

The saturation flags (*Paging engine specification*, section 20) were first
built on the 1.25 GHz grade's routed base layout of release 1.4, and the
first binding went through ``signoff run --only equiv,rtl,frozen,structure``
with the flag registers of the synthesis netlist renamed to their spare
flops, before any other work on the layout. Each row below is one trial in
the working build.

====  ===================================================  =======================================
Try   Cone finder and mapping                              Result
====  ===================================================  =======================================
1     Cones against the base synthesis, copied whole       30 cone cells (9 OA332 among them)
2     Changed registers as base cone OR flag AND select    10 cells and 3 OR gates, 26 spares,
                                                           29 bound in 7 clusters, 50 nets;
                                                           structure and frozen PASS, equivalence
                                                           and RTL FAIL at link_out_data[3:1]
3     Cones against the base layout's own netlist          7 cells and 3 OR gates, 24 spares,
                                                           27 bound in 8 clusters, 47 nets;
                                                           structure, equivalence, RTL and frozen
                                                           PASS
====  ===================================================  =======================================

Try 1 was not bound. The synthesis of the patched copy rebuilds the link
output bits 3:1 as a new mux, because the ACK header now carries the flags
there, so the cone finder copied three 13-cell cones. The change is
instead the base next state OR the flag AND the ACK header's select, which
the cone finder now finds by random simulation (``--rectify``) and
equivalence then proves. The base cone stays in place and is read at the
register's data input.

2. Failure of try 2
===================

The change stage bound 29 spares with no router violation and left every
cell, fill included, as in the base. Structure and frozen passed. The
equivalence and RTL checks failed at the three rectified registers:

::

    FAIL  equiv        5 of 6 items passed, 262 s
            fail registers: 3 of 11116 registers' next states differ from the
            synthesised netlist: u_link_transmit.link_out_data[1],
            u_link_transmit.link_out_data[2], u_link_transmit.link_out_data[3]
    PASS  frozen       6 of 6 items passed, 264 s

The cones stopped at nets that a gate of the base synthesis computes, and
the select read the output of inverter ``_30787_``. In the base layout
that inverter keeps its name and master, but repair moved its input to a
net of opposite polarity (``net4460``), and its output there is the
inverse of the synthesized one. A random simulation of the final netlist
against the patched synthesis with ``scan_en`` at 0 showed ``_14333_``
inverted in all 4,096 patterns and link_out_data[1] wrong in 234. The same
comparison passes on every register once the cones read the layout's own
nets.

Fix: the cone finder's base side is the base layout's netlist
(``scripts/functional_netlist.py``: scan flops as plain flops, spares left
out), not the base synthesis. Release 1.3's change took its cuts from the
synthesis too and passed equivalence, so no such gate lay in its cones.

3. Try 3
========

``runs/reports/34_trial_1g25_verdict.txt`` holds the verdict of the trial
run on the second binding:

::

    PASS  structure    7 of 7 items passed, 62 s
    PASS  equiv        6 of 6 items passed, 142 s
    PASS  rtl          6 of 6 items passed, 180 s
    PASS  frozen       6 of 6 items passed, 225 s
    SIGNOFF PARTIAL pge_1g25_flags (not signed off): 4 passed

The RTL check paired the renamed flag registers with the RTL's
``saturated`` register without a ``[[retimed]]`` entry. On the 1.06 GHz
grade the synthesis gates the flag with two select nets, so the cone finder
also takes the OR form with two selects. That grade was bound only after
this change and had no trial run of its own; its whole sign-off is run 35.

4. Not checked in this run
==========================

The bench of the patched copy, the timing sign-off and the remaining
checks ran in run 35. The cone timing before binding ran on the third try
(``make change-cone-timing``, +30.8 ps as placed and +18.2 ps with the
whole reach on every new net).
