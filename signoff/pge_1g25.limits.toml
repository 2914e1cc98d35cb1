# Paging engine, 1.25 GHz speed grade: the specification's limits for the
# flat block at 800 ps. The outline, layers, fixed latencies, miss costs,
# scan shift and static drop are those of the 1.06 GHz block; the port
# budgets keep their shares of the period; the macro power scales with the
# access rate (3.5 and 1.0 mW at 1.06 GHz).
kind = "block"
kit = "asap7"
cells = 96000                      # twice the planned 48,000

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer = "M7"                   # signals and clocks on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64 = 4.13     # frame bank, accessed every cycle at 1.25 GHz
macro_mw.fakeram_32x46 = 1.18      # tag macro
macro_mw.fakeregfile_64x64 = 1.18  # replay queue macro

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800                  # 1.25 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.028]

# Port budgets in functional mode, the same shares of the period
[[timing.port]]
name = "emu*"
modes = ["func"]
input_ns = [0.0, 0.320]            # 40%, neighbours abut
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "link*"
modes = ["func"]
input_ns = [0.0, 0.360]            # 45%, configuration included
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "stall"
modes = ["func"]
output_ns = [0.0, 0.440]           # 55%, clock controller across the quadrant
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# Throughput and fixed latencies from the sustained workload
[[goal]]
figure = "bench_hit_gbps"
min = 318                          # four 64-bit hits a cycle at 1.25 GHz: 320 Gb/s

[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

[[goal]]
figure = "bench_stall_latency_cycles"
max = 4

# Miss cost in link cycles beyond the board latency
[[goal]]
figure = "clean_miss_link_cycles"
value = "bench_clean_miss_cycles - bench_board_latency_cycles"
max = 32

[[goal]]
figure = "dirty_miss_link_cycles"
value = "bench_dirty_miss_cycles - bench_board_latency_cycles"
max = 64

# The outline of the 1.06 GHz block: 362.88 x 103.68 um (3.5:1), never grows
[[goal]]
figure = "die_area_um2"
max = 37624
