# ============================================================================
# setup.tcl : OpenROAD session start for one level
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set level    $::env(LEVEL)
set out_dir  $::env(OUT_DIR)

source $flow_dir/lib/kit.tcl
source $flow_dir/lib/outline.tcl
source $flow_dir/lib/guard.tcl
source $flow_dir/$level/setup.tcl

set_thread_count $::env(THREADS)
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach file $cell_lefs {
    read_lef $file
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}
# Partitions by their trial views, from placement, and by their hand-off
# views when the level's own hand-off views are written
set partition_view_dir trial
if {[info exists ::env(VIEW_STAGE)] && $::env(VIEW_STAGE) eq "final"} {
    set partition_view_dir .
}
foreach partition $partitions {
    read_lef $::env(BUILD_DIR)/$partition/$partition_view_dir/$partition.lef
}

# ----------------------------------------------------------------------------
# Timing views, at the slow corner unless a view of another is written
# ----------------------------------------------------------------------------
set corner SS
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
}

# Standard cells first, so that the SDC is read in their units (ps, fF)
foreach file [kit_liberty $corner] {
    read_liberty $file
}
foreach file [kit_macro_liberty $macros] {
    read_liberty $file
}
foreach partition $partitions {
    read_liberty $::env(BUILD_DIR)/$partition/$partition_view_dir/${partition}_$corner.lib
}

# ----------------------------------------------------------------------------
# Stage procedures
# ----------------------------------------------------------------------------
proc load_stage {stage} {
    read_db $::out_dir/$stage.odb
}

proc save_stage {stage} {
    write_db $::out_dir/$stage.odb.part
    file rename -force $::out_dir/$stage.odb.part $::out_dir/$stage.odb
}

# Functional-mode SDC, then the kit's wire estimates. The flow leaves scan_en
# free, because repair skips a net under case analysis and the enable would
# reach every scan flop unbuffered.
proc read_constraints {} {
    set_dont_use [get_lib_cells $::placement_dont_use]
    read_sdc_strict $::flow_dir/../constraints/$::design.func.sdc
    unset_case_analysis [get_ports scan_en]
    source $::platform/setRC.tcl
    # The platform estimates clock wires at 51 ohm/um, M5 has 19
    set_wire_rc -clock -layer M5
    # The kit sets no fanout limit. Without one, repair left the scan enable
    # and some decoded selects as nets of 100 to 200 pins, which the detailed
    # router warned of (DRT-0120) and took most of its time on.
    set_max_fanout $::flow_max_fanout [current_design]
    foreach {layer resistance} $::extra_layer_resistance {
        set_layer_rc -layer $layer -resistance $resistance
    }
}
