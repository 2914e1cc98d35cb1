# ---------------------------------------------------------------------------
# clock_report.tcl : clock insertion and skew at the port registers
# ---------------------------------------------------------------------------
# openroad -exit scripts/clock_report.tcl, with PLATFORM_DIR set. CHECK_DEF
# names the routed DEF (build/flow/final/pge.def); its folder holds the
# SPEF of each corner. CHECK_SDC names the functional constraints of the
# grade (constraints/func.sdc). The report goes to CHECK_REPORT, or to the
# output. At every corner each port register's clock must lie within
# CHECK_SKEW_LIMIT ps of the mean arrival at the port registers (30 unless
# set; the smaller of 5% of the period and 30 ps at both grades): the ports'
# budgets count from the mean arrival, so a register away from it takes that
# time from the neighbour's budget.
set platform  $::env(PLATFORM_DIR)
set def       [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/flow/final/pge.def"}]
set corners   {ss tt ff}
set macros    {fakeram_256x64 fakeram_32x46 fakeregfile_64x64}
set port_sets {emu* link* stall step_enable}
set sdc       [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
set skew_limit [expr {[info exists ::env(CHECK_SKEW_LIMIT)] ? $::env(CHECK_SKEW_LIMIT) : 30}]
set skew_failures {}

# ===========================================================================
# Design
# ===========================================================================
define_corners {*}$corners
foreach corner $corners {
    set tag [string toupper $corner]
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
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_def $def

set ::clock_tree_built 1
read_sdc $sdc
# A corner without parasitics gets no section.
set timed {}
foreach corner $corners {
    set spef [file rootname $def].spef
    if {[file exists $spef]} {
        read_spef -corner $corner $spef
        lappend timed $corner
    }
}

# ===========================================================================
# Port registers
# ===========================================================================
# Registers that capture from an input port or launch to an output port,
# found from the timed paths of the ports with a budget.
set inputs  {}
set outputs {}
foreach pattern $port_sets {
    foreach port [get_ports $pattern] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
}

# Clock gates end gating checks, but they are no registers of the tree.
proc is_clock_gate {inst} {
    foreach pin [get_pins -of_objects [get_cells [get_full_name $inst]] -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

set clock_pins {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set inst [[$path pin] instance]
    if {[is_clock_gate $inst]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [get_full_name $inst]] -filter "is_clock"] {
        dict set clock_pins [get_full_name $pin] $pin
    }
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$path path] pins] {
        if {[get_property $pin is_register_clock]} {
            if {![is_clock_gate [$pin instance]]} {
                dict set clock_pins [get_full_name $pin] $pin
            }
            break
        }
    }
}

# ===========================================================================
# Report
# ===========================================================================
set lines {}
proc line {text} {
    global lines
    lappend lines $text
}

line "Clock clk at [dict size $clock_pins] port registers of $def"
set sections 0
foreach corner $corners {
    line ""
    line "Corner $corner"
    if {$corner ni $timed} {
        line "    no parasitics"
        continue
    }
    set arrivals {}
    dict for {name pin} $clock_pins {
        sta::with_output_to_variable text [list report_arrival -scene $corner -digits 2 $name]
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            lappend arrivals [list [expr {($early + $late) / 2}] $name]
        }
    }
    if {![llength $arrivals] || [llength $arrivals] < [dict size $clock_pins]} {
        line "    no arrival at [expr {[dict size $clock_pins] - [llength $arrivals]}] clock pins"
        continue
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set times    [lmap arrival $arrivals {lindex $arrival 0}]
    set mean     [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set first    [lindex $arrivals 0]
    set last     [lindex $arrivals end]
    if {$mean <= 0} {
        line "    the clock has no insertion delay: no tree"
        continue
    }
    line [format "    insertion  %7.1f ps (mean of %d)" $mean [llength $times]]
    line [format "    earliest   %7.1f ps  %s" {*}$first]
    line [format "    latest     %7.1f ps  %s" {*}$last]
    line [format "    skew       %7.1f ps" [expr {[lindex $last 0] - [lindex $first 0]}]]
    set from_mean [expr {max($mean - [lindex $first 0], [lindex $last 0] - $mean)}]
    line [format "    from mean  %7.1f ps (at most %s)" $from_mean $skew_limit]
    if {$from_mean > $skew_limit} {
        lappend skew_failures [format "%s %.1f ps" $corner $from_mean]
    }
    incr sections
}

# ===========================================================================
# Macro clock pins
# ===========================================================================
# Every macro clock pin is driven by its own clock gate, and is clocked
# ahead of the registers that launch into the macro's inputs, which the
# SRAM inputs' hold rests on. One row a pin at the fast corner: its gate,
# its arrival, the earliest clock arrival at a register that launches into
# the inputs it captures, the advance (that arrival less the pin's), and
# the worst hold slack on those inputs, all at the late end of each
# arrival as the clock tree stage takes them. A pin without a gate fails.
set capture_pins {
    fakeram_256x64    {clk {addr_in* we_in wd_in* ce_in}}
    fakeram_32x46     {clk {addr_in* we_in wd_in* ce_in}}
    fakeregfile_64x64 {wclk {waddr_in* wdata_in* wmask_in* wen_in} rclk {raddr_in* ren_in}}
}
proc ff_arrival {pin} {
    sta::with_output_to_variable text [list report_arrival -scene ff -digits 2 [get_full_name $pin]]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [list $early $late]
    }
    return {}
}
set ungated {}
set macro_pins 0
line ""
line "Macro clock pins at ff (ps): gate, pin arrival, earliest launching register, advance, worst input hold slack"
if {"ff" ni $timed} {
    line "    no parasitics"
} else {
    foreach macro [get_cells -filter "is_memory || is_macro"] {
        set kind [get_property $macro ref_name]
        if {![dict exists $capture_pins $kind]} {
            continue
        }
        dict for {clock inputs} [dict get $capture_pins $kind] {
            incr macro_pins
            set name [get_full_name $macro]/$clock
            set pin [get_pins $name]
            set gate ""
            foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                set master [get_property [$driver instance] ref_name]
                if {[string match ICG* $master]} {
                    set gate "[get_full_name [$driver instance]] ($master)"
                }
            }
            if {$gate eq ""} {
                lappend ungated $name
                line [format "    %-46s no clock gate" $name]
                continue
            }
            set arrival [ff_arrival $pin]
            set ends {}
            foreach pattern $inputs {
                lappend ends {*}[get_pins [get_full_name $macro]/$pattern]
            }
            # The paths are read first: an arrival query frees them.
            set worst {}
            set starts {}
            foreach path [find_timing_paths -path_delay min -corner ff -to $ends \
                              -group_path_count 10000 -endpoint_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq {} || $slack < $worst} {
                    set worst $slack
                }
                foreach path_pin [[$path path] pins] {
                    if {[get_property $path_pin is_register_clock]} {
                        dict set starts [get_full_name $path_pin] 1
                    }
                }
            }
            set earliest {}
            foreach start [dict keys $starts] {
                set launch [ff_arrival [get_pins $start]]
                if {[llength $launch] && ($earliest eq {} || [lindex $launch 1] < $earliest)} {
                    set earliest [lindex $launch 1]
                }
            }
            if {![llength $arrival] || $earliest eq {}} {
                line [format "    %-46s %s: no arrival or no launching register" $name $gate]
                lappend ungated $name
                continue
            }
            line [format "    %-46s %-52s %7.1f %7.1f %7.1f %7.1f" $name $gate [lindex $arrival 1] \
                $earliest [expr {$earliest - [lindex $arrival 1]}] $worst]
        }
    }
}

set text [join $lines \n]
if {[info exists ::env(CHECK_REPORT)]} {
    set handle [open $::env(CHECK_REPORT) w]
    puts $handle $text
    close $handle
}
puts $text

# Every corner must give its section.
if {[dict size $clock_pins] == 0 || $sections != [llength $corners]} {
    puts "FAIL clock report: [expr {[llength $corners] - $sections}] of [llength $corners] corner sections missing"
    exit 1
}
if {$macro_pins == 0 || [llength $ungated]} {
    puts "FAIL clock report: [llength $ungated] of $macro_pins macro clock pins without a clock gate or a timed launch"
    exit 1
}
if {[llength $skew_failures]} {
    puts "FAIL clock report: a port register's clock over $skew_limit ps from the mean at [join $skew_failures {, }]"
    exit 1
}
puts "PASS clock report"
