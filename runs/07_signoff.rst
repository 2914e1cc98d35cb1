.. ---------------------------------------------------------------------------
.. 07_signoff.rst : first whole sign-off run
.. ---------------------------------------------------------------------------

=================================
Run 07: first whole sign-off run
=================================

1. Run
======

``signoff run signoff/pge.toml --record`` judged the layout of run 06 (new
grid, ECO stage) in both modes at SS, TT and FF. It took 27 minutes on 10
cores.

2. Result
=========

Every check passed but the static drop. The verdict line and the failing
check are quoted below.

::

   FAIL  ir     drop/VDD: 3.9206 % (at most 3), 27.4 mV at port[2].u_lookup.u_tag_ram.u_macro
                drop/VSS: 3.3987 % (at most 3), 23.8 mV at port[2].u_lookup.u_tag_ram.u_macro
   PASS  drc    3 of 3 items passed
   PASS  slack  36 of 36 items passed
   SIGNOFF FAIL pge (not signed off): 28 passed; failed: ir

The main figures of the run are listed below.

==============================  ========================================
Figure                          Value
==============================  ========================================
Setup slack, func, SS           +76.9 ps (est.)
Hold slack, func and shift, FF  +6.9 ps (est.)
Setup slack, shift, SS          +4.29 ns
Clock latency, SS               312 ps
Clock skew                      40.9 ps
Port register skew              23.7 ps
Clock slew                      30.3 ps
Power on the workload           147.7 mW (est.)
Static drop, VDD                3.92% (est.)
Placed cells                    43,115
Cell area                       7,301 um²
Wire length                     653 mm, 554,288 vias
DRC markers                     0 (67,164 of the kind stock blocks have)
==============================  ========================================

3. Diagnosis
============

Over the cells the drop is now at most 1.9%, and the queue macros are no
longer among the worst points. The four tag macros remain at 3.2 to 3.9%.
They sit in the centre column inside the bank-row bands, where the core's
M6 straps are 0.16 um wide and 10.4 um apart, and their current ran along
those narrow straps to the M7 strap that crosses each macro.

The power report also shows that each macro is charged its Liberty
internal power plus the specification's figure: a tag macro is charged
2.98 mW from the kit's abstract view and 1 mW on top, about four times
the 1 mW that the specification assumes, and a frame bank 3.0 mW plus
3.5 mW. The drop at the tag macros is therefore an overestimate.

4. Fix
======

The small-macro grid gains full-width M6 straps at a 2.16 um pitch over
each tag and queue macro, joined to their own M5 straps and to the M7
strap above. Run 08 judges that layout (SIGNOFF PASS).
