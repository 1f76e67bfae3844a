# ============================================================================
# eco.tcl : cck_top edits on the routed database
# ============================================================================

# ----------------------------------------------------------------------------
# Far loads of nets near the slew limit
# ----------------------------------------------------------------------------
# Stronger drivers leave the pins whose slew the wire itself sets: a scan
# flop's QN with a load 76 um north in the top's strip, and a repair
# buffer's net of 84 um between two channels, both about 19 to 55 fF of
# wire. A buffer halfway between the driver and the loads beyond 25 um
# drives those loads, so that each net carries about half the wire. Nets
# are picked at 90% of the limit, since extraction of the rerouted nets read
# up to two pins more than the estimates.
set slew_limit 320
# The split buffer drives the crossing of a partition on M7, whose thin
# wire reads up to about 6 kohm: a strong low-Vt buffer
set slew_buffer_cell BUFx12f_ASAP7_75t_L

# Whether a point, in database units, lies on the top's own rows: inside
# the core and off every partition and memory. A point within a channel
# legalizes to that channel's rows.
proc on_own_rows {px py} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]} {
        return 0
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
            return 0
        }
    }
    return 1
}

# The point on the top's own rows nearest to halfway along either L-shaped
# path from the driver to the far loads' centre, in database units, or an
# empty list. A wire that crosses a partition runs over it on M7 from one
# channel or margin to the next, so the straight line's halfway point lies
# over the partition, while one of the two paths runs half its length in a
# channel.
proc split_point {dx dy fx fy} {
    set h [expr {abs($fx - $dx)}]
    set v [expr {abs($fy - $dy)}]
    set sx [expr {$fx >= $dx ? 1 : -1}]
    set sy [expr {$fy >= $dy ? 1 : -1}]
    set total [expr {$h + $v}]
    foreach fraction {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7} {
        set d [expr {$fraction * $total}]
        # Along x first, then along y
        if {$d <= $h} {
            set x1 [expr {$dx + $sx * $d}]; set y1 $dy
        } else {
            set x1 $fx; set y1 [expr {$dy + $sy * ($d - $h)}]
        }
        # Along y first, then along x
        if {$d <= $v} {
            set x2 $dx; set y2 [expr {$dy + $sy * $d}]
        } else {
            set x2 [expr {$dx + $sx * ($d - $v)}]; set y2 $fy
        }
        foreach {x y} [list $x1 $y1 $x2 $y2] {
            if {[on_own_rows $x $y]} { return [list $x $y] }
        }
    }
    return {}
}

# A point on the top's rows 1 um outside a partition's pin, on the side
# that faces the loads, or an empty list
proc beside_partition_pin {iterm fx fy} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set step $units
    # The outline edge that the pin lies on
    set edges [list \
        [list [expr {abs($px - [$box xMin])}] [expr {[$box xMin] - $step}] $py] \
        [list [expr {abs($px - [$box xMax])}] [expr {[$box xMax] + $step}] $py] \
        [list [expr {abs($py - [$box yMin])}] $px [expr {[$box yMin] - $step}]] \
        [list [expr {abs($py - [$box yMax])}] $px [expr {[$box yMax] + $step}]]]
    lassign [lindex [lsort -real -index 0 $edges] 0] - x y
    if {[on_own_rows $x $y]} { return [list $x $y] }
    return {}
}

