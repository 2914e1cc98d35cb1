# ---------------------------------------------------------------------------
# spare_change.tcl : metal-only change built from bound spare cells
# ---------------------------------------------------------------------------
source flow/stage.tcl
read_stage_input
set ::env(CLOCK_TREE_BUILT) 1
read_constraints

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
source $::env(CHANGE_BINDING)

proc report_figures {step} {
    puts [format "FLOW: %-12s setup ss %7.1f ps (tns %9.1f), hold ff %7.1f ps (tns %9.1f)" $step \
        [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] \
        [sta::worst_slack -min -corner ff] [sta::total_negative_slack -min -corner ff]]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no cell $name in the base layout"
    }
    return $inst
}

proc find_term {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "cell [$inst getName] has no pin $pin"
    }
    return $term
}

# ===========================================================================
# Base state
# ===========================================================================
# Every cell with its master and place, and every net with its pins, to
# show that the change moves no cell and to find the nets to reroute.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $states
}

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

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_figures base
set cells_before [cell_states]
set nets_before  [net_states]
global_route -start_incremental

# Registers of the base layout by their name in the RTL, without the
# suffix of the flop's kind
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match spare_* [$inst getName]]} {
        regexp {^(.*?)(\$_.*)?$} [$inst getName] -> base
        dict set registers [string map {\\ {}} $base] $inst
    }
}

# ===========================================================================
# Bound spares
# ===========================================================================
# Each bound spare must be unused: every input, or a flop's D, on its
# cluster's tie net, and a combinational output open.
proc cluster_of {name} {
    if {![regexp {^(spare_[0-9]+)_} $name -> cluster]} {
        error "$name is no spare"
    }
    return $cluster
}

proc tie_net {cluster} {
    set net [[ord::get_db_block] findNet ${cluster}_tie]
    if {$net eq "NULL"} {
        error "spare cluster $cluster has no tie net"
    }
    return $net
}

set bound {}
foreach entry $change_flops {
    lassign $entry register spare
    set inst [find_inst $spare]
    if {[[find_term $inst D] getNet] ne [tie_net [cluster_of $spare]]} {
        error "spare flop $spare is in use"
    }
    dict set registers $register $inst
    dict set bound $spare $inst
}
foreach entry $change_cells {
    lassign $entry name spare master pins
    set inst [find_inst $spare]
    if {[[$inst getMaster] getName] ne $master} {
        error "spare $spare is a [[$inst getMaster] getName], not $master"
    }
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {[$term getNet] ne "NULL"} {
                error "spare $spare drives a net"
            }
        } elseif {[$term getNet] ne [tie_net [cluster_of $spare]]} {
            error "spare $spare is in use"
        }
    }
    if {[dict exists $bound $spare]} {
        error "spare $spare is bound twice"
    }
    dict set bound $spare $inst
}

# ===========================================================================
# Nets of the change
# ===========================================================================
# Start nets are found on the pins of the base layout before any pin moves:
# the output of a base gate, a register's output, or the net on a changed
# register's data input. Nets inside the cones are new.
set net_map {}
foreach entry $change_nets {
    lassign $entry name kind first second
    switch $kind {
        start {
            set net [[find_term [find_inst $first] $second] getNet]
        }
        register -
        data_pin {
            if {![dict exists $registers $first]} {
                error "net $name: no register $first"
            }
            set net [[find_term [dict get $registers $first] $second] getNet]
        }
        new {
            set net [odb::dbNet_create $block "change_[regsub -all {[^A-Za-z0-9_]} $name _]"]
        }
        default {
            error "net $name: unknown kind $kind"
        }
    }
    if {$net eq "NULL"} {
        error "net $name ($kind $first $second) has no net in the base layout"
    }
    dict set net_map $name $net
}

# ===========================================================================
# Rewiring
# ===========================================================================
# Connecting a pin that sits on a dont_touch net stops the database, so
# each touched cluster's bound spares and tie net are freed first and set
# back before the stage is written, and no later repair can size them.
set clusters [lsort -unique [lmap spare [dict keys $bound] {cluster_of $spare}]]
foreach cluster $clusters {
    [tie_net $cluster] setDoNotTouch 0
}
dict for {spare inst} $bound {
    $inst setDoNotTouch 0
}

foreach entry $change_cells {
    lassign $entry name spare master pins
    set inst [dict get $bound $spare]
    foreach {pin net} $pins {
        set term [find_term $inst $pin]
        if {[$term getNet] ne "NULL"} {
            $term disconnect
        }
        $term connect [dict get $net_map $net]
    }
}

