# ============================================================================
# kit.tcl : ASAP7 library files and cell choices
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

# RVT is named first: flops, ties and clock buffers come from it
set vt_flavors {RVT LVT SLVT}

# ----------------------------------------------------------------------------
# Liberty by corner (SS, TT, FF)
# ----------------------------------------------------------------------------
proc kit_liberty {corner {flavors {}}} {
    if {$flavors eq ""} { set flavors $::vt_flavors }
    set files {}
    foreach vt $flavors {
        foreach group {INVBUF SIMPLE AO OA} date {220122 211120 211120 211120} {
            lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
        }
        lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# The memories of the design, which have a typical view only
set memories {fakeregfile_128x64 fakeram_256x64}

proc kit_macro_liberty {macros} {
    lmap macro $macros { format %s/%s.lib $::lib_dir $macro }
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavors {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASR*}

# After the swap, scan flops and clock gates may be resized
set placement_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL*}

set tie_high      {TIEHIx1_ASAP7_75t_R H}
set tie_low       {TIELOx1_ASAP7_75t_R L}
set tie_high_pin  TIEHIx1_ASAP7_75t_R/H
set tie_low_pin   TIELOx1_ASAP7_75t_R/L
set driver_cell   BUFx2_ASAP7_75t_R
set scan_cell     SDFHx1_ASAP7_75t_R
set lockup_cell   DLLx1_ASAP7_75t_R
set tap_cell      TAPCELL_ASAP7_75t_R
set site          asap7sc7p5t

# Fanout limit that the flow's repair works to (the kit sets none)
set flow_max_fanout 24
