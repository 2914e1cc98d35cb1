# ---------------------------------------------------------------------------
# function_eco.tcl : changed cones patched into the routed start layout
# ---------------------------------------------------------------------------
source flow/stage.tcl
read_stage_input
set ::env(CLOCK_TREE_BUILT) 1
read_constraints

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set db    [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_PATCH_TCL)

proc report_figures {step} {
    puts [format "FLOW: %-12s setup ss %7.1f ps (tns %9.1f), hold ff %7.1f ps (tns %9.1f)" $step \
        [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] \
        [sta::worst_slack -min -corner ff] [sta::total_negative_slack -min -corner ff]]
}

proc record {name text} {
    global stage_dir
    set handle [open $stage_dir/$name a]
    puts $handle $text
    close $handle
}

foreach name {changes.rpt removed.txt added.txt} {
    file delete -force $stage_dir/$name
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_figures start
set start_setup [sta::worst_slack -max -corner ss]

# ===========================================================================
# Start state
# ===========================================================================
# Every cell and net of the start layout, to find what the change adds,
# removes and reroutes.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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

remove_fillers
set before      [cell_states]
set nets_before [net_states]
set start_insts [$block getInsts]
set start_nets  {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        lappend start_nets $net
    }
}
global_route -start_incremental

# Registers of the start layout by their name in the RTL: synthesis adds a
# suffix that names the flop's kind, and that suffix can change with the RTL.
set registers {}
foreach inst $start_insts {
    set name [$inst getName]
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        regexp {^(.*?)(\$_.*)?$} $name -> base
        dict set registers [string map {\\ {}} $base] $inst
    }
}

# ===========================================================================
# Added registers
# ===========================================================================
# Plain flops of the new synthesis become scan flops of the same drive, as
# in the scan stage, under the new synthesis's name, so that the checks pair
# them with the RTL's registers.
set scan_swaps {}
foreach pair $::env(SCAN_FLOPS) {
    lassign [split $pair :] plain scan
    dict set scan_swaps $plain $scan
}

set added_insts {}
set added_clocks {}
foreach entry $eco_added {
    lassign $entry name master clock instance
    dict set added_clocks $name $clock
    if {[dict exists $registers $name]} {
        error "added register $name is already in the start layout"
    }
    if {![dict exists $scan_swaps $master]} {
        error "added register $name: no scan flop for $master"
    }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_swaps $master]] [string map {[ \\[ ] \\]} $instance]]
    dict set registers $name $inst
    dict set added_insts $name $inst
    record added.txt "[$inst getName] register $name"
}
if {[llength $eco_removed] > 0} {
    error "the patch removes registers ([llength $eco_removed]), which this stage does not do"
}

# ===========================================================================
# Nets of the cones
# ===========================================================================
# Internal nets are new. A leaf is the start layout's net on the register
# output or macro pin of the same name, or on the output of a start gate
# that computes the same function, and a constant gets a tie cell. A
# port leaf gets a buffer of its own at the pin, so that the port's net
# only gains a short stub and the long wire to the cones is a new net.
set net_map {}
set net_names_new {}
set tie_count 0
set port_buffers {}
foreach entry $eco_nets {
    lassign $entry name kind fields
    switch $kind {
        internal {
            set net [odb::dbNet_create $block "eco_net_[regsub -all {[^A-Za-z0-9_]} $name _]"]
        }
        register {
            lassign $fields register pin
            if {![dict exists $registers $register]} {
                error "leaf $name: no register $register"
            }
            set term [[dict get $registers $register] findITerm $pin]
            if {$term eq "NULL"} {
                error "leaf $name: register $register has no pin $pin"
            }
            set net [$term getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_net_[regsub -all {[^A-Za-z0-9_]} $register _]_$pin"]
                $term connect $net
            }
        }
        port {
            set bterm [$block findBTerm [lindex $fields 0]]
            if {$bterm eq "NULL"} {
                error "leaf $name: no port [lindex $fields 0]"
            }
            set label [regsub -all {[^A-Za-z0-9_]} [lindex $fields 0] _]
            set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_PORT_BUFFER)] "eco_port_$label"]
            [$buffer findITerm A] connect [$bterm getNet]
            set net [odb::dbNet_create $block "eco_net_port_$label"]
            [$buffer findITerm Y] connect $net
            set box [$bterm getBBox]
            dict set port_buffers $buffer [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            record added.txt "[$buffer getName] port buffer"
        }
        macro {
            lassign $fields instance pin
            set inst [$block findInst $instance]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {[ \\[ ] \\]} $instance]]
            }
            if {$inst eq "NULL"} {
                error "leaf $name: no macro $instance"
            }
            set net [[$inst findITerm $pin] getNet]
        }
        start {
            lassign $fields instance pin
            set inst [$block findInst $instance]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {[ \\[ ] \\]} $instance]]
            }
            if {$inst eq "NULL"} {
                error "leaf $name: no start cell $instance"
            }
            set net [[$inst findITerm $pin] getNet]
        }
        constant {
            set master [expr {$fields ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
            set tie [odb::dbInst_create $block [$db findMaster $master] "eco_tie_[incr tie_count]"]
            set net [odb::dbNet_create $block "eco_net_tie_$tie_count"]
            [$tie findITerm [expr {$fields ? "H" : "L"}]] connect $net
            record added.txt "[$tie getName] tie"
        }
    }
    if {$net eq "NULL"} {
        error "leaf $name has no net in the start layout"
    }
    if {$kind in {internal constant port}} {
        dict set net_names_new $net 1
    }
    dict set net_map $name $net
}

