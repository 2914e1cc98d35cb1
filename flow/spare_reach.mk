# ---------------------------------------------------------------------------
# spare_reach.mk : unused spare cells within reach of every unit
# ---------------------------------------------------------------------------
# Included by the Makefile, which defines FLOW_DIR, TOP and PLATFORM_DIR.
# Every target reads the DEF as it stands and never rebuilds it.

.PHONY: spare-reach spare-reach-case spare-left spare-left-case

# ===========================================================================
# Spare reach
# ===========================================================================
SPARE_REACH_DEF ?= $(FLOW_DIR)/final/$(TOP).def
SPARE_CENSUS    ?= eco/census_1g06.txt eco/census_1g25.txt
SPARE_REACH     ?=
SPARE_LEFS       = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
                       asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram_32x46.lef \
                       fakeregfile_64x64.lef)
SPARE_CENSUS_ARGS = $(addprefix --census ,$(SPARE_CENSUS))
SPARE_REACH_ARGS  = $(addprefix --lef ,$(SPARE_LEFS)) --reach $(SPARE_REACH)

# The reach is derived from timing, so an empty one stops the check
# instead of falling back on some default.
define spare_reach_set
@test -n "$(strip $(SPARE_REACH))" || { echo "$@: SPARE_REACH is empty, set it to the derived reach in um"; exit 1; }
endef

spare-reach:
	$(spare_reach_set)
	python3 scripts/spare_reach.py $(SPARE_REACH_DEF) $(SPARE_CENSUS_ARGS) $(SPARE_REACH_ARGS) \
	    --report $(dir $(SPARE_REACH_DEF))spare_reach.rpt

# ===========================================================================
# Spares left after a change
# ===========================================================================
# On the change's layout the check only reports what is left in reach and
# which units fall below the need. It has no verdict and exits 0 unless an
# input cannot be read.
SPARE_LEFT_DEF ?= $(FLOW_DIR)_$(CHANGE_NAME)/final/$(TOP).def

spare-left:
	$(spare_reach_set)
	@rm -f $(dir $(SPARE_LEFT_DEF))spare_left.rpt
	python3 scripts/spare_reach.py $(SPARE_LEFT_DEF) --left $(SPARE_CENSUS_ARGS) $(SPARE_REACH_ARGS) \
	    --report $(dir $(SPARE_LEFT_DEF))spare_left.rpt > /dev/null
	@grep -e '^BELOW' -e '^SPARE REACH REPORT' $(dir $(SPARE_LEFT_DEF))spare_left.rpt

# ===========================================================================
# Case of the spare reach check
# ===========================================================================
# The check passes on the placed design. A copy with one NAND2 fewer than
# the stall control needs in reach must fail, and so must a census with a
# line of no known form.
SPARE_CASE     = build/spare_reach_case
SPARE_CASE_DEF = $(FLOW_DIR)/place_detail/$(TOP).def

spare-reach-case:
	$(spare_reach_set)
	@mkdir -p $(SPARE_CASE)
	python3 scripts/spare_reach.py $(SPARE_CASE_DEF) $(SPARE_CENSUS_ARGS) $(SPARE_REACH_ARGS) \
	    --report $(SPARE_CASE)/placed.rpt
	python3 tests/cases/remove_spares.py $(SPARE_CASE_DEF) $(SPARE_CASE)/$(TOP).def \
	    --unit u_stall_control --kind nand2 $(SPARE_CENSUS_ARGS) $(SPARE_REACH_ARGS)
	! python3 scripts/spare_reach.py $(SPARE_CASE)/$(TOP).def $(SPARE_CENSUS_ARGS) $(SPARE_REACH_ARGS) \
	    --report $(SPARE_CASE)/removed.rpt
	grep -q '^FAIL u_stall_control nand2 ' $(SPARE_CASE)/removed.rpt
	! python3 scripts/spare_reach.py $(SPARE_CASE_DEF) --census tests/cases/spare_census_bad.txt \
	    $(SPARE_REACH_ARGS) 2> $(SPARE_CASE)/bad_census.log
	grep -q 'line not understood' $(SPARE_CASE)/bad_census.log

# A copy of the placed design with three AO22 near the stall control taken
# off their tie nets: the report names the stall control's AO22 as below
# the need, exits 0 and gives neither verdict. A bad census must fail.
SPARE_LEFT_CASE = build/spare_left_case

spare-left-case:
	$(spare_reach_set)
	@mkdir -p $(SPARE_LEFT_CASE)
	@rm -f $(SPARE_LEFT_CASE)/bound.rpt
	python3 tests/cases/bind_spares.py $(SPARE_CASE_DEF) $(SPARE_LEFT_CASE)/$(TOP).def \
	    --unit u_stall_control --kind ao22 --short 3 $(SPARE_CENSUS_ARGS) $(SPARE_REACH_ARGS)
	python3 scripts/spare_reach.py $(SPARE_LEFT_CASE)/$(TOP).def --left $(SPARE_CENSUS_ARGS) $(SPARE_REACH_ARGS) \
	    --report $(SPARE_LEFT_CASE)/bound.rpt > /dev/null
	grep -q '^BELOW u_stall_control ao22 ' $(SPARE_LEFT_CASE)/bound.rpt
	grep -Eq '^SPARE REACH REPORT: [1-9][0-9]* of ' $(SPARE_LEFT_CASE)/bound.rpt
	! grep -Eq 'SPARE REACH (PASS|FAIL)' $(SPARE_LEFT_CASE)/bound.rpt
	! python3 scripts/spare_reach.py $(SPARE_LEFT_CASE)/$(TOP).def --left --census tests/cases/spare_census_bad.txt \
	    $(SPARE_REACH_ARGS) 2> $(SPARE_LEFT_CASE)/bad_census.log
	grep -q 'line not understood' $(SPARE_LEFT_CASE)/bad_census.log
	@grep -e '^BELOW' -e '^SPARE REACH REPORT' $(SPARE_LEFT_CASE)/bound.rpt

# The sign-off's fault: the final DEF short of one NAND2 in reach of the
# stall control
.PHONY: spare-remove
spare-remove:
	$(spare_reach_set)
	python3 tests/cases/remove_spares.py $(SPARE_REACH_DEF) $(SPARE_REACH_DEF).short \
	    --unit u_stall_control --kind nand2 $(SPARE_CENSUS_ARGS) $(SPARE_REACH_ARGS)
	mv $(SPARE_REACH_DEF).short $(SPARE_REACH_DEF)

# ===========================================================================
# Census of the late change
# ===========================================================================
# The cells that release 1.3's functional ECO added, counted by the spares
# that would build them, from the final layouts of that release and of its
# start (release 1.2) as commit b86c788 builds them: make finish of both
# grades in a checkout of that commit, named here by RELEASE_BUILD.
RELEASE_BUILD  ?= ../pge-1.3/build
RELEASE_FLOW    = $(RELEASE_BUILD)/$(notdir $(FLOW_DIR))
RELEASE_START   = $(RELEASE_BUILD)/start_$(GRADE)/flow

.PHONY: census
census:
	python3 scripts/spare_census.py $(RELEASE_START)/final/$(TOP).def $(RELEASE_FLOW)/final/$(TOP).def \
	    --title "release 1.3, grade $(GRADE), commit b86c788" > eco/census_$(GRADE).txt
	@grep -E '^(need|total)' eco/census_$(GRADE).txt
