# ---------------------------------------------------------------------------
# grade_1g25.mk : settings of the 1.25 GHz grade (800 ps)
# ---------------------------------------------------------------------------
# The settings in which the two speed grades differ. The Makefile reads the
# file of GRADE (make GRADE=1g25 ...); without it, flow/grade_1g06.mk.
# Every other setting is common (flow/settings.mk, flow/backend.mk).

FLOW_DIR            ?= build/flow_1g25
SIGNOFF_CONFIG       = signoff/$(TOP)_1g25.toml
SCAN_DIR            ?= build/scan_shift_1g25
BENCH_PERIOD_NS      = 0.8
HANDOFF_FUNC_SDC     = constraints/handoff_func_1g25.sdc
export FLOW_SDC      = constraints/func_1g25.sdc

# ===========================================================================
# Placement
# ===========================================================================
# Global placement's target density, the 1.06 GHz grade's. The grade's
# layout with it routed with no overflow and no violation (run 22).
export PLACE_DENSITY = 0.62

# ===========================================================================
# Margins in ps, in the units of the constraints
# ===========================================================================
# Hold is repaired where its wires are known (the specification, section
# 16.7, Hold budget):
# - The clock tree stage repairs only misses beyond 15 ps on the placement
#   estimates. These are the SRAM inputs and the input port registers,
#   which need that much on any wires; smaller misses wait for the routes.
# - The route stage repairs setup only. Its global-route estimates read
#   hold far worse than the extracted routes of the same stage (-36.8 ps
#   and a total of -5,766 ps, against -19.0 and -1,917 ps, run 15).
# - The ECO stage repairs every miss on the extracted routes and keeps 6 ps
#   beyond the 8 ps uncertainty of the constraints, because the flow's
#   extraction reads hold up to 6.1 ps better than sign-off's on the same
#   endpoints of release 1.0 (99% of them within 2.5 ps, run 14). The cap
#   on its buffers is 12% of the cells.
# - Setup: the stages' repairs stop at their margin, and the routes move
#   the worst paths (the replay queue macro's read data into the miss
#   handler's state) by up to 20 ps afterwards. With margins of 10 and 5 ps
#   at the tree and route stages, run 15's trials ended between +70 and
#   +93 ps on the extraction; with 40 and 30 ps, run 18 ended at +113 ps.
# The 1.25 GHz grade keeps the 1.06 GHz grade's margins: with them its
# routed layout had +52.5 ps of setup before the ECO stage (run 22), and
# +67.2 ps of setup and +7.0 ps of hold in sign-off (run 24).
export CTS_SETUP_MARGIN    = 40
export CTS_HOLD_MARGIN     = -15
export ROUTE_SETUP_MARGIN  = 30
export ROUTE_HOLD_MARGIN   = none
export ECO_HOLD_MARGIN     = 6
export ECO_HOLD_BUFFERS    = 12

# Hold cells of the final layout at most (backend-checks): the grade's target
# of the specification, section 16.7
HOLD_BUFFER_LIMIT          = 2500

# SRAM clock pins: the clock gate of each SRAM clock pin hangs on a leaf
# within the reach (um) of its registers, or higher, so that the pin is
# clocked at least the advance (ps, at the fast corner) before them after
# the gate's delay, because the SRAM inputs need 50 ps of hold at every
# corner (run 03).
# The grade keeps both: the hold of the SRAM inputs does not depend on the
# period, and no SRAM read path failed setup after the tree (run 22).
export MACRO_CLOCK_REACH   = 25
export MACRO_CLOCK_ADVANCE = 30
