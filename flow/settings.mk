# ---------------------------------------------------------------------------
# settings.mk : layout settings of the paging engine, by stage
# ---------------------------------------------------------------------------
# Lengths in um. Read by the stage scripts from the environment.

# ===========================================================================
# Libraries and constraints
# ===========================================================================
export PLATFORM_DIR          = $(FLOW_HOME)/platforms/asap7
export TOP
export NUM_BANKS
export DONT_USE_CELLS        = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDFL*

# The flow times the functional mode with the scan enable free, so that it
# gets a buffer tree and the shift paths get repaired. Stages from the clock
# tree on read the constraints with the tree built, which sets their port
# budgets against the mean clock arrival.
export FLOW_FREE_PORTS       = scan_en
export CLOCK_TREE_BUILT      = 0

# Signals and clocks stay on M2 to M7. M8 and M9 carry the supply only.
export SIGNAL_LAYERS         = M2-M7
export CLOCK_LAYERS          = M4-M7

# ===========================================================================
# Floorplan
# ===========================================================================
# Outline. The first synthesis of the RTL gave 26,025 cells of 4,416.5 um2
# beside 11,976.4 um2 of macros, so the core needs (4,416.5 + 11,976.4) /
# 0.47 = 34,878 um2. The die is 3.5:1 with a margin of 2.16 um round the
# core, which keeps the rails of the outer rows inside it. The core height
# is a multiple of 2.16 um (rows of 0.27 um, and the north banks on the M4
# track grid of their pins), which gives a die of 362.88 x 103.68 um and a
# core of 358.56 x 99.36 um = 35,626 um2, 46.0% full at the start.
export DIE_WIDTH             = 362.880
export DIE_HEIGHT            = 103.680
export CORE_MARGIN           = 2.160

# Columns of the core from west to east: west end, two bank pairs a row,
# centre column, two bank pairs a row, scan strip. A pin channel holds the
# input and read registers of two banks (276 scan flops, 101 um2), their
# forward select (about 60 um2) and five hold buffers (BUFx2, 0.073 um2) on
# each of 148 macro inputs (54 um2), 215 um2 in all, so 12.1 um x 42 um is
# 42% full. The lookups, crossbars, staging and port outputs (about 3,500
# um2 with scan) fill a third of the 107 um centre column, which is left
# wide because the crossbar is bound by wires. The rest of the width goes
# to the west end, where it costs the crossbar nothing.
export WEST_END              = 59.400
export EAST_END              = 5.400
export PIN_CHANNEL           = 12.096
export PAIR_GAP              = 2.160

# Keep-outs. Global placement fills a pin channel to at most 55%, which
# leaves the 11% that the hold buffers take after the clock tree.
export MACRO_HALO            = 0.540
export MOUTH_DEPTH           = 4.320
export CHANNEL_DENSITY       = 55

# Tag and queue macros
export TAG_GAP               = 16.200
export TAG_EDGE              = 12.960
export QUEUE_X               = 30.240
export QUEUE_GAP             = 2.160

# Placement guides (flow/floorplan.tcl): none at 16 banks
export PLACEMENT_GUIDES      =

# Registers fixed beside their west edge pins, as PATTERN:PORT
export EDGE_REGISTERS        = u_stall_control.stall_q*:stall u_stall_control.step_q*:step_enable u_reset_sync.u_first:rst_n u_reset_sync.u_second:rst_n
export EDGE_REGISTER_X       = 1.080

# Pins
export PIN_LAYERS_X          = M4
export PIN_LAYERS_Y          = M5
export EMU_PIN_TRACKS        = 6
export EMU_PIN_GAP_TRACKS    = 6
export LINK_PIN_TRACKS       = 4
export LINK_PIN_START_TRACKS = 370
export CONTROL_PIN_TRACKS    = 24
export SCAN_PIN_SPLIT_TRACKS = 10
export TAP_DISTANCE          = 25

# ===========================================================================
# Power grid
# ===========================================================================
# Over a bank row M6 has 42 / 0.064 = 656 tracks. Four strap pairs of
# 0.16 um at a pitch of 10.368 um take about four tracks each, 32 in all
# (5%), and leave the rest to the crossbar returns. M7 to M9 run at half
# their first pitch: the first sign-off run read 2 to 4% of static drop over
# the cells with the M9 pins 43.2 um apart, against the 3% limit.
export M5_PITCH              = 5.400
export M6_CHANNEL_PITCH      = 5.400
export M6_BANK_PITCH         = 10.368
export M7_PITCH              = 10.800
export M8_PITCH              = 10.800
export M9_PITCH              = 21.600
export M5_MACRO_PITCH        = 1.080
export M6_MACRO_PITCH        = 2.160

# ===========================================================================
# Scan
# ===========================================================================
export SCAN_CHAINS           = 16
export SCAN_FLOPS            = DFFHQNx1_ASAP7_75t_L:SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L:SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L:SDFHx3_ASAP7_75t_L
export SCAN_EXCLUDE          = u_reset_sync.*

# ===========================================================================
# Placement
# ===========================================================================
# The density is the grade's (flow/grade_$(GRADE).mk).
export PLACE_SEED            = 1

# ===========================================================================
# Spare cells
# ===========================================================================
# Clusters of spare cells for metal-only changes, placed after global
# placement (the specification, section 19). The census of the one late
# change gives the need of each kind, and the timing of its deepest cone
# the reach (make spare-reach-timing, slack +2.0 ps at 24.5 um a net).
export SPARE_CENSUS          = eco/census_1g06.txt eco/census_1g25.txt
export SPARE_REACH           = 24.5
export SPARE_REACH_MARGIN    = 2
export SPARE_TIE             = TIELOx1_ASAP7_75t_L
export SPARE_CLUSTER         = inv_small:INVx1_ASAP7_75t_L:5 inv_large:INVx3_ASAP7_75t_L:1 \
                               buf_small:BUFx2_ASAP7_75t_L:5 buf_large:BUFx4f_ASAP7_75t_L:1 \
                               nand2:NAND2x1_ASAP7_75t_L:2 nor2:NOR2x1_ASAP7_75t_L:4 \
                               aoi22:AOI22x1_ASAP7_75t_L:1 oai22:OAI22x1_ASAP7_75t_L:1 \
                               xor2:XOR2x2_ASAP7_75t_L:1 ao22:AO22x1_ASAP7_75t_L:7 \
                               sdfh:SDFHx1_ASAP7_75t_L:1
export SPARE_CONTROL_UNITS   = u_link_receive u_link_transmit u_configuration u_miss_handler \
                               u_replay_queue u_stall_control
export SPARE_CHANNEL_PITCH   = 21.6
export SPARE_BIN             = 4.32
export SPARE_GAP             = 1.08
