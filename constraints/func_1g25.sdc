# ---------------------------------------------------------------------------
# func_1g25.sdc : functional mode constraints of the paging engine, 1.25 GHz grade
# ---------------------------------------------------------------------------
# Times in ps, capacitances in fF. The text of func.sdc with the grade's
# period and the same shares of it at the ports.

# ===========================================================================
# Clock
# ===========================================================================
set clock_period 800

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
# Scan is idle in functional mode: every scan flop takes its data input and
# every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# The reset synchronizer drives the logic. The direct path from rst_n exists
# for scan only.
set_case_analysis 0 [get_ports test_mode]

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

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Emulation ports: 40% of the period, the processor arrays abut
set_input_delay  {*}$outside -max 320 $emulation_inputs
set_input_delay  {*}$outside -min   0 $emulation_inputs
set_output_delay {*}$outside -max 320 $emulation_outputs
set_output_delay {*}$outside -min   0 $emulation_outputs

# Board memory link: 45%
set_input_delay  {*}$outside -max 360 $link_inputs
set_input_delay  {*}$outside -min   0 $link_inputs
set_output_delay {*}$outside -max 360 $link_outputs
set_output_delay {*}$outside -min   0 $link_outputs

# Clock controller: 55%, it sits across the quadrant
set_input_delay  {*}$outside -max 440 $control_inputs
set_input_delay  {*}$outside -min   0 $control_inputs
set_output_delay {*}$outside -max 440 $control_outputs
set_output_delay {*}$outside -min   0 $control_outputs

# Scan chain ends: 40%, as the emulation ports
set_input_delay  {*}$outside -max 320 $scan_inputs
set_input_delay  {*}$outside -min   0 $scan_inputs
set_output_delay {*}$outside -max 320 $scan_outputs
set_output_delay {*}$outside -min   0 $scan_outputs

# ===========================================================================
# Reset
# ===========================================================================
# rst_n is asynchronous to clk and enters only the first flop of the reset
# synchronizer, which resolves it. The delay ties the port to the ideal
# clock edge, without the mean arrival's reference pin, so that the flop is
# a timed endpoint and the bound below counts from the pin alone.
set_input_delay 0 -clock clk $reset_input

# The bound keeps the wire from the west pin to the first flop short, with
# the clock tree left out because the edge of rst_n has no relation to it.
set_max_delay 400 -ignore_clock_latency -from $reset_input

# Hold has no meaning for an asynchronous input: the synchronizer resolves
# an edge that comes at any time.
set_false_path -hold -from $reset_input
