# ============================================================================
# cck_bank.toml : sign-off configuration of cck_bank
# ============================================================================

include = "signoff/cck_bank.limits.toml"
design  = "designs/cck_bank.json"

[files]
synth = "build/flow/cck_bank/synth.v"
odb   = "build/flow/cck_bank/final.odb"
gds   = "build/flow/cck_bank/final.gds"

# ----------------------------------------------------------------------------
# Port budgets of the specification (section 15), in ns at SS
# ----------------------------------------------------------------------------
[[timing.port]]
name   = "clk"
driver = "BUFx4f_ASAP7_75t_R"

[[timing.port]]
name     = "in_*"
input_ns = [0.0, 0.091]
driver   = "SDFHx1_ASAP7_75t_R"

[[timing.port]]
name      = "vd_*"
output_ns = [0.0, 0.049]
load_ff   = 5.0

[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.626]
driver   = "SDFHx1_ASAP7_75t_R"

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.72]
driver   = "DLLx1_ASAP7_75t_R"

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 5.22]
driver   = "DLLx1_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.198]
load_ff   = 4.0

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
