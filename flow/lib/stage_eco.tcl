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
proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc changed_cells {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]
            || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            lappend changed $inst
        }
    }
    return $changed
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
load_stage route
set ::clock_tree_built 1
read_constraints
foreach corner $corners {
    read_spef -corner $corner $out_dir/route.spef
}
report_corners eco_start
set slacks_before [eco_slacks]
set slew_before   [sta::max_slew_violation_count]
set before [cell_snapshot]

set_routing_layers -signal [join $routing_layers -] -clock M4-[lindex $routing_layers 1]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
set level_edits $flow_dir/$level/eco.tcl
if {![file exists $level_edits]} {
    utl::error FLW 81 "No edits for $level ($level_edits)."
}
source $level_edits
set slacks_edited [eco_slacks]
set slew_edited   [sta::max_slew_violation_count]

# ----------------------------------------------------------------------------
# Placement and routing of what changed
# ----------------------------------------------------------------------------
set changed [changed_cells $before]
set removed [removed_cells $before]
utl::info FLW 82 "[llength $changed] cells new or changed, $removed removed."
place_changed_cells $changed
set touched [touched_nets $changed]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
file delete -force $out_dir/eco_congestion.rpt $out_dir/eco_drc.rpt
global_route -end_incremental -allow_congestion -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $out_dir/eco_congestion.rpt
check_overflow eco_congestion.rpt
global_connect

set start [clock seconds]
detailed_route -output_drc $out_dir/eco_drc.rpt -droute_end_iter $route_end_iterations -verbose 1
set route_minutes [expr {([clock seconds] - $start) / 60.0}]
set channel [open $out_dir/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $out_dir/eco_antennas.rpt]
set unrouted   [unrouted_nets]
puts "detailed route: $violations violations, $unrouted nets unrouted, $antennas antenna violations"
if {$violations > 0 || $unrouted > 0 || $antennas > 0} {
    save_stage eco_failed
    utl::error FLW 83 "ECO routing left $violations violations, $unrouted unrouted nets and $antennas antenna violations; database kept as eco_failed.odb."
}

check_flow_guards
save_stage eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_corners eco
report_stage eco
report_corners eco
set slacks_after [eco_slacks]

set channel [open $out_dir/eco_summary.rpt w]
puts $channel "level              $level"
puts $channel "cells_new_changed  [llength $changed]"
puts $channel "cells_removed      $removed"
puts $channel "nets_rerouted      [llength $touched]"
puts $channel "route_minutes      [format %.1f $route_minutes]"
puts $channel "route_violations   $violations"
puts $channel "setup_hold_before  $slacks_before (routed parasitics)"
puts $channel "setup_hold_edited  $slacks_edited (estimates on the changed nets)"
puts $channel "setup_hold_after   $slacks_after (extracted again)"
puts $channel "slew_pins          $slew_before before, $slew_edited after the edits, [sta::max_slew_violation_count] extracted again"
puts $channel "unbuffered_outputs [llength [unbuffered_output_ports]]"
close $channel
exec cat $out_dir/eco_summary.rpt >@ stdout
