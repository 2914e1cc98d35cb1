.. ---------------------------------------------------------------------------
.. 38_8banks_trial.rst : first synthesis and trial placement of pge_8banks
.. ---------------------------------------------------------------------------

==============================================================
Run 38: first synthesis and trial placement of pge_8banks
==============================================================

1. Synthesis and outline
========================

``make synth BANKS=8`` synthesized the generated copy of 8 banks (the RTL
of ``rtl/`` with the saturation flags patch) with the 1.06 GHz grade's
script and constraints:

::

    [FLOW-040] 22961 cells, 9879 of them registers, area 10467.4; the clock of
    943 ps is met with 5 ps to spare, by an estimate of the layout

With 6,358.2 um² of macros, C = 4,109.2 um² and A = 22,271 um². The first
3.5:1 die whose core holds A is 294.84 x 84.24 um (core 290.52 x 79.92 um,
23,218 um², 45.1% at the start), derived in the specification, section
21.5, and entered in ``flow/size_8banks.mk``. The plan had expected C near
3,900 um² and a die of about 287 x 82 um.

2. Trial placement
==================

``make report BANKS=8`` placed the design (scan flops, clock gates, spare
clusters, 16 chains stitched) and timed it at SS with ideal clocks, the
28 ps setup uncertainty and 5% OCV. The worst paths are those of the
16-bank block, the replay queue macro's read data into its read pointer
and into the miss handler's fetch page:

::

    macros                       14
    cells                        28514
    utilization_pct              51.7
    setup_wns_ss_ps              49.1
    hold_wns_ff_ps               -14.6
    emulation_inputs_setup_ss_ps 412.2
    link_inputs_setup_ss_ps      128.9
    stall_setup_ss_ps            243.3
    route_overflow               0

    Startpoint: u_replay_queue.u_ram_high.u_macro
    Endpoint: u_replay_queue.read_pointer[0]$_DFFE_PP_
                                  49.1   slack (MET)

Setup is met by 5.2% of the period before the clock tree. Hold at FF is
repaired at the clock tree and ECO stages, as in the 16-bank flow. The
spares took 67 clusters (2,010 cells, 7.3% of the cells at that stage): 22
in a line along each strip and 45 for units short of the census's need,
20 of them for the stall control at the west edge.

The regions' density after detailed placement, as cell area over the area
free of macros, is listed below. The centre column holds 57%, far from the
76% that the review of the plan feared for a 49.8 um column (finding D5),
and the placer spreads the replay queue's staging and the link transmitter
into the strips over the west bank group.

=====================================  ===================  ==========  ========
Region                                 Size (um)            Cells       Density
=====================================  ===================  ==========  ========
West end                               43.20 x 79.92        664 um²     22%
Centre column                          55.46 x 79.92        2,359 um²   57%
Centre column, north strip part        55.46 x 18.96        562 um²     57%
Centre column, south strip part        55.46 x 18.96        592 um²     61%
North strip over the bank groups       241.92 x 18.96       1,790 um²   40%
South strip over the bank groups       241.92 x 18.96       1,463 um²   32%
=====================================  ===================  ==========  ========

The density picture (``images/pge_8banks_placed_density.png``) shows the
densest bins under the port pins and beside the queue macros, where the
link logic meets the miss handler (99% in one 5 um bin at x = 40 um). The
registers of banks 6 and 7 lie in the north and south strips near bank 5,
20 to 40 um west of their own pin channel, which stays nearly empty. The
16-bank block's far banks show the same spread, and timing holds, so the
first pass keeps it; closure can pull them into their channel.

3. A narrower west end
======================

The west end looked larger than its contents, so a second trial took it to
32.4 um (queue macros at x = 15.12 um), which widens the centre column to
66.3 um and its pin pitch to four tracks:

==========================  ===============  ===============
Figure                      West end 43.2    West end 32.4
==========================  ===============  ===============
Cells after placement       28,514           29,103
Setup WNS at SS             +49.1 ps         +31.7 ps
Hold WNS at FF              -14.6 ps         -14.5 ps
Centre column density       57%              58%
West end density            22%              15%
Global-route overflow       0                0
==========================  ===============  ===============

The placer fills the wider column to the same density and spreads the west
logic further, and the queue's read paths lose 17 ps, so the west end
stays at 43.2 um. Its low density is the placer's spreading at the target
density of 0.62, not width that its contents leave unused. The second
trial's folder is not kept in the build.

4. Pins
=======

The floorplan placed all 962 ports at computed tracks. The emulation pins
stand at three M5 tracks over each half of the centre column, the link
groups at four M4 tracks from 167 tracks off the middle of the west edge,
as the specification's pin table (section 21.7) gives. The floorplan check
passes on the placed design with the derivative's settings (3.5:1, 45.1%,
one bank row across the middle, every pin on its track).
