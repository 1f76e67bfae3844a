# ============================================================================
# eco.tcl : cck_ingress edits on the routed database
# ============================================================================

# Output ports
buffer_output_ports

# Slew, setup and hold on the extracted wires
strengthen_slew_drivers
repair_setup_by_sizing
repair_hold 10 10
