# ---------------------------------------------------------------------------
# spare_change.mk : metal-only change from the spare cells
# ---------------------------------------------------------------------------
# Included at the end of the Makefile. A change is a patch of rtl/ and tb/
# in eco/ applied to a copy under build/, so that rtl/, tb/ and the base
# flow stay as the frozen release has them. CHANGE_NAME names it, and its
# configuration is signoff/TOP_NAME.toml. No change is open: release 1.5's
# saturation flags are part of rtl/ since release 1.7, and are built as a
# change only from the release 1.6 commit.
CHANGE_NAME  ?=

# Scan flop kinds that a layout netlist may hold, each taken back to its
# plain flop on the base side of a change. The scripts' cases of
# flow/change.mk use them with or without a change.
CHANGE_SCAN_FLOPS = $(foreach drive,1 2 3 4,$(foreach vt,L SL,SDFHx$(drive)_ASAP7_75t_$(vt)))

ifneq ($(CHANGE_NAME),)

.PHONY: change-source

# ===========================================================================
# Patched copy of the RTL and bench
# ===========================================================================
CHANGE_PATCH  = eco/$(CHANGE_NAME).patch
CHANGE_SOURCE = build/change/src
CHANGE_LIST   = $(CHANGE_SOURCE)/rtl/files.f

build/change/src.sha256: FORCE
	$(call write_stamp,$(CHANGE_PATCH) $(SOURCE_LIST) $(SOURCES) tb/files.f $(call list_words,tb/files.f))

$(CHANGE_LIST): build/change/src.sha256
	rm -rf $(CHANGE_SOURCE).new && mkdir -p $(CHANGE_SOURCE).new
	cp -r rtl tb $(CHANGE_SOURCE).new/
	patch -s -d $(CHANGE_SOURCE).new -p1 < $(CHANGE_PATCH)
	sed -i 's:^rtl/:$(CHANGE_SOURCE)/rtl/:' $(CHANGE_SOURCE).new/rtl/files.f
	sed -i 's:^tb/:$(CHANGE_SOURCE)/tb/:' $(CHANGE_SOURCE).new/tb/files.f
	rm -rf $(CHANGE_SOURCE) && mv $(CHANGE_SOURCE).new $(CHANGE_SOURCE)

change-source: $(CHANGE_LIST)

# ===========================================================================
# Synthesis of the patched copy
# ===========================================================================
# The grade's synthesis script and constraints on the patched copy, into
# the change's own folder beside the grade's flow folder.
CHANGE_FLOW = $(FLOW_DIR)_$(CHANGE_NAME)
CONES_DIR   = $(CHANGE_FLOW)/cones

.PHONY: change-synth change-cones change-bind change change-finish

change-synth: $(CHANGE_LIST)
	$(MAKE) --no-print-directory synth FLOW_DIR=$(CHANGE_FLOW) SOURCE_LIST=$(CHANGE_LIST)

# ===========================================================================
# Changed cones, mapped onto spare kinds
# ===========================================================================
# The cone finder of release 1.3 against the base synthesis, with cones
# stopped at gates of the base layout that compute the same net. A changed
# register that is its base cone OR an added register AND a select keeps
# its base cone, and gains one gate. The cones are then mapped onto the
# spare kinds of the cluster alone.
#
# The base side is the base layout's own netlist, not its synthesis: repair
# can change the logic around a gate that keeps its name. On the 1.25 GHz
# grade an inverter of the synthesis (_30787_) drives the inverse of its
# synthesized net in the layout, and a cut taken from the synthesis failed
# equivalence at three registers (run 34).

$(CONES_DIR)/inputs.sha256: FORCE | change-synth $(FLOW_DIR)/final/$(TOP).odb
	$(call write_stamp,$(FLOW_DIR)/final/$(TOP).v $(CHANGE_FLOW)/synth/$(TOP).v $(FLOW_DIR)/eco/$(TOP).def \
	    scripts/functional_netlist.py scripts/eco_cones.py scripts/spare_map.py flow/settings.mk tools/tools.mk)

$(CONES_DIR)/mapped.json: $(CONES_DIR)/inputs.sha256
	python3 scripts/functional_netlist.py $(FLOW_DIR)/final/$(TOP).v --output $(CONES_DIR)/base_functional.v \
	    $(foreach flop,$(CHANGE_SCAN_FLOPS),--scan-flop $(flop):DFFHQNx1_ASAP7_75t_L)
	python3 scripts/eco_cones.py --old $(CONES_DIR)/base_functional.v --new $(CHANGE_FLOW)/synth/$(TOP).v \
	    --start-def $(FLOW_DIR)/eco/$(TOP).def --rectify --fail-if-none \
	    --patch $(CONES_DIR)/patch.json --report $(CONES_DIR)/cones.rpt > $(CONES_DIR)/cones.log
	@sed -n '/^kind/,/^run time/p' $(CONES_DIR)/cones.rpt
	python3 scripts/spare_map.py cones $(CONES_DIR)/patch.json --spares "$(SPARE_CLUSTER)" \
	    --verilog $(CONES_DIR)/cones.v --liberty-out $(CONES_DIR)/spare_kinds.lib
	$(call run_spare_mapping,$(CONES_DIR)/spare_kinds.lib,$(CONES_DIR)/cones.v,$(CONES_DIR)/mapped.v)
	python3 scripts/spare_map.py read $(CONES_DIR)/patch.json $(CONES_DIR)/mapped.v \
	    --spares "$(SPARE_CLUSTER)" --output $@

