# ============================================================================
# cck_ingress.toml : sign-off configuration of cck_ingress
# ============================================================================

include = "signoff/cck_ingress.limits.toml"
design  = "designs/cck_ingress.json"

[files]
synth = "build/flow/cck_ingress/synth.v"
odb   = "build/flow/cck_ingress/final.odb"
gds   = "build/flow/cck_ingress/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/cck_ingress.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cck_ingress.shift.sdc"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
