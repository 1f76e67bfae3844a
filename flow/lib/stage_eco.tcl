# ============================================================================
# stage_eco.tcl : scripted repair of a routed level
# ============================================================================
# Reads the routed database with its own extracted parasitics at SS, TT and
# FF, runs the level's edits (flow/LEVEL/eco.tcl), places only the new and
# changed cells, routes again globally only the nets on their pins, and
# hands the database with those nets' wires removed to the detailed router.
# The router's first pass works over every window of the die, whatever
# changed, so the stage costs about a first detailed-route pass; the wires
# of the untouched nets stay as they are unless the router must move them.

source $::env(FLOW_DIR)/lib/corners.tcl
source $flow_dir/lib/repair.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/route.tcl

# ----------------------------------------------------------------------------
# Cells before and after the edits
# ----------------------------------------------------------------------------
# A cell's master, place and orientation, and the net on each of its pins
proc cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}

proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [cell_state $inst]
    }
    return $cells
}

# Cells new, resized or moved: these are placed again
proc changed_cells {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]
            || [lrange [dict get $before $name] 0 2] ne [lrange [cell_state $inst] 0 2]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Nets on the pins of cells that stay in place but have a pin on another
# net, as a new buffer's loads do, or a cell whose input pins setup repair
# swapped (its "swap" move changes no master, place or orientation): the
# old and the new net of each such pin
proc rewired_nets {before} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        set old [dict get $before $name]
        set new [cell_state $inst]
        if {[lrange $old 0 2] ne [lrange $new 0 2]} continue
        foreach old_net [lindex $old 3] new_net [lindex $new 3] {
            if {$old_net eq $new_net} continue
            foreach net_name [list $old_net $new_net] {
                if {$net_name eq ""} continue
                set net [$block findNet $net_name]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
                dict set nets $net 1
            }
        }
    }
    return [dict keys $nets]
}

# Cells that the edits removed
proc removed_cells {before} {
    set block [ord::get_db_block]
    set removed 0
    foreach name [dict keys $before] {
        if {[$block findInst $name] eq "NULL"} { incr removed }
    }
    return $removed
}

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------
# Unchanged cells are LOCKED, so that only new and resized cells move, and
# are set PLACED again after it
proc place_changed_cells {changed} {
    set movable [dict create]
    foreach inst $changed { dict set movable $inst 1 }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

# Signal and clock nets on any pin of a changed cell
proc touched_nets {changed} {
    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$net getSigType] in {POWER GROUND}} continue
            dict set nets $net 1
        }
    }
    return [dict keys $nets]
}

# Pins that the detailed router found without an access point (DRT-1231),
# read from the router's own output of that attempt
proc pins_without_access {text} {
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $text]
    return [lsort -unique [lmap {match pin} $pins { set pin }]]
}

# One detailed route, its messages written to a file of their own and then
# copied into the stage's log, so that an error's lines can be read back
# whole (the stage's log is written through a buffer). Returns the catch
# code; the messages are left in the caller's variable.
proc eco_detailed_route {log_file options text_var} {
    upvar 1 $text_var text
    utl::redirectFileBegin $log_file
    set code [catch {detailed_route {*}$options} message]
    utl::redirectFileEnd
    set channel [open $log_file]
    set text [read $channel]
    close $channel
    puts -nonewline $text
    if {$code} { puts "detailed route stopped: $message" }
    return $code
}

# Wires of every signal and clock net, so that the router lays them all
# again inside the guides of the routed database and the ECO's global route
proc clear_all_wires {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Wires of every net on the instances within reach of a pin's instance
proc clear_around_pins {pins reach} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set margin [expr {round($reach * $units)}]
    set boxes {}
    foreach pin $pins {
        set name [join [lrange [split $pin /] 0 end-1] /]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [sta::sta_to_db_inst [get_cells -quiet [string map {\\ {}} $name]]]
        }
        if {$inst eq "" || $inst eq "NULL"} { utl::error FLW 87 "No instance for pin $pin." }
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set nets [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                        dict set nets $net 1
                    }
                }
                break
            }
        }
    }
    foreach net [dict keys $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    return [dict size $nets]
}

# Nets of two pins or more that have no wire
proc unrouted_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr count
            if {$count <= 5} { puts "not routed: [$net getName]" }
        }
    }
    return $count
}

