# ---------------------------------------------------------------------------
# floorplan.tcl : outline, macros, keep-outs and pins
# ---------------------------------------------------------------------------
source flow/stage.tcl
read_stage_input

proc snap {value grid} {
    format %.3f [expr {round($value / $grid) * $grid}]
}

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Width and height of a macro master in um, as its view gives them
proc master_size {master} {
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL"} {
        error "no macro master $master"
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    list [expr {[$found getWidth] / double($dbu)}] [expr {[$found getHeight] / double($dbu)}]
}

# ===========================================================================
# Outline
# ===========================================================================
set die_width   $::env(DIE_WIDTH)
set die_height  $::env(DIE_HEIGHT)
set margin      $::env(CORE_MARGIN)
set core_right  [expr {$die_width - $margin}]
set core_top    [expr {$die_height - $margin}]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "$margin $margin $core_right $core_top" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ===========================================================================
# Columns
# ===========================================================================
lassign [master_size fakeram_256x64] bank_width bank_height
set channel      $::env(PIN_CHANNEL)
set pair_width   [expr {2 * $bank_width + $channel}]
set group_width  [expr {2 * $pair_width + $::env(PAIR_GAP)}]

set west_group   [expr {$margin + $::env(WEST_END)}]
set east_group   [expr {$core_right - $::env(EAST_END) - $group_width}]
set centre_west  [expr {$west_group + $group_width}]
set centre_east  $east_group
set centre_mid   [expr {($centre_west + $centre_east) / 2}]

puts "FLOW: centre column [format %.2f $centre_west] to [format %.2f $centre_east]"

# ===========================================================================
# Frame banks
# ===========================================================================
# Each pair faces its pins across a shared channel: the west bank is
# mirrored (pins east), the east bank is not (pins west). The first half of
# the banks goes west and the second east, two pairs to a row, north row
# first. Two rows stand flush with the core edges; a single row, where the
# core is too low for two and a channel, stands across the middle, on the
# M4 grid of its pins.
set banks [macros_of fakeram_256x64]
if {[llength $banks] != $::env(NUM_BANKS)} {
    error "expected $::env(NUM_BANKS) frame banks, found [llength $banks]"
}
set rows [expr {[llength $banks] / 8}]
if {$rows == 2} {
    set row_places [list [expr {$core_top - $bank_height}] $margin]
} elseif {$rows == 1} {
    set row_places [list [snap [expr {($die_height - $bank_height) / 2}] 0.048]]
} else {
    error "no floorplan for [llength $banks] frame banks"
}

set channels {}
set index 0
foreach group_x [list $west_group $east_group] {
    foreach row_y $row_places {
        foreach pair {0 1} {
            set pair_x [expr {$group_x + $pair * ($pair_width + $::env(PAIR_GAP))}]
            set west_x [snap $pair_x 0.054]
            set east_x [snap [expr {$pair_x + $bank_width + $channel}] 0.054]
            place_macro -macro_name [lindex $banks $index] -location "$west_x $row_y" \
                -orientation MY -exact
            place_macro -macro_name [lindex $banks [expr {$index + 1}]] -location "$east_x $row_y" \
                -orientation R0 -exact
            lappend channels [list [expr {$west_x + $bank_width}] $row_y $east_x \
                [expr {$row_y + $bank_height}]]
            incr index 2
        }
    }
}

# ===========================================================================
# Tag macros
# ===========================================================================
# One per port, in the centre column on the side of the port's pins, with
# their pins facing the lookup logic between them.
lassign [master_size fakeram_32x46] tag_width tag_height
set tags [macros_of fakeram_32x46]
if {[llength $tags] != 4} {
    error "expected 4 tag macros, found [llength $tags]"
}
set tag_west [snap [expr {$centre_mid - $::env(TAG_GAP) / 2 - $tag_width}] 0.054]
set tag_east [snap [expr {$centre_mid + $::env(TAG_GAP) / 2}] 0.054]
set tag_north [snap [expr {$core_top - $::env(TAG_EDGE) - $tag_height}] 0.048]
set tag_south [snap [expr {$margin + $::env(TAG_EDGE)}] 0.048]
foreach name $tags x [list $tag_west $tag_east $tag_west $tag_east] \
        y [list $tag_north $tag_north $tag_south $tag_south] orient {MY R0 MY R0} {
    place_macro -macro_name $name -location "$x $y" -orientation $orient -exact
}

