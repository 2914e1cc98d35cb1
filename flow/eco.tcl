# ---------------------------------------------------------------------------
# eco.tcl : last timing repairs on the routed design
# ---------------------------------------------------------------------------
source flow/stage.tcl
read_stage_input
set ::env(CLOCK_TREE_BUILT) 1
read_constraints

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

proc report_figures {step} {
    puts [format "FLOW: %-12s setup ss %7.1f ps (tns %9.1f), hold ff %7.1f ps (tns %9.1f)" $step \
        [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] \
        [sta::worst_slack -min -corner ff] [sta::total_negative_slack -min -corner ff]]
}

# ===========================================================================
# Parasitics
# ===========================================================================
# Those of the last sign-off run where there are some, so that the repair
# sees what sign-off saw; else a fresh extraction of the routed design.
set parasitics $::env(ECO_PARASITICS)
if {[file exists $parasitics/SS.spef] && [file exists $parasitics/FF.spef]} {
    read_spef -corner ss $parasitics/SS.spef
    read_spef -corner ff $parasitics/FF.spef
    puts "FLOW: parasitics of $parasitics"
} else {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    puts "FLOW: parasitics extracted afresh"
}
report_figures routed

# The port budgets count from the register nearest the mean clock arrival.
# Sign-off times one corner at a time, so at each corner that register is
# the one nearest that corner's mean; with both corners loaded, the
# constraints take the one register nearest both. For hold, each corner's
# own register is added as a second reference of the least port delays, so
# that hold repair sees every reference that sign-off uses. At FF the two
# registers' early clock arrivals differed by 7 ps on the 1.25 GHz grade's
# first layout, which left the emulation inputs with 0.45 ps of hold in
# sign-off's reading against 7.4 ps in the flow's (run 23). clk, rst_n and
# the test inputs have no budget.
proc add_corner_hold_references {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk rst_n scan_en test_mode}} {
            lappend inputs $port
        }
    }
    set outputs [all_outputs]
    dict for {corner pins} [::clock_arrival::sinks clk] {
        set mean [::clock_arrival::mean $pins]
        set nearest ""
        set gap Inf
        dict for {pin time} $pins {
            if {abs($time - $mean) < $gap} {
                set gap [expr {abs($time - $mean)}]
                set nearest $pin
            }
        }
        if {$nearest eq ""} {
            error "no register is clocked at $corner"
        }
        set_input_delay  -min 0 -clock clk -reference_pin $nearest -add_delay $inputs
        set_output_delay -min 0 -clock clk -reference_pin $nearest -add_delay $outputs
        puts "FLOW: hold reference at $corner: [get_full_name $nearest]"
    }
}

add_corner_hold_references
report_figures references

# ===========================================================================
# Repair
# ===========================================================================
# What each cell is and where it stands, to find the nets that the
# repair touches.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

# The pins on each signal net, to find the nets whose loads changed
proc net_states {} {
    set states {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set states [$net getName] [lsort [lmap term [$net getITerms] {
            list [[$term getInst] getName] [[$term getMTerm] getName]}]]
    }
    return $states
}

remove_fillers
set before      [cell_states]
set nets_before [net_states]
global_route -start_incremental

# Slew and load limits first: a repair of an earlier stage can leave a net
# that breaks them (release 1.1's first layout with the route stage's
# setup margin of 30 ps had a 153 um net at 370 ps of slew, against 320).
repair_design
repair_timing -setup -setup_margin 0
# The kit's hold delay cells serve hold repair alone (flow/backend.mk)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_HOLD_BUFFERS)
set_dont_use $::env(HOLD_CELLS)
report_figures repaired

# Cells that stood before keep their places while the new ones are legalized.
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
connect_supplies

# Wires of every net on a new, resized or moved cell are rerouted.
set touched {}
set after [cell_states]
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        continue
    }
    foreach term [[$block findInst $name] getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name pins} [net_states] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name [$block findNet $name]
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "FLOW: [dict size $touched] nets rerouted"
global_route -end_incremental

# ===========================================================================
# Detailed route and fill
# ===========================================================================
detailed_route -output_drc $stage_dir/drc.rpt -top_routing_layer M7 -verbose 1
utl::teeStringBegin
detailed_route -check_only -output_drc $stage_dir/drc_check.rpt -verbose 1
set check_log [utl::teeStringEnd]
if {![regexp {Number of violations = (\d+)} $check_log -> violations]} {
    error "the router's check printed no count of violations"
}
puts "FLOW: router violations $violations"

filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement
write_stage_output

# Written before extraction, which drops the router's patches
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_figures extracted
# Limits that the routed design still breaks, for the log
sta::with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
puts "FLOW: slew and load limits broken after the ECO: [regexp -all -line {VIOLATED} $limits] pins"
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 -format end
