# ============================================================================
# place.tcl : cck_bank global placement and scan stitching
# ============================================================================

source $::env(FLOW_DIR)/lib/setup.tcl
source $flow_dir/lib/scan.tcl

load_stage floorplan
read_constraints

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -density $place_density -timing_driven -routability_driven
save_stage global_place

# ----------------------------------------------------------------------------
# Clock gates and scan chains
# ----------------------------------------------------------------------------
source $flow_dir/$level/clock.tcl
stitch_scan_chains clk [port_nets scan_in $scan_chains] scan_out \
    $scan_row_rise $scan_direction $scan_lockup

# A fresh session resizes: the timer is rebuilt from the stitched netlist
save_stage stitched
