# ============================================================================
# place.tcl : cck_top global placement and scan stitching
# ============================================================================

source $::env(FLOW_DIR)/lib/setup.tcl
source $flow_dir/lib/scan.tcl

load_stage floorplan
read_constraints

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
source $flow_dir/$level/clock.tcl
global_placement -density $place_density -timing_driven -routability_driven
save_stage global_place

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The top's segment follows bank 0, whose scan outputs drive the top's
stitch_scan_chains clk [port_nets scan_out $scan_chains] scan_out \
    $scan_row_rise $scan_direction $scan_lockup

# A fresh session resizes: the timer is rebuilt from the stitched netlist
save_stage stitched