# Data inputs of the changed registers and of the spare flops. A spare
# flop keeps its clock, scan enable and scan input, and its QN only gains
# loads, because that net already drives the next flop's scan input.
foreach entry $change_register_pins {
    lassign $entry register pin net
    if {![dict exists $registers $register]} {
        error "no register $register"
    }
    set term [find_term [dict get $registers $register] $pin]
    if {[$term getNet] ne "NULL"} {
        $term disconnect
    }
    $term connect [dict get $net_map $net]
}

foreach cluster $clusters {
    [tie_net $cluster] setDoNotTouch 1
}
dict for {spare inst} $bound {
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
puts "FLOW: [dict size $bound] spares bound in [llength $clusters] clusters"

# ===========================================================================
# Checks of the rewiring
# ===========================================================================
# Only pins of bound spares and data inputs of changed registers may leave
# their nets, and the spare flops keep clock, scan enable and scan input.
set nets_after [net_states]
set allowed {}
dict for {spare inst} $bound {
    dict set allowed [$inst getName] 1
}
foreach entry $change_register_pins {
    dict set allowed [list [[dict get $registers [lindex $entry 0]] getName] [lindex $entry 1]] 1
}
dict for {name pins} $nets_before {
    set now {}
    if {[dict exists $nets_after $name]} {
        set now [dict get $nets_after $name]
    }
    foreach pin $pins {
        if {$pin ni $now && ![dict exists $allowed [lindex $pin 0]] && ![dict exists $allowed $pin]} {
            error "pin $pin left net $name"
        }
    }
}
foreach entry $change_flops {
    set inst [dict get $bound [lindex $entry 1]]
    foreach pin {CLK SE SI} {
        set net [[find_term $inst $pin] getNet]
        set state [list [$inst getName] $pin]
        if {$net eq "NULL" || $state ni [dict get $nets_before [$net getName]]} {
            error "spare flop [$inst getName] lost its $pin net"
        }
    }
}

# ===========================================================================
# Routing of the changed nets
# ===========================================================================
set touched {}
dict for {name pins} $nets_after {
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
set handle [open $stage_dir/nets_changed.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle
puts "FLOW: [dict size $touched] nets with changed pins"
global_route -end_incremental

detailed_route -output_drc $stage_dir/drc.rpt -top_routing_layer M7 -verbose 1
utl::teeStringBegin
detailed_route -check_only -output_drc $stage_dir/drc_check.rpt -verbose 1
set check_log [utl::teeStringEnd]
if {![regexp {Number of violations = (\d+)} $check_log -> violations]} {
    error "the router's check printed no count of violations"
}
puts "FLOW: router violations $violations"

# No cell moved, changed or was added, fill included
set cells_after [cell_states]
if {[dict size $cells_after] != [dict size $cells_before]} {
    error "the change has [dict size $cells_after] cells, the base [dict size $cells_before]"
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
        error "cell $name changed: $state"
    }
}
puts "FLOW: [dict size $cells_after] cells as in the base layout"
write_stage_output

# ===========================================================================
# Timing of the change
# ===========================================================================
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_figures changed
sta::with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
puts "FLOW: slew and load limits broken after the change: [regexp -all -line {VIOLATED} $limits] pins"

set endpoints {}
foreach entry $change_register_pins {
    lassign $entry register pin
    lappend endpoints [get_pins "[[dict get $registers $register] getName]/$pin"]
}
sta::with_output_to_variable setup_paths {
    report_checks -path_delay max -corner ss -to $endpoints -group_path_count 100 -endpoint_path_count 1 -format end
}
sta::with_output_to_variable hold_paths {
    report_checks -path_delay min -corner ff -to $endpoints -group_path_count 100 -endpoint_path_count 1 -format end
}
sta::with_output_to_variable worst_path {
    report_checks -path_delay max -corner ss -to $endpoints -fields {cap slew fanout} -digits 1
}
set handle [open $stage_dir/changed_paths.rpt w]
puts $handle "Setup at SS and hold at FF into the data inputs of the changed and added registers\n"
puts $handle $setup_paths
puts $handle $hold_paths
puts $handle $worst_path
close $handle
foreach {kind text} [list "setup ss" $setup_paths "hold ff" $hold_paths] {
    set worst Inf
    foreach {match slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
        set worst [expr {min($worst, $slack)}]
    }
    puts "FLOW: changed registers, worst $kind $worst ps"
}