# Output ports whose driver is neither a buffer nor an inverter, as a
# partition's scan_out ports meet their chain-end lockup latches
proc unbuffered_output_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
        }
        if {$driver ne "" && ![string match BUF* $driver] && ![string match INV* $driver]} {
            lappend ports $bterm
        }
    }
    return $ports
}

# A buffer at the pin of each output port that lacks one, kept by dont_touch
proc buffer_output_ports {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set count 0
    foreach bterm [unbuffered_output_ports] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $units)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $units)}]
        set name [string map {[ _ ] _} port_buffer_[$bterm getName]]
        insert_buffer -buffer_cell $::port_buffer_cell -net [get_nets [[$bterm getNet] getName]] \
            -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] -buffer_name $name
        incr count
    }
    # Supplies first, since global_connect passes over dont_touch cells, and
    # insert_buffer appends a number to the name that it is given
    global_connect
    set buffers [get_cells -quiet port_buffer_*]
    if {[llength $buffers]} { set_dont_touch $buffers }
    utl::info FLW 80 "$count output ports buffered at their pins."
}

# ----------------------------------------------------------------------------
# Repairs that keep the routed wires
# ----------------------------------------------------------------------------
# The extracted nets have no estimate behind them (EST-0027), so a buffer
# that repair_design puts on a long net is judged on a wire-load model and
# lands far from where its wires go: on the ingress such a run read -222 ps
# after extraction, against 0.0 before it. Slew is therefore mended by a
# stronger driver of the same function, and setup by sizing alone.
proc drive_strength {master} {
    if {[regexp {x(\d+)(p(\d+))?f?_ASAP7} $master -> whole - fraction]} {
        return [expr {$whole + ($fraction eq "" ? 0 : double("0.$fraction"))}]
    }
    return 0
}

proc stronger_cell {master} {
    if {![regexp {^(.*?)x[\dp]+f?(_ASAP7_75t_\w+)$} $master -> family flavor]} { return "" }
    set best ""
    set best_strength 1e9
    set strength [drive_strength $master]
    foreach candidate [get_lib_cells -quiet ${family}x*${flavor}] {
        set name [get_name $candidate]
        if {![regexp "^${family}x\[\\dp\]+f?${flavor}\$" $name]} continue
        if {[get_property $candidate dont_use]} continue
        set candidate_strength [drive_strength $name]
        if {$candidate_strength > $strength && $candidate_strength < $best_strength} {
            set best $name
            set best_strength $candidate_strength
        }
    }
    return $best
}

proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

# The specification's slew limit, in ps. Round 2 judges a net that breaks
# the limit against a fraction of it, so that the reroute of the net has
# room, and leaves nets within the limit alone.
set eco_slew_limit 320

# The design's own slew limit in the level's SDC: the top sets the
# specification's limit on every pin and port; a partition sets none, and
# its cells' limits (320 ps) stand. A tighter limit set for a while is put
# back to this, or, for a partition, to a bound above every slew, so that
# ports stay unjudged as sign-off leaves them.
proc design_slew_limit {} {
    set channel [open $::flow_dir/../constraints/$::design.func.sdc]
    set text [read $channel]
    close $channel
    if {[regexp -line {^set_max_transition\s+([0-9.]+)\s+\[current_design\]} $text -> value]} {
        return $value
    }
    return 1e6
}

# Pins over a slew below the limit, read with the design's limit lowered
# for the while
proc slew_violators_at {limit} {
    if {$limit >= $::eco_slew_limit} { return [slew_violators] }
    set_max_transition $limit [current_design]
    set pins [slew_violators]
    set_max_transition [design_slew_limit] [current_design]
    return $pins
}

# Nets with a pin over the given slew, by name
proc nets_over_slew {limit} {
    set pins [slew_violators_at $limit]
    set nets [dict create]
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { dict set nets [get_full_name $net] 1 }
    }
    return $nets
}

