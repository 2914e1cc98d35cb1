# ---------------------------------------------------------------------------
# size_16banks.mk : the 16-bank block pge
# ---------------------------------------------------------------------------
# The size read without BANKS, and the one that rtl/ and tb/ hold. Its
# floorplan settings are those of flow/settings.mk.

TOP         := pge
NUM_BANKS   := 16

# Macro clock pins, each behind its own clock gate: one a bank (16 banks), one
# a tag macro (4), and the write and read clocks of both queue macros (4)
export MACRO_CLOCK_PINS = 24
SOURCE_LIST ?= rtl/files.f

