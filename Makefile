# ---------------------------------------------------------------------------
# Makefile : build of the paging engine
# ---------------------------------------------------------------------------
SHELL       := bash
.SHELLFLAGS := -eo pipefail -c

NUM_THREADS ?= 4

# Benches of the reset and scan checks, which the size can take from its
# generated copy
XCHECK_DIR       ?= build/xcheck
BENCH_LIST       ?= tb/files.f
BENCH_DIR        ?= build/bench
XCHECK_BENCH     ?= scripts/xcheck_tb.sv
SCAN_SHIFT_BENCH ?= scripts/scan_shift_tb.sv

# Speed grade: 1g06 (1.06 GHz, the default) or 1g25 (1.25 GHz). Each
# builds into its own folder with its own constraints and sign-off file.
GRADE       ?= 1g06
ifeq ($(wildcard flow/grade_$(GRADE).mk),)
$(error no speed grade $(GRADE): flow/grade_$(GRADE).mk is missing)
endif

# Size: 16 frame banks (pge, the default) or 8 (the derivative pge_8banks).
# The size file names the top, the sources and the size's own folders.
BANKS       ?= 16
ifeq ($(wildcard flow/size_$(BANKS)banks.mk),)
$(error no size of $(BANKS) banks: flow/size_$(BANKS)banks.mk is missing)
endif

include flow/settings.mk
include flow/size_$(BANKS)banks.mk
include flow/grade_$(GRADE).mk
include tools/tools.mk

export NUM_THREADS

.PHONY: all synth floorplan place report ci-flow equiv clean FORCE
all: place

# ===========================================================================
# Content stamps
# ===========================================================================
# A stage depends on the stamp of its inputs, which is rewritten only when
# their content changes, so dates alone never redo a stage. The size is
# part of every stamp.
define write_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo "size $(NUM_BANKS) banks, top $(TOP)"; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

