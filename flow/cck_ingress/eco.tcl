# ============================================================================
# eco.tcl : cck_ingress edits on the routed database
# ============================================================================

source $flow_dir/lib/clock_tree.tcl

# Output ports
buffer_output_ports

# Slew on the extracted wires
strengthen_slew_drivers

# ----------------------------------------------------------------------------
# Clock skew on the seen table's update paths
# ----------------------------------------------------------------------------
# The failing paths run from the diagonal registers into the seen table's
# entry registers, and the diagonal registers' leaves arrive about 56 ps
# after the entries' at SS (351.8 against 295.6 ps on the worst path), which
# is the whole miss (-58.1 ps after sizing alone). The diagonal registers
# have 100 ps or more of setup slack on the paths into them, while the
# entries launch failing paths as well, so the entries' leaves stay and the
# diagonal registers' leaves move earlier.
#
# A leaf whose registers start failing paths is driven one level higher in
# the tree: its input leaves its parent's net for the parent's input net,
# which takes the parent's delay off its registers (about 40 ps at SS). A
# leaf that captures failing paths, and whose registers' own paths have the
# room, gets delay buffers ahead of it instead. Each move keeps skew_margin
# of slack on the paths that it takes time from, and a port register stays
# within port_skew_room of the mean clock arrival (the specification allows
# 50 ps). Hold is repaired after.
set skew_margin     20.0
set port_skew_room  35.0
set level_advance   40.0

# clock_pin_of, leaf_of, driver_of, leaf_registers and worst_path_slack
# are the stage's (flow/lib/stage_eco.tcl)
set_case_analysis 0 [get_ports scan_en]
sta::worst_slack_cmd max
set all_times [lmap pin [all_registers -clock_pins] { clock_pin_arrival [get_full_name $pin] SS }]
set mean_arrival [mean $all_times]

set inputs [lsearch -all -inline -not -exact [get_ports [all_inputs]] [get_ports clk]]
set port_registers {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $end endpoint]]] 1
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    if {![get_property $start is_port]} {
        dict set port_registers [get_full_name [get_cells -of_objects $start]] 1
    }
}

# Clock arrivals of a leaf's registers at SS, ports only, as {low high}
proc port_arrivals {cells} {
    set low 1e9
    set high -1e9
    foreach cell $cells {
        if {![dict exists $::port_registers [get_full_name $cell]]} continue
        set time [clock_pin_arrival [get_full_name [clock_pin_of $cell]] SS]
        set low  [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
    }
    return [list $low $high]
}

# Failing endpoints and the leaves that launch and capture them
set launch_worst {}
set capture_worst {}
set leaves {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} {
        set leaf [leaf_of [get_cells -of_objects $start]]
        if {$leaf ne ""} {
            dict set leaves [$leaf getName] $leaf
            if {![dict exists $launch_worst [$leaf getName]] || $slack < [dict get $launch_worst [$leaf getName]]} {
                dict set launch_worst [$leaf getName] $slack
            }
        }
    }
    set end [get_property $path endpoint]
    if {![get_property $end is_port]} {
        set leaf [leaf_of [get_cells -of_objects $end]]
        if {$leaf ne ""} {
            dict set leaves [$leaf getName] $leaf
            if {![dict exists $capture_worst [$leaf getName]] || $slack < [dict get $capture_worst [$leaf getName]]} {
                dict set capture_worst [$leaf getName] $slack
            }
        }
    }
}
utl::info FLW 99 [format "Skew: mean register clock %.1f ps at SS; %d leaves launch and %d capture failing paths." \
    $mean_arrival [dict size $launch_worst] [dict size $capture_worst]]

# Launch side: one level higher where the paths into the leaf have the room
set advanced {}
dict for {name worst} $launch_worst {
    set leaf [dict get $leaves $name]
    set parent [driver_of [[$leaf findITerm A] getNet]]
    if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} continue
    if {[$parent findITerm A] eq "NULL" || [[$parent findITerm A] getNet] eq "NULL"} continue
    set cells [leaf_registers $leaf]
    if {![llength $cells]} continue
    set into [worst_path_slack -to $cells]
    lassign [port_arrivals $cells] low high
    if {$into < $level_advance + $skew_margin} {
        utl::info FLW 100 [format "%s launches %.1f ps; paths into it have %.1f ps, not moved." $name $worst $into]
        continue
    }
    if {$low < 1e9 && $low - $level_advance < $mean_arrival - $port_skew_room} {
        utl::info FLW 100 [format "%s launches %.1f ps; its port registers at %.1f ps would pass the port skew, not moved." $name $worst $low]
        continue
    }
    drive_from_parent_input $leaf $parent
    lappend advanced $name
    utl::info FLW 101 [format "%s launches %.1f ps, paths into it %.1f ps: driven from %s's input net." \
        $name $worst $into [$parent getName]]
}

# Capture side: delay buffers where the leaf's own paths have the room
set delayed 0
dict for {name worst} $capture_worst {
    if {$name in $advanced || [dict exists $launch_worst $name]} continue
    set leaf [dict get $leaves $name]
    set cells [leaf_registers $leaf]
    if {![llength $cells]} continue
    set out [worst_path_slack -from $cells]
    set count [expr {int(ceil((5.0 - $worst) / $clock_delay_step))}]
    set count [expr {min($count, 2)}]
    while {$count > 0 && $out < $count * $clock_delay_step + $skew_margin} { incr count -1 }
    lassign [port_arrivals $cells] low high
    while {$count > 0 && $high > -1e9 && $high + $count * $clock_delay_step > $mean_arrival + $port_skew_room} { incr count -1 }
    if {$count == 0} {
        utl::info FLW 100 [format "%s captures %.1f ps; paths from it have %.1f ps, not moved." $name $worst $out]
        continue
    }
    delay_clock_pin [$leaf findITerm A] $count clock_skew_delay
    incr delayed $count
    utl::info FLW 102 [format "%s captures %.1f ps, paths from it %.1f ps: %d delay buffers." $name $worst $out $count]
}
global_connect
unset_case_analysis [get_ports scan_en]
utl::info FLW 103 "Skew: [llength $advanced] leaves driven one level higher, $delayed delay buffers."

# Setup and hold on the extracted wires
repair_setup_by_sizing
repair_hold 10 10