proc strengthen_slew_drivers {{rounds 3} {fraction 1.0}} {
    set target [expr {$::eco_slew_limit * $fraction}]
    set mended [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        # nets over the limit, and those already mended while over the target
        set nets [nets_over_slew $::eco_slew_limit]
        if {$fraction < 1.0} {
            dict for {name -} [nets_over_slew $target] {
                if {[dict exists $mended $name]} { dict set nets $name 1 }
            }
        }
        set drivers [dict create]
        dict for {name -} $nets {
            dict set mended $name 1
            foreach driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"] {
                dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
            }
        }
        set count 0
        foreach name [dict keys $drivers] {
            set inst [sta::sta_to_db_inst [get_cells $name]]
            if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
            set stronger [stronger_cell [[$inst getMaster] getName]]
            if {$stronger eq ""} continue
            replace_cell [get_cells $name] $stronger
            incr count
        }
        set left [sta::max_slew_violation_count]
        set short 0
        dict for {name -} [nets_over_slew $target] {
            if {[dict exists $mended $name]} { incr short }
        }
        utl::info FLW 86 [format "Slew round %d: %d drivers, %d made stronger; %d pins over the limit, %d mended nets over %.0f ps after." \
            $round [dict size $drivers] $count $left $short $target]
        if {$count == 0 || ($left == 0 && $short == 0)} break
    }
}

# ----------------------------------------------------------------------------
# Far loads of nets near the slew limit
# ----------------------------------------------------------------------------
# Stronger drivers leave the pins whose slew the wire itself sets: at the
# top, a scan flop's QN with a load 76 um north in the top's strip, and a
# repair buffer's net of 84 um between two channels, both about 19 to 55 fF
# of wire; in the ingress, a scan-enable net of 24 loads whose two far
# loads lie about 60 um from its driver (477.5 ps, clean-2d3505b), which
# three sizes of stronger driver left at 5 pins over the limit. A buffer
# halfway between the driver and the loads beyond 25 um drives those loads,
# so that each net carries about half the wire. The top's round 1 picks
# nets at 90% of the limit, since extraction of the rerouted nets read up
# to two pins more than the estimates; round 2 picks nets over the limit.
# At the top the split buffer drives the crossing of a partition on M7,
# whose thin wire reads up to about 6 kohm: a strong low-Vt buffer
set slew_buffer_cell BUFx12f_ASAP7_75t_L

# Whether a point, in database units, lies on the level's own rows: inside
# the core and off every macro block (a partition or a memory). A point
# within a channel legalizes to that channel's rows.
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

# The point on the level's own rows nearest to halfway along either L-shaped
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

# A point on the level's rows 1 um outside a macro block's pin, on the
# side that faces the loads, or an empty list
proc beside_block_pin {iterm fx fy} {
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

proc buffer_far_loads {{fraction 0.9} {reach 25.0} {prefix slew}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set pins [slew_violators_at [expr {$::eco_slew_limit * $fraction}]]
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
        # A macro block's output pin (at the top a partition's, which
        # drives the top's wire through the partition's own port cell,
        # sized for the load of its budget in the integration notes) gets
        # the buffer beside the pin, where it takes the wire. Any other
        # driver gets it halfway along the wire.
        if {[[[$driver_iterm getInst] getMaster] isBlock]} {
            set point [beside_block_pin $driver_iterm $fx $fy]
            set where "beside the block's pin"
        } else {
            set point [split_point $dx $dy $fx $fy]
            set where "halfway"
        }
        if {![llength $point]} {
            utl::info FLW 96 [format "%s: no point %s on the level's rows; left to its driver." $name $where]
            continue
        }
        set mx [expr {[lindex $point 0] / double($units)}]
        set my [expr {[lindex $point 1] / double($units)}]
        if {[catch {insert_buffer -buffer_cell $::slew_buffer_cell -load_pins $far -location [list $mx $my] \
                        -buffer_name ${prefix}_buffer_[expr {$count + 1}] -net_name ${prefix}_net_[expr {$count + 1}]} message]} {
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
# Clock leaves
# ----------------------------------------------------------------------------
proc clock_pin_of {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "CLK"} { return $pin }
    }
    return ""
}

# The clock buffer that drives a register's clock pin, as a database
# instance, or "" for none
proc leaf_of {cell} {
    set pin [clock_pin_of $cell]
    if {$pin eq ""} { return "" }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {[string match BUF* [[$inst getMaster] getName]]} { return $inst }
    }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Register cells on a leaf, as STA cells; none for a leaf that also drives a
# clock gate or a memory, whose own trees are left as they are
proc leaf_registers {leaf} {
    set cells {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match ICG* $master]} { return {} }
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set cell [sta::find_instance [$inst getName]]
        if {$cell eq "" || $cell eq "NULL"} { utl::error FLW 104 "No timing cell for [$inst getName]." }
        lappend cells $cell
    }
    return $cells
}

proc worst_path_slack {args} {
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return 1e9 }
    return [get_property [lindex $paths 0] slack]
}

