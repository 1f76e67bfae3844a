# ============================================================================
# setup.tcl : cck_top settings by flow stage
# ============================================================================

set design     cck_top
set partitions {cck_bank cck_ingress}
set macros     {}

# M8 and M9 carry no resistance in the platform, which stops drop analysis
set extra_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set blackboxes      {cck_bank cck_ingress}
set synth_period_ps 1000

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set die_area        [list 0 0 $top_width $top_height]
set core_area       [list 0.432 1.080 [expr {$top_width - 0.432}] [expr {$top_height - 0.864}]]
set partition_halo  1.0
set scan_chains     8
set routing_layers  {M2 M7}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density   0.55
set scan_row_rise   2.7
set scan_lockup     0
set scan_direction  south

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The top's horizontal wires run in the channels between the partitions,
# which hold few cells. With the common adjustments the middle channel's
# ingress buses overflowed M4 and M6 by one track in places, and 49 of its
# nets detoured through the next channel and back over a bank on M3 and M5,
# where the partitions leave no room (3,909 of 3,957 overflowing g-cells).
# M4 and M6 therefore keep less in reserve.
set routing_adjustments {M2 0.5 M3 0.35 M4 0.15 M5 0.2 M6 0.1}

# The scan hops from one partition's chain-end latch to the next partition
# have half a cycle in mode func, and the hops from the ingress to bank 3
# read -51.4 ps after the top's tree. After the groups are balanced again
# on the global routes, setup read -202.5 ps before repair. The top is
# routed in detail down to -250 ps, so that sign-off measures its paths.
set route_setup_floor -250

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
set utilisation_range {75 90}
set macro_count       5
set macro_orientation {cck_bank R0 cck_ingress R0}
set keepout_halo      [expr {$partition_halo - 0.1}]
set supply_pin_layer  M9
set pin_rules {
    ev_*      west  {M6}
    out_*     east  {M4 M6}
    clk       south {M5}
    rst_n     south {M5}
    scan_en   south {M5}
    scan_in*  south {M5}
    scan_out* south {M5}
}

# Partitions at their planned origins, channels between them
proc level_checks {macros} {
    set block [ord::get_db_block]
    set wrong {}
    set places [list u_ingress [list $::ingress_x $::ingress_y]]
    foreach bank {0 1 2 3} { lappend places u_bank$bank [list $::bank_x [bank_y $bank]] }
    foreach {name origin} $places {
        set box [[$block findInst $name] getBBox]
        if {abs([um [$box xMin]] - [lindex $origin 0]) > 0.001 || abs([um [$box yMin]] - [lindex $origin 1]) > 0.001} {
            lappend wrong $name
        }
    }
    check partition_origins [expr {[llength $wrong] == 0}] "[llength $wrong] off their planned origin $wrong"
}
