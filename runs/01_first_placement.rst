.. ---------------------------------------------------------------------------
.. 01_first_placement.rst : first placement of the full RTL
.. ---------------------------------------------------------------------------

============================
Run 01: first placement
============================

1. Run
======

The first full RTL (26,025 synthesized cells, 4,416.5 um² of logic) was
taken through floorplan, power grid, scan swap, global placement, chain
stitching and detailed placement with ``make place``, and timed by
``make report`` at SS and FF with ideal clocks. The outline was derived
from this synthesis: (4,416.5 + 11,976.4) / 0.47 = 34,878 um² of core,
rounded to 358.56 x 99.36 um inside a 362.88 x 103.68 um die.

2. Result
=========

The worst paths at SS are listed below.

==============================================  ========  ======================================
Path                                            Slack     Cause
==============================================  ========  ======================================
``u_link_transmit.link_out_data[17]`` to pin    -8.4 ps   register placed at x = 157 um
``u_replay_queue.read_row[1]`` to staging       +18.9 ps  28-to-1 staging read in one cycle
queue macro to ``u_miss_handler.fetch_page``    +33.6 ps  31-bit add after 240 ps macro output
==============================================  ========  ======================================

Global route showed no overflow (M6 23% used). Hold at FF was -14.4 ps
into the bank macro inputs, which is left to the clock tree stage.

3. Fix
======

The link output registers collect writeback data from all 16 banks, so
the placer pulled them to the middle. The RTL now selects header or data
ahead of the output register, without ``link_out_ready``, and buffers
the victim data in an 8-beat store, so the output registers can stand at
the west edge. The staging drain select became one-hot, and the
out-of-window event and the tag-state commands were registered. The stall
register and the ``step_enable`` register are fixed beside their pins by
the floorplan script. After these changes (run 05) the placed WNS at SS
is -1.4 ps.
