# ============================================================================
# corners.tcl : session start with slow and fast corners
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
# Partitions by their hand-off views, from routing
foreach partition $partitions {
    read_lef $::env(BUILD_DIR)/$partition/$partition.lef
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# Setup is judged at SS, hold at every corner, because sign-off holds each
# of SS, TT and FF to it. The memories have a typical view only, which stands
# in at every corner under the SDC's derate.
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
    foreach file [kit_liberty $corner] {
        read_liberty -corner $corner $file
    }
    foreach file [kit_macro_liberty $macros] {
        read_liberty -corner $corner $file
    }
    foreach partition $partitions {
        read_liberty -corner $corner $::env(BUILD_DIR)/$partition/${partition}_$corner.lib
    }
}

# ----------------------------------------------------------------------------
# Stage helpers
# ----------------------------------------------------------------------------
proc load_stage {stage} {
    read_db $::out_dir/$stage.odb
}

proc save_stage {stage} {
    write_db $::out_dir/$stage.odb.part
    file rename -force $::out_dir/$stage.odb.part $::out_dir/$stage.odb
}

# The SDC can be read once before the tree and once after it in a session,
# because OpenSTA can't replace an input delay that has a reference pin.
# Scan enable is left free, as in the earlier stages, so that shift paths get
# hold repair.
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

# ----------------------------------------------------------------------------
# Corner report
# ----------------------------------------------------------------------------
# Setup and hold at every corner, in ps, with scan_en held low
proc report_corners {stage} {
    set_case_analysis 0 [get_ports scan_en]
    set channel [open $::out_dir/${stage}_corners.rpt w]
    puts $channel "stage        $stage"
    foreach corner $::corners {
        set row {}
        foreach {name side} {setup max hold min} {
            lappend row $name [sta::worst_slack -corner $corner -$side] \
                [sta::total_negative_slack -corner $corner -$side]
        }
        puts $channel [format "%-4s %s_wns_ps %8.1f  tns_ps %10.1f  %s_wns_ps %8.1f  tns_ps %10.1f" \
            $corner {*}$row]
    }
    close $channel
    unset_case_analysis [get_ports scan_en]
    exec cat $::out_dir/${stage}_corners.rpt >@ stdout
}
