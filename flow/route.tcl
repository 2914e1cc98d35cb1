# ---------------------------------------------------------------------------
# route.tcl : global and detailed routing, fillers and supplies
# ---------------------------------------------------------------------------
source flow/stage.tcl
read_stage_input
set ::env(CLOCK_TREE_BUILT) 1
read_constraints

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer M5
source scripts/setup_paths.tcl

proc report_figures {step} {
    puts [format "FLOW: %-12s setup ss %7.1f ps (tns %9.1f), hold ff %7.1f ps (tns %9.1f)" $step \
        [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] \
        [sta::worst_slack -min -corner ff] [sta::total_negative_slack -min -corner ff]]
}

# ===========================================================================
# Global route
# ===========================================================================
# The route is judged here: detailed routing starts only without overflow.
proc route_globally {report} {
    utl::teeStringBegin
    global_route -allow_congestion -verbose -congestion_report_file $report
    set log [utl::teeStringEnd]

    # The last congestion table gives the use of each layer, and the router
    # names the tightest gcells and the share of the die over capacity.
    set overflow -1
    set usage {}
    foreach line [split $log \n] {
        if {[regexp {^(M\d)\s+\d+\s+\d+\s+([\d.]+)%} $line -> layer percent]} {
            dict set usage $layer $percent
        }
        if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
            set overflow $total
        }
        if {[regexp {Tightest area (.*)} $line -> tightest]} {
            puts "FLOW: tightest area $tightest"
        }
    }
    if {$overflow < 0} {
        error "global route printed no congestion table"
    }
    puts "FLOW: layer use (%): [join [lmap {layer percent} $usage {format "%s %.1f" $layer $percent}] {, }]"
    read_congestion $report
    return $overflow
}

# With overflow the router lists each overflowing gcell. They are counted
# by layer and by 20 um column, so that a hot spot can be placed.
proc read_congestion {report} {
    if {![file exists $report] || [file size $report] == 0} {
        return
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set layers {}
    set columns {}
    foreach {match layer x1 y1 x2 y2} [regexp -all -inline \
            {(M\d)[^\n]*?\(\s*([-\d.]+)[, ]+([-\d.]+)\s*\)[^\n]*?\(\s*([-\d.]+)[, ]+([-\d.]+)\s*\)} $text] {
        dict incr layers $layer
        dict incr columns [expr {int(($x1 + $x2) / 2 / 20) * 20}]
    }
    puts "FLOW: overflow markers by layer: $layers"
    puts "FLOW: overflow markers by column (um): [lsort -integer -stride 2 -index 0 $columns]"
}

set overflow [route_globally $stage_dir/congestion.rpt]
puts "FLOW: global route overflow $overflow"
if {$overflow > 0} {
    write_db $stage_dir/$top.congested.odb
    error "global route overflows by $overflow; see $stage_dir/congestion.rpt"
}

estimate_parasitics -global_routing
report_figures global
setup_classes $stage_dir/setup_global.rpt

# Repair on the wires of the global route, then route again
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
# Hold waits for the extracted routes of the ECO stage unless a margin is
# set (flow/backend.mk gives the reason).
if {$::env(ROUTE_HOLD_MARGIN) ne "none"} {
    repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_buffer_percent 40
}
detailed_placement
check_placement
connect_supplies

set overflow [route_globally $stage_dir/congestion.rpt]
puts "FLOW: global route overflow after repair $overflow"
if {$overflow > 0} {
    write_db $stage_dir/$top.congested.odb
    error "global route overflows by $overflow after repair"
}
estimate_parasitics -global_routing
report_figures repaired
setup_classes $stage_dir/setup_repaired.rpt

# ===========================================================================
# Detailed route
# ===========================================================================
detailed_route -output_drc $stage_dir/drc.rpt -top_routing_layer M7 -verbose 1

utl::teeStringBegin
detailed_route -check_only -output_drc $stage_dir/drc_check.rpt -verbose 1
set check_log [utl::teeStringEnd]
if {![regexp {Number of violations = (\d+)} $check_log -> violations]} {
    error "the router's check printed no count of violations"
}
puts "FLOW: router violations $violations"

# ===========================================================================
# Fillers and supplies
# ===========================================================================
filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement

report_design_area
write_stage_output

# ===========================================================================
# Timing on extracted wires
# ===========================================================================
# The database is written first: extraction drops the router's patches.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_figures extracted
setup_classes $stage_dir/setup_extracted.rpt
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 -format end
