# ---------------------------------------------------------------------------
# stage.tcl : reading and writing of one layout stage
# ---------------------------------------------------------------------------
set platform    $::env(PLATFORM_DIR)
set top         $::env(TOP)
set stage_input $::env(FLOW_INPUT)
set stage_dir   $::env(FLOW_OUTPUT)
set macros      {fakeram_256x64 fakeram_32x46 fakeregfile_64x64}

# ===========================================================================
# Technology and libraries
# ===========================================================================
# Slow corner for setup, fast corner for hold. The macros have one typical
# view, which serves both.
proc read_libraries {} {
    global platform macros
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }

    define_corners ss ff
    foreach {corner tag} {ss SS ff FF} {
        foreach vt {LVT SLVT} {
            foreach family {AO INVBUF OA SIMPLE} {
                read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib.gz]
            }
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        foreach macro $macros {
            read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
        }
    }
}

# ===========================================================================
# Design
# ===========================================================================
proc read_stage_input {} {
    global stage_input top
    read_libraries
    if {[file extension $stage_input] eq ".odb"} {
        read_db $stage_input
    } else {
        read_verilog $stage_input
        link_design $top
    }
}

# The functional constraints, with the scan enable left free: the flow
# then buffers it like any other net and repairs the shift paths too.
proc read_constraints {} {
    global platform
    set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
    read_sdc $::env(FLOW_SDC)
    foreach port $::env(FLOW_FREE_PORTS) {
        unset_case_analysis [get_ports $port]
    }
    source $platform/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

# Cells added since the last stage need their supply pins joined.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# Every spare cluster keeps its cells, masters and places through every
# stage: a spare that repair resized or removed fails the stage.
proc check_spares {} {
    set expected [dict create tielo [list $::env(SPARE_TIE) 1]]
    foreach entry $::env(SPARE_CLUSTER) {
        lassign [split $entry :] kind name count
        dict set expected $kind [list $name $count]
    }
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        if {![regexp {^spare_([0-9]+)_(tielo)$} $name -> cluster kind]
                && ![regexp {^spare_([0-9]+)_(.*)_[0-9]+$} $name -> cluster kind]} {
            error "spare $name is of no kind of the cluster"
        }
        if {![dict exists $expected $kind]} {
            error "spare $name is of no kind of the cluster"
        }
        set master [[$inst getMaster] getName]
        if {$master ne [lindex [dict get $expected $kind] 0]} {
            error "spare $name is a $master"
        }
        if {[$inst getPlacementStatus] ne "FIRM"} {
            error "spare $name is not fixed"
        }
        if {![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
            error "spare $name lost dont_touch"
        }
        dict incr found "$cluster $kind"
    }
    set clusters [lsort -unique [lmap key [dict keys $found] {lindex $key 0}]]
    foreach cluster $clusters {
        dict for {kind entry} $expected {
            set count 0
            if {[dict exists $found "$cluster $kind"]} {
                set count [dict get $found "$cluster $kind"]
            }
            if {$count != [lindex $entry 1]} {
                error "spare cluster $cluster has $count $kind, not [lindex $entry 1]"
            }
        }
    }
    if {[llength $clusters] > 0} {
        puts "FLOW: [llength $clusters] spare clusters complete"
    }
}

proc write_stage_output {} {
    global stage_dir top
    check_spares
    write_db  $stage_dir/$top.odb.new
    write_def $stage_dir/$top.def
    file rename -force $stage_dir/$top.odb.new $stage_dir/$top.odb
}
