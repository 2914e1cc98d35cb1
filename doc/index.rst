.. ---------------------------------------------------------------------------
.. index.rst : documents of the paging engine
.. ---------------------------------------------------------------------------

===================
Paging engine pge
===================

The paging engine caches pages of emulated DRAM models for one quadrant of
the emulation compute chip. Four emulation ports read and write 64-bit words
at 1.06 GHz, or at 1.25 GHz in the faster speed grade, which is the same
block laid out again against 800 ps. A page on chip returns its data seven cycles after capture, and
a page that is not on chip stops the emulation clock while it is fetched over
the 128-bit board memory link. The block is flat on ASAP7, with 16 frame
banks around a crossbar, 22 SRAM macros and about 48,000 cells.

The documents of the block are listed below.

* `Paging engine specification <specification.rst>`_, the units, pipeline,
  floorplan, power grid, the derivation of the main sizes and margins, and
  how a late change is made on the routed layouts.
* `Paging engine interface <interface.rst>`_, the ports, link packets and
  registers, with every outcome where requests meet.
* `Paging engine integration notes <integration.rst>`_, the requirements on
  the clock controller, the link controller, the board and the chip.
* `Paging engine design review <design_review.rst>`_, the review findings and
  the runs that cover them.
