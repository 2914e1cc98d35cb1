# ---------------------------------------------------------------------------
# change.mk : cases of the scripts of late changes
# ---------------------------------------------------------------------------
# Included at the end of the Makefile. The cone finder, the except list
# writer and the scripts of the metal-only change are kept for the next
# change to the layout, and tested on the small designs of tests/cases.

.PHONY: eco-cone-cases frozen-except-case change-script-cases

# ===========================================================================
# Cone finder
# ===========================================================================
# The cone finder and its patch writer on the small netlists of tests/cases:
# one register changes, one is added and one removed. A netlist with an
# expression in an assign, one with an unknown cell and one with a
# combinational loop must fail, and so must a comparison that finds no
# change when --fail-if-none is given. A patch with a net that it does not
# classify must fail too.
ECO_CASES = tests/cases/eco_cones
eco-cone-cases:
	@mkdir -p build
	python3 scripts/eco_cones.py --old $(ECO_CASES)_old.v --new $(ECO_CASES)_new.v --expect-changed 1 \
	    --report build/eco_cones_small.rpt --patch build/eco_cones_small.json
	grep -Eq '^registers changed +1$$' build/eco_cones_small.rpt
	grep -Eq '^registers added +1$$' build/eco_cones_small.rpt
	grep -Eq '^registers removed +1$$' build/eco_cones_small.rpt
	grep -Eq '^CHANGED +u_stat\.count\[0\] .* 4 +3 +2 +D$$' build/eco_cones_small.rpt
	grep -Eq '^cone cells +5$$' build/eco_cones_small.rpt
	grep -Eq '^old cells freed +2$$' build/eco_cones_small.rpt
	! python3 scripts/eco_cones.py --old $(ECO_CASES)_old.v --new $(ECO_CASES)_bad_line.v
	! python3 scripts/eco_cones.py --old $(ECO_CASES)_old.v --new $(ECO_CASES)_unknown_cell.v
	! python3 scripts/eco_cones.py --old $(ECO_CASES)_old.v --new $(ECO_CASES)_loop.v
	! python3 scripts/eco_cones.py --old $(ECO_CASES)_old.v --new $(ECO_CASES)_old.v --fail-if-none
	python3 scripts/eco_patch.py build/eco_cones_small.json build/eco_cones_small.tcl
	! python3 scripts/eco_patch.py tests/cases/eco_patch_unclassified.json build/eco_patch_unclassified.tcl

# ===========================================================================
# Except list of the frozen check
# ===========================================================================
# On two small DEFs of tests/cases: the committed list passes, a list short
# of one name fails, and two equal layouts fail.
FROZEN_CASE = build/frozen_except_case

frozen-except-case:
	python3 scripts/frozen_except.py tests/cases/hold_buffers_small.def tests/cases/frozen_except_final.def \
	    --config tests/cases/frozen_except.toml --check
	@mkdir -p $(FROZEN_CASE)
	grep -v '"hold3",' tests/cases/frozen_except.toml > $(FROZEN_CASE)/short.toml
	! python3 scripts/frozen_except.py tests/cases/hold_buffers_small.def tests/cases/frozen_except_final.def \
	    --config $(FROZEN_CASE)/short.toml --check
	! python3 scripts/frozen_except.py tests/cases/hold_buffers_small.def tests/cases/hold_buffers_small.def \
	    --config tests/cases/frozen_except.toml --check

# ===========================================================================
# Scripts of the metal-only change
# ===========================================================================
# The change's scripts in the order of the flow, on the small design of
# tests/cases and on the placed design. None of them needs a routed
# database. Each must also fail on a bad input: a scan flop of no listed
# kind or no spare in the layout netlist, a cell of no spare kind in the
# mapped cones or an unknown cell in the patch, a register that the placed
# design lacks, and a binding whose register is missing, doubled or already
# named as a spare.
CHANGE_CASES      = tests/cases/change
CHANGE_CASE_DIR   = build/change_script_cases
CHANGE_CASE_DEF   = $(FLOW_DIR)/place_detail/$(TOP).def
CHANGE_CASE_FLOPS = $(foreach flop,$(CHANGE_SCAN_FLOPS),--scan-flop $(flop):DFFHQNx1_ASAP7_75t_L)

# The spare kinds and the case's cells are all LVT, so the cones are given
# the LVT Liberty files alone. Writing the Liberty of the spare kinds from
# both threshold voltages takes about 28 s a run.
CHANGE_CASE_LIBS  = $(addprefix --liberty ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*))

change-script-cases:
	$(spare_reach_set)
	@rm -rf $(CHANGE_CASE_DIR) && mkdir -p $(CHANGE_CASE_DIR)

