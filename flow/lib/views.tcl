# ============================================================================
# views.tcl : abstract LEF and one corner's Liberty of a partition
# ============================================================================
# VIEW_STAGE=place writes the trial views from the placed partition, on ideal
# clocks, for the top's floorplan and placement. VIEW_STAGE=final writes the
# hand-off views from the routed partition, with its clock tree propagated
# and its extracted parasitics. Each corner is written in a session of its
# own, since with several loaded the fast view gets the slow corner's delays.

source $::env(FLOW_DIR)/lib/setup.tcl

set stage $::env(VIEW_STAGE)
set view_dir [expr {$stage eq "final" ? $out_dir : "$out_dir/trial"}]
file mkdir $view_dir

load_stage $stage
set ::abstract_view 1
if {$stage eq "final"} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    read_spef $out_dir/final.spef
} else {
    read_constraints
    estimate_parasitics -placement
}

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib.part
file rename -force $view_dir/${design}_$corner.lib.part $view_dir/${design}_$corner.lib
