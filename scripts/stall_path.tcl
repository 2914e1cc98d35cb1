# ---------------------------------------------------------------------------
# stall_path.tcl : stall register and stall output at the slow corner
# ---------------------------------------------------------------------------
# openroad -exit scripts/stall_path.tcl, with PLATFORM_DIR set. CHECK_DEF
# names the routed DEF (build/flow/final/pge.def); its folder holds the
# parasitics of the same name (pge.spef). CHECK_SDC names the functional
# constraints of the grade
# (constraints/func.sdc). The report goes to CHECK_REPORT, or to the output.
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : ""}]
set def      [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/flow/final/pge.def"}]
set spef     [file rootname $def].spef
set sdc      [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
set macros   {fakeram_256x64 fakeram_32x46 fakeregfile_64x64}

# ===========================================================================
# Design at SS
# ===========================================================================
foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_def $def

set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# The stall output's budget outside the block is 55% of the period (the
# constraints' share for the clock controller across the quadrant)
set period [get_property [get_clocks clk] period]
set budget [expr {round(0.55 * $period)}]

# ===========================================================================
# Paths
# ===========================================================================
set lines {}
set failures {}
proc line {text} {
    global lines
    lappend lines $text
}

# The stall register launches the worst path to the port.
set output_paths [find_timing_paths -to [get_ports stall] -path_delay max]
if {![llength $output_paths]} {
    puts "FAIL stall path: no timed path to the stall port"
    exit 1
}
set output_path [lindex $output_paths 0]
set clock_pin   ""
foreach pin [[$output_path path] pins] {
    if {[get_property $pin is_register_clock]} {
        set clock_pin $pin
        break
    }
}
if {$clock_pin eq ""} {
    puts "FAIL stall path: the stall port is not driven by a register"
    exit 1
}
set register [get_full_name [$clock_pin instance]]
set data_pin {}
foreach pin [get_pins -of_objects [$clock_pin instance]] {
    if {[get_property $pin lib_pin_name] eq "D"} {
        set data_pin $pin
    }
}
if {$data_pin eq ""} {
    puts "FAIL stall path: $register has no data pin D"
    exit 1
}

# The next search frees the paths of this one.
set output_slack   [expr {[$output_path slack] * 1e12}]
set output_arrival [expr {[$output_path data_arrival_time] * 1e12}]

set input_paths [find_timing_paths -to $data_pin -path_delay max]
if {![llength $input_paths]} {
    puts "FAIL stall path: no timed path into $register"
    exit 1
}
set input_path  [lindex $input_paths 0]
set input_slack [expr {[$input_path slack] * 1e12}]
set input_start [get_full_name [lindex [[$input_path path] pins] end]]
foreach pin [[$input_path path] pins] {
    if {[get_property $pin is_register_clock]} {
        set input_start [get_full_name [$pin instance]]
        break
    }
}

set mean    [mean_clock_arrival clk]
set inside  [expr {$output_arrival - $mean}]
set allowed [expr {round($period) - $budget - 28}]

line "Stall timing at SS on $def"
line ""
line "Stall register $register"
line "    path into it    from $input_start"
line [format "    slack           %.1f ps" $input_slack]
line ""
line "Stall output"
line [format "    clock arrival   %.1f ps (mean at the registers)" $mean]
line [format "    data at the pin %.1f ps, %.1f ps after the mean" $output_arrival $inside]
line "    inside budget   $allowed ps ([format %.0f $period] less $budget outside and 28 uncertainty)"
line [format "    slack           %.1f ps" $output_slack]
if {$input_slack < 0} {
    lappend failures [format "slack into the stall register is %.1f ps" $input_slack]
}
if {$output_slack < 0} {
    lappend failures [format "slack at the stall output is %.1f ps" $output_slack]
}

set text [join $lines \n]
if {[info exists ::env(CHECK_REPORT)]} {
    set handle [open $::env(CHECK_REPORT) w]
    puts $handle $text
    close $handle
}
puts $text
report_checks -path_delay max -to [get_ports stall] -fields {slew cap fanout} -digits 1
report_checks -path_delay max -to $data_pin -fields {slew cap fanout} -digits 1

if {[llength $failures]} {
    puts "FAIL stall path: [join $failures {; }]"
    exit 1
}
puts "PASS stall path"
