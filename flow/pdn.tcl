# ---------------------------------------------------------------------------
# pdn.tcl : power grid from the M1 rails to the M9 pins
# ---------------------------------------------------------------------------
source flow/stage.tcl
read_stage_input

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Core grid
# ===========================================================================
set block       [ord::get_db_block]
set height      [expr {[[$block getCoreArea] dy] / double([$block getDbUnitsPerMicron])}]
# Height of a frame bank, as its view gives it
set bank_master [[ord::get_db] findMaster fakeram_256x64]
if {$bank_master eq "NULL"} {
    error "no macro master fakeram_256x64"
}
set bank_height [expr {[$bank_master getHeight] / double([$block getDbUnitsPerMicron])}]

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and vertical straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins

# M2 doubles the rails so that every V1 of the grid lands on a full M2
# rail. A via stack from M1 straight to M5 left its V1 on a bare landing,
# which broke the deck's V1 corner spacing (V1.S.3) against signal vias.
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 \
    -pitch $::env(M5_PITCH) -offset 1.000

# M6 is the only layer that runs in x over a bank row, and the crossbar
# returns need nearly all of its tracks there. Over the bank rows it gets
# a few narrow straps at a coarse pitch, enough to join M5 to M7. The bands
# between and beside the rows get the full strap pitch.
set core_low [[$block getCoreArea] yMin]
set dbu [$block getDbUnitsPerMicron]
set row_bottoms {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set bottom [expr {([[$inst getBBox] yMin] - $core_low) / double($dbu)}]
        if {$bottom ni $row_bottoms} {
            lappend row_bottoms $bottom
        }
    }
}
set row_bottoms [lsort -real $row_bottoms]

set bank_pitch    $::env(M6_BANK_PITCH)
set channel_pitch $::env(M6_CHANNEL_PITCH)
set bank_straps   [expr {int(($bank_height - 4.0) / $bank_pitch) + 1}]
set band_low      0.0
foreach bottom [concat $row_bottoms $height] {
    if {$bottom - $band_low >= 2.0} {
        set band_straps [expr {int(($bottom - $band_low - 2.0) / $channel_pitch) + 1}]
        add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
            -pitch $channel_pitch -offset [expr {$band_low + 1.0}] -number_of_straps $band_straps
    }
    if {$bottom < $height} {
        add_pdn_stripe -grid core -layer M6 -width 0.160 -spacing 0.160 \
            -pitch $bank_pitch -offset [expr {$bottom + 2.0}] -number_of_straps $bank_straps
        set band_low [expr {$bottom + $bank_height}]
    }
}

# Upper straps and the block pins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 \
    -pitch $::env(M7_PITCH) -offset 3.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 \
    -pitch $::env(M8_PITCH) -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 \
    -pitch $::env(M9_PITCH) -offset 6.000

# Vias. The cut pitches on M6 to M7 and M8 to M9 keep the via arrays at
# the spacing of the kit's rules, which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ===========================================================================
# Macro grid
# ===========================================================================
# The macros bring their supply on M4 stripes that run in x, which the
# core grid's M5 straps cross. The frame banks are wide enough for three
# core straps to cross them.
define_pdn_grid -name banks -voltage_domains CORE -macro \
    -cells fakeram_256x64 -orient {R0 MY} -halo {0.540 0.540 0.540 0.540}
add_pdn_connect -grid banks -layers {M4 M5}

# A tag or queue macro is only 6 to 8 um wide, so the core straps cross it
# once and its whole current ran through one via column and one thin strap
# (6.9% drop at its pins in the first sign-off run). Straps of its own at
# a fine pitch spread the current over every M4 stripe and up to M6.
define_pdn_grid -name small_macros -voltage_domains CORE -macro \
    -cells {fakeram_32x46 fakeregfile_64x64} -orient {R0 MY} \
    -halo {0.540 0.540 0.540 0.540}
add_pdn_stripe -grid small_macros -layer M5 -width 0.120 -spacing 0.072 \
    -pitch $::env(M5_MACRO_PITCH) -offset 0.300

# The tag macros sit in the bank-row bands, where the core's M6 straps are
# narrow and 10.4 um apart, and the drop from those straps to the nearest
# M7 strap was the last 1% over the limit at their pins. Full-width M6
# straps over each small macro join its M5 straps to the M7 strap that
# crosses it.
add_pdn_stripe -grid small_macros -layer M6 -width 0.288 -spacing 0.096 \
    -pitch $::env(M6_MACRO_PITCH) -offset 0.500
add_pdn_connect -grid small_macros -layers {M4 M5}
add_pdn_connect -grid small_macros -layers {M5 M6}
add_pdn_connect -grid small_macros -layers {M6 M7} -cut_pitch 0.078

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_stage_output