change-cones: $(CONES_DIR)/mapped.json

# ===========================================================================
# Binding to spares
# ===========================================================================
# Each mapped cell goes to the nearest unused spare of its kind that keeps
# every unit at its census need within the reach, each added register to
# a spare flop.
$(CONES_DIR)/binding.tcl: $(CONES_DIR)/mapped.json scripts/spare_bind.py scripts/spare_reach.py
	$(spare_reach_set)
	python3 scripts/spare_bind.py $< $(FLOW_DIR)/eco/$(TOP).def $(SPARE_CENSUS_ARGS) $(SPARE_REACH_ARGS) \
	    --output $(CONES_DIR)/binding.json --report $(CONES_DIR)/binding.rpt --tcl $@ > /dev/null
	@tail -n 4 $(CONES_DIR)/binding.rpt

change-bind: $(CONES_DIR)/binding.tcl

# ===========================================================================
# Flag cones timed before binding
# ===========================================================================
# The mapped cells as new cells at their places before binding, on the
# grade's routed base database, in a session that writes nothing back: once
# with the wire of each new net as placed, once with the whole reach on
# every branch. The change stage runs only after both meet setup and hold.
CONE_TIMING = $(CHANGE_FLOW)/cone_timing/cone_timing.rpt

$(CONE_TIMING): $(CONES_DIR)/binding.tcl scripts/change_cone_timing.tcl | $(FLOW_DIR)/eco/$(TOP).odb
	@rm -f $@
	$(call run_layout_into,scripts/change_cone_timing.tcl,$(FLOW_DIR)/eco/$(TOP).odb,$(CHANGE_FLOW)/cone_timing,layout.log,CHANGE_BINDING=$(CONES_DIR)/binding.tcl)
	@tail -n 1 $@
	@tail -n 1 $@ | grep -q '^CONE TIMING PASS'

.PHONY: change-cone-timing
change-cone-timing: $(CONE_TIMING)

# ===========================================================================
# Change stage
# ===========================================================================
# The bound spares rewired on the base's routed database after its timing
# ECO, and the changed nets rerouted.
$(CHANGE_FLOW)/change/inputs.sha256: FORCE | $(CONES_DIR)/binding.tcl $(CONE_TIMING) $(FLOW_DIR)/eco/$(TOP).odb
	$(call write_stamp,$(FLOW_DIR)/eco/$(TOP).odb $(CONES_DIR)/binding.tcl flow/spare_change.tcl $(BACKEND_INPUTS))

$(CHANGE_FLOW)/change/$(TOP).odb: $(CHANGE_FLOW)/change/inputs.sha256
	$(call run_layout_into,flow/spare_change.tcl,$(FLOW_DIR)/eco/$(TOP).odb,$(CHANGE_FLOW)/change,layout.log,CHANGE_BINDING=$(CONES_DIR)/binding.tcl)

change: $(CHANGE_FLOW)/change/$(TOP).odb

# The change's final layout, netlist, parasitics and GDS
change-finish: $(CHANGE_FLOW)/change/$(TOP).odb
	$(MAKE) --no-print-directory finish FLOW_DIR=$(CHANGE_FLOW) FINISH_FROM=change

# The patched copy's synthesis netlist with the added registers named after
# their spare flops: the sign-off's files.synth, so that equivalence pairs
# each flag with its spare
$(CHANGE_FLOW)/synth/$(TOP)_bound.v: $(CONES_DIR)/binding.tcl scripts/bound_netlist.py
	python3 scripts/bound_netlist.py $(CHANGE_FLOW)/synth/$(TOP).v $(CONES_DIR)/binding.json --output $@

# ===========================================================================
# Views and checks of the change
# ===========================================================================
# The targets of the base run on the change's folder. The hold cells are
# counted from the base's tree and route stages to the change.
CHANGE_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(CHANGE_FLOW) FINISH_FROM=change

.PHONY: change-views change-xcheck change-scan-shift change-model-check change-checks change-pictures \
        change-spares-left change-files

change-views: change-finish
	$(CHANGE_MAKE) views

change-xcheck: $(CHANGE_LIST)
	$(call run_xcheck,build/xcheck_$(CHANGE_NAME),$(CHANGE_LIST))

change-scan-shift:
	$(CHANGE_MAKE) scan-shift SCAN_DIR=$(SCAN_DIR)_$(CHANGE_NAME)

change-model-check:
	$(CHANGE_MAKE) model-check

CHANGE_CHECK_DIR = $(CHANGE_FLOW)/final

