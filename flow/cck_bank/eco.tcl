# ============================================================================
# eco.tcl : cck_bank edits on the routed database
# ============================================================================

source $flow_dir/lib/clock_tree.tcl

# Output ports
buffer_output_ports

# ----------------------------------------------------------------------------
# Port registers late on the clock
# ----------------------------------------------------------------------------
# The verdict outputs' registers sit at the east edge, on leaves that the
# level-3 buffer reaches over 40 um of wire, and arrive 45 to 57 ps after the
# mean of all registers (50 allowed). Those leaves are driven instead from a
# new buffer on the level-3 buffer's input net, placed among them, which
# skips that buffer and its long net.
#
# The scan_out ports' chain-end lockup latches open on the falling edge,
# which reaches them up to 36 ps later than the rising edge through the same
# leaves, and start no timed path to their port (it runs through the open
# latch from the flop before it). The storage cell behind each output port is
# therefore taken by connection, and a latch is measured at its falling edge.
# The threshold is 15 ps under the specification's 50, for the shifts of the
# whole reroute below (up to 7 ps on the lockup latches' leaves, eco-bank-4).
set port_skew_limit 35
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
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    # through at most two port or repair buffers
    for {set hop 0} {$hop < 3 && $net ne "NULL"} {incr hop} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        if {[regexp {^(DLL|DHL|DFF|SDF)} [[$driver getMaster] getName]]} {
            dict set port_registers [$driver getName] 1
            break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
}

set block [ord::get_db_block]
set late_leaves {}
foreach name [dict keys $port_registers] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} continue
    set edge rise
    if {[string match DLL* [[[sta::sta_to_db_inst [get_cells $name]] getMaster] getName]]} { set edge fall }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge]
    if {![dict exists $found clk SS]} { utl::error FLW 97 "No $edge clock arrival at $name/CLK at SS." }
    set arrival [sta::time_sta_ui [dict get $found clk SS]]
    if {$arrival - $mean_arrival <= $port_skew_limit} continue
    utl::info FLW 98 [format "%s: %s clock arrival %.1f ps, %.1f after the mean." $name $edge $arrival [expr {$arrival - $mean_arrival}]]
    set net [[[sta::sta_to_db_inst [get_cells $name]] findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set late_leaves [$iterm getInst] 1 }
    }
}
set late_leaves [dict keys $late_leaves]
utl::info FLW 84 [format "Register clock mean %.1f ps at SS; %d leaves drive port registers later than %d ps after it." \
    $mean_arrival [llength $late_leaves] $port_skew_limit]

# One new driver for each parent of late leaves
set parents {}
foreach leaf $late_leaves {
    set parent_net [[$leaf findITerm A] getNet]
    foreach iterm [$parent_net getITerms] {
        if {[$iterm isOutputSignal]} { dict lappend parents [$iterm getInst] $leaf }
    }
}
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set count 0
dict for {parent leaves} $parents {
    set name clock_port_leaf_drive_[incr count]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$parent findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    # The parent's net keeps wires to the leaves that leave it
    set wire [[[$parent findITerm Y] getNet] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    foreach leaf $leaves {
        set input [$leaf findITerm A]
        $input disconnect
        $input connect $net
        lassign [$leaf getLocation] leaf_x leaf_y
        incr x $leaf_x
        incr y $leaf_y
    }
    $buffer setLocation [expr {$x / [llength $leaves]}] [expr {$y / [llength $leaves]}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 85 "$name takes [llength $leaves] leaves from [$parent getName]."
}
global_connect

# Timing after the clock change
repair_setup_by_sizing
repair_hold 10 10

# ----------------------------------------------------------------------------
# Every wire taken off
# ----------------------------------------------------------------------------
# Three runs that kept the untouched wires stopped in detailed routing on
# flop pins without an access point (DRT-1231), with and without padding
# and with the wires around the rerouted pins taken off. The router lays
# the whole bank again inside the guides of its routed database and the
# ECO's global route.
set guided 0
foreach net [[ord::get_db_block] getNets] {
    if {![catch {$net getGuides} guides] && [llength $guides]} { incr guided }
}
utl::info FLW 92 "$guided nets carry guides; wires of [clear_all_wires] nets taken off."