# ===========================================================================
# Queue macros
# ===========================================================================
# At the west end beside the miss handler, stacked about the middle, with
# their pins facing east.
set queue_height [lindex [master_size fakeregfile_64x64] 1]
set queues [macros_of fakeregfile_64x64]
if {[llength $queues] != 2} {
    error "expected 2 queue macros, found [llength $queues]"
}
set queue_x [snap [expr {$margin + $::env(QUEUE_X)}] 0.054]
set queue_low [snap [expr {$die_height / 2 - $::env(QUEUE_GAP) / 2 - $queue_height}] 0.048]
set queue_high [snap [expr {$die_height / 2 + $::env(QUEUE_GAP) / 2}] 0.048]
place_macro -macro_name [lindex $queues 0] -location "$queue_x $queue_low" -orientation MY -exact
place_macro -macro_name [lindex $queues 1] -location "$queue_x $queue_high" -orientation MY -exact

# ===========================================================================
# Keep-outs
# ===========================================================================
# A halo of two rows round every macro keeps cells off its edge but leaves
# the hold buffers of its inputs next to the pins.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
}

tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# The pin channels hold the bank input and read registers and the forward
# select. A density cap keeps room for about five hold buffers on every
# macro input.
foreach box $channels {
    create_blockage -region $box -max_density $::env(CHANNEL_DENSITY)
}

# The central channel, or with one row the strips north and south of it,
# carries the crossbar along the block. Soft blockages at the mouths of the
# pin channels keep its turns into them free of cells.
set mouth $::env(MOUTH_DEPTH)
foreach box $channels {
    lassign $box x1 y1 x2 y2
    if {$y1 > $margin + 0.001} {
        create_blockage -region [list $x1 [expr {$y1 - $mouth}] $x2 $y1] -soft
    }
    if {$y2 < $core_top - 0.001} {
        create_blockage -region [list $x1 $y2 $x2 [expr {$y2 + $mouth}]] -soft
    }
}

# ===========================================================================
# Pins
# ===========================================================================
# Every signal pin stands at a computed track, independent of the placement,
# so that the order is an interface the neighbours can be drawn against.
# The order and pitches are derived in the specification, section "Pin
# placement". Ports 0 and 1 go north and 2 and 3 south, each over its half
# of the centre column and counted from the column's midpoint outward.
proc track_grid {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    list $origin $step
}

proc track_index {layer_name coordinate} {
    global dbu
    lassign [track_grid $layer_name] origin step
    expr {round(($coordinate * $dbu - $origin) / double($step))}
}

proc pin_at_track {name layer_name track edge} {
    global dbu die_width die_height
    lassign [track_grid $layer_name] origin step
    set along [expr {($origin + $track * $step) / double($dbu)}]
    switch $edge {
        north { set location [list $along $die_height] }
        south { set location [list $along 0] }
        west  { set location [list 0 $along] }
        east  { set location [list $die_width $along] }
    }
    if {[get_ports $name] eq ""} {
        error "no port $name"
    }
    place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
}

proc emulation_order {port} {
    set names [list emu${port}_valid emu${port}_write]
    for {set bit 35} {$bit >= 0} {incr bit -1} {
        lappend names emu${port}_addr\[$bit\]
    }
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend names emu${port}_wdata\[$bit\] emu${port}_rdata\[$bit\]
    }
    return $names
}

# Emulation ports
set emulation_pitch [expr {$::env(EMU_PIN_TRACKS)}]
set centre_track [track_index $::env(PIN_LAYERS_Y) $centre_mid]
foreach port {0 1 2 3} edge {north north south south} direction {-1 1 -1 1} {
    set track [expr {$centre_track + $direction * $::env(EMU_PIN_GAP_TRACKS)}]
    foreach name [emulation_order $port] {
        pin_at_track $name $::env(PIN_LAYERS_Y) $track $edge
        incr track [expr {$direction * $emulation_pitch}]
    }
}

