# ---------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location, for placement
# ---------------------------------------------------------------------------
# The placement sees the shift paths through this first stitch. Once the
# clock tree is built, the clock tree stage stitches the chains again in
# the order of the tree's leaves (flow/scan_order.tcl).
source flow/stage.tcl
read_stage_input

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_y {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    lassign [$bterm getFirstPinLocation] found x y
    return $y
}

# Output net of a flop, made if the flop drives nothing yet
proc output_net {inst} {
    set term [$inst findITerm QN]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $term connect $net
    }
    return $net
}

# Drop the cells that drove a port's old net and now drive nothing
proc remove_dead_drivers {net} {
    set drivers {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lappend drivers [$term getInst]
        }
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach term [$inst getITerms] {
            set input_net [$term getNet]
            if {[$term isInputSignal] && $input_net ne "NULL"} {
                lappend inputs $input_net
            }
        }
        odb::dbInst_destroy $inst
        foreach input_net $inputs {
            set loads 0
            foreach term [$input_net getITerms] {
                if {[$term isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0 && [llength [$input_net getBTerms]] == 0} {
                remove_dead_drivers $input_net
            }
        }
    }
}

# ===========================================================================
# Bands of flops
# ===========================================================================
# The flops are cut into as many bands by height as there are chains, each
# with the same count. Each chain runs west along the upper half of its
# band and back east along the lower half, between its pins on the east
# edge.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[centre $inst]]
    }
}
set flops [lsort -integer -index 2 $flops]
set chains $::env(SCAN_CHAINS)
set count  [llength $flops]
if {$count < $chains} {
    error "only $count scan flops for $chains chains"
}

set pins {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend pins [list $chain [port_y scan_in\[$chain\]]]
}
set pins [lsort -integer -index 1 $pins]

set lengths {}
for {set band 0} {$band < $chains} {incr band} {
    set first [expr {$band * $count / $chains}]
    set last  [expr {($band + 1) * $count / $chains - 1}]
    set members [lrange $flops $first $last]
    set middle [expr {[llength $members] / 2}]
    set upper [lsort -integer -decreasing -index 1 [lrange $members $middle end]]
    set lower [lsort -integer -index 1 [lrange $members 0 [expr {$middle - 1}]]]
    set order [lmap flop [concat $upper $lower] {lindex $flop 0}]

    set chain [lindex $pins $band 0]
    set source [[$block findBTerm scan_in\[$chain\]] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $source
        set source [output_net $inst]
    }

    set port [$block findBTerm scan_out\[$chain\]]
    set old [$port getNet]
    $port disconnect
    $port connect $source
    remove_dead_drivers $old
    lappend lengths [llength $order]
}

puts "FLOW: $count scan flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

write_stage_output
