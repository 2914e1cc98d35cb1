# ---------------------------------------------------------------------------
# backend.mk : clock tree, routing, final layout and hand-off views
# ---------------------------------------------------------------------------
# Included at the end of the Makefile, whose stamps and stage macros it uses.

.PHONY: cts route finish views eco signoff-files

# ===========================================================================
# Settings
# ===========================================================================
# Margins, the SRAM clock advance and the placement density differ by grade
# and are set in flow/grade_$(GRADE).mk.

# The kit's hold delay cells fall under the *xp* cells of DONT_USE_CELLS,
# which keeps the small cells out of the flow. Hold repair alone may use
# them: one gives the delay of two or three BUFx2 on less area (HB1xp67
# takes 4 sites, BUFx2 5). In run 18 they took the hold cells from 2,954
# to 1,984 and their area from 242 to 127 um², with no router violation.
export HOLD_CELLS          = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

export FILL_CELLS          = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
export VIEW_CORNERS        = ss tt ff
export PYTHON_EXE

# The stamps of these stages also hold this file, whose settings they read.
BACKEND_INPUTS = $(LAYOUT_INPUTS) flow/backend.mk flow/scan_order.tcl scripts/setup_paths.tcl

# ===========================================================================
# Clock tree and routing
# ===========================================================================
# $(call backend_stage,STAGE,INPUT): as layout_stage, with BACKEND_INPUTS
define backend_stage
$(FLOW_DIR)/$(1)/inputs.sha256: FORCE | $(2)
	$$(call write_stamp,$(2) flow/$(1).tcl $(BACKEND_INPUTS))

$(FLOW_DIR)/$(1)/$(TOP).odb: $(FLOW_DIR)/$(1)/inputs.sha256
	$$(call run_layout,$(1),$(2))
endef

$(eval $(call backend_stage,cts,$(FLOW_DIR)/place_detail/$(TOP).odb))
$(eval $(call backend_stage,route,$(FLOW_DIR)/cts/$(TOP).odb))

cts: $(FLOW_DIR)/cts/$(TOP).odb
route: $(FLOW_DIR)/route/$(TOP).odb

# ===========================================================================
# Final layout
# ===========================================================================
# Database, DEF, netlist, parasitics, GDS and picture of the design after
# the ECO stage (FINISH_FROM = route takes the routed design as it is).
FINISH_FROM ?= eco

$(FLOW_DIR)/final/inputs.sha256: FORCE | $(FLOW_DIR)/$(FINISH_FROM)/$(TOP).odb
	$(call write_stamp,$(FLOW_DIR)/$(FINISH_FROM)/$(TOP).odb flow/finish.tcl $(BACKEND_INPUTS))

$(FLOW_DIR)/final/$(TOP).odb: $(FLOW_DIR)/final/inputs.sha256
	$(call run_layout_into,flow/finish.tcl,$(FLOW_DIR)/$(FINISH_FROM)/$(TOP).odb,$(FLOW_DIR)/final,layout.log)

finish: $(FLOW_DIR)/final/$(TOP).odb

# ===========================================================================
# Hand-off views
# ===========================================================================
# The abstract and each corner's timing model come from sessions of their
# own, so that no corner takes another's clock-to-output times. Each timing
# session also measures the clock arrival that the hand-off constraints of
# both modes count from. The final layout's GDS, netlist and parasitics are
# linked beside them.
VIEW_DIR   = $(FLOW_DIR)/views
VIEW_MODES = func shift
VIEW_LINKS = $(TOP).gds $(TOP).v $(TOP).spef
VIEW_FILES = $(VIEW_DIR)/$(TOP).lef \
             $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib) \
             $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc) \
             $(VIEW_DIR)/$(TOP)_spares.txt $(addprefix $(VIEW_DIR)/,$(VIEW_LINKS))

$(VIEW_DIR)/inputs.sha256: FORCE | $(FLOW_DIR)/final/$(TOP).odb
	$(call write_stamp,$(FLOW_DIR)/final/$(TOP).odb flow/finish.tcl $(BACKEND_INPUTS))

