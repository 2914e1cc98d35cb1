# ---------------------------------------------------------------------------
# scan_insert.tcl : plain flops swapped for scan flops
# ---------------------------------------------------------------------------
source flow/stage.tcl
read_stage_input

# Each plain flop is replaced by the scan flop of the same drive, under the
# same name, place and nets (the cells differ in pins, so the master cannot
# be swapped in place). Scan data inputs
# stay open until the chains are stitched by location after the first
# placement. The reset synchronizer stays out of the chains, so that reset
# is asserted on the edge after rst_n falls.
set db     [ord::get_db]
set block  [ord::get_db_block]
set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
    error "no scan_en net"
}

set swaps {}
foreach pair $::env(SCAN_FLOPS) {
    lassign [split $pair :] plain scan
    set scan_master [$db findMaster $scan]
    if {$scan_master eq "NULL"} {
        error "no scan flop $scan"
    }
    dict set swaps $plain $scan_master
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $swaps $master]} {
        continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        incr kept
        continue
    }
    set nets {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [[$term getMTerm] getName] $net
        }
    }
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [dict get $swaps $master] $name]
    if {$status ne "NONE"} {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
    }
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    incr swapped
}

# Flops that no pattern of the swap covers would be left out of the chains.
set plain_left 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]
        && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        incr plain_left
    }
}
puts "FLOW: $swapped flops swapped to scan flops, $kept kept out, [expr {$plain_left - $kept}] plain flops left"
if {$plain_left != $kept} {
    error "flops without a scan twin are left in the design"
}

write_stage_output
