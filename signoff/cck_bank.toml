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
input_ns = [0.0, 0.385]
driver   = "SDFHx1_ASAP7_75t_R"

[[timing.port]]
name      = "vd_*"
output_ns = [-0.035, 0.245]
load_ff   = 5.0

[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.626]
driver   = "SDFHx1_ASAP7_75t_R"

# Scan data comes from the previous level's chain-end latch, which opens on
# the falling edge, so its earliest change is half a period less 50 ps of
# skew between the two levels' trees
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.45, 0.8]
driver   = "DLLx1_ASAP7_75t_R"

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [4.95, 5.3]
driver   = "DLLx1_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
output_ns = [-0.03, 0.275]
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Scan, stitched at placement
# ----------------------------------------------------------------------------
# The RTL declares the scan ports, with scan_out tied low; the flow swaps
# every flop for its scan twin and stitches the chains after placement
# (specification, section 14), so equivalence compares mode func.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, in the flow's own scan step"

# Where a chain passes from one clock branch to another, and at each chain's
# end, the stitching puts a DLLx1 lockup latch, clocked by the launching
# flop's branch, so that a shifted bit is held for half a cycle against the
# skew to the next branch or level (specification, section 14)
[[allow]]
what   = "latch"
names  = ["scan_branch_lockup_*", "scan_lockup_*"]
reason = "lockup latches between clock branches and at chain ends in the scan chains"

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
