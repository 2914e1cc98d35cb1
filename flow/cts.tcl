# ---------------------------------------------------------------------------
# cts.tcl : clock trunk, clock tree and timing repair
# ---------------------------------------------------------------------------
source flow/stage.tcl
read_stage_input
read_constraints

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# ===========================================================================
# Scan enable tree
# ===========================================================================
# scan_en reaches every scan flop and clock gate. The port must drive a
# buffer tree, never the loads themselves.
proc tree_loads {net depth} {
    set loads 0
    set levels $depth
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [$inst getMaster]
        set output [$inst findITerm Y]
        if {[$master isBlock] || $output eq "NULL" || [$output getNet] eq "NULL"} {
            incr loads
            continue
        }
        lassign [tree_loads [$output getNet] [expr {$depth + 1}]] more deeper
        incr loads $more
        set levels [expr {max($levels, $deeper)}]
    }
    list $loads $levels
}

set scan_enable [$block findNet scan_en]
set enable_pins 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SE] ne "NULL"} {
        incr enable_pins
    }
}
set port_loads [llength [lsearch -all -exact [lmap term [$scan_enable getITerms] {$term isInputSignal}] 1]]
if {$port_loads > 32} {
    repair_design
    set port_loads [llength [lsearch -all -exact [lmap term [$scan_enable getITerms] {$term isInputSignal}] 1]]
}
lassign [tree_loads $scan_enable 0] enable_loads enable_levels
puts "FLOW: scan_en drives $port_loads cells from its port and $enable_loads of $enable_pins enable pins in $enable_levels levels"
if {$port_loads > 32 || $enable_loads < $enable_pins} {
    error "scan_en has no buffer tree to all its enable pins"
}

# ===========================================================================
# Macro clock gates
# ===========================================================================
# Every macro clock pin is driven by a clock gate of its own (rtl/
# macro_clock_gate.sv), found here by query from the pin back through any
# buffer to the gate. The tree builder would give the gates a tree of
# their own, clocked well before their registers, so their clock inputs
# leave the net now and join the register tree next to the registers that
# talk to the macro once it is built. A macro pin without a gate is an
# error: the clock gating of the specification would be missing.
set clock_net [$block findNet clk]
proc pin_gate {term} {
    set net [$term getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $driver
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [[$term getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        if {$net eq $clock_net} {
            error "macro clock pin [$inst getName]/[[$term getMTerm] getName] is on clk without its gate"
        }
        set gate [pin_gate $term]
        if {$gate eq ""} {
            continue
        }
        set gate_clock [$gate findITerm CLK]
        if {[$gate_clock getNet] ne $clock_net} {
            error "macro gate [$gate getName] of [$inst getName] is not clocked by clk"
        }
        $gate_clock disconnect
        lappend macro_gates [list $inst [[$term getMTerm] getName] $gate]
    }
}
if {[llength $macro_gates] != $::env(MACRO_CLOCK_PINS)} {
    error "[llength $macro_gates] gated macro clock pins found, $::env(MACRO_CLOCK_PINS) expected"
}
puts "FLOW: [llength $macro_gates] macro clock gates taken off the tree"

# ===========================================================================
# Trunk
# ===========================================================================
# The trunk runs east from the clock pin along the middle of the central
# channel, or of the single bank row, whose taps then stand in the pin
# channels. It has a tap for each column of registers: the west end, the
# pin channel of each bank pair, and the centre column. Every register is
# hung on the tap nearest to it, and the tree builder balances the subtrees
# below the taps, so the later taps in the east set the insertion delay.
set north_low  {}
set south_high {}
set bank_edges {}
set west_edge  [microns [[$block getCoreArea] xMax]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set box [$inst getBBox]
    set y_low  [microns [$box yMin]]
    set y_high [microns [$box yMax]]
    if {$y_low > [microns [[$block getDieArea] yMax]] / 2} {
        lappend north_low $y_low
    } else {
        lappend south_high $y_high
    }
    set west_edge [expr {min($west_edge, [microns [$box xMin]])}]
    if {[$inst getOrient] eq "MY"} {
        dict lappend bank_edges mirrored [microns [$box xMax]]
    } else {
        dict lappend bank_edges upright [microns [$box xMin]]
    }
}
if {[llength $north_low] && [llength $south_high]} {
    set trunk_y [expr {([tcl::mathfunc::min {*}$north_low] + [tcl::mathfunc::max {*}$south_high]) / 2}]
} else {
    set trunk_y [expr {[microns [[$block getDieArea] yMax]] / 2}]
}

# Pin channels lie between a mirrored bank and the upright bank east of it.
set tap_x [list [expr {([microns [[$block getCoreArea] xMin]] + $west_edge) / 2}]]
set upright [lsort -real -unique [dict get $bank_edges upright]]
foreach edge [lsort -real -unique [dict get $bank_edges mirrored]] {
    foreach other $upright {
        if {$other > $edge} {
            lappend tap_x [expr {($edge + $other) / 2}]
            break
        }
    }
}

# The centre column lies in the widest gap between banks.
set bank_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend bank_spans [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]]
    }
}
set bank_spans [lsort -real -index 0 $bank_spans]
set widest 0
for {set i 1} {$i < [llength $bank_spans]} {incr i} {
    set gap_low  [lindex $bank_spans [expr {$i - 1}] 1]
    set gap_high [lindex $bank_spans $i 0]
    if {$gap_high - $gap_low > $widest} {
        set widest [expr {$gap_high - $gap_low}]
        set centre_x [expr {($gap_low + $gap_high) / 2}]
    }
}
lappend tap_x $centre_x
set tap_x [lsort -real $tap_x]

