.. ---------------------------------------------------------------------------
.. 10_pin_order.rst : re-closure with every pin at a computed track
.. ---------------------------------------------------------------------------

==========================================
Run 10: re-closure with a fixed pin order
==========================================

1. Change
=========

Up to run 08 the pins were assigned inside their edge regions by wire
length, so their order followed the placement and moved with every change of
the netlist or the seed. The floorplan script now puts every signal pin at a
track computed from the layer's track grid, in the order and at the pitches
derived in *Paging engine specification*, section 12.1. The outline, macros,
grid and every other setting are those of run 08, and no target or margin
was changed. The synthesis netlist is the same.

The run was judged at detailed placement first, with the placement report
(``flow/report.tcl``), which now also gives the worst slack of each port
group and of the paths into and out of each bank. Run 08's placed DEF was
read by the same report script for the comparison.

2. Placement
============

The figures at detailed placement are listed below, with estimated
parasitics and ideal clocks (setup at SS, hold at FF before hold repair).

================================  =============  ==============
Figure                            Run 08 pins    Computed pins
================================  =============  ==============
Setup WNS                         -1.4 ps        +13.2 ps
Setup TNS                         -2.4 ps        0
Emulation inputs, setup           +398.3 ps      +401.6 ps
Emulation outputs, setup          +350.5 ps      +343.3 ps
Link inputs, setup                +57.9 ps       +55.5 ps
Link outputs, setup               +151.1 ps      +82.1 ps
``stall``, setup                  +227.8 ps      +216.8 ps
Into bank 0 (west end, north)     +722.7 ps      +732.4 ps
Out of bank 0                     +559.2 ps      +556.9 ps
Into bank 15 (east end, south)    +663.4 ps      +690.0 ps
Out of bank 15                    +578.4 ps      +600.6 ps
Worst bank, into / out of         +650.6 / +559  +629.4 / +557
Placement wire length (HPWL)      540,957 um     545,992 um
Global-route overflow             0              0
================================  =============  ==============

The end banks gain, because the port registers now spread along 48 um of
each half column instead of packing at one end, which shortens the worst
leg of the crossbar. The link outputs lose 69 ps of their 151 ps margin:
the outbound data pins now run from 34 um down to 9 um on the west edge,
where run 08 had packed them near the middle, so the last bits travel
farther from the transmit registers. Their 82 ps remain well above the
worst path of the block. The half-percent more wire comes from the same
spread.

3. Closure
==========

``make finish`` then built the clock tree, routed, ran the ECO stage and
wrote the final layout at the pinned 4 threads. The flow's own figures,
with extracted parasitics, are listed below.

================================  =============  ==============
Figure                            Run 08         Run 10
================================  =============  ==============
Setup WNS at SS, after the tree   +3.3 ps        +16.0 ps
Setup WNS at SS, final            +83.0 ps       +96.6 ps
Hold WNS at FF, final             +7.4 ps        +7.3 ps
Hold buffers of the ECO stage     1,428          1,355
Routed wire length                651,511 um     653,247 um
Router violations                 0              0
Cells (taps and fill excluded)    42,551         43,574
Utilization                       54.6%          54.9%
================================  =============  ==============

The 1,023 more cells are mostly hold buffers (9,680 against 9,140) and
buffers of the timing repair (4,464 against 3,939), which the longer wires
between the spread pins and their registers call for.

A second build of the same sources in a fresh folder gave a byte-identical
DEF. The floorplan check passes on the new layout and fails on run 08's,
whose pins stand in the placement's order ("FAIL pin order: position 0 of
the north edge holds 'emu0_addr[2]', expected 'emu0_rdata[63]'"). It also
fails on the new placed DEF with ``emu1_wdata[3]`` and ``emu1_rdata[3]``
swapped by ``tests/cases/swap_pins.py`` ("FAIL pin order: position 210 of
the north edge holds 'emu1_rdata[3]', expected 'emu1_wdata[3]'"), which is
the fault ``swapped_pins`` of the sign-off configuration.

The whole sign-off of this layout is run 11.
