rtl/pge_pkg.sv
rtl/clock_gate.sv
rtl/macro_clock_gate.sv
rtl/reset_sync.sv
rtl/frame_bank_ram.sv
rtl/tag_ram.sv
rtl/queue_ram.sv
rtl/port_input.sv
rtl/lookup.sv
rtl/tag_state.sv
rtl/forward_crossbar.sv
rtl/frame_bank.sv
rtl/return_crossbar.sv
rtl/port_output.sv
rtl/replay_queue.sv
rtl/miss_handler.sv
rtl/link_receive.sv
rtl/link_transmit.sv
rtl/configuration.sv
rtl/stall_control.sv
rtl/pge.sv