# A delay buffer ahead of a clock pin taken out again: its loads go back to
# its input net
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

# A leaf driven one level higher: its input leaves its parent's output net
# for the parent's input net, and both nets lose their wires
proc drive_from_parent_input {leaf parent} {
    set input [$leaf findITerm A]
    set old_net [$input getNet]
    set new_net [[$parent findITerm A] getNet]
    $input disconnect
    $input connect $new_net
    foreach net [list $old_net $new_net] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

# Leaves whose registers' clock arrives more than window ps after the
# level's mean at SS are brought earlier, where the paths into their
# registers have the room. A leaf behind delay buffers that an earlier
# edit put in (clock_skew_delay_*) loses some of them, each worth
# clock_delay_step; any other leaf is driven from its parent's input net,
# which takes the parent's delay off (level_advance, about 40 ps at SS).
# The paths into the leaf's registers must keep margin ps of setup after
# the move. Hold is repaired after.
proc pull_late_leaves {window margin advance} {
    set_case_analysis 0 [get_ports scan_en]
    sta::worst_slack_cmd max
    set times {}
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins] {
        set time [clock_pin_arrival [get_full_name $pin] SS]
        lappend times $time
        dict set arrivals [get_full_name [get_cells -of_objects $pin]] $time
    }
    set mean [mean $times]
    set bound [expr {$mean + $window}]
    # late registers by leaf
    set leaves [dict create]
    dict for {name time} $arrivals {
        if {$time <= $bound} continue
        set leaf [leaf_of [get_cells $name]]
        if {$leaf eq ""} continue
        set key [$leaf getName]
        dict set leaves $key $leaf
    }
    set late 0
    foreach time $times { if {$time > $bound} { incr late } }
    utl::info FLW 119 [format "Clock window: mean %.1f ps at SS, %d registers later than %.1f ps on %d leaves." \
        $mean $late $bound [dict size $leaves]]
    set pulled 0
    set removed 0
    dict for {key leaf} $leaves {
        set cells [leaf_registers $leaf]
        if {![llength $cells]} {
            utl::info FLW 120 "$key also drives a clock gate or a memory, not moved."
            continue
        }
        set high [tcl::mathfunc::max {*}[lmap cell $cells { dict get $arrivals [get_full_name $cell] }]]
        set excess [expr {$high - $bound}]
        set into [worst_path_slack -to [get_pins -of_objects $cells -filter "direction == input"]]
        set parent [driver_of [[$leaf findITerm A] getNet]]
        if {$parent ne "" && [string match clock_skew_delay_* [$parent getName]]} {
            # delay buffers in a chain ahead of the leaf
            set chain {}
            set driver $parent
            while {$driver ne "" && [string match clock_skew_delay_* [$driver getName]]} {
                lappend chain $driver
                set driver [driver_of [[$driver findITerm A] getNet]]
            }
            set count [expr {min([llength $chain], int(ceil($excess / $::clock_delay_step)))}]
            while {$count > 0 && $into < $count * $::clock_delay_step + $margin} { incr count -1 }
            if {$count == 0} {
                utl::info FLW 121 [format "%s: %.1f ps late, paths into it %.1f ps; its delay buffers stay." $key $excess $into]
                continue
            }
            foreach buffer [lrange $chain 0 [expr {$count - 1}]] { remove_clock_delay $buffer }
            incr removed $count
            utl::info FLW 122 [format "%s: %.1f ps late, paths into it %.1f ps; %d delay buffers taken out." $key $excess $into $count]
            continue
        }
        if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]
            || [[$parent findITerm A] getNet] eq "NULL"} {
            utl::info FLW 121 [format "%s: %.1f ps late; no buffer ahead of it to skip." $key $excess]
            continue
        }
        if {$into < $advance + $margin} {
            utl::info FLW 121 [format "%s: %.1f ps late, paths into it %.1f ps; not moved." $key $excess $into]
            continue
        }
        drive_from_parent_input $leaf $parent
        incr pulled
        utl::info FLW 122 [format "%s: %.1f ps late, paths into it %.1f ps; driven from %s's input net." \
            $key $excess $into [$parent getName]]
    }
    unset_case_analysis [get_ports scan_en]
    utl::info FLW 123 "Clock window: $pulled leaves driven one level higher, $removed delay buffers taken out."
}

