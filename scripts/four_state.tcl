# ============================================================================
# four_state.tcl : flat unoptimised netlist of cck_top for Icarus
# ============================================================================

yosys -import

set out_dir   $::env(OUT_DIR)
set file_list $::env(FILE_LIST)
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Cells and macros as black boxes
# ----------------------------------------------------------------------------
# Their simulation models are compiled with the netlist
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_liberty -lib $lib_dir/fakeram_256x64.lib
read_liberty -lib $lib_dir/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
read_slang -D SYNTHESIS --ignore-assertions --top cck_top -F $file_list
hierarchy -check -top cck_top
chformal -remove
delete t:\$print

# ----------------------------------------------------------------------------
# Flattening
# ----------------------------------------------------------------------------
# No opt, setundef or abc pass: each of them may resolve an unknown that the
# RTL would carry. Memories become plain flops without initial values.
yosys proc
flatten
opt_clean
memory -nomap
memory_map
opt_clean

# Single-bit generic gates are more pessimistic, and much slower to compile
if {$::env(NETLIST_KIND) eq "gates"} {
    techmap
    opt_clean
}

tee -o $out_dir/netlist_stat.txt stat
write_verilog -noattr $out_dir/cck_top_flat.v
