# ============================================================================
# repair.tcl : port buffers, electrical and setup repair
# ============================================================================

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port meets a buffer at its pin. The buffers are dont_touch,
# because setup repair otherwise takes them out again (its unbuffer move) and
# leaves the port driving a long wire into logic.
set port_buffer_cell BUFx4f_ASAP7_75t_R

# A point in database units moved inward from the die edge nearest to it,
# past any memory (with its halo) or hard placement blockage that it lies
# on. A pin over a memory otherwise gets its buffer wherever the legaliser
# finds the nearest free row, which for pins near a memory's end is the gap
# between two memories: on the ingress the event inputs' buffers gathered
# there and global routing overflowed around them.
proc off_obstructions {x y} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set halo [expr {[info exists ::memory_halo] ? round($::memory_halo * $units) : 0}]
    set step [expr {$units / 2}]
    set sides [list [list [expr {$x - [$die xMin]}] east] [list [expr {[$die xMax] - $x}] west] \
                    [list [expr {$y - [$die yMin]}] north] [list [expr {[$die yMax] - $y}] south]]
    set inward [lindex [lsort -integer -index 0 $sides] 0 1]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set b [$inst getBBox]
        lappend boxes [list [expr {[$b xMin] - $halo}] [expr {[$b yMin] - $halo}] [expr {[$b xMax] + $halo}] [expr {[$b yMax] + $halo}]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set b [$blockage getBBox]
        lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
    for {set round 0} {$round < 8} {incr round} {
        set moved 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
            switch $inward {
                east  { set x [expr {$x1 + $step}] }
                west  { set x [expr {$x0 - $step}] }
                north { set y [expr {$y1 + $step}] }
                south { set y [expr {$y0 - $step}] }
            }
            set moved 1
        }
        if {!$moved} break
    }
    return [list $x $y]
}

proc buffer_ports_at_pins {directions} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set count 0
    foreach bterm [$block getBTerms] {
        set direction [string tolower [$bterm getIoType]]
        if {$direction ni $directions || [$bterm getSigType] ne "SIGNAL"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] == 0} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $units)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $units)}]
        lassign [off_obstructions $x $y] x y
        set name port_buffer_[$bterm getName]
        set name [string map {[ _ ] _} $name]
        insert_buffer -buffer_cell $::port_buffer_cell -net [get_nets -quiet [$net getName]] \
            -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] -buffer_name $name
        incr count
    }
    # Supplies first: global_connect passes over dont_touch instances
    global_connect
    set buffers [get_cells port_buffer_*]
    if {[llength $buffers]} { set_dont_touch $buffers }
    utl::info FLW 75 "$count ports buffered at their pins ([join $directions {, }])."
}

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# Repair works to 80% of the slew limit, because the estimates before
# routing read the long nets faster than extraction does (187 ingress pins
# over 320 ps at sign-off after repair to the full limit)
proc repair_electrical {} {
    repair_design -slew_margin 20 -cap_margin 10
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Hold repair buffers an input at the port's own pin, which a dont_touch port
# buffer refuses (RSZ-3009), so the port buffers are free while it runs. It
# removes no buffer.
proc repair_hold {margin percent} {
    set buffers [get_cells -quiet port_buffer_*]
    if {[llength $buffers]} { unset_dont_touch $buffers }
    repair_timing -hold -hold_margin $margin -max_buffer_percent $percent
    mend_hold_endpoints
    if {[llength $buffers]} { set_dont_touch $buffers }
}

# repair_timing -hold can leave a few endpoints (RSZ-0064): on the ingress
# with the E4 registers at their drivers, one scan input at -12.2 ps after
# 294 were repaired, and the route stage stops at -10. Each endpoint still
# failing hold at any corner, with setup to spare, gets a buffer at its own
# pin, for up to three rounds.
set hold_mend_cell       BUFx2_ASAP7_75t_R
set hold_mend_setup_room 30

proc mend_hold_endpoints {{rounds 3}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    for {set round 1} {$round <= $rounds} {incr round} {
        set pins [dict create]
        foreach corner $::corners {
            foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
                              -group_path_count 200 -endpoint_path_count 1] {
                dict set pins [get_full_name [get_property $path endpoint]] 1
            }
        }
        if {![dict size $pins]} { return }
        set count 0
        foreach name [dict keys $pins] {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            if {[get_property $pin slack_max] < $::hold_mend_setup_room} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[[$inst getMaster] isBlock]} continue
            lassign [$inst getLocation] x y
            set buffer hold_mend_${round}_[incr count]
            insert_buffer -buffer_cell $::hold_mend_cell -load_pins [list $pin] \
                -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
                -buffer_name $buffer -net_name ${buffer}_net
        }
        utl::info FLW 111 "Hold mend round $round: [dict size $pins] endpoints failing, $count buffered at their pins."
        if {!$count} { return }
    }
}

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# RVT and LVT first; SLVT only where that leaves paths failing
proc repair_setup {} {
    set slvt [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use $slvt
    repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
    if {[sta::worst_slack_cmd max] < 0} {
        unset_dont_use $slvt
        set_dont_use [get_lib_cells $::placement_dont_use]
        repair_timing -setup -setup_margin 0
    }
}
