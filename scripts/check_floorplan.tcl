# ---------------------------------------------------------------------------
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ---------------------------------------------------------------------------
# CHECK_DEF=placed.def CHECK_AREA=synth/area.rpt openroad -exit check_floorplan.tcl,
# with the flow settings of the size in the environment, as make exports
# them. Exits 1 on any fault, and on any input that it cannot read.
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

# Flow settings, as make exports them for the size being built
set settings {NUM_BANKS DIE_WIDTH DIE_HEIGHT CORE_MARGIN PIN_CHANNEL SIGNAL_LAYERS CLOCK_LAYERS SCAN_CHAINS
    PIN_LAYERS_X PIN_LAYERS_Y EMU_PIN_TRACKS EMU_PIN_GAP_TRACKS LINK_PIN_TRACKS LINK_PIN_START_TRACKS
    CONTROL_PIN_TRACKS SCAN_PIN_SPLIT_TRACKS}
set missing [lmap name $settings {expr {[info exists ::env($name)] ? [continue] : $name}}]
if {[llength $missing]} {
    puts "FAIL settings: [join $missing {, }] not in the environment"
    exit 1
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
if {abs($die_width - $::env(DIE_WIDTH)) > 0.001 || abs($die_height - $::env(DIE_HEIGHT)) > 0.001} {
    fail "outline: die $die_width x $die_height, settings $::env(DIE_WIDTH) x $::env(DIE_HEIGHT)"
}
if {abs($die_width / $die_height - 3.5) > 0.01} {
    fail "outline: aspect [format %.3f [expr {$die_width / $die_height}]], not 3.5:1"
}
foreach {side inside} [list west [expr {[$core xMin] - [$die xMin]}] south [expr {[$core yMin] - [$die yMin]}] \
        east [expr {[$die xMax] - [$core xMax]}] north [expr {[$die yMax] - [$core yMax]}]] {
    if {abs([um $inside] - $::env(CORE_MARGIN)) > 0.001} {
        fail "outline: core [format %.3f [um $inside]] inside the $side edge, settings $::env(CORE_MARGIN)"
    }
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
# Macros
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
foreach {master expected} [list fakeram_256x64 $::env(NUM_BANKS) fakeram_32x46 4 fakeregfile_64x64 2] {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$found != $expected} {
        fail "macro: $found of $master, expected $expected"
    }
}

# The tag macros stand about the middle of the centre column, which is
# the midpoint of the two tag pairs.
set tag_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_32x46"} {
        set box [$inst getBBox]
        lappend tag_x [$box xMin] [$box xMax]
    }
}
if {[llength $tag_x]} {
    set tags_west [tcl::mathfunc::min {*}$tag_x]
    set tags_east [tcl::mathfunc::max {*}$tag_x]
} else {
    set tags_west [set tags_east [expr {([$die xMin] + [$die xMax]) / 2}]]
}
set centre_mid [um [expr {($tags_west + $tags_east) / 2.0}]]

# ===========================================================================
# Frame banks
# ===========================================================================
# Banks 0 to NUM_BANKS / 2 - 1 lie west of the centre column and the rest
# east, in rows of two pairs on each side, north row first. Pair j holds
# bank 2j mirrored (pins east) and bank 2j + 1 unmirrored, face to face
# across a pin channel. Two rows stand flush with the core edges and a
# single row across the middle of the height.
set bank_count $::env(NUM_BANKS)
set half  [expr {$bank_count / 2}]
set rows  [expr {$bank_count / 8}]

