# ============================================================================
# stage_route.tcl : global route, antennas and detailed route of a level
# ============================================================================

source $::env(FLOW_DIR)/lib/corners.tcl
source $flow_dir/lib/repair.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/route.tcl

load_stage cts
set ::clock_tree_built 1
read_constraints

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
route_globally
estimate_parasitics -global_routing

# A level's own clock balance, measured again on the global routes, and the
# level routed globally again. The resizer then stops on the routes'
# parasitics (EST-0104) until they are estimated from placement once.
set balance_hook $flow_dir/$level/clock_balance.tcl
if {[file exists $balance_hook]} {
    source $flow_dir/lib/clock_tree.tcl
    source $balance_hook
    rebalance_clock_groups
    route_globally
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}
report_corners global_route
repair_routed
report_corners global_repair
check_global_timing

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit has no diode cell (GRT-0246), so antennas are checked after
# detailed routing only; repair_antennas here did nothing and, after a
# global route that ended with overflow allowed, left no routes for the
# parasitic estimate (EST-0005).
check_placement -verbose
global_connect
estimate_parasitics -global_routing
save_stage global_route

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
route_in_detail
puts "detailed route: [route_violations] violations"

check_flow_guards
save_stage route

# Extraction drops the router's patches, so it follows the save
extract_corners route
report_stage route
report_corners route