# Base layout netlist in functional mode
	python3 scripts/functional_netlist.py $(CHANGE_CASES)_base_layout.v $(CHANGE_CASE_FLOPS) \
	    --output $(CHANGE_CASE_DIR)/base_functional.v
	test $$(grep -c '^ DFFHQNx1_ASAP7_75t_L ' $(CHANGE_CASE_DIR)/base_functional.v) -eq 3
	! grep -Eq 'SDFH|\.S[EI]\(|^ *\w+ +spare_\w+ *\(' $(CHANGE_CASE_DIR)/base_functional.v
	sed '0,/SDFHx1_ASAP7_75t_L/s//SDFHx1_ASAP7_75t_R/' $(CHANGE_CASES)_base_layout.v > $(CHANGE_CASE_DIR)/layout_rvt_flop.v
	! python3 scripts/functional_netlist.py $(CHANGE_CASE_DIR)/layout_rvt_flop.v $(CHANGE_CASE_FLOPS) \
	    --output $(CHANGE_CASE_DIR)/rvt_flop.v 2> $(CHANGE_CASE_DIR)/rvt_flop.log
	grep -q 'no plain flop given for SDFHx1_ASAP7_75t_R$$' $(CHANGE_CASE_DIR)/rvt_flop.log
	sed 's/spare_0_/keep_0_/g' $(CHANGE_CASES)_base_layout.v > $(CHANGE_CASE_DIR)/layout_no_spare.v
	! python3 scripts/functional_netlist.py $(CHANGE_CASE_DIR)/layout_no_spare.v $(CHANGE_CASE_FLOPS) \
	    --output $(CHANGE_CASE_DIR)/no_spare.v 2> $(CHANGE_CASE_DIR)/no_spare.log
	grep -q ' 0 spares found' $(CHANGE_CASE_DIR)/no_spare.log

# Changed cones
# ack[1] is its base cone OR the added flag AND the net of a base gate, so
# it keeps that cone and gains one gate. ack[2] is its base cone XOR the
# flag, and its cone is copied.
	python3 scripts/eco_cones.py --old $(CHANGE_CASE_DIR)/base_functional.v --new $(CHANGE_CASES)_patched.v \
	    --start-def $(CHANGE_CASES)_base.def --rectify --fail-if-none \
	    --patch $(CHANGE_CASE_DIR)/patch.json --report $(CHANGE_CASE_DIR)/cones.rpt > $(CHANGE_CASE_DIR)/cones.log
	@sed -n '/^kind/,/^$$/p' $(CHANGE_CASE_DIR)/cones.rpt
	grep -Eq '^registers rectified +1$$' $(CHANGE_CASE_DIR)/cones.rpt
	grep -Eq '^CHANGED +u_stat\.ack\[1\] .* 0 +0 +1 +D\+OR u_stat\.saturated$$' $(CHANGE_CASE_DIR)/cones.rpt
	grep -Eq '^CHANGED +u_stat\.ack\[2\] .* 2 +2 +1 +D$$' $(CHANGE_CASE_DIR)/cones.rpt
	grep -Eq '^ADDED +u_stat\.saturated .* 4 +4 +0$$' $(CHANGE_CASE_DIR)/cones.rpt
	grep -Eq '^start nets reused +2$$' $(CHANGE_CASE_DIR)/cones.rpt

# Mapping onto the spare kinds
	python3 scripts/spare_map.py cones $(CHANGE_CASE_DIR)/patch.json --spares "$(SPARE_CLUSTER)" $(CHANGE_CASE_LIBS) \
	    --verilog $(CHANGE_CASE_DIR)/cones.v --liberty-out $(CHANGE_CASE_DIR)/spare_kinds.lib
	$(call run_spare_mapping,$(CHANGE_CASE_DIR)/spare_kinds.lib,$(CHANGE_CASE_DIR)/cones.v,$(CHANGE_CASE_DIR)/mapped.v)
	python3 scripts/spare_map.py read $(CHANGE_CASE_DIR)/patch.json $(CHANGE_CASE_DIR)/mapped.v \
	    --spares "$(SPARE_CLUSTER)" --output $(CHANGE_CASE_DIR)/mapped.json
	! python3 scripts/spare_map.py read $(CHANGE_CASE_DIR)/patch.json $(CHANGE_CASES)_mapped_other_kind.v \
	    --spares "$(SPARE_CLUSTER)" --output $(CHANGE_CASE_DIR)/other_kind.json 2> $(CHANGE_CASE_DIR)/other_kind.log
	grep -q 'cell _09_ of AO21x1_ASAP7_75t_L is no spare kind' $(CHANGE_CASE_DIR)/other_kind.log
	sed 's/XOR2x2_ASAP7_75t_L/XOR2x9_ASAP7_75t_L/' $(CHANGE_CASE_DIR)/patch.json > $(CHANGE_CASE_DIR)/patch_unknown_master.json
	! python3 scripts/spare_map.py cones $(CHANGE_CASE_DIR)/patch_unknown_master.json --spares "$(SPARE_CLUSTER)" \
	    $(CHANGE_CASE_LIBS) --verilog $(CHANGE_CASE_DIR)/unknown_master.v \
	    --liberty-out $(CHANGE_CASE_DIR)/unknown_master.lib 2> $(CHANGE_CASE_DIR)/unknown_master.log
	grep -q 'XOR2x9_ASAP7_75t_L is no combinational cell' $(CHANGE_CASE_DIR)/unknown_master.log

