# ============================================================================
# cck_bank.toml : sign-off configuration of cck_bank
# ============================================================================

include = "signoff/cck_bank.limits.toml"
design  = "designs/cck_bank.json"

[files]
synth = "build/flow/cck_bank/synth.v"
odb   = "build/flow/cck_bank/final.odb"
gds   = "build/flow/cck_bank/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/cck_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cck_bank.shift.sdc"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
