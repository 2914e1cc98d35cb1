.. ---------------------------------------------------------------------------
.. 09_own_checks.rst : the project's own checks and their bad inputs
.. ---------------------------------------------------------------------------

===================================
Run 09: the project's own checks
===================================

1. Checks
=========

The checks below cover what the sign-off command does not measure. Each was
run once on a deliberately bad input and seen to fail, as the table states.
The first two are also planted as faults in ``signoff/pge.toml``, so every
whole sign-off run repeats the bad-input test (run 08: faults 2 of 2).

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Check
     - Bad input
     - What it reported
   * - ``make xcheck`` (four-state reset check)
     - ``tests/cases/stall_unknown_after_reset.patch`` removes the stall register's reset
     - ``XCHECK FAIL: 64 unknown outputs``
   * - ``make scan-shift``
     - ``tests/cases/cut_scan_chain.sh`` ties the first SI pin of the final netlist to 0
     - ``FAIL chain 15 stops at ...``, the chain reaches no scan input and no scan_out
   * - ``make scan-shift``
     - one flop's SE tied to 0 (earlier netlist)
     - ``SCAN SHIFT FAIL: 1 of 16 chains``, 64 bits wrong
   * - ``scripts/check_floorplan.tcl``
     - a DEF with ``bank[5]`` rotated to R90
     - ``FAIL macro: bank[5] ... is R90``
   * - ``scripts/clock_report.tcl``
     - a final layout without its FF parasitics
     - ``FAIL ... 1 of 3 corner sections missing``
   * - ``scripts/stall_path.tcl``
     - a DEF without parasitics beside it
     - exit 1, the parasitics cannot be read
   * - ``scripts/vt_share.py``
     - a DEF with every cell renamed to SLVT
     - ``SLVT 100.0 % is over 35 %``
   * - ``scripts/utilization.py``
     - a DEF with one unknown cell master
     - ``no size for BUFx99...``, exit 1

2. Results on the final layout
==============================

On the layout of run 08 every check passes: the reset check on the RTL, 16
scan chains of 692 and 693 flops shifted with 64 bits checked each, clock
skew at the 929 port registers of 17.6 ps at SS and 19.6 ps at FF, the stall
register at +228.7 ps and the stall output at +234.7 ps against its 519 ps
budget at SS, an SLVT share of 0.8%, and 54.6% utilization.

3. Not run
==========

The bad-input runs of the clock, stall, SLVT and utilization scripts were
made by hand on copies in the build folder and are not repeated by make.
The block is flat, so the flat-timing script across levels does not apply.

4. Checks added for the release
===============================

The checks below came with the fixed pin order and the hand-off views.
Each was seen to fail on the bad input in the table. The first two are
planted as faults in ``signoff/pge.toml`` (``swapped_pins`` and
``dropped_model_arc``), and runs 11 and 12 caught both.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Check
     - Bad input
     - Seen
   * - ``scripts/check_floorplan.tcl``, pin order
     - the placed DEF with ``emu1_wdata[3]`` and ``emu1_rdata[3]`` swapped
       by ``tests/cases/swap_pins.py``
     - ``FAIL pin order: position 210 of the north edge holds
       'emu1_rdata[3]', expected 'emu1_wdata[3]'``
   * - ``scripts/model_check.tcl``
     - the SS model without the arcs of ``link_in_data[17]``
       (``tests/cases/drop_model_arc.tcl``)
     - ``FAIL link inputs: ports without a path in the model, 1 of 130
       (link_in_data[17])``
   * - ``scripts/layout_picture.py``
     - ``tests/cases/pge_bank_missing.def``, a DEF without bank 15
     - ``FAIL expected bank 0 to 15, found 15 bank macros``, exit 1
   * - ``scripts/pin_tables.py``
     - ``tests/cases/pge_pin_off_edge.lef``, one north pin 0.12 um short of
       the edge
     - ``FAIL pin emu0_addr[0] is not on an edge``, exit 1

The last two were run by hand and are not repeated by make.