# Binding to the spares of the placed design
# Each cell and the added register must go to a spare of the same kind.
	python3 scripts/spare_bind.py $(CHANGE_CASES)_mapped.json $(CHANGE_CASE_DEF) $(SPARE_CENSUS_ARGS) $(SPARE_REACH_ARGS) \
	    --output $(CHANGE_CASE_DIR)/binding.json --report $(CHANGE_CASE_DIR)/binding.rpt \
	    --tcl $(CHANGE_CASE_DIR)/binding.tcl > /dev/null
	@tail -n 4 $(CHANGE_CASE_DIR)/binding.rpt
	grep -Eq '^units left short +none$$' $(CHANGE_CASE_DIR)/binding.rpt
	grep -Eq '^spares bound +7 \(ao22 1 inv_small 3 nor2 2 sdfh 1\)$$' $(CHANGE_CASE_DIR)/binding.rpt
	awk '$$2 ~ /^(cell|flop)$$/ { rows++; if ($$4 !~ "^spare_[0-9]+_" $$3 "_[0-9]+$$") wrong++ } \
	    END { exit !(rows == 7 && wrong == 0) }' $(CHANGE_CASE_DIR)/binding.rpt
	grep -Eq '^    \{\{u_configuration\.saturated\[0\]\} spare_[0-9]+_sdfh_[0-9]+\}$$' $(CHANGE_CASE_DIR)/binding.tcl
	grep -Eq '"u_configuration\.saturated\[0\]": "spare_[0-9]+_sdfh_[0-9]+"' $(CHANGE_CASE_DIR)/binding.json
	sed 's/drop_count\[15\]/drop_count[16]/' $(CHANGE_CASES)_mapped.json > $(CHANGE_CASE_DIR)/mapped_unknown_register.json
	! python3 scripts/spare_bind.py $(CHANGE_CASE_DIR)/mapped_unknown_register.json $(CHANGE_CASE_DEF) \
	    $(SPARE_CENSUS_ARGS) $(SPARE_REACH_ARGS) --output $(CHANGE_CASE_DIR)/unknown_register.json \
	    --report $(CHANGE_CASE_DIR)/unknown_register.rpt --tcl $(CHANGE_CASE_DIR)/unknown_register.tcl \
	    2> $(CHANGE_CASE_DIR)/unknown_register.log
	grep -q 'register u_configuration.drop_count\[16\] is not in the base layout' $(CHANGE_CASE_DIR)/unknown_register.log

# Patched netlist with the added register named after its spare flop
	python3 scripts/bound_netlist.py $(CHANGE_CASES)_patched.v $(CHANGE_CASES)_binding.json \
	    --output $(CHANGE_CASE_DIR)/bound.v
	grep -Eq '^  DFFHQNx1_ASAP7_75t_L spare_0_sdfh_0  \($$' $(CHANGE_CASE_DIR)/bound.v
	! grep -q 'u_stat\.saturated' $(CHANGE_CASE_DIR)/bound.v
	sed 's/saturated/saturation/' $(CHANGE_CASES)_binding.json > $(CHANGE_CASE_DIR)/binding_missing.json
	! python3 scripts/bound_netlist.py $(CHANGE_CASES)_patched.v $(CHANGE_CASE_DIR)/binding_missing.json \
	    --output $(CHANGE_CASE_DIR)/missing.v 2> $(CHANGE_CASE_DIR)/missing.log
	grep -q 'register u_stat.saturation found 0 times' $(CHANGE_CASE_DIR)/missing.log
	sed 's/\\u_stat\.idle\$$_DFF_P_/\\u_stat.saturated$$_DFF_P_/' $(CHANGE_CASES)_patched.v > $(CHANGE_CASE_DIR)/patched_twice.v
	! python3 scripts/bound_netlist.py $(CHANGE_CASE_DIR)/patched_twice.v $(CHANGE_CASES)_binding.json \
	    --output $(CHANGE_CASE_DIR)/twice.v 2> $(CHANGE_CASE_DIR)/twice.log
	grep -q 'register u_stat.saturated found 2 times' $(CHANGE_CASE_DIR)/twice.log
	! python3 scripts/bound_netlist.py $(CHANGE_CASES)_base_layout.v $(CHANGE_CASES)_binding.json \
	    --output $(CHANGE_CASE_DIR)/named.v 2> $(CHANGE_CASE_DIR)/named.log
	grep -q 'spare_0_sdfh_0 is already a name' $(CHANGE_CASE_DIR)/named.log
