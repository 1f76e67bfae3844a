# ============================================================================
# eco.tcl : cck_ingress edits on the routed database
# ============================================================================

# Output ports
buffer_output_ports

# Slew, setup and hold on the extracted wires
repair_electrical
repair_setup
repair_hold 10 10