set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
proc trunk_buffer {name input x y} {
    global block trunk_master dbu
    set inst [odb::dbInst_create $block $trunk_master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    return $net
}

# The root stands beside the pin, then one buffer at each tap.
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set sinks [lmap term [$clock_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
set previous [trunk_buffer clock_root $clock_net [expr {[microns $pin_x] + 1.0}] [microns $pin_y]]
set taps {}
foreach x $tap_x {
    set previous [trunk_buffer clock_tap_[llength $taps] $previous $x $trunk_y]
    lappend taps [list $x $previous]
}
puts "FLOW: clock trunk at y [format %.2f $trunk_y] with taps at x [join [lmap x $tap_x {format %.1f $x}] {, }]"

foreach term $sinks {
    set x [microns [lindex [[$term getInst] getLocation] 0]]
    set nearest {}
    foreach tap $taps {
        lassign $tap tap_x_here tap_net
        set distance [expr {abs($x - $tap_x_here)}]
        if {$nearest eq {} || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $tap_net]
        }
    }
    $term disconnect
    $term connect [lindex $nearest 1]
}

# The tree builder keeps the trunk as it stands and builds below it.
set trunk_cells [concat clock_root [lmap index [lsearch -all $taps *] {format clock_tap_%d $index}]]
set_dont_touch $trunk_cells
detailed_placement
estimate_parasitics -placement

# ===========================================================================
# Tree
# ===========================================================================
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# ===========================================================================
# Macro clock gates on the register tree
# ===========================================================================
# Each macro gate takes the nearest leaf net that clocks an ungated
# register within two cells of its macro's pins. Registers behind a clock
# gate do not count, because the gate must see every edge. Where those
# registers stand far off, as the queue's write staging does, the nearest
# ungated leaf serves.
#
# The macro inputs need 50 ps of hold. A macro pin is therefore clocked at
# least MACRO_CLOCK_ADVANCE before its leaf at the fast corner, after the
# delay of its gate, from a net higher up whose driver stands within three
# times the reach (in the shallow east subtrees, the previous tap of the
# trunk). That saves hold buffers on every input, and the macro's own setup
# has room for it. The gate's enable is then timed against that earlier
# edge by the clock gating check.
proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && ![$master isBlock] && [$inst findITerm CLK] ne "NULL"
        && ![string match ICG* [$master getName]]}
}

proc neighbour_registers {term depth} {
    set found {}
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        return {}
    }
    # Back to the driver of an input, or on to the loads of an output
    set back [$term isInputSignal]
    foreach other [$net getITerms] {
        if {$other eq $term || [$other isOutputSignal] != $back} {
            continue
        }
        set inst [$other getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[is_register $inst]} {
            lappend found $inst
            continue
        }
        if {$depth == 0} {
            continue
        }
        foreach next [$inst getITerms] {
            if {($back && [$next isInputSignal]) || (!$back && [$next isOutputSignal])} {
                lappend found {*}[neighbour_registers $next [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

# The leaf net of a register, or nothing if a clock gate lies on the way up
proc clock_of {inst} {
    set leaf [[$inst findITerm CLK] getNet]
    set net $leaf
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return $leaf
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    error "clock net [$net getName] has no driver"
}

# Latest arrival of the clock at a tree cell's output at the fast corner
proc fast_arrival {inst} {
    sta::with_output_to_variable text {report_arrival -scene ff -digits 2 [$inst getName]/Y}
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no clock arrival at [$inst getName]/Y"
    }
    return $late
}

# Arrival at a macro clock pin at the fast corner
proc macro_arrival {macro pin} {
    sta::with_output_to_variable text {report_arrival -scene ff -digits 2 [$macro getName]/$pin}
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no clock arrival at [$macro getName]/$pin"
    }
    return $late
}

proc driver_distance {net x y} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lassign [[$term getInst] getLocation] driver_x driver_y
            return [expr {hypot($driver_x - $x, $driver_y - $y)}]
        }
    }
    return Inf
}

# Ungated leaf nets, for macros whose registers stand far from them
set leaves {}
foreach inst [$block getInsts] {
    if {[is_register $inst]} {
        set net [clock_of $inst]
        if {$net ne ""} {
            dict set leaves [$net getName] $net
        }
    }
}

