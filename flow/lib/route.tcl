# ============================================================================
# route.tcl : global and detailed routing steps
# ============================================================================

# M2 takes the cells' pin access, so it keeps half its tracks free, and M3
# and M4 a third. At 0.25 on M3 to M6 the bank's first detailed-route pass
# left 1,000 spacing and short violations on M3 and M4 in its densest
# stripe; at 0.45 the bank's global route needed 26 extra iterations and the
# incremental route after repair failed (GRT-0232).
# A level's setup may set its own, and its own limit on detailed-route
# iterations.
if {![info exists routing_adjustments]} {
    set routing_adjustments {M2 0.5 M3 0.35 M4 0.3 M5 0.2 M6 0.2}
}
if {![info exists route_end_iterations]} {
    set route_end_iterations 64
}

# Global-route limits past which detailed routing does not start (ps, and
# overflowing g-cell edges in the congestion report)
if {![info exists route_setup_floor]} {
    set route_setup_floor -50
}
set route_hold_floor     -10
if {![info exists route_overflow_limit]} {
    set route_overflow_limit 100
}
if {![info exists route_congestion_iterations]} {
    set route_congestion_iterations 50
}
# Non-default rules on the clock tree's nets (double spacing on its root
# nets); a level may route its clock nets without them
if {![info exists route_clock_ndr]} {
    set route_clock_ndr 1
}

# Global routing ends with some overflow allowed: the detailed router clears
# a few overflowing edges, and its violation count is the judge. Past
# route_overflow_limit the stage stops before detailed routing.
proc route_globally {} {
    set_routing_layers -signal [join $::routing_layers -] -clock M4-[lindex $::routing_layers 1]
    foreach {layer adjustment} $::routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    if {!$::route_clock_ndr} {
        set count 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getNonDefaultRule] ne "NULL"} {
                $net setNonDefaultRule NULL
                incr count
            }
        }
        utl::info FLW 33 "Non-default rules taken off $count clock nets."
    }
    pin_access
    # The router writes no report when nothing overflows
    file delete -force $::out_dir/route_congestion.rpt $::out_dir/route_congestion_repair.rpt \
        $::out_dir/route_congestion_first.rpt
    global_route -congestion_report_file $::out_dir/route_congestion.rpt -verbose -allow_congestion \
        -congestion_iterations $::route_congestion_iterations
    check_overflow route_congestion.rpt
}

# Overflowing g-cell edges that a congestion report lists
proc route_overflow {report} {
    set file $::out_dir/$report
    if {![file exists $file]} { return 0 }
    set channel [open $file]
    set count 0
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr count }
    }
    close $channel
    return $count
}

# The router keeps the report file named by the session's first
# global_route: an incremental route writes there, not to the file that its
# own -congestion_report_file names. Every report named is counted, and the
# caller deletes them beforehand.
proc check_overflow {reports} {
    set count 0
    foreach report $reports {
        incr count [route_overflow $report]
    }
    set report [join $reports " and "]
    utl::info FLW 31 "Global route: $count overflowing g-cells in $report."
    if {$count > $::route_overflow_limit} {
        save_stage global_route
        utl::error FLW 32 "Global route: $count overflowing g-cells, over $::route_overflow_limit; detailed routing not started."
    }
}

# Repairs move and add cells, so the guides are redone around them. The
# incremental route after the bank's repair (138 hold endpoints) stopped
# with GRT-0232, congestion too high, although the first route had ended
# with no overflow. A whole route after the repair cleared that, but its 50
# extra iterations detoured nets so far that setup went from +5.6 to -68.7
# ps. The incremental route therefore stays, with its overflow allowed and
# gated as the first route's is.
proc repair_routed {} {
    estimate_parasitics -global_routing
    repair_electrical
    repair_setup
    repair_hold 10 10
    global_route -start_incremental
    detailed_placement
    if {[file exists $::out_dir/route_congestion.rpt]} {
        file rename -force $::out_dir/route_congestion.rpt $::out_dir/route_congestion_first.rpt
    }
    file delete -force $::out_dir/route_congestion_repair.rpt
    global_route -end_incremental -allow_congestion -congestion_iterations $::route_congestion_iterations \
        -congestion_report_file $::out_dir/route_congestion_repair.rpt
    check_overflow {route_congestion.rpt route_congestion_repair.rpt}
    global_connect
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
    set hold  [tcl::mathfunc::min {*}[lmap corner $::corners { sta::worst_slack -corner $corner -min }]]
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
    detailed_route -output_drc $::out_dir/route_drc.rpt -droute_end_iter $::route_end_iterations -verbose 1

    # Antenna repair costs another routing pass only when it adds diodes
    if {[check_antennas -report_file $::out_dir/route_antennas.rpt] > 0} {
        if {[repair_antennas]} {
            detailed_route -output_drc $::out_dir/route_drc.rpt -droute_end_iter $::route_end_iterations -verbose 1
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