# Macro places are snapped to the site, so they are compared within a step
set site_step [expr {round(0.054 * $dbu)}]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    if {![regexp {^bank\\?\[(\d+)\\?\]\.} [$inst getName] -> index] || $index >= $bank_count} {
        fail "bank rows: [string map {\\ {}} [$inst getName]] is no frame bank 0 to [expr {$bank_count - 1}]"
        continue
    }
    dict set banks $index $inst
}
if {$bank_count % 8 || $rows > 2} {
    fail "bank rows: no arrangement of $bank_count banks in rows of two pairs a side"
} elseif {[dict size $banks] != $bank_count} {
    set absent {}
    for {set index 0} {$index < $bank_count} {incr index} {
        if {![dict exists $banks $index]} {
            lappend absent $index
        }
    }
    fail "bank rows: no frame bank [join $absent {, }]"
} else {
    for {set row 0} {$row < $rows} {incr row} {
        set box [[dict get $banks [expr {4 * $row}]] getBBox]
        if {$rows == 1} {
            set placed [expr {abs([$box yMin] + [$box yMax] - [$die yMin] - [$die yMax]) <= 2 * $site_step}]
            set wanted "across the middle of the die"
        } elseif {$row == 0} {
            set placed [expr {[$box yMax] == [$core yMax]}]
            set wanted "flush with the core's north edge"
        } else {
            set placed [expr {[$box yMin] == [$core yMin]}]
            set wanted "flush with the core's south edge"
        }
        if {!$placed} {
            fail "bank rows: row $row at y [format %.3f [um [$box yMin]]] to [format %.3f [um [$box yMax]]],\
                expected $wanted"
        }
    }
    foreach index [lsort -integer [dict keys $banks]] {
        set inst [dict get $banks $index]
        set box  [$inst getBBox]
        set name "bank\[$index\]"
        set row  [expr {($index % $half) / 4}]
        set first [[dict get $banks [expr {4 * $row}]] getBBox]
        if {[$box yMin] != [$first yMin]} {
            fail "bank rows: $name at y [format %.3f [um [$box yMin]]], not in row $row\
                at [format %.3f [um [$first yMin]]]"
        }
        if {$index < $half ? [$box xMax] > $tags_west : [$box xMin] < $tags_east} {
            fail "bank rows: $name at x [format %.3f [um [$box xMin]]] to [format %.3f [um [$box xMax]]],\
                not [expr {$index < $half ? "west" : "east"}] of the tag macros"
        }
        set orient [expr {$index % 2 ? "R0" : "MY"}]
        if {[$inst getOrient] ne $orient} {
            fail "bank rows: $name is [$inst getOrient], not $orient as the [lindex {west east} [expr {$index % 2}]]\
                bank of its pair"
        }
        if {$index % 2 == 0} {
            continue
        }
        set partner [[dict get $banks [expr {$index - 1}]] getBBox]
        set channel [expr {[$box xMin] - [$partner xMax]}]
        if {abs([um $channel] - $::env(PIN_CHANNEL)) > [um $site_step]} {
            fail "bank rows: pin channel of bank\[[expr {$index - 1}]\] and $name is\
                [format %.3f [um $channel]] um, settings $::env(PIN_CHANNEL)"
        }
        if {$index % 4 == 3 && [$partner xMin] <= [[[dict get $banks [expr {$index - 2}]] getBBox] xMax]} {
            fail "bank rows: the pair of $name is not east of the pair of bank\[[expr {$index - 2}]\]"
        }
    }
}

# ===========================================================================
# Keep-outs
# ===========================================================================
# Every mouth of a pin channel that opens onto a free band has a soft
# blockage across it.
set mouths {}
for {set index 0} {$index + 1 < $bank_count} {incr index 2} {
    if {![dict exists $banks $index] || ![dict exists $banks [expr {$index + 1}]]} {
        continue
    }
    set west [[dict get $banks $index] getBBox]
    set east [[dict get $banks [expr {$index + 1}]] getBBox]
    if {[$west yMax] < [$core yMax]} {
        lappend mouths [list north $index [$west xMax] [$west yMax] [$east xMin] [expr {[$west yMax] + 1}]]
    }
    if {[$west yMin] > [$core yMin]} {
        lappend mouths [list south $index [$west xMax] [expr {[$west yMin] - 1}] [$east xMin] [$west yMin]]
    }
}
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach mouth $mouths {
    lassign $mouth side index x1 y1 x2 y2
    set covered 0
    foreach box $soft {
        lassign $box low_x low_y high_x high_y
        if {$low_x <= $x1 && $high_x >= $x2 && $low_y <= $y1 && $high_y >= $y2} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "keep-out: no soft blockage at the $side mouth of the pin channel of bank\[$index\]"
    }
}
if {[llength $mouths] == 0} {
    fail "keep-out: no pin channel opens onto a free band"
}

# ===========================================================================
# Pin sides
# ===========================================================================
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
set chains $::env(SCAN_CHAINS)
set scan_pins {}
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain == $chains / 2} {
        lappend scan_pins test_mode scan_en
    }
    lappend scan_pins scan_out\[$chain\] scan_in\[$chain\]
}
set expected [dict create \
    north [concat [lreverse [emulation_pins 0]] [emulation_pins 1]] \
    south [concat [lreverse [emulation_pins 2]] [emulation_pins 3]] \
    west  [concat [lreverse [link_pins out]] {rst_n clk step_enable stall} [link_pins in]] \
    east  $scan_pins]
set pin_layers [list north $::env(PIN_LAYERS_Y) south $::env(PIN_LAYERS_Y) \
    west $::env(PIN_LAYERS_X) east $::env(PIN_LAYERS_X)]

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
# Pin pitches
# ===========================================================================
# Each pin's track from the pitch and start settings. The emulation ports
# count out from a centre track, which must lie within two tracks of the
# middle of the centre column, the same on both edges. The west edge counts
# from the track at the middle of the height, and each scan chain from the
# middle of its band.
proc track_pattern {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$grid eq "NULL"} {
        return {}
    }
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    list $origin $step
}

set track_at {}
foreach side {north south west east} {
    set pattern [track_pattern [dict get $pin_layers $side]]
    if {$pattern eq ""} {
        fail "pin pitch: no [dict get $pin_layers $side] tracks for the $side edge"
        continue
    }
    lassign $pattern origin step
    dict set track_at $side origin $origin
    dict set track_at $side step $step
    foreach pin [dict get $found $side] {
        lassign $pin along name
        dict set track_at $side $name [expr {($along - $origin) / double($step)}]
    }
}

