# ---------------------------------------------------------------------------
# pge.toml : sign-off configuration of the paging engine
# ---------------------------------------------------------------------------
include = "signoff/pge.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/pge.v"
def   = "build/flow/final/pge.def"
gds   = "build/flow/final/pge.gds"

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

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
