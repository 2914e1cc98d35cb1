# ---------------------------------------------------------------------------
# model_check.tcl : port slacks of the timing model against the flat layout
# ---------------------------------------------------------------------------
# make model-check runs it twice a corner, on the flat design and then on
# the model (MODEL_CHECK_DESIGN flat or model, MODEL_CHECK_CORNER ss or ff).
# FLOW_INPUT names the final netlist or the model, FLOW_OUTPUT the folder of
# the report and MODEL_CHECK_SDC the model's hand-off constraints.
set platform $::env(PLATFORM_DIR)
set top      $::env(TOP)
set design   $::env(MODEL_CHECK_DESIGN)
set corner   $::env(MODEL_CHECK_CORNER)
set input    $::env(FLOW_INPUT)
set out_dir  $::env(FLOW_OUTPUT)
set macros   {fakeram_256x64 fakeram_32x46 fakeregfile_64x64}

# Bound in ps on the residual of each port: the model's slack less the flat
# slack without its credit for the clock path that the port register shares
# with the register of the mean arrival (CRPR), which a model cannot have.
# The residual comes from the drivers that the sign-off constraints put on
# clk and on the inputs and that the model leaves out. At SS the clock
# driver adds about 9 ps to the late arrival at the reference register, and
# an input driver 2 to 4 ps to its own path, so a residual beyond 15 ps
# (1.6% of the period) points to a wrong arc.
set bound 15.0

set groups {
    {emulation inputs}  from {emu?_valid emu?_write emu?_addr[*] emu?_wdata[*]}
    {emulation outputs} to   {emu?_rdata[*]}
    {link inputs}       from {link_in_valid link_in_data[*] link_out_ready}
    {link outputs}      to   {link_in_ready link_out_valid link_out_data[*]}
    {stall}             to   {stall}
    {step_enable}       from {step_enable}
}

set failures {}
proc fail {text} {
    lappend ::failures $text
}

# Ends the session with the report's lines, and exits 1 on any failure.
proc finish {lines} {
    global failures out_dir corner
    foreach text $failures {
        lappend lines "FAIL $text"
    }
    if {![llength $failures]} {
        lappend lines "PASS model check at $corner"
    }
    set handle [open $out_dir/model_check_$corner.rpt w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
    exit [expr {[llength $failures] > 0}]
}

# Reads constraints and fails on every warning or error of the read, each
# of which names an object that is not there or a line that cannot apply.
proc read_constraints {path} {
    set ::clock_tree_built 1
    utl::teeStringBegin
    set failed [catch {read_sdc $path} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        fail "cannot read $path: $message"
    }
    foreach line [split $log \n] {
        if {[regexp {WARNING|ERROR} $line]} {
            fail "constraints: $line"
        }
    }
}

# Slack and CRPR credit in ps of the worst path from or to one port, or
# none none. The timer gives the credit of a hold check as a negative time.
proc port_slack {side port delay} {
    set worst {none none}
    foreach end [find_timing_paths -$side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {[$end slack] * 1e12}]
        if {[lindex $worst 0] eq "none" || $slack < [lindex $worst 0]} {
            set worst [list $slack [expr {abs([$end check_crpr]) * 1e12}]]
        }
    }
    return $worst
}

# ===========================================================================
# Corner and inputs
# ===========================================================================
if {$corner eq "ss"} {
    set delay max
    set check setup
} elseif {$corner eq "ff"} {
    set delay min
    set check hold
} else {
    fail "unknown corner $corner"
    finish {}
}

set title "Timing model against the flat layout, $check at [string toupper $corner]"
set flat_slacks $out_dir/flat_$corner.slacks
if {$design eq "flat"} {
    set spef  [file dirname $input]/$top.spef
    set files [list $input $spef $::env(FLOW_SDC)]
} elseif {$design eq "model"} {
    set sdc   $::env(MODEL_CHECK_SDC)
    set files [list $input $sdc $flat_slacks]
} else {
    fail "unknown design $design"
    finish [list $title]
}
foreach file $files {
    if {![file isfile $file]} {
        fail "missing input $file"
    }
}
if {[llength $failures]} {
    finish [list $title]
}

