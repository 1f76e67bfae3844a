# ============================================================================
# stage_cts.tcl : clock tree and repair at SS and FF, for every level
# ============================================================================

source $::env(FLOW_DIR)/lib/corners.tcl
source $flow_dir/lib/repair.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/clock_tree.tcl

load_stage place
read_constraints

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# A memory's clock gate is a sink of the register tree, so one tree balances
# flops and memory clock pins. The gate drives the macro's clock pin alone
# and is sized for that pin's slew limit first.
size_memory_clock_gates
set balance_hook $flow_dir/$level/clock_balance.tcl
if {[file exists $balance_hook]} {
    source $balance_hook
    split_clock_groups
}
build_clock_tree
estimate_parasitics -placement
detailed_placement

# The port budgets move to the mean register arrival
set ::clock_tree_built 1
read_constraints
balance_clock_gates
if {[file exists $balance_hook]} {
    balance_clock_groups
}
estimate_parasitics -placement
report_clock_tree cts
report_corners cts_tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold takes 10 ps over the SDC's 8 ps uncertainty, because flat timing
# at the top sees 4 to 6 ps less hold inside a block.
repair_electrical
repair_setup
repair_hold 10 30
detailed_placement
check_placement -verbose

global_connect
check_flow_guards

estimate_parasitics -placement
report_stage cts
report_corners cts
save_stage cts
