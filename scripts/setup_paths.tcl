# ---------------------------------------------------------------------------
# setup_paths.tcl : failing setup endpoints at SS by class of path
# ---------------------------------------------------------------------------
# A class is the unit that launches a path and the unit that captures it:
# a register's unit (port_input, lookup, frame_bank, ...), an SRAM of a unit
# ("frame_bank SRAM"), an input or output port group, or the enable of a
# clock gate. For every class: failing endpoints, worst slack, total
# negative slack, and for the worst path of the class the parts of its
# delay: clock-to-output of the launching register or SRAM, cell delay,
# wire delay, the largest fanout on the path and the number of cells.
#
# Two ways to run:
# - sourced by a stage script, which then calls
#     setup_classes REPORT_FILE
#   on the design and parasitics it has loaded;
# - alone in the layout tool (.odb) or in OpenROAD (.def) with the flow's
#   environment (flow/settings.mk and the grade's settings) and
#     SETUP_DESIGN  the layout
#     SETUP_SPEF    parasitics of the slow corner; without it, wires are
#                   estimated from the placement
#     SETUP_REPORT  the report file
#   and CLOCK_TREE_BUILT=1 for a design with its clock tree.
# A design with no timed setup path fails, and so does a path whose points
# cannot be read.

set ::setup_units {
    port_input lookup tag_state forward_crossbar frame_bank return_crossbar
    port_output replay_queue miss_handler link_receive link_transmit
    configuration stall_control reset_sync
}

proc setup_unit {pin} {
    if {[$pin is_top_level_port]} {
        set name [get_full_name $pin]
        foreach {pattern group} {
            emu*_rdata* "emulation outputs" emu* "emulation inputs"
            link_in_ready "link outputs" link_out_valid "link outputs" link_out_data* "link outputs"
            link* "link inputs" stall "stall output" step_enable "step_enable input"
            scan_in* "scan inputs" scan_out* "scan outputs"
        } {
            if {[string match $pattern $name]} {
                return $group
            }
        }
        return "port $name"
    }
    set inst [$pin instance]
    set name [get_full_name $inst]
    set db_inst [sta::sta_to_db_inst $inst]
    set master [[$db_inst getMaster] getName]
    # The unit is the last level of the hierarchical name that names one
    set unit glue
    foreach level [regexp -all -inline {u_[a-z_]+} $name] {
        if {[lsearch -exact $::setup_units [string range $level 2 end]] >= 0} {
            set unit [string range $level 2 end]
        }
    }
    if {[[$db_inst getMaster] isBlock]} {
        return "$unit SRAM"
    }
    if {[string match ICG* $master]} {
        return "$unit clock gate"
    }
    return $unit
}

# The parts of one path's delay, read from the timer's report of the worst
# path to its endpoint: the arc out of the launching register or SRAM is its
# clock-to-output, an arc into an output pin is a cell, and one into an
# input pin is a wire. Times in ps.
proc setup_path_parts {path_end} {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    sta::redirect_string_begin
    report_checks -path_delay max -to [get_property $path_end endpoint] -fields {fanout} -digits 2
    set text [sta::redirect_string_end]
    set clock_to_output 0.0
    set cells 0.0
    set wires 0.0
    set cell_count 0
    set fanout 0
    set rows 0
    set in_data 0
    set from_port 0
    foreach line [split $text \n] {
        # The data path starts after the launch clock's latency or the
        # port's external delay, and ends at the data arrival time
        if {$in_data < 2 && ([string match "*clock network delay*" $line]
                             || [string match "*input external delay*" $line])} {
            set in_data 1
            continue
        }
        if {$in_data != 1} {
            continue
        }
        if {[string match "*data arrival time*" $line]} {
            set in_data 2
            continue
        }
        if {![regexp {^\s*(\d+)?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)} $line -> count delay time pin]} {
            continue
        }
        incr rows
        if {$rows == 1} {
            # The launching clock pin, or the input port
            set from_port [string match "*(in)*" $line]
            continue
        }
        if {$count ne ""} {
            set fanout [expr {max($fanout, $count)}]
        }
        if {$rows == 2 && !$from_port && $count ne ""} {
            set clock_to_output $delay
        } elseif {$count ne ""} {
            set cells [expr {$cells + $delay}]
            incr cell_count
        } else {
            set wires [expr {$wires + $delay}]
        }
    }
    if {$rows < 2 || $in_data < 2} {
        error "setup paths: no path read to $endpoint from:\n[string range $text 0 3000]"
    }
    return [list $clock_to_output $cells $wires $fanout $cell_count]
}

