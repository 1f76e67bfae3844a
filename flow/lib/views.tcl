# ============================================================================
# views.tcl : abstract LEF and slow-corner Liberty of a partition
# ============================================================================

source $::env(FLOW_DIR)/lib/setup.tcl

load_stage place
set ::abstract_view 1
read_constraints
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
write_timing_model -library_name ${design}_SS $out_dir/${design}_SS.lib.part
file rename -force $out_dir/${design}_SS.lib.part $out_dir/${design}_SS.lib
