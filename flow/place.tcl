# ---------------------------------------------------------------------------
# place.tcl : timing-driven global placement
# ---------------------------------------------------------------------------
source flow/stage.tcl
read_stage_input
read_constraints
connect_supplies

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# ===========================================================================
# Placement guides
# ===========================================================================
# Regions that hold a unit's cells where the data flow puts it, as the size
# lists them in PLACEMENT_GUIDES. The scan flops are new instances, so the
# groups are made here rather than with the floorplan. The placer keeps
# other cells out of a region.
#   bank_registers  each bank pair's input and read registers in the pair's
#                   pin channel
proc macro_boxes {master} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set box [$inst getBBox]
            lappend boxes [list [$inst getName] [$inst getOrient] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort -integer -index 2 [lsort -integer -index 3 $boxes]]
}

proc guide_cells {region_name box patterns} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $region_name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $region_name]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "guide $region_name holds no cell"
    }
    set dbu [$block getDbUnitsPerMicron]
    puts "FLOW: guide $region_name holds $count cells in\
        [join [lmap value $box {format %.2f [expr {$value / double($dbu)}]}]]"
}

# A bank's unit name, escaped for string match
proc unit_pattern {macro_name} {
    regexp {^(.*)\.u_ram\.u_macro$} $macro_name -> unit
    return "[string map {\\ \\\\ [ \\[ ] \\]} $unit].*"
}

set block [ord::get_db_block]
set banks [macro_boxes fakeram_256x64]
foreach guide $::env(PLACEMENT_GUIDES) {
    switch $guide {
        bank_registers {
            # A mirrored bank and the next bank east in its row face each
            # other across their pin channel.
            set pairs 0
            foreach west $banks {
                lassign $west west_name orient x1 y1 x2 y2
                if {$orient ne "MY"} {
                    continue
                }
                foreach east $banks {
                    lassign $east east_name east_orient east_x1 east_y1
                    if {$east_orient eq "R0" && $east_y1 == $y1 && $east_x1 > $x2} {
                        guide_cells bank_pair_$pairs [list $x2 $y1 $east_x1 $y2] \
                            [list [unit_pattern $west_name] [unit_pattern $east_name]]
                        incr pairs
                        break
                    }
                }
            }
        }
        default {
            error "no placement guide $guide"
        }
    }
}

global_placement -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

write_stage_output
