# ---------------------------------------------------------------------------
# tools.mk : command lines of the synthesis, layout and equivalence tools
# ---------------------------------------------------------------------------
# Included by the Makefile, which defines TOP, FLOW_DIR, SOURCE_LIST,
# NUM_THREADS and the benches of the checks. No other file names these
# tools.

# ===========================================================================
# Synthesis
# ===========================================================================
# $(call run_synthesis,OUT_DIR)
define run_synthesis
@mkdir -p $(1)
gatesyn tools/synth.tcl $(SOURCE_LIST) $(TOP) $(1) > $(1)/synth.log 2>&1 \
    || { tail -n 40 $(1)/synth.log; exit 1; }
@grep -E 'FLOW-04[0-2]|PROOF-001' $(1)/synth.log
endef

# ===========================================================================
# Layout
# ===========================================================================
# $(call run_layout,STAGE,INPUT): one stage script of flow/ on the input
# netlist or database, into FLOW_DIR/STAGE.
define run_layout
@mkdir -p $(FLOW_DIR)/$(1)
FLOW_STAGE=$(1) FLOW_INPUT=$(2) FLOW_OUTPUT=$(FLOW_DIR)/$(1) \
    laypnr -threads $(NUM_THREADS) -no_splash -exit \
    -log $(FLOW_DIR)/$(1)/layout.log flow/$(1).tcl > /dev/null 2>&1 \
    || { tail -n 40 $(FLOW_DIR)/$(1)/layout.log; exit 1; }
@grep -E '^(ERROR|\[ERROR)|FLOW:' $(FLOW_DIR)/$(1)/layout.log || true
endef

# ===========================================================================
# Equivalence
# ===========================================================================
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level below. Scan is held
# off, and the scan outputs are taken off both designs.
EQUIV_DIR = $(realpath $(FLOW_DIR))/equiv
SS_LIBS   = $(foreach vt,LVT SLVT, \
                $(foreach family,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib.gz)) \
                $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
            $(foreach macro,fakeram_256x64 fakeram_32x46 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# $(call run_equivalence,NETLIST,STAGES)
define run_equivalence
@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
gatesyn ref --top $(TOP) $(foreach lib,$(SS_LIBS),--lib $(lib)) --remove-port scan_out \
    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v \
    -f $(SOURCE_LIST) > $(EQUIV_DIR)/reference.log 2>&1 \
    || { tail -n 40 $(EQUIV_DIR)/reference.log; exit 1; }
cp $(1) $(EQUIV_DIR)/in/netlist.v
cp -r $(2) $(EQUIV_DIR)/in/stages
{ echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SS_LIBS)))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "constants: {scan_en: 0}"; \
  echo "ignored_cells: ['TAPCELL*']"; \
  echo "hints: ['in/stages']"; \
  echo "budget_wall_s: 1500"; \
  echo "threads: $(NUM_THREADS)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'equiv.log'"; } > $(EQUIV_DIR)/job.yaml
cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1 \
    || { tail -n 40 run.log; exit 1; }
@tail -n 5 $(EQUIV_DIR)/run.log
endef

comma := ,
empty :=
space := $(empty) $(empty)

# ===========================================================================
# Back end: clock tree to hand-off views
# ===========================================================================
# $(call run_layout_into,SCRIPT,INPUT,OUT_DIR,LOG,ENV): a flow script on a
# database, into a folder whose name differs from the script's. ENV holds
# extra variables for the script, such as the corner of a timing view.
define run_layout_into
@mkdir -p $(3)
FLOW_STAGE=$(notdir $(3)) FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) $(5) \
    laypnr -threads $(NUM_THREADS) -no_splash -exit \
    -log $(3)/$(4) $(1) > /dev/null 2>&1 \
    || { tail -n 40 $(3)/$(4); exit 1; }
@grep -E '^(ERROR|\[ERROR)|FLOW:' $(3)/$(4) || true
endef

# ===========================================================================
# Four-state reset check
# ===========================================================================
# $(call run_xcheck,OUT_DIR,SOURCE_LIST): the reset check bench in four
# states on the RTL (or on a netlist with the kit's cell models). Exit 1 on
# any $error; a missing PASS line fails too.
XCHECK_MODELS = sim/fakeram_256x64.sv sim/fakeram_32x46.sv sim/fakeregfile_64x64.sv sim/kit_cells.sv

define run_xcheck
@mkdir -p $(1)
poppy sim $(XCHECK_MODELS) -f $(2) $(XCHECK_BENCH) --top xcheck_tb --seed 1 \
    > $(1)/xcheck.log 2>&1 || { grep -m 10 -E 'error|FAIL' $(1)/xcheck.log; exit 1; }
@grep -q '^XCHECK PASS' $(1)/xcheck.log || { echo "xcheck: no pass line in $(1)/xcheck.log"; exit 1; }
@grep '^XCHECK' $(1)/xcheck.log
endef

# ===========================================================================
# Scan shift
# ===========================================================================
# $(call run_scan_shift,OUT_DIR,NETLIST,MODELS): the shift bench on the final
# netlist with the kit's cell models, timing checks and paths off.
define run_scan_shift
poppy sim -I $(1) $(1)/cells.v $$(cat $(1)/kit_files.f) $(3) $(2) $(SCAN_SHIFT_BENCH) \
    --top scan_shift_tb -nospecify +patterns=$(abspath $(1)) \
    > $(1)/scan_shift.log 2>&1 || { tail -n 20 $(1)/scan_shift.log; exit 1; }
endef

# ===========================================================================
# Spare mapping
# ===========================================================================
# $(call run_spare_mapping,LIBERTY,CONES,NETLIST): the changed cones of a
# metal-only change mapped onto the spare kinds, which the Liberty file
# alone holds. No path is timed, so the mapping takes the fewest cells.
define run_spare_mapping
gatesyn --top change_cones --lib $(1) --threads 1 -o $(3) $(2) > $(3).log 2>&1 \
    || { tail -n 20 $(3).log; exit 1; }
@grep -E 'FLOW-040|PROOF-001' $(3).log
endef
