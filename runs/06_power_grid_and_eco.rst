.. ---------------------------------------------------------------------------
.. 06_power_grid_and_eco.rst : static drop, V1 spacing and the ECO stage
.. ---------------------------------------------------------------------------

=========================================
Run 06: power grid, V1 spacing and ECO
=========================================

1. Run
======

The routed design of run 05 was judged by the sign-off command for every
check but timing (``--only function,logic,layout,decks,goals,faults``).
Timing had been judged separately on the same layout (setup +94.5 ps at SS,
hold +1.0 ps at FF, electrical and clocks passing).

2. Result
=========

Three checks failed. The lines below are from the run's report.

::

   FAIL  ir     drop/VDD: 6.9346 % (at most 3), 48.5 mV at u_replay_queue.u_ram_low.u_macro
                drop/VSS: 6.733 % (at most 3), 47.1 mV at u_replay_queue.u_ram_low.u_macro
   FAIL  drc    rule/V1.S.3: 103 of 'Min. corner-to-corner spacing between two V1
                instances' ... stock blocks have none
   FAIL  structure  unread_input: 12 unread inputs ... emu0_addr[0], emu0_addr[1] ...

The drop map showed the six worst points at the pins of the four tag
macros and the two queue macros (5.9 to 6.9%), and 2 to 4.4% over the
cells in bands across the bank groups and the centre column. Total power
on the workload was 147.7 mW.

3. Cause and fix
================

A tag macro is 6.08 um wide and a queue macro 8.36 um, so the core's M5
straps at a 5.4 um pitch crossed each of them once, and its whole current
ran through one via column and one 0.12 um strap to the nearest M6 strap.
The tag and queue macros now have M5 straps of their own at a 1.08 um
pitch, joined to M4 and M6. Over the cells, the M9 pins stood 43.2 um
apart with M7 and M8 at 21.6 um. These pitches were halved. M8 and M9
carry no signals, and M7 was 11% used, so the cost in tracks is small.

Each V1 marker stood at an M5 strap where a rail meets it. The grid's via
stacks went from M1 straight to M5, and their V1 landed on a bare M2
enclosure, which the deck's corner rule does not allow against a signal
via. M2 rails now double the M1 rails, so every grid V1 lies under a full
M2 rail, as in the kit's stock grid.

The 12 unread inputs are address bits 2:0, which the interface ignores
because every access is a whole word. They are listed under ``[[allow]]``
with that reason.

4. After the fix
================

The new grid routed with no overflow and no router violations, but hold
at FF after extraction fell to -5.3 ps (TNS -42 ps). The ECO stage
(``flow/eco.tcl``), on its own extraction of the routed database, added
1,507 hold buffers and rerouted 3,472 nets, with no router violations. It
is now the last stage before the final layout.

===================  ============  ============
Figure               Routed        After ECO
===================  ============  ============
Setup WNS, SS        +70.9 ps      +70.9 ps
Hold WNS, FF         -5.3 ps       +7.3 ps
Hold TNS, FF         -42.0 ps      0
Router violations    0             0
===================  ============  ============

The whole sign-off run on this layout is recorded in run 07.
