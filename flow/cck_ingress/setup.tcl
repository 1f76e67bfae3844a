# ============================================================================
# setup.tcl : cck_ingress settings by flow stage
# ============================================================================

set design     cck_ingress
set partitions {}
set macros     {fakeram_256x64}
set extra_layer_resistance {}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set blackboxes      {}
set synth_period_ps 1000

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set die_area        [list 0 0 $ingress_width $ingress_height]
set core_area       [list 0.432 1.080 [expr {$ingress_width - 0.432}] [expr {$ingress_height - 0.864}]]
set memory_halo     1.0
set scan_chains     8
set routing_layers  {M2 M6}

# Band of slice s, level with bank s, in the ingress's own coordinates
proc band_y {slice} {
    expr {[bank_y $slice] - $::ingress_y}
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The placer packs the cells to 0.58 and leaves the rest of the wide strip
# free. Spread to 0.48, the seen table's update paths read -164.6 ps at
# global route after repair, against -46.6 ps at 0.58, with no overflow in
# either.
set place_density   0.58
set scan_row_rise   2.7
set scan_lockup     1
set scan_direction  loop

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The slices' events meet in the seen table and the ordering checks at the
# middle of the strip, so the level's wires run mostly north and south. M3
# and M5 keep less in reserve than the common setting (0.15 and 0.1 against
# 0.35 and 0.2).
set routing_adjustments {M2 0.5 M3 0.15 M4 0.3 M5 0.1 M6 0.2}

# The first global route's extra iterations take the critical multi-pin
# nets that cross the seen table round it: on the worst paths before repair
# the global routes were 1.65 times the nets' half-perimeters, and 3.5 to
# 4.6 times on the worst (a 9-pin buffer net on 57 of the 300 worst
# endpoints, 93.9 um across, routed in 325.5 um; gr9-nets). With 5 extra
# iterations in place of 50 the router leaves 103 g-cells one track over,
# setup reads -93.1 ps before repair and -30.0 ps after it, against -322.4
# and -161.2 ps, the same at 4 and 7 threads (it9, it9-7), and the detailed
# router cleared the 138 over after repair: 0 violations, -69.4 ps
# (it9-route). The overflow limit is raised for that, and the floor stops
# a run that has gone far off.
set route_congestion_iterations 5
set route_overflow_limit        300
set route_setup_floor           -100

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
set utilisation_range {40 48}
set macro_count       4
set macro_orientation {fakeram_256x64 MY}
set keepout_halo      [expr {$memory_halo - 0.1}]
set supply_pin_layer  M6
set pin_rules {
    ev_*      west  {M6}
    bk_*      east  {M4 M6}
    tp_*      east  {M4 M6}
    ig_*      east  {M4 M6}
    clk       east  {M4}
    rst_n     east  {M6}
    scan_en   east  {M6}
    scan_in*  south {M5}
    scan_out* south {M5}
}

# Trace RAMs in a column at the west edge, one in each slice band; each
# band's bank pins level with that bank's
proc level_checks {macros} {
    set core [[ord::get_db_block] getCoreArea]
    set west 0.0
    set outside {}
    foreach inst [lsort [lmap inst $macros { $inst getName }]] slice {0 1 2 3} {
        set box [[[ord::get_db_block] findInst $inst] getBBox]
        set west [expr {max($west, [um [expr {[$box xMin] - [$core xMin]}]])}]
        if {[um [$box yMin]] < [band_y $slice] || [um [$box yMax]] > [band_y $slice] + $::bank_height} {
            lappend outside $inst
        }
    }
    check rams_west_column [expr {$west < 0.01}] [format "%.3f um from the core's west edge at most" $west]
    check rams_in_bands [expr {[llength $outside] == 0}] "[llength $outside] outside their band"

    set off 0
    set slots [pin_slots 316 {*}$::bank_input_span {M4 M6} $::bank_input_gap]
    foreach slice {0 1 2 3} {
        foreach name [bus_bits $::bank_input_buses] slot $slots {
            regexp {^in_(\w+)\[(\d+)\]$} $name -> field bit
            set width [dict get $::bank_input_buses in_$field]
            set bterm [[ord::get_db_block] findBTerm "bk_$field\[[expr {$slice * $width + $bit}]\]"]
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {abs($y - [band_y $slice] - [lindex $slot 1]) > 1.0} { incr off }
        }
    }
    check bank_pins_level [expr {$off == 0}] "$off bank pins more than 1 um off their bank's pin"
}