list_words = $(shell sed -e 's://.*$$::' -e 's:\#.*$$::' $(1) 2>/dev/null)
SOURCES    = $(filter-out +% -%,$(call list_words,$(SOURCE_LIST)))
INCLUDES   = $(foreach dir,$(patsubst +incdir+%,%,$(filter +incdir+%,$(call list_words,$(SOURCE_LIST)))), \
                 $(wildcard $(dir)/*.svh $(dir)/*.vh))

LAYOUT_INPUTS = flow/settings.mk flow/size_$(BANKS)banks.mk flow/grade_$(GRADE).mk flow/stage.tcl $(FLOW_SDC) tools/tools.mk

# ===========================================================================
# Synthesis
# ===========================================================================
$(FLOW_DIR)/synth/inputs.sha256: FORCE
	$(call write_stamp,$(SOURCE_LIST) $(SOURCES) $(INCLUDES) tools/synth.tcl tools/tools.mk $(FLOW_SDC))

$(FLOW_DIR)/synth/$(TOP).v: $(FLOW_DIR)/synth/inputs.sha256
	$(call run_synthesis,$(FLOW_DIR)/synth)

synth: $(FLOW_DIR)/synth/$(TOP).v

# ===========================================================================
# Layout stages
# ===========================================================================
# $(call layout_stage,STAGE,INPUT): a stage reads the output of the one
# before it and writes $(TOP).odb and $(TOP).def into its own folder.
define layout_stage
$(FLOW_DIR)/$(1)/inputs.sha256: FORCE | $(2)
	$$(call write_stamp,$(2) flow/$(1).tcl $(LAYOUT_INPUTS))

$(FLOW_DIR)/$(1)/$(TOP).odb: $(FLOW_DIR)/$(1)/inputs.sha256
	$$(call run_layout,$(1),$(2))
endef

$(eval $(call layout_stage,floorplan,$(FLOW_DIR)/synth/$(TOP).v))
$(eval $(call layout_stage,pdn,$(FLOW_DIR)/floorplan/$(TOP).odb))
$(eval $(call layout_stage,scan_insert,$(FLOW_DIR)/pdn/$(TOP).odb))
$(eval $(call layout_stage,place,$(FLOW_DIR)/scan_insert/$(TOP).odb))

# The spare clusters also read the census of the late change.
$(FLOW_DIR)/spares/inputs.sha256: FORCE | $(FLOW_DIR)/place/$(TOP).odb
	$(call write_stamp,$(FLOW_DIR)/place/$(TOP).odb flow/spares.tcl $(SPARE_CENSUS) $(LAYOUT_INPUTS))

$(FLOW_DIR)/spares/$(TOP).odb: $(FLOW_DIR)/spares/inputs.sha256
	$(call run_layout,spares,$(FLOW_DIR)/place/$(TOP).odb)

$(eval $(call layout_stage,scan_stitch,$(FLOW_DIR)/spares/$(TOP).odb))
$(eval $(call layout_stage,place_detail,$(FLOW_DIR)/scan_stitch/$(TOP).odb))

floorplan: $(FLOW_DIR)/scan_insert/$(TOP).odb
place: $(FLOW_DIR)/place_detail/$(TOP).odb

# ===========================================================================
# Reports and checks
# ===========================================================================
# Timing at both corners, congestion and pictures, from the DEF in OpenROAD.
# The run fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply.
REPORT_STAGE ?= place_detail

$(FLOW_DIR)/report/inputs.sha256: FORCE | $(FLOW_DIR)/$(REPORT_STAGE)/$(TOP).odb
	$(call write_stamp,$(FLOW_DIR)/$(REPORT_STAGE)/$(TOP).def flow/report.tcl $(LAYOUT_INPUTS))

$(FLOW_DIR)/report/summary.txt: $(FLOW_DIR)/report/inputs.sha256
	@mkdir -p $(@D)
	FLOW_STAGE=report FLOW_INPUT=$(FLOW_DIR)/$(REPORT_STAGE)/$(TOP).def FLOW_OUTPUT=$(FLOW_DIR)/report \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(NUM_THREADS) -exit \
	    -log $(FLOW_DIR)/report/report.log flow/report.tcl > /dev/null 2>&1 \
	    || { tail -n 40 $(FLOW_DIR)/report/report.log; exit 1; }
	@cat $@

report: $(FLOW_DIR)/report/summary.txt

ci-flow: $(FLOW_DIR)/report/summary.txt
	$(MAKE) --no-print-directory check-floorplan

# The placed design against the floorplan, the pin order and the scan
# targets. It reads the placed DEF as it stands and never rebuilds it.
.PHONY: check-floorplan
check-floorplan:
	@mkdir -p $(FLOW_DIR)/report
	CHECK_DEF=$(FLOW_DIR)/place_detail/$(TOP).def CHECK_AREA=$(FLOW_DIR)/synth/area.rpt \
	    openroad -no_splash -exit -threads 1 scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/report/check_floorplan.log 2>&1 \
	    || { cat $(FLOW_DIR)/report/check_floorplan.log; exit 1; }
	@tail -n 3 $(FLOW_DIR)/report/check_floorplan.log

# Cases of the floorplan check. The check passes on the placed design. The
# outline of the derivative's first plan (209.95 x 103.68 um, 2.0:1, 50.2%
# at the start) must fail its outline and utilization, and a copy of the
# placed design with its north bank row moved onto the core's south edge
# must fail its bank rows.
FLOORPLAN_CASE = $(FLOW_DIR)/floorplan_case

.PHONY: check-floorplan-cases
check-floorplan-cases:
	$(MAKE) --no-print-directory check-floorplan
	@mkdir -p $(FLOORPLAN_CASE)
	! CHECK_DEF=tests/cases/pge_8banks_first_outline.def CHECK_AREA=tests/cases/pge_8banks_first_area.rpt \
	    openroad -no_splash -exit -threads 1 scripts/check_floorplan.tcl > $(FLOORPLAN_CASE)/first_outline.log 2>&1
	grep -q '^FAIL outline: aspect 2.025, not 3.5:1' $(FLOORPLAN_CASE)/first_outline.log
	grep -q '^FAIL utilization: 50.2% at the start' $(FLOORPLAN_CASE)/first_outline.log
	python3 tests/cases/move_bank_row.py $(FLOW_DIR)/place_detail/$(TOP).def $(FLOORPLAN_CASE)/$(TOP).def
	! CHECK_DEF=$(FLOORPLAN_CASE)/$(TOP).def CHECK_AREA=$(FLOW_DIR)/synth/area.rpt \
	    openroad -no_splash -exit -threads 1 scripts/check_floorplan.tcl > $(FLOORPLAN_CASE)/moved_row.log 2>&1
	grep -q '^FAIL bank rows: row 0 at ' $(FLOORPLAN_CASE)/moved_row.log
	@grep -h -e '^FAIL outline' -e '^FAIL utilization' -e '^FAIL bank rows' \
	    $(FLOORPLAN_CASE)/first_outline.log $(FLOORPLAN_CASE)/moved_row.log

# ===========================================================================
# Equivalence
# ===========================================================================
$(FLOW_DIR)/netlist/inputs.sha256: FORCE | $(FLOW_DIR)/place_detail/$(TOP).odb
	$(call write_stamp,$(FLOW_DIR)/place_detail/$(TOP).odb flow/netlist.tcl $(LAYOUT_INPUTS))

$(FLOW_DIR)/netlist/$(TOP).v: $(FLOW_DIR)/netlist/inputs.sha256
	$(call run_layout,netlist,$(FLOW_DIR)/place_detail/$(TOP).odb)

equiv: $(FLOW_DIR)/netlist/$(TOP).v
	$(call run_equivalence,$(FLOW_DIR)/netlist/$(TOP)_without_scan_out.v,$(FLOW_DIR)/synth/stages)

# ===========================================================================
# Housekeeping
# ===========================================================================
FLOW_STAGES = synth floorplan pdn scan_insert place spares scan_stitch place_detail report netlist equiv

clean:
	rm -rf $(addprefix $(FLOW_DIR)/,$(FLOW_STAGES))

FORCE:

include flow/backend.mk
include flow/change.mk
include flow/spare_reach.mk
include flow/spare_timing.mk
include flow/spare_change.mk
include flow/size.mk

# ===========================================================================
# Verification
# ===========================================================================
.PHONY: bench model xcheck signoff-function signoff-early ci signoff

bench:
	PERIOD_NS=$(BENCH_PERIOD_NS) RTL_LIST=$(SOURCE_LIST) BENCH_LIST=$(BENCH_LIST) BENCH_BUILD=$(BENCH_DIR) \
	    tb/run_bench.sh

model:
	$(MAKE) -f formal/model.mk model

xcheck:
	$(call run_xcheck,$(XCHECK_DIR),$(SOURCE_LIST))

# Scan shift through every chain of a netlist, on the kit's cell models.
# The chains and the expected stream come from the netlist itself.
NETLIST     ?= $(FLOW_DIR)/final/$(TOP).v
SCAN_KIT     = $(PLATFORM_DIR)/verilog/stdcell
SCAN_MODELS  = sim/fakeram_256x64.sv sim/fakeram_32x46.sv sim/fakeregfile_64x64.sv

.PHONY: scan-shift
scan-shift:
	@test -f $(NETLIST) || { echo "scan-shift: no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py --netlist $(NETLIST) --kit $(SCAN_KIT) --out $(SCAN_DIR) --top $(TOP)
	$(call run_scan_shift,$(SCAN_DIR),$(NETLIST),$(SCAN_MODELS))
	@grep -e '^scan_shift' -e '^SCAN SHIFT' $(SCAN_DIR)/scan_shift.log
	@grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/scan_shift.log

# ===========================================================================
# Sign-off
# ===========================================================================
SIGNOFF_CORES ?= 8

signoff-function:
	signoff lock
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    -j $(SIGNOFF_CORES) --out build/signoff-function

signoff-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place_detail/$(TOP).def \
	    -j $(SIGNOFF_CORES) --out build/signoff-early

# Landing checks: specification, bench, mutants and coverage; the flow
# through placement with its floorplan check and that check's cases;
# equivalence of the placed netlist; constraints and taps on the placed
# design; the reset check; the hold buffer and setup path reports on their
# cases; the 1.25 GHz grade's specification and bench at its period; the
# cone finder and the except list of a late change on their cases; the
# spare reach on the placed design and on a copy short of spares; the
# report of spares left on a copy with some of them used; the scripts of
# the metal-only change on their cases; the checksum check on its case; the
# eight-bank derivative's bench with its mutants.
CI_CHECKS = signoff-function xcheck ci-flow check-floorplan-cases equiv signoff-early hold-buffer-cases setup-path-cases \
            grade-function eco-cone-cases frozen-except-case spare-reach-case spare-left-case \
            change-script-cases release-sums-case size-function

# Lanes
# make ci runs the three lanes side by side and the checks of a lane one
# after another, each into its own log under build/ci. The first lane holds
# the flow and the checks of its placed design, the second the functional
# sign-off of the block, the third the short cases, the
# eight-bank derivative and the 1.25 GHz grade. The lanes' cores add up to
# the machine's 15. The flow keeps its NUM_THREADS of 4, so that the layout
# repeats, and the early sign-off's six timing sessions fill the first lane.
CI_PLACED_LANE    = ci-flow check-floorplan-cases equiv setup-path-cases spare-reach-case spare-left-case \
                    change-script-cases signoff-early
CI_BLOCK_LANE     = signoff-function
CI_CASE_LANE      = xcheck hold-buffer-cases eco-cone-cases frozen-except-case release-sums-case \
                    size-function grade-function

CI_CORES          = 15
CI_PLACED_CORES   = 6
CI_BLOCK_CORES    = 5
CI_CASE_CORES     = 4

CI_DIR            = build/ci
CI_LANES          = CI_PLACED_LANE CI_BLOCK_LANE CI_CASE_LANE
CI_LANE_CHECKS    = $(foreach lane,$(CI_LANES),$($(lane)))
CI_LANE_CORES     = $(CI_PLACED_CORES) + $(CI_BLOCK_CORES) + $(CI_CASE_CORES)
CI_RUNS           = $(addprefix ci-run-,$(CI_CHECKS))
CI_AFTER_FLOW     = $(addprefix ci-run-,$(filter-out ci-flow,$(CI_PLACED_LANE)))

.PHONY: ci-lanes $(CI_RUNS)

# Settings of each run
# They are private, because a run is also a prerequisite of the next one in
# its lane and would hand them on. The checks after the flow take its placed
# design as ci-flow left it, so that no later make restamps or rebuilds it.
$(addprefix ci-run-,$(CI_PLACED_LANE)): private CI_RUN_CORES = $(CI_PLACED_CORES)
$(addprefix ci-run-,$(CI_BLOCK_LANE)):  private CI_RUN_CORES = $(CI_BLOCK_CORES)
$(addprefix ci-run-,$(CI_CASE_LANE)):   private CI_RUN_CORES = $(CI_CASE_CORES)
$(CI_AFTER_FLOW):                       private CI_RUN_NEEDS = ci-flow
$(CI_AFTER_FLOW):                       private CI_RUN_FLAGS = -o ci-flow -o $(FLOW_DIR)/place_detail/$(TOP).odb

# Order within a lane
ci_chain = $(if $(word 2,$(1)),$(eval ci-run-$(word 2,$(1)): ci-run-$(word 1,$(1))) \
               $(call ci_chain,$(wordlist 2,$(words $(1)),$(1))))
$(foreach lane,$(CI_LANES),$(call ci_chain,$($(lane))))

# A run records its verdict and always succeeds, so that the other lanes go
# on. A check of the placed design is not run when the flow failed.
$(CI_RUNS): ci-run-%:
	@if [ -n "$(CI_RUN_NEEDS)" ] && [ ! -f $(CI_DIR)/$(CI_RUN_NEEDS).passed ]; then \
	    echo "ci: $* not run, $(CI_RUN_NEEDS) failed"; exit 0; fi; \
	start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(CI_RUN_FLAGS) SIGNOFF_CORES=$(CI_RUN_CORES) $* > $(CI_DIR)/$*.log 2>&1; then \
	    touch $(CI_DIR)/$*.passed; \
	    echo "ci: $* passed in $$(( $$(date +%s) - start )) s"; \
	else \
	    touch $(CI_DIR)/$*.failed; \
	    echo "ci: $* FAILED in $$(( $$(date +%s) - start )) s, end of $(CI_DIR)/$*.log:"; \
	    tail -n 40 $(CI_DIR)/$*.log | sed 's/^/    /'; \
	fi

ci-lanes: $(CI_RUNS)

# Lanes and verdict
ci:
	@test "$(sort $(CI_LANE_CHECKS))" = "$(sort $(CI_CHECKS))" \
	    -a $(words $(CI_LANE_CHECKS)) -eq $(words $(CI_CHECKS)) \
	    || { echo "ci: the lanes must hold every check of CI_CHECKS once"; exit 1; }
	@test $$(( $(CI_LANE_CORES) )) -le $(CI_CORES) -a $(NUM_THREADS) -le $(CI_PLACED_CORES) \
	    || { echo "ci: the lanes take more than $(CI_CORES) cores, or the flow more than its lane"; exit 1; }
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -j $(words $(CI_LANES)) ci-lanes
	@passed=0; failed=""; left=""; \
	for check in $(CI_CHECKS); do \
	    if [ -f $(CI_DIR)/$$check.passed ]; then passed=$$((passed + 1)); \
	    elif [ -f $(CI_DIR)/$$check.failed ]; then failed="$$failed $$check"; \
	    else left="$$left $$check"; fi; \
	done; \
	[ -z "$$failed" ] || echo "ci: failed:$$failed"; \
	[ -z "$$left" ] || echo "ci: not run:$$left"; \
	echo "ci: $$passed passed, $$(echo $$failed | wc -w) failed$${left:+, $$(echo $$left | wc -w) not run}"; \
	[ -z "$$failed$$left" ]

# The eight-bank derivative's lock, design and bench checks, with its
# mutants, on its generated copy. Its coverage runs in its whole sign-off.
.PHONY: size-function
size-function:
	$(MAKE) --no-print-directory size-source BANKS=8
	signoff run signoff/pge_8banks.toml --only lock,design,bench,mutants \
	    -j $(SIGNOFF_CORES) --out build/signoff-function-8banks

# The 1.25 GHz grade's lock, design and bench checks: the same RTL and
# bench at 800 ps. Its mutants and coverage run in its whole sign-off.
.PHONY: grade-function
grade-function:
	signoff run signoff/$(TOP)_1g25.toml --only lock,design,bench \
	    -j $(SIGNOFF_CORES) --out build/signoff-function-1g25

# The hold buffer count on two small layouts of tests/cases: one with a
# buffer of each of two classes, and one without a NETS section, which must
# fail; a limit below the count must fail too.
.PHONY: hold-buffer-cases
hold-buffer-cases:
	@mkdir -p build
	python3 scripts/hold_buffers.py --stage cts=tests/cases/hold_buffers_small.def \
	    | tee build/hold_buffers_small.rpt
	grep -Eq '^scan +2 +2 ' build/hold_buffers_small.rpt
	grep -Eq '^input +1 +1 ' build/hold_buffers_small.rpt
	! python3 scripts/hold_buffers.py --stage cts=tests/cases/hold_buffers_no_nets.def
	! python3 scripts/hold_buffers.py --stage cts=tests/cases/hold_buffers_small.def --limit 2

# The checksum check of the 16-bank releases on two case files: it passes
# on them as they are, and fails on a copy with one cell moved by one site
# and on a copy with a file missing.
RELEASE_SUMS_CASE = build/release_sums_case

.PHONY: release-sums-case
release-sums-case:
	bash scripts/release_sums.sh tests/cases/release_sums.sha256 tests/cases
	rm -rf $(RELEASE_SUMS_CASE) && mkdir -p $(RELEASE_SUMS_CASE)
	cp tests/cases/change_base.def tests/cases/change_base_layout.v $(RELEASE_SUMS_CASE)/
	sed -i 's/_01_ AND2x2_ASAP7_75t_L + PLACED ( 2000 1080 )/_01_ AND2x2_ASAP7_75t_L + PLACED ( 2054 1080 )/' \
	    $(RELEASE_SUMS_CASE)/change_base.def
	! cmp -s tests/cases/change_base.def $(RELEASE_SUMS_CASE)/change_base.def
	! bash scripts/release_sums.sh tests/cases/release_sums.sha256 $(RELEASE_SUMS_CASE)
	cp tests/cases/change_base.def $(RELEASE_SUMS_CASE)/ && rm $(RELEASE_SUMS_CASE)/change_base_layout.v
	! bash scripts/release_sums.sh tests/cases/release_sums.sha256 $(RELEASE_SUMS_CASE)

# Setup paths by class (scripts/setup_paths.tcl) on the placed design with
# the grade's constraints, and with constraints that time no path, which
# must fail.
SETUP_PATHS_DIR = $(FLOW_DIR)/setup_paths

.PHONY: setup-paths setup-path-cases
setup-paths:
	$(call run_layout_into,scripts/setup_paths.tcl,$(SETUP_DESIGN),$(SETUP_PATHS_DIR),$(SETUP_TAG).log,SETUP_DESIGN=$(SETUP_DESIGN) SETUP_REPORT=$(SETUP_PATHS_DIR)/$(SETUP_TAG).rpt)
	@head -n 3 $(SETUP_PATHS_DIR)/$(SETUP_TAG).rpt

setup-path-cases: $(FLOW_DIR)/place_detail/$(TOP).odb
	$(MAKE) --no-print-directory setup-paths SETUP_DESIGN=$< SETUP_TAG=placed
	! $(MAKE) --no-print-directory setup-paths SETUP_DESIGN=$< SETUP_TAG=no_clock \
	    FLOW_SDC=tests/cases/setup_paths_no_clock.sdc

# Whole rebuild of the base layout to GDS and hand-off views, with the
# project's own checks and the spare reach check, ahead of either sign-off
# run (flow/spare_change.mk). SIGNOFF_ARGS can add --record or --release.
SIGNOFF_ARGS ?=

.PHONY: base-checks
base-checks: finish views xcheck scan-shift backend-checks spare-reach
	$(MAKE) --no-print-directory model-check pictures

# ===========================================================================
# Pictures and pin tables
# ===========================================================================
# The layout and density pictures of the final DEF, and the pin order of
# the abstract in doc/. Neither target rebuilds the layout it reads.
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PIN_LEF        ?= views/$(TOP).lef
PIN_TABLES     ?= doc/pin_order.inc
PIN_SECTION    ?= 5

.PHONY: pictures pin-tables

# The spare cells are marked.
pictures:
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && $$1 == "-" && $$2 ~ /^spare_/ { print $$2 }' $(FLOW_DIR)/final/$(TOP).def \
	    > $(FLOW_DIR)/final/spares.txt
	$(PICTURE_PYTHON) scripts/layout_picture.py $(FLOW_DIR)/final/$(TOP).def \
	    --layout $(FLOW_DIR)/final/$(TOP)_layout.png --density $(FLOW_DIR)/final/$(TOP)_density.png \
	    --mark $(FLOW_DIR)/final/spares.txt --mark-label 'spare cells'

pin-tables:
	python3 scripts/pin_tables.py $(PIN_LEF) $(PIN_TABLES) --section $(PIN_SECTION)