$(VIEW_DIR)/$(TOP).lef: $(VIEW_DIR)/inputs.sha256
	$(call run_layout_into,flow/finish.tcl,$(FLOW_DIR)/final/$(TOP).odb,$(VIEW_DIR),abstract.log,FLOW_VIEW=abstract)

$(VIEW_DIR)/$(TOP)_%.lib $(VIEW_DIR)/$(TOP)_%.arrival: $(VIEW_DIR)/inputs.sha256
	$(call run_layout_into,flow/finish.tcl,$(FLOW_DIR)/final/$(TOP).odb,$(VIEW_DIR),timing_$*.log,FLOW_VIEW=$*)

# The hand-off constraints of each mode: the functional one is the grade's
VIEW_ARRIVALS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).arrival)

$(VIEW_DIR)/$(TOP)_func.sdc: $(HANDOFF_FUNC_SDC) $(VIEW_ARRIVALS)
	$(call run_layout_into,flow/finish.tcl,$(FLOW_DIR)/final/$(TOP).odb,$(VIEW_DIR),constraints_func.log,FLOW_VIEW=func HANDOFF_SDC=$<)

$(VIEW_DIR)/$(TOP)_shift.sdc: constraints/handoff_shift.sdc $(VIEW_ARRIVALS)
	$(call run_layout_into,flow/finish.tcl,$(FLOW_DIR)/final/$(TOP).odb,$(VIEW_DIR),constraints_shift.log,FLOW_VIEW=shift HANDOFF_SDC=$<)

# The spare cells with their places, for a later metal-only change
$(VIEW_DIR)/$(TOP)_spares.txt: $(VIEW_DIR)/inputs.sha256 scripts/spare_list.py
	python3 scripts/spare_list.py $(FLOW_DIR)/final/$(TOP).def --title "$(TOP), grade $(GRADE)" > $@.new
	mv $@.new $@

$(addprefix $(VIEW_DIR)/,$(VIEW_LINKS)): $(VIEW_DIR)/%: | $(FLOW_DIR)/final/$(TOP).odb
	@test -f $(FLOW_DIR)/final/$* || { echo "views: no $(FLOW_DIR)/final/$*"; exit 1; }
	@mkdir -p $(@D)
	ln -sfn ../final/$* $@

# Compressed GDS, netlist and parasitics for the hand-off
VIEW_ARCHIVES = $(addsuffix .gz,$(VIEW_LINKS))

$(addprefix $(VIEW_DIR)/,$(VIEW_ARCHIVES)): $(VIEW_DIR)/%.gz: $(VIEW_DIR)/inputs.sha256
	gzip -n -6 -c $(FLOW_DIR)/final/$* > $@.new
	mv $@.new $@

views: $(VIEW_FILES) $(addprefix $(VIEW_DIR)/,$(VIEW_ARCHIVES))

# ===========================================================================
# Check of the timing model
# ===========================================================================
# Port slacks of the timing model under the hand-off constraints against
# those of the flat final layout under the sign-off constraints: setup at
# SS and hold at FF, one session for each design and corner. The check takes
# the views as they are built (make views model-check), and MODEL_VIEWS can
# name another folder that holds models and hand-off constraints. A missing
# file fails the check.
MODEL_CHECK_DIR = $(FLOW_DIR)/model_check
MODEL_VIEWS    ?= $(VIEW_DIR)

# $(call check_model,CORNER)
define check_model
$(call run_layout_into,scripts/model_check.tcl,$(FLOW_DIR)/final/$(TOP).v,$(MODEL_CHECK_DIR),flat_$(1).log,MODEL_CHECK_DESIGN=flat MODEL_CHECK_CORNER=$(1))
$(call run_layout_into,scripts/model_check.tcl,$(MODEL_VIEWS)/$(TOP)_$(1).lib,$(MODEL_CHECK_DIR),model_$(1).log,MODEL_CHECK_DESIGN=model MODEL_CHECK_CORNER=$(1) MODEL_CHECK_SDC=$(MODEL_VIEWS)/$(TOP)_func.sdc)
endef

