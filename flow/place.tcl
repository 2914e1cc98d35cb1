# ---------------------------------------------------------------------------
# place.tcl : timing-driven global placement
# ---------------------------------------------------------------------------
source flow/stage.tcl
read_stage_input
read_constraints
connect_supplies

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

global_placement -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

write_stage_output
