# ---------------------------------------------------------------------------
# spare_timing.mk : spare reach derived from timing
# ---------------------------------------------------------------------------
# Included by the Makefile. The reach comes from release 1.3's final layout
# of the 1.25 GHz grade whatever GRADE is, as commit b86c788 builds it in a
# checkout named by RELEASE_BUILD. That layout is read as it stands, never
# rebuilt here.

.PHONY: spare-reach-timing

# ===========================================================================
# Spare reach
# ===========================================================================
RELEASE_BUILD        ?= ../pge-1.3/build
RELEASE_CHECKOUT     ?= $(patsubst %/,%,$(dir $(RELEASE_BUILD)))
SPARE_TIMING_FLOW     = $(RELEASE_BUILD)/flow_1g25
SPARE_TIMING_NETLIST ?= $(SPARE_TIMING_FLOW)/final/$(TOP).v
SPARE_TIMING_SPEF    ?= $(SPARE_TIMING_FLOW)/final/$(TOP)_ss.spef
SPARE_TIMING_ADDED   ?= $(SPARE_TIMING_FLOW)/function_eco/added.txt
SPARE_TIMING_SDC     ?= $(RELEASE_CHECKOUT)/constraints/func_1g25.sdc
SPARE_TIMING_DIR      = build/spare_reach_timing
SPARE_TIMING_REPORT   = $(SPARE_TIMING_DIR)/spare_reach_timing.rpt

spare-reach-timing:
	@mkdir -p $(SPARE_TIMING_DIR)
	@rm -f $(SPARE_TIMING_REPORT)
	SPARE_TIMING_RELEASE=$(RELEASE_CHECKOUT) SPARE_TIMING_COMMIT=b86c788 \
	    SPARE_TIMING_NETLIST=$(SPARE_TIMING_NETLIST) SPARE_TIMING_SPEF=$(SPARE_TIMING_SPEF) \
	    SPARE_TIMING_ADDED=$(SPARE_TIMING_ADDED) SPARE_TIMING_SDC=$(SPARE_TIMING_SDC) \
	    SPARE_TIMING_OUTPUT=$(SPARE_TIMING_DIR) SPARE_TIMING_REPORT=$(SPARE_TIMING_REPORT) \
	    openroad -no_splash -exit -threads 4 scripts/spare_reach_timing.tcl \
	    > $(SPARE_TIMING_DIR)/spare_reach_timing.log 2>&1 \
	    || { tail -n 20 $(SPARE_TIMING_DIR)/spare_reach_timing.log; exit 1; }
	@cat $(SPARE_TIMING_REPORT)
