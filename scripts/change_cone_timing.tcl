# ---------------------------------------------------------------------------
# change_cone_timing.tcl : flag cones timed on the base layout before binding
# ---------------------------------------------------------------------------
source flow/stage.tcl
set report $stage_dir/cone_timing.rpt
set lines  {}

proc line {{text ""}} {
    lappend ::lines $text
}

proc finish {verdict code} {
    set handle [open $::report w]
    puts $handle [join [concat $::lines [list $verdict]] \n]
    close $handle
    puts "FLOW: $verdict"
    exit $code
}

proc fail {reason} {
    finish "CONE TIMING FAIL: $reason" 1
}

# A session that stops on an error of the tool leaves this verdict behind
file mkdir $stage_dir
set handle [open $report w]
puts $handle "CONE TIMING FAIL: the session stopped before its end (see its log)"
close $handle

foreach file [list $stage_input $::env(CHANGE_BINDING) $::env(FLOW_SDC) $platform/setRC.tcl] {
    if {![file readable $file] || [file size $file] == 0} {
        fail "cannot read $file"
    }
}

# ===========================================================================
# Base layout
# ===========================================================================
read_stage_input
set ::env(CLOCK_TREE_BUILT) 1
read_constraints
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set base_setup [sta::worst_slack -max -corner ss]
set base_hold  [sta::worst_slack -min -corner ff]
set period     [get_property [get_clocks clk] period]

if {[catch {source $::env(CHANGE_BINDING)} message]} {
    fail "cannot read the binding: $message"
}
foreach list {change_flops change_nets change_cells change_places change_register_pins} {
    if {![info exists $list] || [llength [set $list]] == 0} {
        fail "the binding has no $list"
    }
}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Registers by their name in the RTL, without the suffix of the flop kind
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match spare_* [$inst getName]]} {
        regexp {^(.*?)(\$_.*)?$} [$inst getName] -> base
        dict set registers [string map {\\ {}} $base] $inst
    }
}

