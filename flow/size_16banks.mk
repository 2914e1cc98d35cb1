# ---------------------------------------------------------------------------
# size_16banks.mk : the 16-bank block pge
# ---------------------------------------------------------------------------
# The size read without BANKS, and the one that rtl/ and tb/ hold. Its
# floorplan settings are those of flow/settings.mk.

TOP         := pge
NUM_BANKS   := 16
SOURCE_LIST ?= rtl/files.f