proc setup_classes {report {limit 0}} {
    set worst_all [sta::worst_slack -max]
    if {$worst_all eq "" || $worst_all > 1e10} {
        error "setup paths: no setup path is timed"
    }
    set paths [find_timing_paths -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
    set classes {}
    foreach path_end $paths {
        set slack [get_property $path_end slack]
        set from [setup_unit [get_property $path_end startpoint]]
        set to [setup_unit [get_property $path_end endpoint]]
        set class "$from -> $to"
        if {![dict exists $classes $class]} {
            dict set classes $class [dict create count 0 worst $slack total 0.0 path $path_end]
        }
        dict with classes $class {
            incr count
            set total [expr {$total + min($slack, 0.0)}]
        }
    }
    set handle [open $report w]
    puts $handle [format "Setup endpoints with slack below %s ps, worst %.1f ps, %d in all" \
        $limit $worst_all [llength $paths]]
    puts $handle "Worst path of each class: clock-to-output, cells, wires (ps), largest fanout, cells on the path"
    puts $handle [format "%-52s %6s %8s %10s  %6s %6s %6s %4s %4s" class count "worst" "tns" c-q cells wires fo n]
    foreach class [lsort -command {apply {{a b} {
            upvar classes classes
            expr {[dict get $classes $a worst] < [dict get $classes $b worst] ? -1 : 1}}}} [dict keys $classes]] {
        dict with classes $class {
            lassign [setup_path_parts $path] clock_to_output cells wires fanout cell_count
            puts $handle [format "%-52s %6d %8.1f %10.1f  %6.1f %6.1f %6.1f %4d %4d" $class $count $worst $total \
                $clock_to_output $cells $wires $fanout $cell_count]
        }
    }
    close $handle
    # The worst paths in full, for reading
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
        -slack_max $limit -fields {fanout cap slew} -digits 1 >> $report
    puts [read [set in [open $report]]]
    close $in
}

# ===========================================================================
# Alone
# ===========================================================================
if {[info exists ::env(SETUP_DESIGN)]} {
    source flow/stage.tcl
    set design $::env(SETUP_DESIGN)
    switch -- [file extension $design] {
        .odb {
            read_libraries
            read_db $design
        }
        .def {
            # OpenROAD links the DEF's cells only with Liberty read before LEF
            define_corners ss ff
            foreach {corner kind} {ss SS ff FF} {
                foreach vt {LVT SLVT} {
                    foreach family {AO INVBUF OA SIMPLE} {
                        read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${kind}_nldm_*.lib.gz]
                    }
                    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kind}_nldm_220123.lib
                }
                foreach macro $macros {
                    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
                }
            }
            read_lef $platform/lef/asap7_tech_1x_201209.lef
            read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
            read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
            foreach macro $macros {
                read_lef $platform/lef/$macro.lef
            }
            read_def $design
        }
        default { error "setup paths: $design is neither .odb nor .def" }
    }
    read_constraints
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    if {[info exists ::env(SETUP_SPEF)] && $::env(SETUP_SPEF) ne ""} {
        read_spef -corner ss $::env(SETUP_SPEF)
        read_spef -corner ff $::env(SETUP_SPEF)
    } else {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    setup_classes $::env(SETUP_REPORT)
}
