# ============================================================================
# stage_finish.tcl : fill, final database, netlist and timing of a level
# ============================================================================

source $::env(FLOW_DIR)/lib/corners.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/route.tcl
source $flow_dir/lib/finish.tcl
source $flow_dir/lib/clock_tree.tcl

load_stage eco2
set ::clock_tree_built 1
read_constraints

fill_rows
check_flow_guards
write_final

extract_corners final
report_clock_tree final
report_stage final
report_corners final
