# ---------------------------------------------------------------------------
# pge_8banks.toml : sign-off of the eight-bank derivative
# ---------------------------------------------------------------------------
# The RTL and bench are the generated copy of 8 banks under
# build/change_8banks/src, with the function of the saturation flags change.
include = "signoff/pge_8banks.limits.toml"
design  = "design_8banks.json"

[vars]
flow = "build/flow_8banks"

[files]
synth = "$flow/synth/pge_8banks.v"
def   = "$flow/final/pge_8banks.def"
gds   = "$flow/final/pge_8banks.gds"

# Power of the sustained workload's hit window, between the two figures
# that its run prints, without the preload of misses and the closing flush.
# The run prints them as workload_start_ns and workload_end_ns; the bench
# check records them as bench_workload_start_ns and bench_workload_end_ns.
[power]
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"

# Macros
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["sim/fakeram_32x46.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# Scan and reset
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin into the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the synchronizer so that the tester controls reset directly"

# Structure
[[allow]]
what   = "unread_input"
names  = ["emu*_addr[0]", "emu*_addr[1]", "emu*_addr[2]"]
reason = "accesses are whole 64-bit words, so the byte offset within the word is ignored"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Ports that the locked limits leave open, functional mode
[[timing.port]]
name = "step_enable"
modes = ["func"]
input_ns = [0.0, 0.519]            # 55%, clock controller across the quadrant
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.377]            # 40%, as the emulation ports
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.377]
load_ff = 4

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_L"

# Shift mode: the same shares of the 10 ns period
[[timing.port]]
name = "emu*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "link*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "stall"
modes = ["shift"]
output_ns = [0.0, 5.5]
load_ff = 8

[[timing.port]]
name = "step_enable"
modes = ["shift"]
input_ns = [0.0, 5.5]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 4.0]              # the tester drives reset around the synchronizer

# Cells of the layout: about 30,000 to 32,000 are planned (the
# specification, section 21), under the project's goal of 40,000
[[goal]]
figure = "placed_cells"
max = 40000

# Power of the hit window (specification, power recovery), the project's
# own goals of release 1.7, not locked. The fold-only baseline of run 43
# gave 100.235 mW at TT, of which 18.551 mW in the standard cells
# (power_mw - macro_power_mw). The power is bound 15% below the baseline,
# and the standard-cell power at the baseline's.
[[goal]]
figure = "power_mw"
max = 85.19                      # 0.85 x 100.235 mW, run 43

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 18.551                      # run 43

# Hand-off views, committed from make views BANKS=8
[[rebuilt]]
committed = "views/pge_8banks.lef"
built     = "$flow/views/pge_8banks.lef"

[[rebuilt]]
committed = "views/pge_8banks_ss.lib"
built     = "$flow/views/pge_8banks_ss.lib"

[[rebuilt]]
committed = "views/pge_8banks_tt.lib"
built     = "$flow/views/pge_8banks_tt.lib"

[[rebuilt]]
committed = "views/pge_8banks_ff.lib"
built     = "$flow/views/pge_8banks_ff.lib"

[[rebuilt]]
committed = "views/pge_8banks_func.sdc"
built     = "$flow/views/pge_8banks_func.sdc"

[[rebuilt]]
committed = "views/pge_8banks_shift.sdc"
built     = "$flow/views/pge_8banks_shift.sdc"

# Faults for the project's own checks
[[fault]]
name    = "stall_unknown_after_reset"
patch   = "tests/cases/stall_unknown_after_reset.patch"
command = "make xcheck BANKS=8"
says    = "XCHECK FAIL"

[[fault]]
name    = "cut_scan_chain"
build   = "bash tests/cases/cut_scan_chain.sh $flow/final/pge_8banks.v"
command = "make scan-shift BANKS=8"
says    = "FAIL chain"
needs   = ["$flow/final/pge_8banks.v"]

[[fault]]
name    = "swapped_pins"
build   = "python3 tests/cases/swap_pins.py $flow/place_detail/pge_8banks.def emu1_wdata[3] emu1_rdata[3]"
command = "make check-floorplan BANKS=8"
says    = "FAIL pin order"
needs   = ["$flow/place_detail/pge_8banks.def", "$flow/synth/area.rpt"]

[[fault]]
name    = "dropped_model_arc"
build   = "tclsh tests/cases/drop_model_arc.tcl $flow/views $flow/views pge_8banks"
command = "make model-check BANKS=8"
says    = "FAIL link inputs"
needs   = ["$flow/final/pge_8banks.v", "$flow/final/pge_8banks.spef", "$flow/views/pge_8banks_ss.lib", "$flow/views/pge_8banks_ff.lib", "$flow/views/pge_8banks_func.sdc"]

[[fault]]
name    = "spare_reach_short"
build   = "make spare-remove BANKS=8"
command = "make spare-reach BANKS=8"
says    = "SPARE REACH FAIL"
needs   = ["$flow/final/pge_8banks.def"]