# ===========================================================================
# Check
# ===========================================================================
# A step that stops, such as a file that cannot be read, ends the check
# with a FAIL line too.
if {[catch {
    # Design
    if {$design eq "flat"} {
        # The final netlist with its parasitics, which are read before the
        # constraints, as the sign-off reads them, so that the register of the
        # mean arrival is chosen on the extracted clock tree
        set tag [string toupper $corner]
        foreach vt {LVT SLVT} {
            foreach family {AO INVBUF OA SIMPLE} {
                read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib.gz]
            }
            read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        foreach macro $macros {
            read_liberty $platform/lib/NLDM/$macro.lib
        }
        read_verilog $input
        link_design $top
        read_spef $spef
        read_constraints $::env(FLOW_SDC)
    } else {
        # The model alone, inside a netlist with the same ports
        read_liberty $input
        set cells [get_lib_cells -quiet */$top]
        if {[llength $cells] != 1} {
            fail "$input holds [llength $cells] cells named $top"
            finish [list $title]
        }
        set widths {}
        set directions {}
        set ports [[lindex $cells 0] liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            set direction [sta::liberty_port_direction $port]
            if {$direction ni {input output}} {
                continue
            }
            set name [$port name]
            if {[regexp {^(.+)\[(\d+)\]$} $name -> name index]} {
                dict lappend widths $name $index
            } else {
                dict set widths $name {}
            }
            dict set directions $name $direction
        }
        $ports finish

        set wrapper $out_dir/${top}_model_$corner.v
        set handle [open $wrapper w]
        puts $handle "module ${top}_model ([join [dict keys $widths] {, }]);"
        dict for {name indices} $widths {
            set range ""
            if {[llength $indices]} {
                set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
            }
            puts $handle "  [dict get $directions $name] $range$name;"
        }
        set connections [lmap name [dict keys $widths] {string cat . $name ( $name )}]
        puts $handle "  $top block ([join $connections {, }]);"
        puts $handle "endmodule"
        close $handle

        read_verilog $wrapper
        link_design ${top}_model
        read_constraints $sdc
    }

    # Port slacks by group
    set slacks {}
    foreach {group side patterns} $groups {
        foreach port [get_ports -quiet $patterns] {
            dict set slacks $group [get_full_name $port] [port_slack $side $port $delay]
        }
    }

    set handle [open $out_dir/${design}_$corner.slacks w]
    dict for {group ports} $slacks {
        dict for {port figures} $ports {
            puts $handle [join [concat [list $group $port] [lmap figure $figures {
                expr {$figure eq "none" ? $figure : [format %.2f $figure]}
            }]] \t]
        }
    }
    close $handle
    if {$design eq "flat"} {
        if {[llength $failures]} {
            finish [list $title]
        }
        puts "FLOW: flat slacks at $corner in $flat_slacks"
        exit
    }

    # Comparison with the flat slacks
    set flat {}
    set handle [open $flat_slacks]
    set number 0
    foreach line [split [string trimright [read $handle] \n] \n] {
        incr number
        set fields [split $line \t]
        lassign $fields group port slack crpr
        if {[llength $fields] != 4
            || !(($slack eq "none" && $crpr eq "none")
                 || ([string is double -strict $slack] && [string is double -strict $crpr]))} {
            fail "cannot parse line $number of $flat_slacks: $line"
            continue
        }
        dict set flat $group $port [list $slack $crpr]
    }
    close $handle
    if {!$number} {
        fail "$flat_slacks is empty"
    }

    set lines [list $title "" \
        "Model [file tail $input] with [file tail $sdc], against the final netlist with" \
        "its parasitics and the sign-off constraints. Ports counts those with a path" \
        "in the model and in the flat design. Slacks in ps. The difference is the" \
        "model's worst slack less the flat one. CRPR is the largest credit in the" \
        "group's flat paths, which the model cannot have. The residual, the model's" \
        "slack less the flat slack without its credit, must lie within [format %.0f $bound] ps" \
        "at every port." "" \
        [format "%-18s %9s %8s %8s %10s %6s %8s" group ports flat model difference CRPR residual]]
    foreach {group side patterns} $groups {
        set flat_worst  none
        set model_worst none
        set credit      0.0
        set residual    0.0
        set timed       0
        set modelled    0
        set missing     {}
        set beyond      {}
        if {[dict exists $slacks $group]} {
            dict for {port figures} [dict get $slacks $group] {
                set model_slack [lindex $figures 0]
                if {$model_slack ne "none"} {
                    incr modelled
                    if {$model_worst eq "none" || $model_slack < $model_worst} {
                        set model_worst $model_slack
                    }
                }
            }
        }
        if {[dict exists $flat $group]} {
            dict for {port figures} [dict get $flat $group] {
                lassign $figures flat_slack flat_credit
                if {$flat_slack eq "none"} {
                    continue
                }
                incr timed
                if {$flat_worst eq "none" || $flat_slack < $flat_worst} {
                    set flat_worst $flat_slack
                }
                set credit [expr {max($credit, $flat_credit)}]
                set model_slack none
                if {[dict exists $slacks $group $port]} {
                    set model_slack [lindex [dict get $slacks $group $port] 0]
                }
                if {$model_slack eq "none"} {
                    lappend missing $port
                    continue
                }
                set off [expr {$model_slack - ($flat_slack - $flat_credit)}]
                if {abs($off) > abs($residual)} {
                    set residual $off
                    set farthest [format "%s reads %.1f ps in the model and %.1f ps flat (CRPR %.1f)" \
                        $port $model_slack $flat_slack $flat_credit]
                }
                if {abs($off) > $bound} {
                    lappend beyond $port
                }
            }
        }

        if {!$timed} {
            fail "$group: no path in the flat design"
        }
        if {!$modelled} {
            fail "$group: no arc or path in the model"
        } elseif {[llength $missing]} {
            fail "$group: ports without a path in the model, [llength $missing] of $timed ([join [lrange $missing 0 4] {, }])"
        }
        if {[llength $beyond]} {
            fail [format "%s: residual beyond %.0f ps at %d of %d ports, the largest %+.1f ps where %s" \
                $group $bound [llength $beyond] $timed $residual $farthest]
        }
        set count "$modelled/$timed"
        if {!$timed || !$modelled} {
            lappend lines [format "%-18s %9s %8s %8s %10s %6s %8s" $group $count - - - - -]
            continue
        }
        lappend lines [format "%-18s %9s %8.1f %8.1f %+10.1f %6.1f %+8.1f" \
            $group $count $flat_worst $model_worst [expr {$model_worst - $flat_worst}] $credit $residual]
    }
    finish $lines
} message]} {
    fail "the check stopped: [lindex [split $message \n] 0]"
    finish [list $title]
}