.PHONY: model-check
model-check:
	@rm -rf $(MODEL_CHECK_DIR)
	$(call check_model,ss)
	$(call check_model,ff)
	@cat $(MODEL_CHECK_DIR)/model_check_ss.rpt $(MODEL_CHECK_DIR)/model_check_ff.rpt

# ===========================================================================
# ECO
# ===========================================================================
# Last repairs on the routed design. The stage extracts its own parasitics,
# so that a clean build repeats it; ECO_PARASITICS can name the parasitics
# folder of a sign-off run instead.
ECO_PARASITICS ?= none

$(FLOW_DIR)/eco/inputs.sha256: FORCE | $(FLOW_DIR)/route/$(TOP).odb
	$(call write_stamp,$(FLOW_DIR)/route/$(TOP).odb flow/eco.tcl $(BACKEND_INPUTS) \
	    $(wildcard $(ECO_PARASITICS)/*.spef))

$(FLOW_DIR)/eco/$(TOP).odb: $(FLOW_DIR)/eco/inputs.sha256
	$(call run_layout_into,flow/eco.tcl,$(FLOW_DIR)/route/$(TOP).odb,$(FLOW_DIR)/eco,layout.log,ECO_PARASITICS=$(ECO_PARASITICS))

eco: $(FLOW_DIR)/eco/$(TOP).odb

# ===========================================================================
# Files for sign-off
# ===========================================================================
# The files that signoff/pge.toml names
SIGNOFF_FILES = $(FLOW_DIR)/synth/$(TOP).v $(FLOW_DIR)/final/$(TOP).def $(FLOW_DIR)/final/$(TOP).gds

$(FLOW_DIR)/final/$(TOP).def $(FLOW_DIR)/final/$(TOP).gds: $(FLOW_DIR)/final/$(TOP).odb

signoff-files: $(FLOW_DIR)/final/$(TOP).odb
	@ls -l $(SIGNOFF_FILES)

# ===========================================================================
# Checks of the final layout
# ===========================================================================
# Clock at the port registers, stall timing, Vt share and utilization,
# each with its report beside the layout.
CHECK_DIR = $(FLOW_DIR)/final

.PHONY: backend-checks
backend-checks: $(FLOW_DIR)/final/$(TOP).odb
	CHECK_DEF=$(CHECK_DIR)/$(TOP).def CHECK_REPORT=$(CHECK_DIR)/clock.rpt CHECK_SDC=$(FLOW_SDC) \
	    openroad -no_splash -exit -threads $(NUM_THREADS) scripts/clock_report.tcl > $(CHECK_DIR)/clock.log 2>&1 \
	    || { tail -n 20 $(CHECK_DIR)/clock.log; exit 1; }
	CHECK_DEF=$(CHECK_DIR)/$(TOP).def CHECK_REPORT=$(CHECK_DIR)/stall.rpt CHECK_SDC=$(FLOW_SDC) \
	    openroad -no_splash -exit -threads $(NUM_THREADS) scripts/stall_path.tcl > $(CHECK_DIR)/stall.log 2>&1 \
	    || { tail -n 20 $(CHECK_DIR)/stall.log; exit 1; }
	python3 scripts/vt_share.py $(CHECK_DIR)/$(TOP).def | tee $(CHECK_DIR)/vt_share.rpt
	python3 scripts/utilization.py $(CHECK_DIR)/$(TOP).def | tee $(CHECK_DIR)/utilization.rpt
	python3 scripts/hold_buffers.py --stage cts=$(FLOW_DIR)/cts/$(TOP).def \
	    --stage route=$(FLOW_DIR)/route/$(TOP).def --stage eco=$(CHECK_DIR)/$(TOP).def --limit $(HOLD_BUFFER_LIMIT) \
	    | tee $(CHECK_DIR)/hold_buffers.rpt
	@cat $(CHECK_DIR)/clock.rpt $(CHECK_DIR)/stall.rpt