set places {}
foreach entry $change_places {
    lassign $entry kind name x y
    dict set places "$kind $name" [list $x $y]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc place_at {inst key} {
    if {![dict exists $::places $key]} {
        fail "the binding gives no place for $key"
    }
    lassign [dict get $::places $key] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2.0)}] \
        [expr {round($y * $::dbu - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# ===========================================================================
# Added registers
# ===========================================================================
# Each is a new spare flop at its place before binding. It takes the clock
# leaf net and the scan enable net of the nearest register that hangs on
# the clk port through buffers alone, never behind a clock gate. Its scan
# input stays open, because no path into a D pin passes through it.
set flop_master ""
foreach entry $::env(SPARE_CLUSTER) {
    lassign [split $entry :] kind name
    if {$kind eq "sdfh"} {
        set flop_master [$db findMaster $name]
    }
}
if {$flop_master eq "" || $flop_master eq "NULL"} {
    fail "no spare flop master in SPARE_CLUSTER"
}

proc clock_source {net} {
    for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set inputs {}
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} {
                continue
            }
            foreach input [[$term getInst] getITerms] {
                if {[$input isInputSignal]} {
                    lappend inputs $input
                }
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

set candidates {}
dict for {name inst} $registers {
    set clock_term [$inst findITerm CLK]
    set scan_term  [$inst findITerm SE]
    if {$clock_term ne "NULL" && $scan_term ne "NULL" && [$clock_term getNet] ne "NULL"
            && [$scan_term getNet] ne "NULL"} {
        lappend candidates [list $inst {*}[centre $inst]]
    }
}

set clock_rows {}
set sources {}
foreach entry $change_flops {
    set register [lindex $entry 0]
    if {[dict exists $registers $register]} {
        fail "added register $register is in the base layout already"
    }
    set label [regsub -all {[^A-Za-z0-9_]} $register _]
    set inst [odb::dbInst_create $block $flop_master cone_flop_$label]
    place_at $inst "flop $register"
    dict set registers $register $inst
    lassign [centre $inst] x y

    set nearest [lsort -real -index 1 [lmap candidate $candidates {
        lassign $candidate other cx cy
        list $other [expr {abs($cx - $x) + abs($cy - $y)}]
    }]]
    set neighbour ""
    foreach pair $nearest {
        lassign $pair other distance
        set leaf [[$other findITerm CLK] getNet]
        if {![dict exists $sources [$leaf getName]]} {
            dict set sources [$leaf getName] [clock_source $leaf]
        }
        if {[dict get $sources [$leaf getName]] eq "clk"} {
            set neighbour $other
            break
        }
    }
    if {$neighbour eq ""} {
        fail "no register near $register hangs on the clk port"
    }
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    lappend clock_rows [format "%-32s %7.2f %7.2f  %-34s %-42s %6.2f" $register $x $y [$leaf getName] \
        [string map {\\ {}} [$neighbour getName]] $distance]
}

# ===========================================================================
# Nets of the change
# ===========================================================================
# Start nets are found before any pin moves. A QN of an added register is
# a new net here, where the bound spare flop has its scan net.
set net_map  {}
set new_nets {}
foreach entry $change_nets {
    lassign $entry name kind first second
    set label [regsub -all {[^A-Za-z0-9_]} $name _]
    switch $kind {
        start {
            set inst [$block findInst $first]
            if {$inst eq "NULL"} {
                fail "net $name: no start cell $first in the base layout"
            }
            set term [$inst findITerm $second]
            if {$term eq "NULL"} {
                fail "net $name: start cell $first has no pin $second"
            }
            set net [$term getNet]
        }
        register -
        data_pin {
            if {![dict exists $registers $first]} {
                fail "net $name: no register $first"
            }
            set term [[dict get $registers $first] findITerm $second]
            if {$term eq "NULL"} {
                fail "net $name: register $first has no pin $second"
            }
            set net [$term getNet]
            if {$net eq "NULL" && [lsearch -exact -index 0 $change_flops $first] >= 0} {
                set net [odb::dbNet_create $block cone_net_$label]
                $term connect $net
                lappend new_nets $net
            }
        }
        new {
            set net [odb::dbNet_create $block cone_net_$label]
            lappend new_nets $net
        }
        default {
            fail "net $name: unknown kind $kind"
        }
    }
    if {$net eq "NULL"} {
        fail "net $name ($kind $first $second) has no net in the base layout"
    }
    dict set net_map $name $net
}

# ===========================================================================
# Cells of the cones
# ===========================================================================
set new_cells {}
foreach entry $change_cells {
    lassign $entry name spare master pins
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} {
        fail "cell $name: no master $master"
    }
    set inst [odb::dbInst_create $block $master_object cone_[regsub -all {[^A-Za-z0-9_]} $name _]]
    place_at $inst "cell $name"
    dict set new_cells [$inst getName] $name
    foreach {pin net} $pins {
        set term [$inst findITerm $pin]
        if {$term eq "NULL" || ![dict exists $net_map $net]} {
            fail "cell $name: pin $pin or net $net unknown"
        }
        $term connect [dict get $net_map $net]
    }
}

set endpoints {}
foreach entry $change_register_pins {
    lassign $entry register pin net
    if {![dict exists $registers $register] || ![dict exists $net_map $net]} {
        fail "register pin $register/$pin: no register or no net $net"
    }
    set term [[dict get $registers $register] findITerm $pin]
    if {$term eq "NULL"} {
        fail "register $register has no pin $pin"
    }
    if {[$term getNet] ne "NULL"} {
        $term disconnect
    }
    $term connect [dict get $net_map $net]
    lappend endpoints [list $register "[[dict get $registers $register] getName]/$pin"]
}
puts "FLOW: [dict size $new_cells] cone cells, [llength $change_flops] added registers, [llength $new_nets] new nets"

# ===========================================================================
# Wires of the new nets
# ===========================================================================
# The signal wire of setRC.tcl (kohm and fF per um). Each new net is a star
# from its driver, with a pi model on each branch. Nets of the base layout
# that gain a pin are estimated anew by the timer from the places.
set handle [open $platform/setRC.tcl]
set rc_text [read $handle]
close $handle
if {![regexp -line {^\s*set_wire_rc\s+-signal\s.*$} $rc_text rc_line]
        || ![regexp -- {-resistance\s+(\S+)} $rc_line -> wire_r]
        || ![regexp -- {-capacitance\s+(\S+)} $rc_line -> wire_c]} {
    fail "no signal wire RC in $platform/setRC.tcl"
}
if {abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6 || abs([sta::unit_scale resistance] / 1e3 - 1) > 1e-6} {
    fail "the Liberty units are not fF and kohm"
}

proc spef_pin {term} {
    set name [string map {\\ {}} [[$term getInst] getName]]
    return "[regsub -all {[^A-Za-z0-9_]} $name {\\&}]:[[$term getMTerm] getName]"
}

# Length of every branch in um, or "placed" for the distance of the places
proc write_wires {file length} {
    global new_nets wire_r wire_c
    set handle [open $file w]
    puts $handle "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"$::top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"change_cone_timing.tcl\""
    puts $handle "*VERSION \"\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
    puts $handle "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY"
    set totals {}
    foreach net $new_nets {
        set driver ""
        set loads {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            } else {
                lappend loads $term
            }
        }
        if {$driver eq "" || [llength $loads] == 0} {
            fail "new net [$net getName] has no driver or no load"
        }
        lassign [centre [$driver getInst]] x y
        set branches {}
        foreach term $loads {
            set branch $length
            if {$length eq "placed"} {
                lassign [centre [$term getInst]] load_x load_y
                set branch [expr {abs($load_x - $x) + abs($load_y - $y)}]
            }
            lappend branches $branch
        }
        set total [expr {$wire_c * [tcl::mathop::+ {*}$branches]}]
        dict set totals [$net getName] $total
        puts $handle "\n*D_NET [$net getName] [format %.6f $total]\n*CONN"
        puts $handle "*I [spef_pin $driver] O"
        foreach term $loads {
            puts $handle "*I [spef_pin $term] I"
        }
        puts $handle "*CAP"
        set index 0
        puts $handle "[incr index] [spef_pin $driver] [format %.6f [expr {$total / 2}]]"
        foreach term $loads branch $branches {
            puts $handle "[incr index] [spef_pin $term] [format %.6f [expr {$wire_c * $branch / 2}]]"
        }
        puts $handle "*RES"
        set index 0
        foreach term $loads branch $branches {
            puts $handle "[incr index] [spef_pin $driver] [spef_pin $term] [format %.6f [expr {$wire_r * $branch}]]"
        }
        puts $handle "*END"
    }
    close $handle
    return $totals
}

# ===========================================================================
# Timing of the endpoints
# ===========================================================================
# Worst path at each endpoint, as endpoint, check, startpoint, arrival,
# required, slack (ps) and the count of cone cells on it
proc endpoint_paths {} {
    global endpoints new_cells
    set rows {}
    foreach entry $endpoints {
        lassign $entry register pin_name
        set pin [get_pins -quiet $pin_name]
        foreach {check delay corner} {setup max ss hold min ff} {
            set path_end ""
            if {[llength $pin] == 1} {
                set path_end [lindex [find_timing_paths -path_delay $delay -corner $corner -to $pin] 0]
            }
            if {$path_end eq "" || [$path_end is_unconstrained]} {
                lappend rows [list $register "$check $corner" - - - - -]
                continue
            }
            set count 0
            foreach path_pin [[$path_end path] pins] {
                set name [get_full_name $path_pin]
                if {[dict exists $new_cells [string range $name 0 [string last / $name]-1]]
                        && [get_property $path_pin direction] eq "output"} {
                    incr count
                }
            }
            lappend rows [list $register "$check $corner" [get_full_name [get_property $path_end startpoint]] \
                [expr {[$path_end data_arrival_time] * 1e12}] [expr {[$path_end data_required_time] * 1e12}] \
                [expr {[$path_end slack] * 1e12}] $count]
        }
    }
    return $rows
}

line "Flag cones of the change on the base layout before binding"
line ""
line "Base layout    $stage_input"
line "Binding        $::env(CHANGE_BINDING)"
line [format "Constraints    %s, clock clk %.1f ps, propagated" $::env(FLOW_SDC) $period]
line [format "Wire           %g kohm/um, %g fF/um (set_wire_rc -signal of setRC.tcl)" $wire_r $wire_c]
line [format "Base timing    worst setup ss %.1f ps, worst hold ff %.1f ps (extracted)" $base_setup $base_hold]
line ""
line "The cone cells are new cells of their spare masters at their places before binding. The added registers"
line "are new [$flop_master getName] on the clock leaf of the nearest register clocked from clk. Nets of the"
line "base layout that gain a pin (start nets, register outputs, old data nets, clock leaves) are estimated anew"
line "from the places in both cases. The last column counts the cone cells on each path."
line ""
line [format "%-32s %7s %7s  %-34s %-42s %6s" "added register" "x (um)" "y (um)" "clock leaf net" "nearest register" "um"]
foreach row $clock_rows {
    line $row
}

set failures {}
set worst_setup Inf
set worst_hold  Inf
foreach {case length text} [list placed placed "each branch as long as the distance of the places" \
                                 reach $::env(SPARE_REACH) "each branch $::env(SPARE_REACH) um, the spare reach"] {
    set file $stage_dir/new_nets_$case.spef
    set totals [write_wires $file $length]
    read_spef $file

    # Every new net must carry the wire of the file
    foreach net $new_nets {
        sta::with_output_to_variable net_text {report_net -digits 4 [$net getName]}
        if {![regexp {Wire capacitance: ([-0-9.e]+)} $net_text -> wire]
                || abs($wire - [dict get $totals [$net getName]]) > 1e-3} {
            fail "net [$net getName] does not carry the wire of [file tail $file]"
        }
    }

    line ""
    line "Case $case: every new net a star from its driver, $text"
    line ""
    line [format "%-34s %-9s %-46s %8s %9s %8s %5s" endpoint check startpoint arrival required slack cells]
    set case_setup Inf
    foreach row [endpoint_paths] {
        lassign $row register check start arrival required slack count
        if {$slack eq "-"} {
            line [format "%-34s %-9s %-46s" $register $check "unconstrained or missing"]
            lappend failures "$register $check unconstrained ($case)"
            continue
        }
        line [format "%-34s %-9s %-46s %8.1f %9.1f %8.1f %5d" $register $check $start $arrival $required $slack $count]
        if {[string match setup* $check]} {
            set case_setup  [expr {min($case_setup, $slack)}]
            set worst_setup [expr {min($worst_setup, $slack)}]
        } else {
            set worst_hold [expr {min($worst_hold, $slack)}]
        }
        if {$slack < 0} {
            lappend failures [format "%s %s %.1f ps (%s)" $register $check $slack $case]
        }
    }
    line ""
    line [format "Design with the cones: worst setup ss %.1f ps, worst hold ff %.1f ps" \
        [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff]]
    puts [format "FLOW: case %-6s worst setup ss %.1f ps at the endpoints" $case $case_setup]

    sta::with_output_to_variable path_text {
        report_checks -path_delay max -corner ss -to [lmap entry $endpoints {get_pins [lindex $entry 1]}] \
            -fields {cap slew fanout} -digits 1
    }
    line ""
    line "Worst setup path of the case"
    line [string trimright $path_text]
}
line ""

if {[llength $failures] > 0} {
    fail [join $failures ", "]
}
finish [format "CONE TIMING PASS: worst setup %.1f ps, hold %.1f ps" $worst_setup $worst_hold] 0
