# ---------------------------------------------------------------------------
# place_detail.tcl : port buffers, electrical repair and legal placement
# ---------------------------------------------------------------------------
source flow/stage.tcl
read_stage_input
read_constraints

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

# Every port that switches gets a buffer of its own beside its pin.
# buffer_ports takes a buffer that synthesis left as an input port's only
# load for the port's own, wherever global placement put it. In the
# 1.25 GHz grade six link inputs were driven so from 52 um inside, and the
# timing model read them up to 24 ps early against the flat layout. Those
# buffers go first.
set block [ord::get_db_block]
set port_loads {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        continue
    }
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend port_loads [$inst getName]
    }
}
if {[llength $port_loads]} {
    remove_buffers {*}$port_loads
}
puts "FLOW: [llength $port_loads] buffers of synthesis taken off input ports"
buffer_ports -inputs -outputs

# Slew, load and fanout, the scan enable's tree included
repair_design

# The density caps on the pin channels have served global placement. They
# go now, so that the hold buffers of the macro inputs can take the room
# that they kept.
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
