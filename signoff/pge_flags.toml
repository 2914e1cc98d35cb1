# ---------------------------------------------------------------------------
# pge_flags.toml : sign-off of the saturation flags change, 1.06 GHz grade
# ---------------------------------------------------------------------------
# Release 1.5: the base layout of the grade with the saturation flags
# built from its spare cells on the metal and via layers alone. The RTL and
# bench are the patched copies under build/change/src, and the synthesis
# netlist is that of the patched copy with the flag registers named after
# the spare flops that they are bound to.
include = "signoff/pge.limits.toml"
design  = "design_flags.json"

[vars]
flow = "build/flow_flags"

[files]
synth = "$flow/synth/pge_bound.v"
def   = "$flow/final/pge.def"
gds   = "$flow/final/pge.gds"

# The base layout of release 1.4 is the start: the change may rewire and
# reroute, and nothing else. Its cells, their masters and places, fill
# included, the clock tree and the pins stay as they are.
[frozen]
start  = "build/flow/final/pge.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "metal-only change: the saturation flags are built from spare cells bound in place, so that no base layer changes"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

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

# Cells of the layout: the hold budget of the specification (section 16.7)
# plans about 3,000 hold buffers, which brings the placed cells under
# 40,000 (release 1.0 had 47,554 with 13,660 hold buffers)
[[goal]]
figure = "placed_cells"
max = 40000

# Hand-off views of the change, committed from make change-views. The
# abstract is release 1.4's, byte for byte, since no pin or obstruction
# changes.
[[rebuilt]]
committed = "views/pge.lef"
built     = "$flow/views/pge.lef"

[[rebuilt]]
committed = "views/pge_flags_ss.lib"
built     = "$flow/views/pge_ss.lib"

[[rebuilt]]
committed = "views/pge_flags_tt.lib"
built     = "$flow/views/pge_tt.lib"

[[rebuilt]]
committed = "views/pge_flags_ff.lib"
built     = "$flow/views/pge_ff.lib"

# Faults for the project's own checks, on the change's layout and the
# patched copy
[[fault]]
name    = "stall_unknown_after_reset"
patch   = "tests/cases/stall_unknown_after_reset.patch"
command = "make change-xcheck"
says    = "XCHECK FAIL"

[[fault]]
name    = "cut_scan_chain"
build   = "bash tests/cases/cut_scan_chain.sh $flow/final/pge.v"
command = "make change-scan-shift"
says    = "FAIL chain"
needs   = ["$flow/final/pge.v"]

[[fault]]
name    = "dropped_model_arc"
build   = "tclsh tests/cases/drop_model_arc.tcl $flow/views $flow/views"
command = "make change-model-check"
says    = "FAIL link inputs"
needs   = ["$flow/final/pge.v", "$flow/final/pge_ss.spef", "$flow/final/pge_ff.spef", "$flow/views/pge_ss.lib", "$flow/views/pge_ff.lib", "$flow/views/pge_func.sdc"]
