# Paging engine, eight-bank derivative: the specification's limits for the flat block
kind = "block"
kit = "asap7"
cells = 60000                      # twice the planned 30,000 for eight banks

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer = "M7"                   # signals and clocks on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64 = 3.5      # frame bank, accessed every cycle
macro_mw.fakeram_32x46 = 1.0       # tag macro
macro_mw.fakeregfile_64x64 = 1.0   # replay queue macro

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943                  # 1.06 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.028]

# Port budgets in functional mode
[[timing.port]]
name = "emu*"
modes = ["func"]
input_ns = [0.0, 0.377]            # 40%, neighbours abut
output_ns = [0.0, 0.377]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "link*"
modes = ["func"]
input_ns = [0.0, 0.424]            # 45%, configuration included
output_ns = [0.0, 0.424]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "stall"
modes = ["func"]
output_ns = [0.0, 0.519]           # 55%, clock controller across the quadrant
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# Throughput and fixed latencies from the sustained workload
[[goal]]
figure = "bench_hit_gbps"
min = 270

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

# Outline, frozen at the derivative's RTL freeze: 294.84 x 84.24 um (3.5:1),
# core 290.52 x 79.92 um, from its first synthesis at 47%
[[goal]]
figure = "die_area_um2"
max = 24838