set tracks {}
set emulation_pitch $::env(EMU_PIN_TRACKS)
set emulation_gap   $::env(EMU_PIN_GAP_TRACKS)
foreach edge {north south} west_port {0 2} east_port {1 3} {
    if {![dict exists $track_at $edge emu${west_port}_valid]} {
        continue
    }
    set centre [expr {round([dict get $track_at $edge emu${west_port}_valid]) + $emulation_gap}]
    dict set tracks $edge centre $centre
    foreach port [list $west_port $east_port] direction {-1 1} {
        set track [expr {$centre + $direction * $emulation_gap}]
        foreach name [emulation_pins $port] {
            dict set tracks $edge $name $track
            incr track [expr {$direction * $emulation_pitch}]
        }
    }
}
foreach edge {north south} {
    if {![dict exists $tracks $edge centre]} {
        continue
    }
    set step [dict get $track_at $edge step]
    set centre_x [um [expr {[dict get $track_at $edge origin] + [dict get $tracks $edge centre] * $step}]]
    if {abs($centre_x - $centre_mid) > 2 * [um $step]} {
        fail "pin pitch: the $edge ports count from x [format %.3f $centre_x], not the middle of the centre\
            column at [format %.3f $centre_mid]"
    }
}
if {[dict exists $tracks north centre] && [dict exists $tracks south centre]
    && [dict get $tracks north centre] != [dict get $tracks south centre]} {
    fail "pin pitch: the south ports do not repeat the north ports' tracks"
}

if {[dict exists $track_at west step]} {
    lassign [list [dict get $track_at west origin] [dict get $track_at west step]] origin step
    set middle [expr {round(([$die dy] / 2.0 - $origin) / $step)}]
    foreach name {stall step_enable clk rst_n} offset {2 1 0 -1} {
        dict set tracks west $name [expr {$middle + $offset * $::env(CONTROL_PIN_TRACKS)}]
    }
    foreach group {in out} direction {1 -1} {
        set track [expr {$middle + $direction * $::env(LINK_PIN_START_TRACKS)}]
        foreach name [link_pins $group] {
            dict set tracks west $name $track
            incr track [expr {$direction * $::env(LINK_PIN_TRACKS)}]
        }
    }
}

if {[dict exists $track_at east step]} {
    lassign [list [dict get $track_at east origin] [dict get $track_at east step]] origin step
    set margin $::env(CORE_MARGIN)
    set split  $::env(SCAN_PIN_SPLIT_TRACKS)
    set band [expr {($die_height - 2 * $margin) / $chains}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set track [expr {round((($margin + ($chain + 0.5) * $band) * $dbu - $origin) / double($step))}]
        dict set tracks east scan_in\[$chain\] [expr {$track + $split}]
        dict set tracks east scan_out\[$chain\] [expr {$track - $split}]
    }
    set middle [expr {round(([$die dy] / 2.0 - $origin) / $step)}]
    dict set tracks east scan_en [expr {$middle + $split}]
    dict set tracks east test_mode [expr {$middle - $split}]
}

set pitch_settings {
    north {EMU_PIN_TRACKS EMU_PIN_GAP_TRACKS} south {EMU_PIN_TRACKS EMU_PIN_GAP_TRACKS}
    west {LINK_PIN_TRACKS LINK_PIN_START_TRACKS CONTROL_PIN_TRACKS} east {SCAN_PIN_SPLIT_TRACKS}}
foreach side {north south west east} {
    if {![dict exists $tracks $side]} {
        continue
    }
    set wrong {}
    foreach pin [lsort -integer -index 0 [dict get $found $side]] {
        set name [lindex $pin 1]
        if {[dict exists $tracks $side $name]
            && [dict get $track_at $side $name] != [dict get $tracks $side $name]} {
            lappend wrong $name
        }
    }
    if {[llength $wrong]} {
        set name [lindex $wrong 0]
        set values [join [lmap setting [dict get $pitch_settings $side] {list $setting $::env($setting)}] ", "]
        fail "pin pitch: [llength $wrong] pins of the $side edge off their tracks, first $name at track\
            [format %g [dict get $track_at $side $name]], expected [dict get $tracks $side $name] ($values)"
    }
}

# ===========================================================================
# Routing layers
# ===========================================================================
foreach name {SIGNAL_LAYERS CLOCK_LAYERS} {
    if {![regexp {^M(\d)-M(\d)$} $::env($name) -> low high] || $low < 1 || $high > 7} {
        fail "layers: $name = $::env($name), signals stay on M1 to M7"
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
if {$chains != 16} {
    fail "scan: SCAN_CHAINS = $chains, not 16"
}
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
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
puts [format "die %.2f x %.2f, start %.1f%%, %d frame banks, %d scan flops in %d chains" \
    $die_width $die_height $start $bank_count $flops $chains]
foreach text $failures {
    puts "FAIL $text"
}
if {[llength $failures]} {
    exit 1
}
puts "PASS floorplan and scan targets"