proc buffer_far_loads {{fraction 0.9} {reach 25.0}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set_max_transition [expr {$::slew_limit * $fraction}] [current_design]
    set pins [slew_violators]
    set_max_transition $::slew_limit [current_design]
    set nets [dict create]
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { dict set nets [get_full_name $net] $net }
    }
    set count 0
    dict for {name net} $nets {
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL"} continue
        set driver ""
        set driver_iterm ""
        set loads {}
        foreach pin [get_pins -of_objects $net] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "" || $iterm eq "NULL"} continue
            set box [$iterm getBBox]
            set xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            switch [get_property $pin direction] {
                output { set driver $xy; set driver_iterm $iterm }
                input  { lappend loads [list $pin $xy] }
            }
        }
        if {$driver eq ""} continue
        lassign $driver dx dy
        set far {}
        set sx 0
        set sy 0
        foreach load $loads {
            lassign $load pin xy
            lassign $xy x y
            if {abs($x - $dx) + abs($y - $dy) > $reach * $units} {
                lappend far $pin
                incr sx $x
                incr sy $y
            }
        }
        if {![llength $far]} continue
        set fx [expr {$sx / double([llength $far])}]
        set fy [expr {$sy / double([llength $far])}]
        # A partition's output pin drives the top's wire through the
        # partition's own port cell, sized for the load of its budget
        # (integration notes): the buffer then stands beside the pin and
        # takes the wire. Any other driver gets it halfway along the wire.
        if {[[[$driver_iterm getInst] getMaster] isBlock]} {
            set point [beside_partition_pin $driver_iterm $fx $fy]
            set where "beside the partition's pin"
        } else {
            set point [split_point $dx $dy $fx $fy]
            set where "halfway"
        }
        if {![llength $point]} {
            utl::info FLW 96 [format "%s: no point %s on the top's rows; left to its driver." $name $where]
            continue
        }
        set mx [expr {[lindex $point 0] / double($units)}]
        set my [expr {[lindex $point 1] / double($units)}]
        if {[catch {insert_buffer -buffer_cell $::slew_buffer_cell -load_pins $far -location [list $mx $my] \
                        -buffer_name slew_buffer_[expr {$count + 1}] -net_name slew_net_[expr {$count + 1}]} message]} {
            utl::warn FLW 95 "$name: no buffer inserted ($message)."
            continue
        }
        incr count
        utl::info FLW 93 [format "%s: buffer %s at (%.1f, %.1f) drives %d loads beyond %.0f um." $name $where $mx $my [llength $far] $reach]
    }
    global_connect
    utl::info FLW 94 "$count nets near the slew limit split by a buffer; [sta::max_slew_violation_count] pins over after."
}

# ----------------------------------------------------------------------------
# Clock groups on the extracted wires
# ----------------------------------------------------------------------------
# The route stage balances the partitions' clock groups against the top's
# registers on global-route parasitics, in rounds of delay buffers ahead of
# each group's head buffer. In one run (sixth pass) its second round read
# bank 0 80 ps earlier than the first, after two buffers went in, and its
# third round added four more; on the routed wires bank 0's pin then came
# 114 ps later than in the release, and the half-cycle scan hops from bank
# 0 into the top's segment missed setup by up to 109 ps. Here each group is
# measured on the extracted wires, as the route stage counts it (pin
# arrival plus the partition's insertion, against the mean arrival at the
# top's own registers), and a group more than a buffer's delay late loses
# delay buffers from its chain; one more than that early gets some.
source $flow_dir/lib/clock_tree.tcl
source $flow_dir/cck_top/clock_balance.tcl
set clock_group_step 28.0

proc remove_clock_delay {inst} {
    set in_net  [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    set wire [$in_net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

proc rebalance_groups_extracted {} {
    set block [ord::get_db_block]
    set ::partition_clock_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend ::partition_clock_pins [$inst getName] }
    }
    set latencies [clock_group_latencies SS]
    set target [dict get $latencies own]
    utl::info FLW 105 "Clock groups on the extracted wires at SS: [dict map {group value} $latencies {format %.1f $value}]"
    dict for {group latency} $latencies {
        if {$group eq "own"} continue
        set head [$block findInst [clock_group_buffer $group]]
        set excess [expr {$latency - $target}]
        set count [expr {int(abs($excess) / $::clock_group_step + 0.5)}]
        if {$count == 0} continue
        if {$excess > 0} {
            set removed 0
            while {$removed < $count} {
                set driver ""
                foreach iterm [[[$head findITerm A] getNet] getITerms] {
                    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
                }
                if {$driver eq "" || ![string match [clock_group_buffer $group]_delay_* [$driver getName]]} break
                remove_clock_delay $driver
                incr removed
            }
            utl::info FLW 106 [format "%s: %.1f ps after the top's registers; %d of %d delay buffers taken out." $group $excess $removed $count]
        } else {
            delay_clock_pin [$head findITerm A] $count [clock_group_buffer $group]_delay
            utl::info FLW 106 [format "%s: %.1f ps before the top's registers; %d delay buffers added." $group [expr {-$excess}] $count]
        }
    }
    global_connect
}
rebalance_groups_extracted

# Slew, setup and hold on the extracted wires: stronger drivers, a buffer
# halfway on nets whose far loads lie across the top's own rows, and
# stronger drivers again for what is left
strengthen_slew_drivers
buffer_far_loads
strengthen_slew_drivers
repair_setup_by_sizing
repair_hold 10 10
