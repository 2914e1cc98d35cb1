# ---------------------------------------------------------------------------
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ---------------------------------------------------------------------------
# CHECK_DEF=placed.def CHECK_AREA=synth/area.rpt openroad -exit check_floorplan.tcl
# Exits 1 on any fault, and on any input that it cannot read.
if {![info exists ::env(CHECK_DEF)] || ![info exists ::env(CHECK_AREA)]} {
    puts "FAIL usage: CHECK_DEF and CHECK_AREA name the placed DEF and the synthesis area report"
    exit 1
}
set def_file  $::env(CHECK_DEF)
set area_file $::env(CHECK_AREA)

set failures {}
proc fail {text} {
    global failures
    lappend failures $text
}

# Flow settings, as make exports them
set settings {}
set handle [open flow/settings.mk]
foreach line [split [read $handle] \n] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $handle
foreach name {DIE_WIDTH DIE_HEIGHT CORE_MARGIN SIGNAL_LAYERS CLOCK_LAYERS SCAN_CHAINS} {
    if {![dict exists $settings $name]} {
        puts "FAIL settings: $name missing from flow/settings.mk"
        exit 1
    }
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram_32x46 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# ===========================================================================
# Outline and utilization at the start
# ===========================================================================
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
if {abs($die_width - [dict get $settings DIE_WIDTH]) > 0.001
    || abs($die_height - [dict get $settings DIE_HEIGHT]) > 0.001} {
    fail "outline: die $die_width x $die_height, settings [dict get $settings DIE_WIDTH] x [dict get $settings DIE_HEIGHT]"
}
if {abs($die_width / $die_height - 3.5) > 0.01} {
    fail "outline: aspect [format %.3f [expr {$die_width / $die_height}]], not 3.5:1"
}

set handle [open $area_file]
set area_text [read $handle]
close $handle
if {![regexp {area\s+([\d.]+)} $area_text -> synth_area]} {
    fail "utilization: no area in $area_file"
    set synth_area 0
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start [expr {100 * $synth_area / $core_area}]
if {$start < 44.0 || $start > 50.0} {
    fail "utilization: [format %.1f $start]% at the start, not near 47%"
}

# ===========================================================================
# Macros and keep-outs
# ===========================================================================
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    dict incr counts [$master getName]
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro: $name is [$inst getOrient], banks and the other macros stay R0 or MY"
    }
    if {[$inst getHalo] eq "NULL"} {
        fail "keep-out: $name has no halo"
    }
}
foreach {master expected} {fakeram_256x64 16 fakeram_32x46 4 fakeregfile_64x64 2} {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$found != $expected} {
        fail "macro: $found of $master, expected $expected"
    }
}

set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
if {$soft < 8} {
    fail "keep-out: $soft soft blockages, expected one at the mouth of each of the 8 pin channels"
}

# ===========================================================================
# Pin sides
# ===========================================================================
# Port 0 and 2 over the west half of the centre column, 1 and 3 over the
# east half: the half is judged against the midpoint of the two tag pairs.
set tag_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_32x46"} {
        set box [$inst getBBox]
        lappend tag_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
set centre_mid [expr {[llength $tag_x] ? ([tcl::mathfunc::min {*}$tag_x] + [tcl::mathfunc::max {*}$tag_x]) / 2 : 0}]

proc side_of {bterm} {
    global block dbu
    set die [$block getDieArea]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { return west }
            if {[$box xMax] >= [$die xMax]} { return east }
            if {[$box yMin] <= [$die yMin]} { return south }
            if {[$box yMax] >= [$die yMax]} { return north }
        }
    }
    return inside
}

# Pin order along each edge, west to east on the north and south edges and
# south to north on the west and east edges, as the specification's section
# "Pin placement" gives it.
proc emulation_pins {port} {
    set names [list emu${port}_valid emu${port}_write]
    for {set bit 35} {$bit >= 0} {incr bit -1} {
        lappend names emu${port}_addr\[$bit\]
    }
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend names emu${port}_wdata\[$bit\] emu${port}_rdata\[$bit\]
    }
    return $names
}
proc link_pins {group} {
    set names [list link_${group}_valid link_${group}_ready]
    for {set bit 0} {$bit < 128} {incr bit} {
        lappend names link_${group}_data\[$bit\]
    }
    return $names
}
set scan_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain == 8} {
        lappend scan_pins test_mode scan_en
    }
    lappend scan_pins scan_out\[$chain\] scan_in\[$chain\]
}
set expected [dict create \
    north [concat [lreverse [emulation_pins 0]] [emulation_pins 1]] \
    south [concat [lreverse [emulation_pins 2]] [emulation_pins 3]] \
    west  [concat [lreverse [link_pins out]] {rst_n clk step_enable stall} [link_pins in]] \
    east  $scan_pins]
set pin_layers {north M5 south M5 west M4 east M4}

