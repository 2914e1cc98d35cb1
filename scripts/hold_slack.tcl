# ---------------------------------------------------------------------------
# hold_slack.tcl : hold slack at FF by endpoint class
# ---------------------------------------------------------------------------
# Runs in the layout tool on a stage database (.odb) or in OpenROAD on a
# DEF, with the flow's environment (flow/settings.mk) and:
#   HOLD_DESIGN  the layout: .odb for the layout tool, .def for OpenROAD
#   HOLD_SPEF    parasitics of the fast corner; without it, wires are
#                estimated from the placement as in the clock tree stage
#   HOLD_STRIP   1: remove the cells named hold<N> first, which gives the
#                hold slack before any hold repair
#   HOLD_WRITE_DEF  with HOLD_STRIP, the stripped layout is written there
#   HOLD_LIMIT   endpoints with less slack than this are listed (ps, 30)
# Classes of endpoints: sram (macro input pins), scan (SI), functional (a
# register's D from inside the block), input (a register's D on a path from
# an input port), port (output ports), other.
#   HOLD_OUT     folder for HOLD_TAG.tsv (endpoint, class, slack) and
#                HOLD_TAG.rpt (per class: endpoints listed, failing, worst,
#                total negative slack)
# The constraints are the flow's: functional mode with scan_en free and the
# clock tree built. A class without an endpoint prints a zero count; a
# design that times no hold path at all fails.
source flow/stage.tcl

set design $::env(HOLD_DESIGN)
set limit  [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : 30}]
set tag    $::env(HOLD_TAG)
set out    $::env(HOLD_OUT)
file mkdir $out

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
    default { error "hold slack: $design is neither .odb nor .def" }
}
set ::env(CLOCK_TREE_BUILT) 1
read_constraints

# ===========================================================================
# Hold buffers out
# ===========================================================================
set block [ord::get_db_block]
if {[info exists ::env(HOLD_STRIP)] && $::env(HOLD_STRIP)} {
    set names {}
    foreach inst [$block getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    puts "HOLD: removing [llength $names] hold buffers"
    # remove_buffers with no names would strip every buffer, the tree too
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
    # The stripped layout for the other timer
    if {[info exists ::env(HOLD_WRITE_DEF)]} {
        write_def $::env(HOLD_WRITE_DEF)
    }
}

# ===========================================================================
# Parasitics
# ===========================================================================
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    read_spef -corner ff $::env(HOLD_SPEF)
    read_spef -corner ss $::env(HOLD_SPEF)
    set wires "extracted ($::env(HOLD_SPEF))"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set wires "estimated from the placement"
}

# ===========================================================================
# Endpoints
# ===========================================================================
proc endpoint_class {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    set name [get_property $pin lib_pin_name]
    if {[$master isBlock]} {
        return sram
    }
    if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
        switch -- $name {
            SI      { return scan }
            D       { return functional }
        }
    }
    return other
}

proc from_input_port {pins} {
    set port 0
    foreach pin $pins {
        if {[get_property $pin is_register_clock]} {
            return 0
        }
        if {[$pin is_top_level_port]} {
            set port 1
        }
    }
    return $port
}

set classes {sram scan functional input port other}
# OpenROAD names a corner a scene; the layout tool takes either word
set ::scene_option [expr {[string match *openroad* [info nameofexecutable]] ? "scene" : "corner"}]
foreach kind $classes {
    dict set count $kind 0
    dict set failing $kind 0
    dict set worst $kind Inf
    dict set total $kind 0.0
}

# The worst slack first: a later search frees the paths found
if {[sta::worst_slack -min -$::scene_option ff] eq "" || [sta::worst_slack -min -$::scene_option ff] > 1e10} {
    error "hold slack: no hold path is timed"
}
set paths [find_timing_paths -path_delay min -$::scene_option ff -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $limit]
set tsv [open $out/$tag.tsv w]
foreach path $paths {
    set pin [$path pin]
    # The path object gives seconds; the report is in ps
    set slack [expr {[$path slack] * 1e12}]
    set kind [endpoint_class $pin]
    # A register's data input on a path from an input port: the path meets
    # a port and no register's clock pin (the pins may include the clock
    # path, in either order)
    if {$kind eq "functional" && [from_input_port [[$path path] pins]]} {
        set kind input
    }
    puts $tsv [join [list [get_full_name $pin] $kind [format %.2f $slack]] \t]
    dict incr count $kind
    if {$slack < 0} {
        dict incr failing $kind
        dict set total $kind [expr {[dict get $total $kind] + $slack}]
    }
    dict set worst $kind [expr {min([dict get $worst $kind], $slack)}]
}
close $tsv

set rpt [open $out/$tag.rpt w]
puts $rpt "Hold slack at FF of $design"
puts $rpt "wires $wires; endpoints under $limit ps listed"
puts $rpt [format "%-12s %9s %9s %9s %11s" class "< $limit" failing "worst ps" "tns ps"]
foreach kind $classes {
    set low [dict get $worst $kind]
    puts $rpt [format "%-12s %9d %9d %9s %11.1f" $kind [dict get $count $kind] [dict get $failing $kind] \
        [expr {$low == Inf ? "-" : [format %.1f $low]}] [dict get $total $kind]]
}
puts $rpt [format "worst hold slack at FF %.1f ps" [sta::worst_slack -min -$::scene_option ff]]
close $rpt
puts [read [open $out/$tag.rpt]]
