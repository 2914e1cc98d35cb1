# ---------------------------------------------------------------------------
# function_eco.mk : settings of the functional ECO stage
# ---------------------------------------------------------------------------
# Setup is repaired on the extracted patch to the start layout's worst slack
# in the flow's extraction (113.2 ps in the 1.06 GHz grade, 52.5 ps in the
# 1.25 GHz grade) plus this many ps, so that the new cones do not become the
# worst paths. A fixed 30 ps left the 1.25 GHz grade's window count at
# 29.1 ps, and 60 ps left the 1.06 GHz grade at 62.2 ps (run 27). Hold keeps
# the timing ECO's margin (flow/grade_*.mk).
export FUNCTION_ECO_SETUP_EXTRA  = 0

# Each port that a new cone reads gets a buffer of its own at the pin, and
# so does each start net whose new loads lie farther than the distance (um)
# from its driver. Repair may not touch start nets, and without the taps the
# 1.06 GHz grade's first patch put up to 20 fF of new wire on start nets and
# broke the slew limit at three start pins (run 27).
export ECO_PORT_BUFFER           = BUFx2_ASAP7_75t_L
export ECO_TAP_DISTANCE          = 10
