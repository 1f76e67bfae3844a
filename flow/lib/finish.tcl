# ============================================================================
# finish.tcl : fill and final views of a routed level
# ============================================================================

# Fillers only, in every flavour, because the placer fills beside each cell
# with its own implant. Decap cells placed after routing can break spacing to
# wires.
set filler_cells {}
foreach flavor {R L SL} {
    lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

proc fill_rows {} {
    filler_placement $::filler_cells
    global_connect
    check_placement -verbose
}

# Database, DEF and netlist before extraction, which drops the router's
# patches
proc write_final {} {
    save_stage final
    write_def $::out_dir/final.def
    write_verilog $::out_dir/final.v.part
    file rename -force $::out_dir/final.v.part $::out_dir/final.v
}
