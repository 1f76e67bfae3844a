# ============================================================================
# views.tcl : abstract LEF and one corner's Liberty of a partition
# ============================================================================

source $::env(FLOW_DIR)/lib/setup.tcl

load_stage place
set ::abstract_view 1
read_constraints
estimate_parasitics -placement

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib.part
file rename -force $out_dir/${design}_$corner.lib.part $out_dir/${design}_$corner.lib
