tb/pge_bench_size.sv
tb/pge_reference.sv
tb/pge_board.sv
tb/pge_clock_control.sv
tb/pge_tb.sv
