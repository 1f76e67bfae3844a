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

# ----------------------------------------------------------------------------
# Hardened partitions, by their views from the partition flow
# ----------------------------------------------------------------------------
[[macro]]
name = "cck_bank"
lef  = "build/flow/cck_bank/cck_bank.lef"
gds  = "build/flow/cck_bank/final.gds"
lib  = { slow = "build/flow/cck_bank/cck_bank_SS.lib", typical = "build/flow/cck_bank/cck_bank_TT.lib", fast = "build/flow/cck_bank/cck_bank_FF.lib" }

[[macro]]
name = "cck_ingress"
lef  = "build/flow/cck_ingress/cck_ingress.lef"
gds  = "build/flow/cck_ingress/final.gds"
lib  = { slow = "build/flow/cck_ingress/cck_ingress_SS.lib", typical = "build/flow/cck_ingress/cck_ingress_TT.lib", fast = "build/flow/cck_ingress/cck_ingress_FF.lib" }

# ----------------------------------------------------------------------------
# Budgets of the ports that the locked limits leave open, in ns at SS
# ----------------------------------------------------------------------------
# The reset comes from the same quadrant as the events
[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.35]

# Scan ports carry nothing in mode func and are held to 40% as in shift
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.4]

# Event and verdict ports in mode shift keep their functional budgets
[[timing.port]]
name     = "ev_*"
modes    = ["shift"]
input_ns = [0.0, 0.35]

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
output_ns = [0.0, 0.5]
