# ---------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints of the paging engine
# ---------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ===========================================================================
# Clock
# ===========================================================================
set clock_period 10000

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are characterized at the typical corner only, so they take
# twice the derate of the cells.
foreach macro {fakeram_256x64 fakeram_32x46 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ===========================================================================
# Mode
# ===========================================================================
# Shift: every scan flop takes its scan input, and every clock gate is held
# open so that the whole chain shifts on each edge.
set_case_analysis 1 [get_ports scan_en]

# The tester drives reset through rst_n directly, around the synchronizer.
set_case_analysis 1 [get_ports test_mode]

# ===========================================================================
# Ports by interface
# ===========================================================================
set emulation_inputs  [get_ports {emu?_valid emu?_write emu?_addr[*] emu?_wdata[*]}]
set emulation_outputs [get_ports {emu?_rdata[*]}]
set link_inputs       [get_ports {link_in_valid link_in_data[*] link_out_ready}]
set link_outputs      [get_ports {link_in_ready link_out_valid link_out_data[*]}]
set control_inputs    [get_ports {step_enable}]
set control_outputs   [get_ports {stall}]
set scan_inputs       [get_ports {scan_in[*]}]
set scan_outputs      [get_ports {scan_out[*]}]
set test_inputs       [get_ports {scan_en test_mode}]
set reset_input       [get_ports {rst_n}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $emulation_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $link_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $control_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $scan_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $test_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $reset_input
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]

set_load 4 $emulation_outputs
set_load 6 $link_outputs
set_load 8 $control_outputs
set_load 4 $scan_outputs

# Budgets from the mean clock arrival, as shares of the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chain ends and reset: 40%, from the tester
set_input_delay  {*}$outside -max 4000 [concat $scan_inputs $reset_input]
set_input_delay  {*}$outside -min    0 [concat $scan_inputs $reset_input]
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min    0 $scan_outputs

# Emulation ports: 40%
set_input_delay  {*}$outside -max 4000 $emulation_inputs
set_input_delay  {*}$outside -min    0 $emulation_inputs
set_output_delay {*}$outside -max 4000 $emulation_outputs
set_output_delay {*}$outside -min    0 $emulation_outputs

# Board memory link: 45%
set_input_delay  {*}$outside -max 4500 $link_inputs
set_input_delay  {*}$outside -min    0 $link_inputs
set_output_delay {*}$outside -max 4500 $link_outputs
set_output_delay {*}$outside -min    0 $link_outputs

# Clock controller: 55%
set_input_delay  {*}$outside -max 5500 $control_inputs
set_input_delay  {*}$outside -min    0 $control_inputs
set_output_delay {*}$outside -max 5500 $control_outputs
set_output_delay {*}$outside -min    0 $control_outputs

# ===========================================================================
# Reset
# ===========================================================================
# In test mode the synchronizer's output is deselected and rst_n drives the
# logic directly, so what the synchronizer's first flop captures reaches no
# register. Its hold check from the tester's edge is therefore removed.
set_false_path -hold -from $reset_input -to [get_pins u_reset_sync.u_first/D]

