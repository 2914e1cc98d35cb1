# ---------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of the paging engine
# ---------------------------------------------------------------------------
# Words: the source list, the top module and the output folder.
lassign $argv source_list top out_dir

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

# ===========================================================================
# Libraries, slow corner
# ===========================================================================
# LVT is the main flavour and gives the flops and clock gates. SLVT adds
# faster logic, whose share is checked after synthesis.
foreach family {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_LVT_SS_nldm_*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach family {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_SLVT_SS_nldm_*.lib.gz]
}
foreach macro {fakeram_256x64 fakeram_32x46 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram_32x46 fakeregfile_64x64} {
    read_lef $lef_dir/$macro.lef
}
flow_source $platform/setRC.tcl

# ===========================================================================
# Cells
# ===========================================================================
# The smallest drives have poor pin access. DFFHQx4 and the flops with a
# set, reset or falling edge have no scan twin, and scan flops are put in
# by the layout flow.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $::env(NUM_THREADS)

# ===========================================================================
# Registers
# ===========================================================================
# Every register of the source keeps its flop and its polarity, so that the
# RTL checks and the equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ===========================================================================
# Design
# ===========================================================================
set sources {}
set includes {}
set list_dir [file dirname $source_list]
set handle [open $source_list]
foreach line [split [read $handle] \n] {
    regsub {//.*$|#.*$} $line {} line
    foreach word $line {
        if {[regexp {^\+incdir\+(.*)$} $word -> folder]} {
            lappend includes $folder
        } elseif {[regexp {^-I(.+)$} $word -> folder]} {
            lappend includes $folder
        } else {
            lappend sources $word
        }
    }
}
close $handle

set read_options [list -top $top]
foreach folder $includes {
    lappend read_options -include $folder
}
read_rtl {*}$read_options {*}$sources
# The functional constraints of the speed grade (flow/grade_*.mk)
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

# ===========================================================================
# Build and reports
# ===========================================================================
synthesize -effort medium -stages $out_dir/stages

report_results                > $out_dir/results.rpt
report_cell_usage -flat       > $out_dir/cells.rpt
report_design_area            > $out_dir/area.rpt
report_checks -path_count 20  > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
