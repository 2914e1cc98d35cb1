# ---------------------------------------------------------------------------
# function_eco.mk : settings of the functional ECO stage
# ---------------------------------------------------------------------------
# Setup is repaired to 60 ps on the extracted patch, above the start
# layout's worst path (52.5 ps in the flow's extraction of both grades), so
# that the new cones do not become the worst paths. With 30 ps the 1.25 GHz
# grade's window count ended at 29.1 ps (run 27). Hold keeps the timing
# ECO's margin (flow/grade_*.mk).
export FUNCTION_ECO_SETUP_MARGIN = 60

# Each port that a new cone reads gets a buffer of its own at the pin
export ECO_PORT_BUFFER           = BUFx2_ASAP7_75t_L
