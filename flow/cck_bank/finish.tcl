# ============================================================================
# finish.tcl : cck_bank fill, final database, netlist and timing
# ============================================================================

source $::env(FLOW_DIR)/lib/corners.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/route.tcl
source $flow_dir/lib/finish.tcl

load_stage route
set ::clock_tree_built 1
read_constraints

fill_rows
check_flow_guards
write_final

extract_corners final
report_stage final
report_corners final
