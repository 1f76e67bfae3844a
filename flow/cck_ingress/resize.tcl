# ============================================================================
# resize.tcl : cck_ingress resizing and timing repair after placement
# ============================================================================

source $::env(FLOW_DIR)/lib/setup.tcl
source $flow_dir/lib/repair.tcl
source $flow_dir/lib/report.tcl

load_stage stitched
read_constraints
buffer_ports_at_pins {input}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair, then setup
# ----------------------------------------------------------------------------
repair_electrical
detailed_placement
repair_setup
repair_electrical
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair buffers join the supply nets, then the placed design is checked
global_connect
check_flow_guards

estimate_parasitics -placement
report_stage place
save_stage place
