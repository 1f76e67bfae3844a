# ============================================================================
# place.tcl : cck_ingress global placement and scan stitching
# ============================================================================

source $::env(FLOW_DIR)/lib/setup.tcl
source $flow_dir/lib/scan.tcl

load_stage floorplan
read_constraints

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -density $place_density -timing_driven -routability_driven

# ----------------------------------------------------------------------------
# Pipeline registers at the logic that feeds them
# ----------------------------------------------------------------------------
# The seen table's selected rows and diagonal are registered once at E4 and
# again in each bank's band at E5, with no logic between. The placer put
# the E4 registers beside their E5 copies, up to 111 um from the row
# multiplexers, and their D wires (40 to 50 fF) then made the level's worst
# paths: -124.8 ps at global route, with 343 ps of slew at the D pin
# (gr8-rows). Each such register moves to the cell that drives its D pin, so
# that the long wire runs from E4 to E5, where the whole cycle is free;
# detailed placement legalises them. On the same flow, the route stage's
# global route then read -95.4 ps after repair, against -394.8 ps without
# the move (a1-gr, a0-gr).
set registers_at_driver {ld_row_e4 diag_e4}
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set match 0
    foreach register $registers_at_driver {
        if {[string first "${register}\\\[" $name] == 0} { set match 1 }
    }
    if {!$match} continue
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    foreach iterm [[$data getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        $inst setLocation $x $y
        incr moved
    }
}
utl::info FLW 110 "$moved pipeline registers moved to the cells that drive them."
save_stage global_place

# ----------------------------------------------------------------------------
# Clock gates and scan chains
# ----------------------------------------------------------------------------
source $flow_dir/$level/clock.tcl
stitch_scan_chains clk [port_nets scan_in $scan_chains] scan_out \
    $scan_row_rise $scan_direction $scan_lockup

# A fresh session resizes: the timer is rebuilt from the stitched netlist
save_stage stitched