estimate_parasitics -placement
set reach [expr {$::env(MACRO_CLOCK_REACH) * $dbu}]
set driver_master [$db findMaster BUFx6f_ASAP7_75t_L]
set hung  {}
foreach entry $macro_gates {
    lassign $entry macro pin gate
    set box [[$macro findITerm $pin] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set nearest {}
    foreach term [$macro getITerms] {
        if {[$term getNet] eq "NULL"} {
            continue
        }
        foreach register [lsort -unique [neighbour_registers $term 2]] {
            set net [clock_of $register]
            if {$net eq ""} {
                continue
            }
            set distance [driver_distance $net $pin_x $pin_y]
            if {$nearest eq {} || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $net]
            }
        }
    }
    if {$nearest eq {} || [lindex $nearest 0] > $reach} {
        dict for {name net} $leaves {
            set distance [driver_distance $net $pin_x $pin_y]
            if {$nearest eq {} || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $net]
            }
        }
    }
    set leaf [lindex $nearest 1]

    # The gate's only sink is the macro pin, of about 27 fF with its wire:
    # it stands beside the pin, so that this net stays short.
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED

    # The gate's clock input is 6.2 fF, five times a BUFx6f's. Hung on the
    # tree directly, the four queue gates slowed the leaf net they shared by
    # about 40 ps and put a link register 31 ps from the mean at SS (first
    # eight-bank layout). Each gate is therefore clocked through a BUFx6f
    # of its own. The buffer stands beside the driver of the tree net it
    # hangs on, so that the wire to the macro is on the buffer's net and
    # the tree net takes only a short stub. Placed at the macro pins, three
    # such buffers on one net of the west tree delayed the link registers
    # below it by 16 ps at SS.
    set name clock_macro_[dict size $hung]
    set driver [odb::dbInst_create $block $driver_master $name]
    $driver setPlacementStatus PLACED
    set gate_net [odb::dbNet_create $block ${name}_out]
    $gate_net setSigType CLOCK
    [$driver findITerm Y] connect $gate_net
    [$gate findITerm CLK] connect $gate_net

    set net $leaf
    $driver setLocation {*}[[driver_of $net] getLocation]
    [$driver findITerm A] connect $net
    estimate_parasitics -placement
    set target [expr {[fast_arrival [driver_of $leaf]] - $::env(MACRO_CLOCK_ADVANCE)}]
    while {[macro_arrival $macro $pin] > $target} {
        set parent [[[driver_of $net] findITerm A] getNet]
        if {[driver_distance $parent $pin_x $pin_y] > 3 * $reach} {
            break
        }
        set net $parent
        $driver setLocation {*}[[driver_of $net] getLocation]
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $net
        estimate_parasitics -placement
    }
    dict set hung [$gate getName] [list $macro $pin $net [lindex $nearest 0] \
        [expr {[fast_arrival [driver_of $leaf]] - [macro_arrival $macro $pin]}]]
}
dict for {name entry} $hung {
    lassign $entry macro pin net distance advance
    puts [format "FLOW: %-44s on %-36s %3.0f um from its registers, %5.1f ps before them" \
        "[$macro getName]/$pin" [$net getName] [microns $distance] $advance]
}
detailed_placement

# ===========================================================================
# Timing repair
# ===========================================================================
# Port budgets now follow the tree, so the constraints are read again.
set ::env(CLOCK_TREE_BUILT) 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc report_figures {step} {
    puts [format "FLOW: %-12s setup ss %7.1f ps (tns %9.1f), hold ff %7.1f ps (tns %9.1f)" $step \
        [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] \
        [sta::worst_slack -min -corner ff] [sta::total_negative_slack -min -corner ff]]
}
report_figures tree
source scripts/setup_paths.tcl
setup_classes $stage_dir/setup_tree.rpt

# ===========================================================================
# Scan chains in clock order
# ===========================================================================
# The chains were stitched by location before the tree existed, so that
# nearly every shift path ran between flops on different leaves of the
# tree, and each such path needed hold buffers for the skew between them
# (10,535 of release 1.0's 13,660 hold buffers served scan data inputs).
# Now that the leaves are known, the chains are stitched again: the flops
# of one leaf net follow each other, where the shift path has the whole
# clock path in common and needs no repair, and the leaves of a chain
# follow each other from the latest clock arrival at the fast corner to the
# earliest, so that the path from one leaf to the next is launched no
# earlier than it is captured. The chains take the leaves from west to
# east, each the same number of flops.
source flow/scan_order.tcl
restitch_scan_chains $::env(SCAN_CHAINS)
estimate_parasitics -placement
report_figures stitched

repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
report_figures setup
# Only the misses beyond the margin's depth are repaired here (a negative
# margin): the SRAM inputs' 50 ps of hold and the input port registers
# need that much on any wires. The rest waits for the extracted routes.
# The kit's hold delay cells serve hold repair alone (flow/backend.mk)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_buffer_percent 40
set_dont_use $::env(HOLD_CELLS)
report_figures hold

detailed_placement
check_placement
connect_supplies
estimate_parasitics -placement
report_figures placed
setup_classes $stage_dir/setup_placed.rpt

report_clock_latency -digits 1
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -format end
report_design_area

write_stage_output
