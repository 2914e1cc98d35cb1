# ---------------------------------------------------------------------------
# change.mk : cases of the cone finder and the frozen except list
# ---------------------------------------------------------------------------
# Included at the end of the Makefile. The cone finder and the except list
# writer of a late change are kept for the next change to the layout, and
# tested on the small designs of tests/cases.

.PHONY: eco-cone-cases frozen-except-case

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
