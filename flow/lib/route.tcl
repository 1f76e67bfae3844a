# ============================================================================
# route.tcl : global and detailed routing steps
# ============================================================================

# M2 takes the cells' pin access, so it keeps half its tracks free, and M3
# and M4 a third. At 0.25 on M3 to M6 the bank's first detailed-route pass
# left 1,000 spacing and short violations on M3 and M4 in its densest
# stripe; at 0.45 the bank's global route needed 26 extra iterations and the
# incremental route after repair failed (GRT-0232).
set routing_adjustments {M2 0.5 M3 0.35 M4 0.3 M5 0.2 M6 0.2}

# Global-route limits past which detailed routing does not start (ps)
set route_setup_floor -50
set route_hold_floor  -10

proc route_globally {} {
    set_routing_layers -signal [join $::routing_layers -] -clock M4-[lindex $::routing_layers 1]
    foreach {layer adjustment} $::routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    pin_access
    global_route -congestion_report_file $::out_dir/route_congestion.rpt -verbose
}

# Repairs move and add cells, so the guides are redone after them, by a
# whole global route: the incremental route after the bank's repair (138
# hold endpoints) stopped with GRT-0232, congestion too high, although the
# first route had ended with no overflow, since it does not run the extra
# iterations that clear overflow.
proc repair_routed {} {
    estimate_parasitics -global_routing
    repair_design
    repair_setup
    repair_timing -hold -hold_margin 10 -max_buffer_percent 10
    detailed_placement
    global_connect
    global_route -congestion_report_file $::out_dir/route_congestion_repair.rpt -verbose
    estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Gate before detailed routing
# ----------------------------------------------------------------------------
# Timing far off at global route stops the stage, with the database kept
# for study, because detailed routing would not recover it.
proc check_global_timing {} {
    set_case_analysis 0 [get_ports scan_en]
    set setup [sta::worst_slack -corner SS -max]
    set hold  [tcl::mathfunc::min [sta::worst_slack -corner SS -min] [sta::worst_slack -corner FF -min]]
    unset_case_analysis [get_ports scan_en]
    if {$setup < $::route_setup_floor || $hold < $::route_hold_floor} {
        save_stage global_route
        utl::error FLW 30 [format "Global route: setup %.1f ps, hold %.1f ps; detailed routing not started." $setup $hold]
    }
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# Layers are those that route_globally set
proc route_in_detail {} {
    detailed_route -output_drc $::out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

    # Antenna repair costs another routing pass only when it adds diodes
    if {[check_antennas -report_file $::out_dir/route_antennas.rpt] > 0} {
        if {[repair_antennas]} {
            detailed_route -output_drc $::out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
        }
    }
}

# Violations in the router's last report
proc route_violations {} {
    set count 0
    if {![file exists $::out_dir/route_drc.rpt]} { return 0 }
    set channel [open $::out_dir/route_drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr count }
    }
    close $channel
    return $count
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit has one set of rules, so both corners read the same SPEF
proc extract_corners {stage} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::out_dir/$stage.spef
    foreach corner $::corners {
        read_spef -corner $corner $::out_dir/$stage.spef
    }
}
