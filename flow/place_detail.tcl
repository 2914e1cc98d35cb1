# ---------------------------------------------------------------------------
# place_detail.tcl : port buffers, electrical repair and legal placement
# ---------------------------------------------------------------------------
source flow/stage.tcl
read_stage_input
read_constraints

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

# Every port that switches gets a buffer of its own beside its pin.
buffer_ports -inputs -outputs

# Slew, load and fanout, the scan enable's tree included
repair_design

# The density caps on the pin channels have served global placement. They
# go now, so that the hold buffers of the macro inputs can take the room
# that they kept.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

connect_supplies
detailed_placement
check_placement -verbose

report_design_area
write_stage_output
