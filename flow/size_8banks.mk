# ---------------------------------------------------------------------------
# size_8banks.mk : the eight-bank derivative pge_8banks
# ---------------------------------------------------------------------------
# The derivative is built from a copy of rtl/ and tb/ with NUM_BANKS set
# to 8 and the top renamed (flow/size.mk), at the 1.06 GHz grade alone.
# Every folder it writes is its own.

TOP         := pge_8banks
NUM_BANKS   := 8

# Macro clock pins, each behind its own clock gate: one a bank (8 banks), one
# a tag macro (4), and the write and read clocks of both queue macros (4)
export MACRO_CLOCK_PINS = 16
SIZE_SOURCE  = build/change_8banks/src
SOURCE_LIST ?= $(SIZE_SOURCE)/rtl/files.f
FLOW_DIR    ?= build/flow_8banks
SCAN_DIR    ?= build/scan_shift_8banks
XCHECK_DIR   = build/xcheck_8banks
BENCH_LIST   = $(SIZE_SOURCE)/tb/files.f
BENCH_DIR    = build/bench_8banks
XCHECK_BENCH     = $(SIZE_SOURCE)/scripts/xcheck_tb.sv
SCAN_SHIFT_BENCH = $(SIZE_SOURCE)/scripts/scan_shift_tb.sv

PIN_TABLES   = doc/pin_order_8banks.inc
PIN_SECTION  = 14

ifneq ($(GRADE),1g06)
$(error the eight-bank derivative is built at the 1.06 GHz grade alone, not $(GRADE))
endif

# ===========================================================================
# Floorplan
# ===========================================================================
# Outline. The first synthesis at 8 banks gave 22,961 cells of 4,109.2 um2
# beside 6,358.2 um2 of macros, so the core needs (4,109.2 + 6,358.2) /
# 0.47 = 22,271 um2. A 3.5:1 die of a height that is a multiple of 2.16 um,
# with the core 2.16 um inside it, first reaches that at 84.24 um: a die of
# 294.84 x 84.24 um and a core of 290.52 x 79.92 um = 23,218 um2, 45.1% full
# at the start. The core is too low for two bank rows, so each side holds
# one row of two pairs across the middle, with strips of 18.96 um north and
# south of it.
export DIE_WIDTH             = 294.840
export DIE_HEIGHT            = 84.240

# Columns. The bank groups (93.23 um) and the east strip keep their sizes.
# The west end holds the queue macros with the link logic west of them and
# the miss handler and queue staging east, which the strips over the west
# bank group also take. The centre column gets the remaining 55.46 um.
export WEST_END              = 43.200
export QUEUE_X               = 19.440

# Pins. Half the centre column holds 577 M5 tracks: with the gap of six at
# the midpoint, 166 pins fit at three tracks (501 tracks, 24.0 um) and not
# at four. Half the west edge holds 877 M4 tracks from the middle: the
# link groups of 517 tracks keep the 193 tracks (9.3 um) from the corners
# that the 16-bank block has, so they start 167 tracks from the middle.
export EMU_PIN_TRACKS        = 3
export LINK_PIN_START_TRACKS = 167

# ===========================================================================
# Placement
# ===========================================================================
# A bank register sits on a chain of two-pin nets between the forward
# select or return select in the centre column and its macro pin, so wire
# length gives it no place of its own between them. In the single row the
# placer left the registers of banks 6 and 7 behind those of banks 4 and 5,
# 20 to 40 um short of their pin channel. Each pair's registers are held in
# its channel (flow/place.tcl).
export PLACEMENT_GUIDES      = bank_registers

# ===========================================================================
# Spare cells
# ===========================================================================
# The 1.06 GHz census of the late change is the need.
export SPARE_CENSUS          = eco/census_1g06.txt