# ===========================================================================
# Cells of the cones
# ===========================================================================
set cone_insts {}
foreach entry $eco_cells {
    lassign $entry name master pins
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} {
        error "cell $name: no master $master"
    }
    set inst [odb::dbInst_create $block $master_object "eco_[regsub -all {[^A-Za-z0-9_]} $name _]"]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [dict get $net_map $net]
    }
    lappend cone_insts $inst
    record added.txt "[$inst getName] cone $master"
}

# Data inputs of the changed and added registers move to the new cones
foreach entry $eco_register_pins {
    lassign $entry register pin net
    set term [[dict get $registers $register] findITerm $pin]
    if {[$term getNet] ne "NULL"} {
        $term disconnect
    }
    $term connect [dict get $net_map $net]
}
foreach entry $eco_changed {
    lassign $entry name old_instance
    if {[string map {\\ {}} [[dict get $registers $name] getName]] ne $old_instance} {
        error "changed register $name is [[dict get $registers $name] getName] in the start layout, not $old_instance"
    }
}

# ===========================================================================
# Dead logic
# ===========================================================================
# Cells of the replaced cones that now drive nothing are removed, round by
# round, and with them the nets left without pins.
proc drives_nothing {inst} {
    set outputs 0
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            incr outputs
            set net [$term getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}

set swept 0
while 1 {
    set dead {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
            continue
        }
        if {[drives_nothing $inst]} {
            lappend dead $inst
        }
    }
    if {[llength $dead] == 0} {
        break
    }
    foreach inst $dead {
        set nets {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets $net
            }
        }
        record removed.txt "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        incr swept
    }
}
puts "FLOW: $swept dead cells removed"

# Start cells and nets that remain, each cell with its placement status
set start_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        lappend start_insts [list $inst [$inst getPlacementStatus]]
    }
}
set start_nets {}
foreach net [$block getNets] {
    if {[dict exists $nets_before [$net getName]]} {
        lappend start_nets $net
    }
}

proc lock_start {locked} {
    foreach entry $::start_insts {
        lassign $entry inst status
        $inst setPlacementStatus [expr {$locked ? "LOCKED" : $status}]
    }
}

