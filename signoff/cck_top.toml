# ============================================================================
# cck_top.toml : sign-off configuration of cck_top
# ============================================================================

include = "signoff/cck_top.limits.toml"
design  = "designs/cck_top.json"

[files]
synth = "build/flow/cck_top/synth.v"
odb   = "build/flow/cck_top/final.odb"
gds   = "build/flow/cck_top/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/cck_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cck_top.shift.sdc"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