change-checks: change-finish
	CHECK_DEF=$(CHANGE_CHECK_DIR)/$(TOP).def CHECK_REPORT=$(CHANGE_CHECK_DIR)/clock.rpt CHECK_SDC=$(FLOW_SDC) \
	    openroad -no_splash -exit -threads $(NUM_THREADS) scripts/clock_report.tcl > $(CHANGE_CHECK_DIR)/clock.log 2>&1 \
	    || { tail -n 20 $(CHANGE_CHECK_DIR)/clock.log; exit 1; }
	CHECK_DEF=$(CHANGE_CHECK_DIR)/$(TOP).def CHECK_REPORT=$(CHANGE_CHECK_DIR)/stall.rpt CHECK_SDC=$(FLOW_SDC) \
	    openroad -no_splash -exit -threads $(NUM_THREADS) scripts/stall_path.tcl > $(CHANGE_CHECK_DIR)/stall.log 2>&1 \
	    || { tail -n 20 $(CHANGE_CHECK_DIR)/stall.log; exit 1; }
	python3 scripts/vt_share.py $(CHANGE_CHECK_DIR)/$(TOP).def | tee $(CHANGE_CHECK_DIR)/vt_share.rpt
	python3 scripts/utilization.py $(CHANGE_CHECK_DIR)/$(TOP).def | tee $(CHANGE_CHECK_DIR)/utilization.rpt
	python3 scripts/hold_buffers.py --stage cts=$(FLOW_DIR)/cts/$(TOP).def --stage route=$(FLOW_DIR)/route/$(TOP).def \
	    --stage eco=$(FLOW_DIR)/final/$(TOP).def --stage change=$(CHANGE_CHECK_DIR)/$(TOP).def \
	    --limit $(HOLD_BUFFER_LIMIT) | tee $(CHANGE_CHECK_DIR)/hold_buffers.rpt
	@cat $(CHANGE_CHECK_DIR)/clock.rpt $(CHANGE_CHECK_DIR)/stall.rpt

# What is left of the spares for a next change, against the census. The
# report is no pass: the base's spare reach check is the judged one.
change-spares-left: change-finish
	$(MAKE) --no-print-directory spare-left SPARE_LEFT_DEF=$(CHANGE_FLOW)/final/$(TOP).def

# The change's pictures, with the unused and the bound spares marked apart.
# Neither the list nor the pictures rebuild the layout they read.
change-pictures:
	python3 scripts/spare_list.py $(CHANGE_FLOW)/final/$(TOP).def --title "$(TOP) change, grade $(GRADE)" \
	    $(addprefix --lef ,$(SPARE_LEFS)) > $(CHANGE_FLOW)/final/spares.txt
	awk '!/^#/ && $$7 == "unused" { print $$1 }' $(CHANGE_FLOW)/final/spares.txt > $(CHANGE_FLOW)/final/spares_unused.txt
	awk '!/^#/ && $$7 == "bound" { print $$1 }' $(CHANGE_FLOW)/final/spares.txt > $(CHANGE_FLOW)/final/spares_bound.txt
	$(PICTURE_PYTHON) scripts/layout_picture.py $(CHANGE_FLOW)/final/$(TOP).def \
	    --layout $(CHANGE_FLOW)/final/$(TOP)_layout.png --density $(CHANGE_FLOW)/final/$(TOP)_density.png \
	    --mark $(CHANGE_FLOW)/final/spares_unused.txt --mark-label 'unused spares' \
	    --mark $(CHANGE_FLOW)/final/spares_bound.txt --mark-label 'bound spares'

change-files: change-finish $(CHANGE_FLOW)/synth/$(TOP)_bound.v
	@ls -l $(CHANGE_FLOW)/synth/$(TOP)_bound.v $(CHANGE_FLOW)/final/$(TOP).def $(CHANGE_FLOW)/final/$(TOP).gds

# ===========================================================================
# Bench of the patched copy
# ===========================================================================
# Landing check of the change: the patched bench on the patched RTL, with
# its mutants, at the 1.06 GHz grade's period. Coverage and the 1.25 GHz
# grade's period run in the change's whole sign-off.
.PHONY: change-function
change-function: $(CHANGE_LIST)
	signoff run signoff/$(TOP)_$(CHANGE_NAME).toml --only lock,design,bench,mutants \
	    -j $(SIGNOFF_CORES) --out build/signoff-change-function

# ===========================================================================
# Sign-off
# ===========================================================================
# make signoff builds the base of the grade with its own checks and the
# spare reach check, then the change with its checks, and runs the change's
# configuration. make signoff-base runs the base's configuration. The
# eight-bank derivative has no change (flow/size.mk).
CHANGE_CONFIG = $(basename $(SIGNOFF_CONFIG))_$(CHANGE_NAME).toml

.PHONY: signoff
ifndef SIZE_SOURCE
signoff: base-checks change-files change-views change-xcheck change-scan-shift change-checks change-spares-left
	$(MAKE) --no-print-directory change-model-check change-pictures
	signoff run $(CHANGE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
endif

else

# Without a change, make signoff builds the base of the grade with its own
# checks and the spare reach check, and runs the base's configuration.
.PHONY: signoff
ifndef SIZE_SOURCE
signoff: base-checks
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
endif

endif

# The base's own configuration, with or without a change
.PHONY: signoff-base
signoff-base: base-checks
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