proc on_track {layer_name coordinate} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$grid eq "NULL"} {
        return 0
    }
    if {[$layer getDirection] eq "VERTICAL"} {
        set patterns [$grid getNumGridPatternsX]
        set getter getGridPatternX
    } else {
        set patterns [$grid getNumGridPatternsY]
        set getter getGridPatternY
    }
    for {set index 0} {$index < $patterns} {incr index} {
        lassign [$grid $getter $index] origin count step
        set offset [expr {$coordinate - $origin}]
        if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $count} {
            return 1
        }
    }
    return 0
}

set found [dict create north {} south {} west {} east {}]
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    fail "supply pin: $name on [[$box getTechLayer] getName], not M9"
                }
            }
        }
        continue
    }
    incr signal_pins
    set side [side_of $bterm]
    if {$side eq "inside"} {
        fail "pin: $name is on no edge"
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {$side in {north south}} {
        set along [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
        set along [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    dict lappend found $side [list $along $name]
    if {[$layer getName] ne [dict get $pin_layers $side]} {
        fail "pin: $name on [$layer getName], the $side edge takes [dict get $pin_layers $side]"
    } elseif {![on_track [$layer getName] $along]} {
        fail "pin: $name at [format %.3f [um $along]] is off the [$layer getName] tracks"
    }
}

foreach side {north south west east} {
    set placed [lmap pin [lsort -integer -index 0 [dict get $found $side]] {lindex $pin 1}]
    set wanted [dict get $expected $side]
    if {$placed eq $wanted} {
        continue
    }
    for {set index 0} {$index < max([llength $placed], [llength $wanted])} {incr index} {
        if {[lindex $placed $index] ne [lindex $wanted $index]} {
            fail "pin order: position $index of the $side edge holds '[lindex $placed $index]',\
                expected '[lindex $wanted $index]' ([llength $placed] pins, [llength $wanted] expected)"
            break
        }
    }
}

# Ports 0 and 2 over the west half of the centre column, 1 and 3 over the
# east half
foreach {pattern half} {emu0_* west emu1_* east emu2_* west emu3_* east} {
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [llength [$bterm getBPins]] == 0} {
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {($half eq "west") != ($x < $centre_mid)} {
            fail "pin: [$bterm getName] at x [format %.1f $x], expected over the $half half of the centre"
        }
    }
}
if {$signal_pins != 962} {
    fail "pin: $signal_pins signal pins, the contract has 962"
}

# ===========================================================================
# Routing layers
# ===========================================================================
foreach name {SIGNAL_LAYERS CLOCK_LAYERS} {
    if {![regexp {^M(\d)-M(\d)$} [dict get $settings $name] -> low high] || $low < 1 || $high > 7} {
        fail "layers: $name = [dict get $settings $name], signals stay on M1 to M7"
    }
}
set supply_top 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        foreach wire [$net getWire] {
            if {$wire ne "NULL"} {
                fail "layers: signal net [$net getName] is routed already"
            }
        }
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} {
                set supply_top [expr {max($supply_top, [$layer getRoutingLevel])}]
            }
        }
    }
}
if {$supply_top != 9} {
    fail "layers: the supply grid reaches M$supply_top, not M9"
}

# ===========================================================================
# Scan chains
# ===========================================================================
# From each scan_in through buffers to a scan data input, then from that
# flop's output onward, until the chain reaches its scan_out.
proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    set master [$inst getMaster]
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs }
        if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1 && ![$master isBlock]}
}

# The next scan flop or scan_out port behind a net, through repeaters
proc next_in_chain {net} {
    set frontier [list $net]
    set seen {}
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[is_scan_flop $inst] && [[$term getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            if {[is_repeater $inst] && ![is_scan_flop $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend frontier [$out getNet]
                    }
                }
            }
        }
    }
    return {}
}

set flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr flops
    }
}
set chains [dict get $settings SCAN_CHAINS]
if {$chains != 16} {
    fail "scan: SCAN_CHAINS = $chains, not 16"
}
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm scan_in\[$chain\]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan: no scan_in\[$chain\]"
        continue
    }
    set step [next_in_chain [$port getNet]]
    set length 0
    while {[lindex $step 0] eq "flop"} {
        incr length
        if {$length > $flops} {
            break
        }
        set output [[lindex $step 1] findITerm QN]
        if {[$output getNet] eq "NULL"} {
            set step {}
            break
        }
        set step [next_in_chain [$output getNet]]
    }
    if {$step ne [list port scan_out\[$chain\]]} {
        fail "scan: chain $chain from scan_in\[$chain\] does not end at scan_out\[$chain\] (after $length flops)"
    }
    incr stitched $length
}
if {$stitched != $flops} {
    fail "scan: $stitched of $flops scan flops are in the chains"
}

# ===========================================================================
# Verdict
# ===========================================================================
puts [format "die %.2f x %.2f, start %.1f%%, %d scan flops in %d chains" \
    $die_width $die_height $start $flops $chains]
foreach text $failures {
    puts "FAIL $text"
}
if {[llength $failures]} {
    exit 1
}
puts "PASS floorplan and scan targets"
