# ============================================================================
# eco.tcl : cck_top edits on the routed database
# ============================================================================

# Slew, setup and hold on the extracted wires
repair_electrical
repair_setup
repair_hold 10 10