# ===========================================================================
# Placement of the new cells
# ===========================================================================
# Each new cell starts at the mean of the placed pins it connects to, in a
# few rounds, so that a cone settles between its leaves and its register.
proc pin_point {term} {
    set inst [$term getInst]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_insts [concat [dict values $added_insts] $cone_insts]
foreach inst [$block getInsts] {
    if {[string match eco_tie_* [$inst getName]]} {
        lappend new_insts $inst
    }
}
set points {}
foreach inst $new_insts {
    dict set points [$inst getName] {}
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_insts {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                set other_name [$other_inst getName]
                if {[dict exists $points $other_name]} {
                    set point [dict get $points $other_name]
                    if {$point eq {}} {
                        continue
                    }
                } else {
                    set point [pin_point $other]
                }
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
                incr count
            }
        }
        if {$count > 0} {
            dict set points [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
dict for {buffer point} $port_buffers {
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
}
foreach inst $new_insts {
    set point [dict get $points [$inst getName]]
    if {$point eq {}} {
        error "new cell [$inst getName] connects to no placed cell"
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
}

# ===========================================================================
# Taps on the leaves
# ===========================================================================
# A start net that now also feeds distant new cells gets a buffer beside its
# driver, which takes over those new loads. The start net then gains only a
# short stub, and the long wire is a new net that repair may buffer.
set new_names {}
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
set tap_count 0
set tap_limit [expr {$::env(ECO_TAP_DISTANCE) * [$block getDbUnitsPerMicron]}]
dict for {name net} $net_map {
    if {[dict exists $net_names_new $net]} {
        continue
    }
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver $term
        } elseif {[dict exists $new_names [[$term getInst] getName]]} {
            lappend loads $term
        }
    }
    if {$driver eq "" || [llength $loads] == 0} {
        continue
    }
    lassign [pin_point $driver] x y
    set farthest 0
    foreach term $loads {
        lassign [[$term getInst] getLocation] load_x load_y
        set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {$farthest <= $tap_limit} {
        continue
    }
    set tap [odb::dbInst_create $block [$db findMaster $::env(ECO_PORT_BUFFER)] "eco_tap_[incr tap_count]"]
    set tap_net [odb::dbNet_create $block "eco_net_tap_$tap_count"]
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tap_net
    foreach term $loads {
        $term disconnect
        $term connect $tap_net
    }
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    lappend new_insts $tap
    record added.txt "[$tap getName] tap of [$net getName]"
}
puts "FLOW: $tap_count leaf nets tapped"

# ===========================================================================
# Clock and scan of the added registers
# ===========================================================================
# An added register joins the clock leaf net of the nearest start register
# whose clock has the same source (the clk port, or the same clock gate), and
# never a root net. The added registers are stitched into the chain of the
# start register nearest to their centre, ahead of it.
proc clock_source {net} {
    set seen 0
    while {$net ne "NULL" && [incr seen] < 50} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            return "gate:[string map {\\ {}} [[$driver getInst] getName]]"
        }
        set input ""
        foreach term [[$driver getInst] getITerms] {
            if {[$term isInputSignal]} {
                set input $term
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set candidates {}
foreach entry $start_insts {
    set inst [lindex $entry 0]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net ne "NULL" && [$clock_net getName] ne "clk"} {
            lappend candidates $inst
        }
    }
}

proc nearest_register {point candidates} {
    lassign $point x y
    set best ""
    set best_distance Inf
    foreach inst $candidates {
        lassign [$inst getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Start registers by the source of their clock: the clk port, or the clock
# gate that they hang behind
set domains {}
set sources {}
foreach inst $candidates {
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $sources [$clock_net getName]]} {
        dict set sources [$clock_net getName] [clock_source $clock_net]
    }
    dict lappend domains [dict get $sources [$clock_net getName]] $inst
}

set sum_x 0
set sum_y 0
dict for {name inst} $added_insts {
    set clock [dict get $added_clocks $name]
    if {![dict exists $domains $clock]} {
        error "added register $name: no start register is clocked from $clock"
    }
    lassign [nearest_register [$inst getLocation] [dict get $domains $clock]] neighbour distance
    set leaf [[$neighbour findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    record changes.rpt [format "clock  %-40s leaf %-28s beside %s (%.1f um)" $name [$leaf getName] \
        [$neighbour getName] [expr {$distance / 1000.0}]]
}

if {[dict size $added_insts] > 0} {
    set centre [list [expr {$sum_x / [dict size $added_insts]}] [expr {$sum_y / [dict size $added_insts]}]]
    lassign [nearest_register $centre [dict get $domains clk]] next distance
    set scan_term [$next findITerm SI]
    set scan_net [$scan_term getNet]
    $scan_term disconnect
    set previous $scan_net
    foreach name [lsort [dict keys $added_insts]] {
        set inst [dict get $added_insts $name]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "eco_net_scan_[$inst getName]"]
        }
        set previous [$output getNet]
    }
    $scan_term connect $previous
    record changes.rpt "scan   [dict size $added_insts] added registers ahead of [$next getName]"
}

# ===========================================================================
# Placement among the locked start cells
# ===========================================================================
# The mean of the pins leaves a cone's cells strung to and fro between
# leaves far apart (up to 60 um a hop in the 1.06 GHz grade's drop count,
# which missed setup by 190 ps, run 27). The least wire length from those
# places, legalization and annealing for wire and timing follow, with every
# start cell locked, so that only the new cells move.
lock_start 1
connect_supplies
global_placement -incremental -skip_nesterov_place -skip_io
detailed_placement -max_displacement {60 20}
estimate_parasitics -placement
improve_placement -skip_placing_again -effort 4
lock_start 0
check_placement
report_figures placed

# ===========================================================================
# Routing of the changed nets
# ===========================================================================
# Wires of every net on a new cell and of every net whose pins changed are
# rerouted. A start cell that moved or changed stops the stage.
proc reroute_changes {round} {
    global before nets_before block stage_dir
    set touched {}
    dict for {name state} [cell_states] {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} {
            continue
        }
        if {[dict exists $before $name]} {
            error "start cell $name moved or changed: [dict get $before $name] -> $state"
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
    puts "FLOW: round $round, [dict size $touched] nets rerouted"
    global_route -end_incremental

    detailed_route -output_drc $stage_dir/drc_$round.rpt -top_routing_layer M7 -verbose 1
    utl::teeStringBegin
    detailed_route -check_only -output_drc $stage_dir/drc_check_$round.rpt -verbose 1
    set check_log [utl::teeStringEnd]
    if {![regexp {Number of violations = (\d+)} $check_log -> violations]} {
        error "the router's check printed no count of violations"
    }
    puts "FLOW: round $round, router violations $violations"
    return [dict keys $touched]
}

set rerouted [reroute_changes patch]
extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
report_figures patched

# ===========================================================================
# Repair
# ===========================================================================
# On the extracted routes of the patch. Start cells, start nets and clock
# nets are kept as they are, so repairs add cells on the new nets or size
# the new cells.
set kept {}
foreach object [concat [lmap entry $start_insts {lindex $entry 0}] $start_nets] {
    lappend kept [list $object [$object isDoNotTouch]]
    $object setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
        lappend kept [list $net 0]
        $net setDoNotTouch 1
    }
}
global_route -start_incremental
lock_start 1
set repaired_before [llength [$block getInsts]]
repair_design
# Setup is repaired to the start layout's worst slack, so that the change
# takes no margin from the design
set setup_margin [expr {max($start_setup + $::env(FUNCTION_ECO_SETUP_EXTRA), 0)}]
puts "FLOW: setup repaired to [format %.1f $setup_margin] ps"
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
puts "FLOW: [expr {[llength [$block getInsts]] - $repaired_before}] cells added by repair"

# Every new cell but the added registers carries the prefix eco_, those of
# repair too
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && ![string match eco_* $name] && ![[$inst getMaster] isSequential]} {
        $inst rename "eco_repair_[regsub -all {[^A-Za-z0-9_]} $name _]"
        record added.txt "[$inst getName] repair [[$inst getMaster] getName]"
    }
}
report_figures repaired
foreach entry $kept {
    lassign $entry object state
    $object setDoNotTouch $state
}

proc moved_start_cells {} {
    global before
    set moved {}
    dict for {name state} [cell_states] {
        if {[dict exists $before $name] && [dict get $before $name] ne $state} {
            lappend moved $name
        }
    }
    return $moved
}
puts "FLOW: start cells moved by repair: [moved_start_cells]"

# Legalization alone, with the start cells still locked from the repair.
# Repair moved two start buffers of the 1.06 GHz grade by a site while they
# were only kept from changes, not locked (run 27).
detailed_placement -max_displacement {60 20}
lock_start 0
connect_supplies
check_placement


set rerouted [lsort -unique [concat $rerouted [reroute_changes repair]]]
foreach name $rerouted {
    record changes.rpt "net    $name"
}
puts "FLOW: [llength $rerouted] nets rerouted in all"

filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement
write_stage_output

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_figures extracted
sta::with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
puts "FLOW: slew and load limits broken after the ECO: [regexp -all -line {VIOLATED} $limits] pins"
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 -format end

# ===========================================================================
# Paths of the changed registers
# ===========================================================================
set endpoints {}
foreach name [lsort [concat [lmap entry $eco_changed {lindex $entry 0}] [dict keys $added_insts]]] {
    lappend endpoints [get_pins "[[dict get $registers $name] getName]/D"]
}
sta::with_output_to_variable setup_paths {
    report_checks -path_delay max -corner ss -to $endpoints -group_path_count 100 -endpoint_path_count 1 -format end
}
sta::with_output_to_variable hold_paths {
    report_checks -path_delay min -corner ff -to $endpoints -group_path_count 100 -endpoint_path_count 1 -format end
}
set handle [open $stage_dir/changed_paths.rpt w]
puts $handle "Setup at SS and hold at FF into the D pins of the changed and added registers\n"
puts $handle $setup_paths
puts $handle $hold_paths
close $handle
foreach {kind text} [list "setup ss" $setup_paths "hold ff" $hold_paths] {
    set slacks [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text]
    set worst Inf
    foreach {match slack} $slacks {
        set worst [expr {min($worst, $slack)}]
    }
    puts "FLOW: changed registers, worst $kind $worst ps over [expr {[llength $slacks] / 2}] endpoints"
}
