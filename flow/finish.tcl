# ---------------------------------------------------------------------------
# finish.tcl : final layout, parasitics, GDS and hand-off views
# ---------------------------------------------------------------------------
source flow/stage.tcl

# ===========================================================================
# Hand-off views
# ===========================================================================
# With FLOW_VIEW set, the session writes one view of the final layout and
# ends: the abstract with its pins by edge, or the timing model of one
# corner. A timing model is written with that corner alone loaded, because
# with several loaded every model takes the slow clock-to-output times.
proc read_corner_libraries {corner} {
    global platform macros
    set tag [string toupper $corner]
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    foreach vt {LVT SLVT} {
        foreach family {AO INVBUF OA SIMPLE} {
            read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib.gz]
        }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro $macros {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}

# The functional constraints without set_driving_cell: a driver on the clock
# port would be counted into every arc of the model.
proc read_view_constraints {} {
    global stage_dir
    set handle [open $::env(FLOW_SDC)]
    set lines [split [read $handle] \n]
    close $handle
    set copy $stage_dir/func_$::env(FLOW_VIEW).sdc
    set handle [open $copy w]
    puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
    close $handle
    set ::clock_tree_built 1
    read_sdc $copy
}

if {[info exists ::env(FLOW_VIEW)]} {
    set view $::env(FLOW_VIEW)
    set final_dir [file dirname $stage_input]

    if {$view eq "abstract"} {
        read_corner_libraries ss
        read_db $stage_input
        set ::clock_tree_built 1
        read_sdc $::env(FLOW_SDC)
        write_abstract_lef -bloat_occupied_layers $stage_dir/$top.lef
        write_sdc -digits 2 $stage_dir/${top}_func.sdc

        # Pins by edge, from west to east along the north and south edges
        # and from south to north along the west and east edges
        set block [ord::get_db_block]
        set die   [$block getDieArea]
        set edges {}
        foreach bterm [$block getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {!$found} {
                error "port [$bterm getName] has no pin"
            }
            set offsets [list [expr {$x - [$die xMin]}] [expr {[$die xMax] - $x}] \
                [expr {$y - [$die yMin]}] [expr {[$die yMax] - $y}]]
            set side [lindex {west east south north} [lsearch -exact $offsets [tcl::mathfunc::min {*}$offsets]]]
            set along [expr {$side in {west east} ? $y : $x}]
            dict lappend edges $side [list $along [$bterm getName]]
        }
        set dbu [$block getDbUnitsPerMicron]
        set handle [open $stage_dir/$top.pins w]
        foreach side {north south west east} {
            if {![dict exists $edges $side]} {
                continue
            }
            set pins [lsort -integer -index 0 [dict get $edges $side]]
            puts $handle "$side [llength $pins]"
            foreach pin $pins {
                puts $handle [format "    %-24s %9.3f" [lindex $pin 1] [expr {[lindex $pin 0] / double($dbu)}]]
            }
        }
        close $handle
        puts "FLOW: abstract [file size $stage_dir/$top.lef] bytes, pins on [dict keys $edges]"
    } else {
        read_corner_libraries $view
        read_db $stage_input
        read_view_constraints
        read_spef $final_dir/${top}_$view.spef
        write_timing_model -library_name ${top}_$view -cell_name $top $stage_dir/${top}_$view.lib
        puts "FLOW: timing model of $top at $view"
    }
    exit
}

# ===========================================================================
# Final database
# ===========================================================================
read_stage_input
set ::env(CLOCK_TREE_BUILT) 1
read_constraints
connect_supplies

check_placement
set wiring_faults [check_wiring]
puts "FLOW: wiring faults $wiring_faults"

# Written before extraction, which drops the router's patches
write_stage_output
write_verilog -remove_cells {FILLER* TAPCELL*} $stage_dir/$top.v

# ===========================================================================
# Parasitics
# ===========================================================================
# The kit has one set of extraction rules, so the files of the three
# corners hold the same values, under the names that the views look for.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} {
    write_spef $stage_dir/${top}_$corner.spef
}
read_spef $stage_dir/${top}_ss.spef

foreach corner {ss ff} {
    puts [format "FLOW: %s setup %7.1f ps (tns %9.1f), hold %7.1f ps (tns %9.1f)" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 -format end
report_design_area

# ===========================================================================
# GDS and picture
# ===========================================================================
# KLayout reads the DEF with absolute LEF paths, so that no via is lost,
# and takes each cell's layout from the kit's GDS in place of its LEF view.
# The SRAMs have no layout and stay as their abstracts.
set stream {
import os
import sys
import klayout.db as db
import klayout.lay as lay

tech = db.Technology()
tech.load(os.environ["STREAM_LYT"])
options = tech.load_layout_options
options.lefdef_config.lef_files = os.environ["STREAM_LEFS"].split()

layout = db.Layout()
layout.read(os.environ["STREAM_DEF"], options)
top = layout.top_cell()
macros = set()
for path in options.lefdef_config.lef_files:
    with open(path) as lef:
        macros |= {line.split()[1] for line in lef if line.startswith("MACRO ")}
used = {layout.cell(index).name for index in top.called_cells()} & macros

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for path in os.environ["STREAM_CELLS"].split():
    library = db.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}
    layout.read(path, merge)

missing = sorted(name for name in used - drawn if not name.startswith(os.environ["STREAM_ABSTRACT"]))
if missing:
    sys.exit("no layout for " + ", ".join(missing[:20]))

save = db.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(os.environ["STREAM_GDS"], save)
print("FLOW: GDS", os.environ["STREAM_GDS"], len(used), "cells", len(used - drawn), "abstract")

# Routing on M2, M4, M6 and M7, with the SRAM abstracts
view = lay.LayoutView()
view.load_layout(os.environ["STREAM_GDS"])
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.clear_layers()
for layer, color in ((20, 0xe8c060), (40, 0xd07070), (60, 0x6080d0), (70, 0x40a040)):
    properties = lay.LayerProperties()
    properties.source = f"{layer}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(os.environ["STREAM_PNG"], 1400, 420)
print("FLOW: picture", os.environ["STREAM_PNG"])
}

set lefs [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $macros {
    lappend lefs $platform/lef/$macro.lef
}
set env(STREAM_LYT)      $platform/KLayout/asap7.lyt
set env(STREAM_LEFS)     [join $lefs]
set env(STREAM_CELLS)    [join [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]]
set env(STREAM_ABSTRACT) fake
set env(STREAM_DEF)      [file normalize $stage_dir/$top.def]
set env(STREAM_GDS)      [file normalize $stage_dir/$top.gds]
set env(STREAM_PNG)      [file normalize $stage_dir/$top.png]
set env(QT_QPA_PLATFORM) offscreen
puts [exec $::env(PYTHON_EXE) - << $stream 2>@1]
