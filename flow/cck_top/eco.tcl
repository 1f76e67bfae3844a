# ============================================================================
# eco.tcl : cck_top edits on the routed database
# ============================================================================

# Slew, setup and hold on the extracted wires
strengthen_slew_drivers
repair_setup_by_sizing
repair_hold 10 10
