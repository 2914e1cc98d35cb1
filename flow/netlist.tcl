# ---------------------------------------------------------------------------
# netlist.tcl : netlists of the last layout stage for the equivalence check
# ---------------------------------------------------------------------------
source flow/stage.tcl
read_stage_input

# The full netlist, and a copy without the scan outputs: the RTL ties them
# to zero, and the stitched chains drive them, so the check leaves them out
# on both sides and holds scan_en at zero.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $stage_dir/$top.v

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $stage_dir/${top}_without_scan_out.v