# Sizing can work to a margin over 0 ps. The detailed route after the edits
# moves slack: the bank rebuilt on the moved clock leaves read +6.3 ps on
# the edited estimates and -3.3 ps extracted again (bank8); sized to 15 ps
# it read +22.3 and -4.6 ps (bank9-eco), so the margin gained nothing there
# and is 0.
set eco_setup_margin 0

proc repair_setup_by_sizing {} {
    set slvt [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use $slvt
    repair_timing -setup -setup_margin $::eco_setup_margin -sequence "sizeup,swap,vt_swap"
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $::eco_setup_margin} {
        unset_dont_use $slvt
        set_dont_use [get_lib_cells $::placement_dont_use]
        repair_timing -setup -setup_margin $::eco_setup_margin -sequence "sizeup,swap,vt_swap"
    }
}

# Setup left after the reroute is taken by threshold swaps alone, with the
# extracted wires loaded. A cell's RVT, LVT and SLVT views have the same
# pins and outline and differ only in their implant layers, so a swap keeps
# every routed wire valid, and the slack read after it is the one that
# extraction gives. The bank rebuilt from a clean checkout read -4.6 ps on
# one path after the stage's reroute (bank9-eco); one swap of that path's
# launching register to SLVT read +9.9 ps with hold unchanged at +9.4 ps
# (vt-bank9). The swaps work to eco_swap_margin over 0 ps.
#
# This session only chooses the swaps: a swap here goes through the global
# router's callback, which stops OpenROAD when no global route is open
# (signal 11 in addDirtyNet) and takes the wires off the swapped cell's nets
# when one is (five nets unrouted for one register on the bank, clean-bfa13b3).
# The swaps are written to eco_vt_swaps.txt and applied to the saved
# database by flow/lib/vt_swap.py, in a database that no router watches,
# which checks outlines, pins and the count of unrouted nets.
set eco_swap_margin 5

proc choose_vt_swaps {file} {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use [get_lib_cells $::placement_dont_use]
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $::eco_swap_margin -sequence "vt_swap" -skip_pin_swap
    unset_case_analysis [get_ports scan_en]
    set channel [open $file w]
    set swaps 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        # a cell that the swaps added is written too, and vt_swap.py, which
        # finds no such cell in the saved database, refuses the list
        if {[dict exists $before $name] && $master eq [dict get $before $name]} continue
        puts $channel "$name $master"
        incr swaps
    }
    close $channel
    utl::info FLW 113 "$swaps cells to swap to a faster threshold on the routed wires."
    return $swaps
}

proc apply_vt_swaps {file} {
    set odb $::out_dir/$::eco_stage.odb
    set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
    if {[catch {exec $openroad -python -exit -no_init $::flow_dir/lib/vt_swap.py $odb $file $odb 2>@1} message]} {
        utl::error FLW 114 "Threshold swaps not applied: $message"
    }
    puts [lindex [split [string trim $message] \n] end]
}

# Worst slacks, in ps, with scan_en held at 0 as in mode func
proc eco_slacks {} {
    set_case_analysis 0 [get_ports scan_en]
    set setup [sta::worst_slack -corner SS -max]
    set hold  [tcl::mathfunc::min {*}[lmap corner $::corners { sta::worst_slack -corner $corner -min }]]
    unset_case_analysis [get_ports scan_en]
    return [list [format %.1f $setup] [format %.1f $hold]]
}

# ============================================================================
# Stage
# ============================================================================
# The router keeps what a stopped detailed route left: after DRT-1231 at
# 8,704 violations, a second route in the same session stayed at exactly
# 8,704 for 60 iterations (the ingress, tenth pass). So a stopped route is
# never run again in its session. The nets around the pins without access
# lose their wires, the database and the stage's figures are saved, and the
# session ends with code 3; make starts the stage again with ECO_ATTEMPT
# one higher, which reads that database and goes straight to the router.
#
# The stage runs in two rounds (ECO_ROUND). Round 1 reads the routed
# database and makes the level's edits (flow/LEVEL/eco.tcl), judged on the
# routed wires and on estimates for the nets it changes. Those estimates
# were short of what the reroute gave: on the ingress built from a clean
# checkout, hold read +10.0 ps after the edits and -0.4 ps extracted again
# (a capture leaf that the edits delayed, whose clock nets were rerouted),
# and slew 0 pins over after the edits and 14 extracted again, 11 of them
# on two scan-enable nets (clean-2d3505b). Round 2 reads round 1's database
# with its extracted wires and mends only what they show: slew by a buffer
# for the far loads of a net over the limit, then by stronger drivers,
# judged against eco_mend_slew_fraction of the limit so that the
# reroute of their own nets has room, and hold to eco_mend_hold_margin,
# which covers the new buffers' own short wires. A level's own mends
# (flow/LEVEL/eco2.tcl) come first. A round with nothing to mend keeps its
# database as it is.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
switch $eco_round {
    1       { set eco_stage eco;  set eco_source route }
    2       { set eco_stage eco2; set eco_source eco }
    default { utl::error FLW 118 "ECO round $eco_round: the stage has rounds 1 and 2." }
}
set eco_mend_slew_fraction 0.9
set eco_mend_hold_margin   5

