.. ---------------------------------------------------------------------------
.. 14_hold_measure.rst : hold buffers of release 1.0, by class and stage
.. ---------------------------------------------------------------------------

===================================================
Run 14: hold buffers of release 1.0, measured
===================================================

1. Run
======

Release 1.0's layout was built again from commit 7df1896 (layout sources of
4f2b375) in a separate checkout with an empty build folder from the clock
tree stage on. Its final DEF came out byte-identical to run 12's. On that
build:

* ``scripts/hold_buffers.py`` classified the cells named ``hold<N>`` of the
  final DEF by the endpoint that each serves and found the stage that
  inserted each one from the DEFs of the clock tree and route stages.
* ``scripts/hold_slack.tcl`` listed the hold slack at FF of every endpoint
  under 30 ps, by class, four times: before any repair (the clock tree
  stage's database with its hold buffers removed, wires estimated from the
  placement), in the layout tool's timer and, on the same netlist written as
  DEF and the same estimates, in OpenROAD's timer, the one that sign-off
  runs; and on the final layout, in the layout tool's timer with the flow's
  own extraction and in OpenROAD's timer with sign-off's extraction.
* ``signoff run signoff/pge.toml --only slack`` gave sign-off's parasitics
  and its hold slack: +14.134 ps at FF and setup +101.24 ps at SS, equal to
  run 12's. ``--only power`` gave the workload power by instance, which
  ``scripts/power_split.py`` sums by kind of cell.

The classes are: ``sram``, an input pin of an SRAM macro; ``scan``, a scan
data input ``SI``; ``functional``, a register's ``D`` on a path from
inside the block; ``input``, a register's ``D`` on a path from an input port
(by timing in ``hold_slack.tcl``; by structure in ``hold_buffers.py``, where
the buffer's input reaches a port through at most three cells); ``port``, an
output port. No hold buffer served another kind of endpoint.

2. Hold buffers by class and stage
==================================

The hold buffers of the final layout are listed below, by the stage that
inserted them (``hold_buffers.py`` on the rebuilt layout).

============  ==========  =====  =====  ======  ==========
Class         Clock tree  Route  ECO    Total   Area (um²)
============  ==========  =====  =====  ======  ==========
sram          484         2      302    788     62.4
scan          4,618       1,134  4,783  10,535  846.2
functional    158         839    149    1,146   90.0
input         911         164    39     1,114   94.1
port          0           0      0      0       0
mixed         0           15     62     77      6.4
Total         6,171       2,154  5,335  13,660  1,099.1
============  ==========  =====  =====  ======  ==========

They are 10,119 ``BUFx2`` and 3,541 ``BUFx4``, 29% of the 47,554 placed
cells. Scan data inputs take 77% of them. The script's output and the
hold slack reports are kept in ``reports/14_hold.txt``.

3. Hold slack at FF before any repair
=====================================

The table lists, for each class, the endpoints that fail, the worst slack
and the total negative slack (ps) on the clock tree stage's netlist without
its hold buffers.

============  ====================  ====================
Class         Flow's timer          Sign-off's timer
============  ====================  ====================
sram          57, -29.1, -932       54, -29.3, -922
scan          1,503, -55.8, -5,670  1,685, -64.2, -8,533
functional    28, -8.5, -86         48, -14.0, -288
input         470, -31.1, -6,770    482, -31.5, -7,952
============  ====================  ====================

On the same estimated wires the flow's timer reads each endpoint within a
few ps of sign-off's (mean difference -0.1 to +2.3 ps by class), and no
more pessimistically on the whole: it finds fewer failing endpoints. Both
timers credit the clock path that launch and capture share (CRPR). The
layout tool's remark in the clock tree stage's log, that its skew figure
carries the derates' difference without that credit, concerns the clock
latency report only, not the timing checks: its hold reports show the
credit (about 20 ps on a bank input). The repair therefore pays for no
pessimism that sign-off does not see on the same wires.

4. The flow's extraction against sign-off's
============================================

On the final layout, each endpoint's slack in the flow's timer on the
flow's extraction less its slack in sign-off's timer on sign-off's
extraction is listed below (ps). The two timers on the same extraction
agree within 0.7 ps on every endpoint but one (3.0 ps).

============  ======  =====  =====  =====  =====
Class         Count   Mean   Least  99%    Most
============  ======  =====  =====  =====  =====
sram          799     +1.6   +0.0   +3.3   +4.2
scan          10,118  +0.5   -2.8   +2.0   +5.9
functional    1,320   +0.6   -2.7   +2.1   +6.1
input         248     +1.4   -1.6   +2.7   +2.8
============  ======  =====  =====  =====  =====

The flow's extraction reads hold up to 6.1 ps better than sign-off's. A
margin at the ECO stage that covers this difference holds at every
endpoint; the 15 ps of release 1.0 was 9 ps more than that, on every
endpoint.

5. Causes
=========

* Scan: the chains were stitched by location before the clock tree existed,
  in bands sorted by x. Nearly every shift path therefore ran between flops
  on different leaves of the tree. The leaves' arrivals at FF spread from
  185 to 231 ps (late), the east end being about 20 ps later than the rest,
  because the trunk reaches its last tap through five buffers. A shift
  path has only the flop's clock-to-output (about 35 ps) against the
  capture's 7 ps of hold and 8 ps of uncertainty, so a skew of 20 ps
  between leaves, with the derates on the clock paths below their parting,
  failed it. Between flops on one leaf the same path passes with about
  20 ps to spare.
* Inputs: the input changes at the mean clock arrival with a minimum delay of
  0, on the early (derated) clock path of the reference register, while the
  port registers are clocked 10 to 15 ps after the mean (late). Each needs
  about 30 ps of delay.
* SRAM: the macros' 50 ps of hold, less the 30 ps by which their clock
  leads their input registers and the registers' clock-to-output.
* Stages: each stage repaired hold on its own estimate. The global-route
  estimates of the route stage read hold much worse than the extracted
  routes, so the route stage added 2,154 buffers that extraction did not
  need. The ECO stage then padded every endpoint to 15 ps on the extracted
  routes (5,335 buffers).

6. Cells and power
==================

The workload power of release 1.0 by kind of cell (sign-off's power check,
Liberty power of the cells, mW) is listed below. The sign-off's figure of
147.8 mW adds the limits' 62 mW of macro power to this total (estimate).

==============  ======  ========  =========  =======  ======
Kind            Cells   Internal  Switching  Leakage  Total
==============  ======  ========  =========  =======  ======
Hold buffers    13,660  0.398     0.100      0.016    0.514
Clock tree      771     1.242     2.356      0.006    3.605
Other cells     33,123  6.653     3.311      0.059    10.023
SRAM macros     22      68.540    0.298      2.836    71.673 (est.)
==============  ======  ========  =========  =======  ======

Standard-cell power is 14.14 mW, of which the hold buffers take 0.51 mW
(3.6%), and their 1,099 um² are 14% of the 7,655 um² of cells.
