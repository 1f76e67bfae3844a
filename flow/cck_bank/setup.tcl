# ============================================================================
# setup.tcl : cck_bank settings by flow stage
# ============================================================================

set design     cck_bank
set partitions {}
set macros     {fakeregfile_128x64}
set extra_layer_resistance {}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set blackboxes      {}
set synth_period_ps 1000

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set die_area        [list 0 0 $bank_width $bank_height]
set core_area       [list 0.432 1.080 [expr {$bank_width - 0.432}] [expr {$bank_height - 0.864}]]
set memory_gap      5.076
set memory_halo     1.0
set scan_chains     8
set routing_layers  {M2 M6}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density   0.58
set scan_row_rise   2.7
set scan_lockup     1
set scan_direction  north

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
set utilisation_range {48 56}
set macro_count       4
set macro_orientation {fakeregfile_128x64 R0}
set keepout_halo      [expr {$memory_halo - 0.1}]
set supply_pin_layer  M6
set pin_rules {
    in_*      west  {M4 M6}
    clk       west  {M4}
    rst_n     west  {M6}
    scan_en   west  {M6}
    vd_*      east  {M6}
    scan_in*  south {M5}
    scan_out* north {M5}
}

# Memories in a row at the east end, flush with the core's south edge, each
# with its gap in front
proc level_checks {macros} {
    set core  [[ord::get_db_block] getCoreArea]
    set row   [lsort -integer -index 1 [lmap inst $macros { list $inst [[$inst getBBox] xMin] }]]
    set south 0.0
    foreach item $row {
        set south [expr {max($south, [um [expr {[[[lindex $item 0] getBBox] yMin] - [$core yMin]}]])}]
    }
    check memories_flush_south [expr {$south < 0.048}] [format "%.3f um above the core edge at most" $south]
    set east [um [expr {[$core xMax] - [[[lindex $row end 0] getBBox] xMax]}]]
    check memories_east_end [expr {abs($east) < 0.01}] [format "%.3f um from the core's east edge" $east]
    set gaps {}
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        lappend gaps [format %.3f [um [expr {[[[lindex $right 0] getBBox] xMin] - [[[lindex $left 0] getBBox] xMax]}]]]
    }
    set ok 1
    foreach gap $gaps { if {abs($gap - $::memory_gap) > 0.01} { set ok 0 } }
    check memory_gaps $ok "gaps $gaps um, planned $::memory_gap"
}