proc mend_extracted {} {
    buffer_far_loads 1.0 25.0 slew2
    strengthen_slew_drivers 3 $::eco_mend_slew_fraction
    repair_hold $::eco_mend_hold_margin 10
}

set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
set retry_state $out_dir/${eco_stage}_retry.tcl
if {$attempt == 1} {
    file delete -force $out_dir/${eco_stage}_retry.odb $retry_state
    load_stage $eco_source
    set ::clock_tree_built 1
    read_constraints
    foreach corner $corners {
        read_spef -corner $corner $out_dir/$eco_source.spef
    }
    report_corners ${eco_stage}_start
    set slacks_before [eco_slacks]
    set slew_before   [sta::max_slew_violation_count]
    set before [cell_snapshot]

    # The routed nets already hold most of each layer, and with the main
    # route's adjustments the rerouted nets detoured (one ingress net from 60 to
    # 176 um, -68 to -198 ps), so the ECO's global route takes every layer's full
    # capacity
    set_routing_layers -signal [join $routing_layers -] -clock M4-[lindex $routing_layers 1]
    foreach {layer adjustment} $routing_adjustments {
        set_global_routing_layer_adjustment $layer 0
    }
    global_route -start_incremental

    # ------------------------------------------------------------------------
    # Edits
    # ------------------------------------------------------------------------
    if {$eco_round == 1} {
        set level_edits $flow_dir/$level/eco.tcl
        if {![file exists $level_edits]} {
            utl::error FLW 81 "No edits for $level ($level_edits)."
        }
        source $level_edits
    } else {
        # The level's own mends ahead of the common ones, if it has any
        set level_mends $flow_dir/$level/eco2.tcl
        if {[file exists $level_mends]} { source $level_mends }
        mend_extracted
    }
    set slacks_edited [eco_slacks]
    set slew_edited   [sta::max_slew_violation_count]

    # ------------------------------------------------------------------------
    # Placement and routing of what changed
    # ------------------------------------------------------------------------
    set changed [changed_cells $before]
    set removed [removed_cells $before]
    utl::info FLW 82 "[llength $changed] cells new or changed, $removed removed."

    # A level with no edits keeps its routed database as it is
    if {![llength $changed] && !$removed} {
        check_flow_guards
        save_stage $eco_stage
        set channel [open $out_dir/${eco_stage}_summary.rpt w]
        puts $channel "level              $level"
        puts $channel "round              $eco_round"
        puts $channel "cells_new_changed  0 ($eco_source.odb kept)"
        puts $channel "setup_hold         $slacks_before (extracted wires of $eco_source.odb)"
        puts $channel "slew_pins          $slew_before"
        close $channel
        exec cat $out_dir/${eco_stage}_summary.rpt >@ stdout
        exit
    }
    place_changed_cells $changed
    set rewired [rewired_nets $before]
    set touched [lsort -unique [concat [touched_nets $changed] $rewired]]
    utl::info FLW 115 "[llength $touched] nets routed again, [llength $rewired] of them on pins of cells left in place."
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    file delete -force $out_dir/${eco_stage}_congestion.rpt $out_dir/${eco_stage}_drc.rpt
    global_route -end_incremental -allow_congestion -congestion_iterations $route_congestion_iterations \
        -congestion_report_file $out_dir/${eco_stage}_congestion.rpt
    check_overflow ${eco_stage}_congestion.rpt
    global_connect
    set changed_count [llength $changed]
    set touched_count [llength $touched]
    set cleared {}
    set route_seconds 0
} else {
    if {![file exists $out_dir/${eco_stage}_retry.odb] || ![file exists $retry_state]} {
        utl::error FLW 116 "Attempt $attempt of the ECO route has no ${eco_stage}_retry.odb or ${eco_stage}_retry.tcl."
    }
    load_stage ${eco_stage}_retry
    set ::clock_tree_built 1
    read_constraints
    set_routing_layers -signal [join $routing_layers -] -clock M4-[lindex $routing_layers 1]
    source $retry_state
    utl::info FLW 117 "ECO route attempt $attempt on ${eco_stage}_retry.odb, [llength $cleared] pins cleared so far."
}

