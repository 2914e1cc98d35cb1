# ---------------------------------------------------------------------------
# scan_order.tcl : scan chains stitched again in the order of the clock tree
# ---------------------------------------------------------------------------
# Sourced by the clock tree stage once the tree is built and timed. Every
# scan flop leaves its chain, and the chains are made again from the leaf
# nets of the tree:
#   - the leaves, each with its flops, are taken from west to east (by the
#     mean x of their flops) and dealt to the chains in turn, so that every
#     chain has the same number of flops, give or take one; a leaf at the
#     end of a chain's share is split between two chains;
#   - inside a chain the leaves follow each other from the latest clock
#     arrival at the fast corner to the earliest, so that each shift path
#     from one leaf to the next is launched no earlier than it is captured;
#   - inside a leaf the flops follow a nearest-neighbour walk that starts
#     next to the previous flop of the chain.
# Chain c still runs from scan_in[c] to scan_out[c]. Buffers that served
# only the old shift paths are removed.

# Net that drives the scan input of a chain's first flop: the output of the
# port's input buffer, or the port's own net
proc scan_source_net {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "scan order: no port $port_name"
    }
    set net [$bterm getNet]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        set output [$inst findITerm Y]
        if {[$term isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"
            && [llength [$net getITerms]] == 1} {
            return [$output getNet]
        }
    }
    return $net
}

# Terminal that takes the last flop's output towards a chain's scan_out:
# the input of the port's output buffer, or the port itself
proc scan_sink_term {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "scan order: no port $port_name"
    }
    set net [$bterm getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set inst [$term getInst]
            set input [$inst findITerm A]
            if {$input ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
                return [list iterm $input]
            }
        }
    }
    return [list bterm $bterm]
}

proc scan_output_net {inst} {
    set term [$inst findITerm QN]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $term connect $net
    }
    return $net
}

# Removes buffers and inverters whose outputs drive nothing, and so on up
proc scan_remove_dead {net} {
    set removed 0
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            return 0
        }
    }
    set drivers {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lappend drivers [$term getInst]
        }
    }
    foreach inst $drivers {
        set name [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $name] || [$inst isDoNotTouch]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        incr removed
        if {$input ne "NULL"} {
            incr removed [scan_remove_dead $input]
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
    return $removed
}

# Latest clock arrival at the fast corner at a clock pin, in ps
proc scan_leaf_arrival {term} {
    set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
    sta::with_output_to_variable text {report_arrival -scene ff -digits 2 $name}
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "scan order: no clock arrival at $name"
    }
    return $late
}

proc restitch_scan_chains {chains} {
    set block [ord::get_db_block]

    # Flops by leaf net
    set leaves {}
    set count 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL"} {
            error "scan order: [$inst getName] has no clock"
        }
        lassign [$inst getLocation] x y
        dict lappend leaves [$clock getName] [list $inst $x $y]
        incr count
    }
    if {$count < $chains} {
        error "scan order: only $count scan flops for $chains chains"
    }

    # Chain ends, read before any flop leaves its chain
    set sources {}
    set sinks {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend sources [scan_source_net scan_in\[$chain\]]
        lappend sinks [scan_sink_term scan_out\[$chain\]]
    }

    # Every scan input leaves its net
    set old_nets {}
    dict for {leaf members} $leaves {
        foreach member $members {
            set term [[lindex $member 0] findITerm SI]
            set net [$term getNet]
            if {$net ne "NULL"} {
                dict set old_nets [$net getName] $net
                $term disconnect
            }
        }
    }
    foreach sink $sinks {
        lassign $sink kind term
        set net [$term getNet]
        if {$net ne "NULL"} {
            dict set old_nets [$net getName] $net
            $term disconnect
        }
    }

    # Leaves from west to east, with their arrival
    set order {}
    dict for {leaf members} $leaves {
        set xs [lmap member $members {lindex $member 1}]
        set mean_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        set first [[lindex $members 0 0] findITerm CLK]
        lappend order [list $leaf $mean_x [scan_leaf_arrival $first]]
    }
    set order [lsort -real -index 1 $order]

    # Deal the leaves to the chains
    set groups {}
    set chain 0
    set filled 0
    set share [expr {($count * ($chain + 1)) / $chains}]
    foreach entry $order {
        lassign $entry leaf mean_x arrival
        set members [lsort -integer -index 1 [dict get $leaves $leaf]]
        while {[llength $members] > 0} {
            set room [expr {$share - $filled}]
            set part [lrange $members 0 [expr {$room - 1}]]
            set members [lrange $members $room end]
            dict lappend groups $chain [list $arrival $part]
            incr filled [llength $part]
            if {$filled == $share && $chain < $chains - 1} {
                incr chain
                set share [expr {($count * ($chain + 1)) / $chains}]
            }
        }
    }

    # Stitch each chain: leaves latest first, flops by nearest neighbour
    set lengths {}
    set crossings 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set source [lindex $sources $chain]
        set previous_x 0
        set previous_y 0
        set length 0
        set first_group 1
        foreach group [lsort -real -decreasing -index 0 [dict get $groups $chain]] {
            set rest [lindex $group 1]
            if {$first_group} {
                lassign [lindex $rest 0] inst previous_x previous_y
                set first_group 0
            } else {
                incr crossings
            }
            while {[llength $rest] > 0} {
                set best 0
                set best_distance Inf
                set index 0
                foreach member $rest {
                    set distance [expr {abs([lindex $member 1] - $previous_x) + abs([lindex $member 2] - $previous_y)}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best $index
                    }
                    incr index
                }
                lassign [lindex $rest $best] inst previous_x previous_y
                set rest [lreplace $rest $best $best]
                [$inst findITerm SI] connect $source
                set source [scan_output_net $inst]
                incr length
            }
        }
        lassign [lindex $sinks $chain] kind term
        $term connect $source
        lappend lengths $length
    }

    # Buffers that served only the old shift paths
    set removed 0
    dict for {name net} $old_nets {
        if {[$block findNet $name] ne "NULL"} {
            incr removed [scan_remove_dead $net]
        }
    }
    puts "FLOW: scan chains stitched in clock order: $count flops in $chains chains of\
        [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], [dict size $leaves] leaf nets,\
        $crossings paths between leaves, $removed old shift buffers removed"
}
