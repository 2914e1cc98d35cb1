# ---------------------------------------------------------------------------
# report.tcl : timing, congestion, checks and pictures of a layout
# ---------------------------------------------------------------------------
# Runs in OpenROAD on the DEF of a stage. It fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply.
source flow/stage.tcl
read_libraries
read_def $stage_input

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}
set summary  {}

proc figure {name value} {
    global summary
    lappend summary [format "%-28s %s" $name $value]
}

proc fail {text} {
    global failures
    lappend failures $text
}

proc write_summary {} {
    global summary failures stage_dir
    set handle [open $stage_dir/summary.txt w]
    puts $handle [join $summary \n]
    foreach text $failures {
        puts $handle "FAIL $text"
    }
    close $handle
    puts [join $summary \n]
    foreach text $failures {
        puts "FAIL $text"
    }
}

# ===========================================================================
# Constraints
# ===========================================================================
# Read as sign-off reads them, scan enable held. Every warning of the read
# names a constraint that matches nothing or cannot be applied.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
utl::teeStringBegin
set sdc_failed [catch {read_sdc $::env(FLOW_SDC)} sdc_error]
set sdc_log [utl::teeStringEnd]
if {$sdc_failed} {
    fail "constraint: $sdc_error"
}
foreach line [split $sdc_log \n] {
    if {[regexp {WARNING|ERROR} $line]} {
        fail "constraint: $line"
    }
}

source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_log -> count]} {
    fail "timing: $count unconstrained endpoints"
}
foreach line [split [string trim $setup_log] \n] {
    if {[regexp {^Warning} $line]} {
        fail "timing: $line"
    }
}

# ===========================================================================
# Macros
# ===========================================================================
# Inside the die, fixed, apart from each other, and unrotated.
set die [$block getDieArea]
set boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro: $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro: $name leaves the die"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro: $name is placed [$inst getOrient]"
    }
    foreach other $boxes {
        lassign $other other_name x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            fail "macro: $name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
figure macros [llength $boxes]

utl::teeStringBegin
set placement_ok [expr {![catch {check_placement -verbose}]}]
set placement_log [utl::teeStringEnd]
if {!$placement_ok} {
    fail "placement: check_placement failed"
}

# ===========================================================================
# Supplies
# ===========================================================================
set open_supplies 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    fail "supply: $open_supplies supply pins of cells are not on VDD or VSS"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "supply: $net grid: $message"
    }
}

# A layout that fails these checks gets no timing or routing report.
if {[llength $failures]} {
    write_summary
    exit 1
}

# ===========================================================================
# Area and cells
# ===========================================================================
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set low_vt 0
set super_low_vt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr super_low_vt
    } else {
        incr low_vt
    }
}
figure cells $cells
figure cell_area_um2 [format %.1f $cell_area]
figure core_area_um2 [format %.1f $core_area]
figure utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]
figure slvt_share_pct [format %.1f [expr {100.0 * $super_low_vt / $cells}]]

# ===========================================================================
# Timing
# ===========================================================================
foreach corner {ss ff} {
    figure setup_wns_${corner}_ps [format %.1f [sta::worst_slack -max -corner $corner]]
    figure setup_tns_${corner}_ps [format %.1f [sta::total_negative_slack -max -corner $corner]]
    figure hold_wns_${corner}_ps  [format %.1f [sta::worst_slack -min -corner $corner]]
    figure hold_tns_${corner}_ps  [format %.1f [sta::total_negative_slack -min -corner $corner]]
}

report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $stage_dir/setup_ss.rpt
report_checks -path_delay max -corner ss -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 1 > $stage_dir/setup_ss_ends.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $stage_dir/hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

# Interfaces and banks
# Worst setup at SS and hold at FF of each port group, and of the paths
# into and out of each frame bank, for comparing floorplans.
proc worst_of {kind corner args} {
    set paths [find_timing_paths {*}$args -path_delay $kind -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
        return "-"
    }
    format %.1f [get_property [lindex $paths 0] slack]
}

set interface_groups {
    emulation_inputs  {-from {emu?_valid emu?_write emu?_addr[*] emu?_wdata[*]}}
    emulation_outputs {-to {emu?_rdata[*]}}
    link_inputs       {-from {link_in_valid link_in_data[*] link_out_ready}}
    link_outputs      {-to {link_in_ready link_out_valid link_out_data[*]}}
    step_enable       {-from {step_enable}}
    stall             {-to {stall}}
}
set handle [open $stage_dir/interfaces.rpt w]
puts $handle [format "%-24s %10s %10s" group setup_ss hold_ff]
foreach {group selection} $interface_groups {
    lassign $selection direction ports
    set objects [get_ports $ports]
    set setup [worst_of max ss $direction $objects]
    set hold  [worst_of min ff $direction $objects]
    puts $handle [format "%-24s %10s %10s" $group $setup $hold]
    figure ${group}_setup_ss_ps $setup
}
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend banks [list [$inst getName] [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
    }
}
foreach bank [lsort -dictionary -index 0 $banks] {
    lassign $bank name x y
    set into [worst_of max ss -to [get_pins $name/*]]
    set from [worst_of max ss -from [get_pins $name/*]]
    puts $handle [format "%-40s x %6.1f y %5.1f  into %8s  out of %8s" $name \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $into $from]
}
close $handle

# ===========================================================================
# Congestion
# ===========================================================================
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt
set route_log [utl::teeStringEnd]
set overflow 0
foreach line [split $route_log \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)} $line -> total]} {
        set overflow $total
    }
}
figure route_overflow $overflow
set handle [open $stage_dir/route_usage.rpt w]
puts $handle $route_log
close $handle

# ===========================================================================
# Pictures
# ===========================================================================
proc save_pictures {folder} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution 0.2 $folder/placement.png

    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing rebuild
    save_image -resolution 0.2 $folder/congestion.png
}
gui::show "save_pictures $stage_dir" false

write_summary