# Link and controls on the west edge
set middle_track [track_index $::env(PIN_LAYERS_X) [expr {$die_height / 2}]]
set control_pitch $::env(CONTROL_PIN_TRACKS)
foreach name {stall step_enable clk rst_n} offset {2 1 0 -1} {
    pin_at_track $name $::env(PIN_LAYERS_X) [expr {$middle_track + $offset * $control_pitch}] west
}

set link_pitch $::env(LINK_PIN_TRACKS)
set link_start [expr {$::env(LINK_PIN_START_TRACKS)}]
foreach group {in out} direction {1 -1} {
    if {$group eq "in"} {
        set names {link_in_valid link_in_ready}
    } else {
        set names {link_out_valid link_out_ready}
    }
    for {set bit 0} {$bit < 128} {incr bit} {
        lappend names link_${group}_data\[$bit\]
    }
    set track [expr {$middle_track + $direction * $link_start}]
    foreach name $names {
        pin_at_track $name $::env(PIN_LAYERS_X) $track west
        incr track [expr {$direction * $link_pitch}]
    }
}

# Scan on the east edge
# The in and out pins of each chain stand side by side at the height of the
# band of flops that the chain covers.
set chains $::env(SCAN_CHAINS)
set band [expr {($core_top - $margin) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set track [track_index $::env(PIN_LAYERS_X) [expr {$margin + ($chain + 0.5) * $band}]]
    pin_at_track scan_in\[$chain\] $::env(PIN_LAYERS_X) [expr {$track + $::env(SCAN_PIN_SPLIT_TRACKS)}] east
    pin_at_track scan_out\[$chain\] $::env(PIN_LAYERS_X) [expr {$track - $::env(SCAN_PIN_SPLIT_TRACKS)}] east
}
pin_at_track scan_en $::env(PIN_LAYERS_X) [expr {$middle_track + $::env(SCAN_PIN_SPLIT_TRACKS)}] east
pin_at_track test_mode $::env(PIN_LAYERS_X) [expr {$middle_track - $::env(SCAN_PIN_SPLIT_TRACKS)}] east

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a pin: [lrange $unplaced 0 9]"
}
puts "FLOW: [llength [$block getBTerms]] ports, every signal pin at a computed track"

# ===========================================================================
# Registers beside their pins
# ===========================================================================
# The stall register, the step_enable register and both reset synchronizer
# flops stand beside their pins on the west edge, as the clock controller's
# budget and the bound on rst_n assume. The four-port OR then crosses the
# block inside the cycle before the stall register.
# Each is fixed in the first free place of the row under its pin.
proc free_place {row_box x_start width} {
    set block [ord::get_db_block]
    set x $x_start
    while {$x + $width <= [$row_box xMax]} {
        set clear 1
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "NONE"} continue
            set box [$inst getBBox]
            if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]
                && [$box xMin] < $x + $width && [$box xMax] > $x} {
                set clear 0
                set x [$box xMax]
                break
            }
        }
        if {$clear} {
            return $x
        }
    }
    error "no free place in the row at [$row_box yMin]"
}

foreach pair $::env(EDGE_REGISTERS) {
    lassign [split $pair :] pattern port
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one register for $pattern, found [llength $found]"
    }
    set inst [lindex $found 0]
    lassign [[$block findBTerm $port] getFirstPinLocation] placed pin_x pin_y
    set edge_row {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] <= $pin_y && $pin_y < [$row_box yMax] && [$row_box xMin] <= $pin_x + $dbu * 5} {
            set edge_row $row
            break
        }
    }
    if {$edge_row eq ""} {
        error "no row beside the pin of $port"
    }
    set width [[$inst getMaster] getWidth]
    set x [free_place $row_box [expr {[$row_box xMin] + round($::env(EDGE_REGISTER_X) * $dbu)}] $width]
    $inst setOrient [$edge_row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    puts "FLOW: [$inst getName] fixed beside $port"
}

write_stage_output
