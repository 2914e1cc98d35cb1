# ---------------------------------------------------------------------------
# handoff_func_1g25.sdc : functional mode constraints of the timing model, 1.25 GHz grade
# ---------------------------------------------------------------------------
# Times in ps, capacitances in fF. make views puts the clock arrival table
# of the final layout ahead of the text below to make the hand-off file.

# ===========================================================================
# Clocks
# ===========================================================================
set clock_period 800

# The clock is propagated, so that the model's arcs keep the insertion delay
# from the clk pin. With an ideal clock the timer takes it out of them.
create_clock -name clk -period $clock_period [get_ports clk]
set_propagated_clock [get_clocks clk]

# The registers outside the block are clocked by a virtual clock whose source
# latency is the clock arrival, early and late, at the block's register
# nearest the mean arrival. The model's arcs count from the clk pin, so the
# port budgets below then count from the mean arrival at the registers.
create_clock -name outside -period $clock_period

# The arrival differs by corner, so it is taken from the table for the one
# model library that is loaded.
set arrivals [lmap {library arrival} $clock_arrival {
    if {![llength [get_libs -quiet $library]]} {
        continue
    }
    set arrival
}]
if {[llength $arrivals] != 1} {
    error "load exactly one of the model libraries [dict keys $clock_arrival]"
}
lassign [lindex $arrivals 0] early_arrival late_arrival
set_clock_latency -source -early $early_arrival [get_clocks outside]
set_clock_latency -source -late  $late_arrival  [get_clocks outside]

set_clock_uncertainty -setup 28 [get_clocks {clk outside}]
set_clock_uncertainty -hold   8 [get_clocks {clk outside}]

# On-chip variation. The model's clock-to-output arcs are written without
# derates and its setup and hold arcs with them, so the cell derate here
# falls on the clock-to-output arcs alone.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ===========================================================================
# Mode
# ===========================================================================
set_case_analysis 0 [get_ports scan_en]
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
set reset_input       [get_ports {rst_n}]

set_load 4 $emulation_outputs
set_load 6 $link_outputs
set_load 8 $control_outputs
set_load 4 $scan_outputs

# Emulation ports: 40% of the period
set_input_delay  -clock outside -max 320 $emulation_inputs
set_input_delay  -clock outside -min   0 $emulation_inputs
set_output_delay -clock outside -max 320 $emulation_outputs
set_output_delay -clock outside -min   0 $emulation_outputs

# Board memory link: 45%
set_input_delay  -clock outside -max 360 $link_inputs
set_input_delay  -clock outside -min   0 $link_inputs
set_output_delay -clock outside -max 360 $link_outputs
set_output_delay -clock outside -min   0 $link_outputs

# Clock controller: 55%
set_input_delay  -clock outside -max 440 $control_inputs
set_input_delay  -clock outside -min   0 $control_inputs
set_output_delay -clock outside -max 440 $control_outputs
set_output_delay -clock outside -min   0 $control_outputs

# Scan chain ends: 40%
set_input_delay  -clock outside -max 320 $scan_inputs
set_input_delay  -clock outside -min   0 $scan_inputs
set_output_delay -clock outside -max 320 $scan_outputs
set_output_delay -clock outside -min   0 $scan_outputs

# ===========================================================================
# Reset
# ===========================================================================
# rst_n is asynchronous to clk. The bound keeps the wire from the pin to the
# first synchronizer flop short, and hold has no meaning for it.
set_input_delay 0 -clock clk $reset_input
set_max_delay 400 -ignore_clock_latency -from $reset_input
set_false_path -hold -from $reset_input