set start [clock seconds]
# The router can stop on a pin that lost its access point beside a new
# cell (DRT-1231), on a net that was not touched. The wires of every net
# around such pins are taken off and the route runs again in a new session.
set routed [expr {![eco_detailed_route $out_dir/${eco_stage}_route_$attempt.log \
    [list -output_drc $out_dir/${eco_stage}_drc.rpt -droute_end_iter $route_end_iterations -verbose 1] text]}]
set route_seconds [expr {$route_seconds + [clock seconds] - $start}]
if {!$routed} {
    set pins [pins_without_access $text]
    set new_pins [lmap pin $pins { expr {$pin in $cleared ? [continue] : $pin} }]
    if {$attempt >= 5 || ![llength $new_pins]} {
        utl::error FLW 88 "Detailed route stopped in attempt $attempt with no new pin without access to clear (${eco_stage}_route_$attempt.log)."
    }
    set count [clear_around_pins $new_pins 2.0]
    lappend cleared {*}$new_pins
    save_stage ${eco_stage}_retry
    set channel [open $retry_state w]
    foreach name {slacks_before slacks_edited slew_before slew_edited changed_count removed touched_count cleared route_seconds} {
        puts $channel [list set $name [set $name]]
    }
    close $channel
    utl::warn FLW 89 "Detailed route stopped on [llength $new_pins] pins without access ([join $new_pins {, }]); wires of $count nets around them removed, attempt [expr {$attempt + 1}] in a new session."
    exit 3
}
file delete -force $out_dir/${eco_stage}_retry.odb $retry_state
set route_minutes [expr {$route_seconds / 60.0}]
set channel [open $out_dir/${eco_stage}_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $out_dir/${eco_stage}_antennas.rpt]
set unrouted   [unrouted_nets]
puts "detailed route: $violations violations, $unrouted nets unrouted, $antennas antenna violations"
if {$violations > 0 || $unrouted > 0 || $antennas > 0} {
    save_stage ${eco_stage}_failed
    utl::error FLW 83 "ECO routing left $violations violations, $unrouted unrouted nets and $antennas antenna violations; database kept as ${eco_stage}_failed.odb."
}

check_flow_guards
save_stage $eco_stage

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_corners $eco_stage
set slacks_routed [eco_slacks]
set swaps 0
file delete -force $out_dir/${eco_stage}_vt_swaps.txt
if {[lindex $slacks_routed 0] < $eco_swap_margin} {
    set swaps [choose_vt_swaps $out_dir/${eco_stage}_vt_swaps.txt]
    if {$swaps} { apply_vt_swaps $out_dir/${eco_stage}_vt_swaps.txt }
}
report_stage $eco_stage
report_corners $eco_stage
set slacks_after [eco_slacks]

set channel [open $out_dir/${eco_stage}_summary.rpt w]
puts $channel "level              $level"
puts $channel "round              $eco_round (reads $eco_source.odb)"
puts $channel "cells_new_changed  $changed_count"
puts $channel "cells_removed      $removed"
puts $channel "nets_rerouted      $touched_count"
puts $channel "route_minutes      [format %.1f $route_minutes]"
puts $channel "route_attempts     $attempt ([llength $cleared] pins without access cleared)"
puts $channel "route_violations   $violations"
puts $channel "setup_hold_before  $slacks_before (extracted wires of $eco_source.odb)"
puts $channel "setup_hold_edited  $slacks_edited (estimates on the changed nets)"
puts $channel "setup_hold_routed  $slacks_routed (extracted again)"
puts $channel "vt_swaps           $swaps (on the extracted wires, routing unchanged)"
puts $channel "setup_hold_after   $slacks_after (extracted, after the swaps)"
puts $channel "slew_pins          $slew_before before, $slew_edited after the edits, [sta::max_slew_violation_count] extracted again"
puts $channel "unbuffered_outputs [llength [unbuffered_output_ports]]"
close $channel
exec cat $out_dir/${eco_stage}_summary.rpt >@ stdout
