# ============================================================================
# cck_ingress.toml : sign-off configuration of cck_ingress
# ============================================================================

include = "signoff/cck_ingress.limits.toml"
design  = "designs/cck_ingress.json"

[files]
synth = "build/flow/cck_ingress/synth.v"
odb   = "build/flow/cck_ingress/final.odb"
gds   = "build/flow/cck_ingress/final.gds"

# ----------------------------------------------------------------------------
# Port budgets of the specification (section 15), in ns at SS
# ----------------------------------------------------------------------------
[[timing.port]]
name   = "clk"
driver = "BUFx4f_ASAP7_75t_R"

[[timing.port]]
name     = "ev_*"
input_ns = [-0.015, 0.48]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "bk_*"
output_ns = [0.0, 0.36]
load_ff   = 3.0

[[timing.port]]
name      = "tp_*"
output_ns = [0.0, 0.605]
load_ff   = 4.0

[[timing.port]]
name     = "ig_*"
input_ns = [0.0, 0.405]
driver   = "SDFHx1_ASAP7_75t_R"

[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.626]
driver   = "SDFHx1_ASAP7_75t_R"

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [-0.015, 0.51]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [-0.015, 4.11]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.252]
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
