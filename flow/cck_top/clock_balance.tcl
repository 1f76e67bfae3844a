# ============================================================================
# clock_balance.tcl : cck_top clock tree around the partitions
# ============================================================================
# A partition's clock pin leads to a routed tree of 420 to 470 ps at SS
# inside it, which the tree builder sees as one sink. Left on the top's tree,
# the partitions' pins were reached at 420 to 550 ps through the tree's
# levels and the builder's latency buffers, so that the whole clock's
# insertion came to about 970 ps at SS and the clock paths between the
# partitions and the top's registers shared only the first 160 ps; the rest,
# derated 5% either way, cost up to 77 ps of hold at FF on 1,436 endpoints.
#
# The partitions therefore take their clock from the port by a short path of
# their own, and the top's registers are balanced to them:
#   - before the tree, the partitions' clock pins are taken off the clock
#     net, and the top's own registers and clock gates hang on the head
#     buffer clock_group_own, at the clock port; the tree builder builds
#     below that head alone;
#   - after the tree, clock_partition_root, also at the port, drives one
#     buffer beside each partition's clock pin (clock_group_u_bank0 and so
#     on); the pins lie along the vertical channel above the port, so this
#     path is a single trunk wire and two buffers;
#   - each group's effective latency is measured at SS (for a partition, the
#     arrival at its clock pin plus the insertion delay that its hand-off
#     view session measured from that pin), and delay buffers ahead of the
#     early groups' buffers bring them to the latest.

set clock_group_head  BUFx12_ASAP7_75t_R
set clock_trunk_cell  BUFx12_ASAP7_75t_R

# Insertion delay of a routed partition at a corner, as its hand-off view
# session measured it with no driver on the clock pin ("SS insertion_ps
# 350.2" in build/flow/PARTITION/PARTITION_SS_clock.txt; flow/lib/views.tcl)
proc partition_insertion {partition corner} {
    set file $::env(BUILD_DIR)/$partition/${partition}_${corner}_clock.txt
    if {![file readable $file]} { utl::error FLW 50 "No clock insertion file $file for $partition." }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line "^$corner\\s+insertion_ps\\s+(\[0-9.\]+)" $text -> value]} {
        utl::error FLW 51 "No $corner insertion delay in $file."
    }
    return $value
}

# Centre of an instance pin, in database units
proc clock_pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock buffer at a location, its output on a new clock net
proc clock_buffer {name cell input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Location for a buffer beside a point, inside the core
proc inside_core {x y} {
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 2000)}]
    return [list $x $y]
}

proc clock_port_location {} {
    set bterm [[ord::get_db_block] findBTerm clk]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [inside_core [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
}

# Before the tree: partitions off the clock net, the top's own sinks behind
# clock_group_own at the port
proc split_clock_groups {} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm clk] getNet]
    set ::partition_clock_pins {}
    set own {}
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend ::partition_clock_pins [[$iterm getInst] getName]
            $iterm disconnect
        } else {
            lappend own $iterm
        }
    }
    if {[llength $::partition_clock_pins] != 5} {
        utl::error FLW 57 "[llength $::partition_clock_pins] partition clock pins on clk, 5 expected."
    }
    lassign [clock_port_location] x y
    set head [clock_buffer clock_group_own $::clock_group_head $clock_net $x $y]
    set net [[$head findITerm Y] getNet]
    foreach iterm $own {
        $iterm disconnect
        $iterm connect $net
    }
    utl::info FLW 52 "Clock group own: [llength $own] sinks behind clock_group_own; partitions [lsort $::partition_clock_pins] taken off clk until the tree is built."
    global_connect
}

# After the tree: the partitions' trunk from the port
proc connect_partition_clocks {} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm clk] getNet]
    lassign [clock_port_location] x y
    set root [clock_buffer clock_partition_root $::clock_trunk_cell $clock_net $x $y]
    set trunk [[$root findITerm Y] getNet]
    foreach name [lsort $::partition_clock_pins] {
        set pin [[$block findInst $name] findITerm clk]
        lassign [clock_pin_centre $pin] px py
        lassign [inside_core $px $py] bx by
        # Beside the pin, in the channel west of it
        set driver [clock_buffer clock_group_$name $::clock_trunk_cell $trunk [expr {$bx - 3000}] $by]
        $pin connect [[$driver findITerm Y] getNet]
    }
    global_connect
    detailed_placement
}

# Effective latency of each group at a corner, in ps: a partition's clock pin
# arrival plus its insertion delay, and the mean arrival at the top's own
# registers, as the port budgets count it
proc clock_group_latencies {corner} {
    set block [ord::get_db_block]
    set latencies {}
    sta::worst_slack_cmd max
    foreach name [lsort $::partition_clock_pins] {
        set partition [[[$block findInst $name] getMaster] getName]
        dict set latencies $name [expr {[clock_pin_arrival $name/clk $corner] + [partition_insertion $partition $corner]}]
    }
    dict set latencies own [mean_clock_arrival clk $corner]
    return $latencies
}

proc clock_group_buffer {group} {
    if {$group eq "own"} { return clock_group_own }
    return clock_group_$group
}

# Delay buffers ahead of the early groups' buffers, in rounds, with the
# parasitics that the stage has (-placement or -global_routing)
proc balance_group_rounds {parasitics} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= 3} {incr round} {
        estimate_parasitics $parasitics
        set latencies [clock_group_latencies SS]
        set latest [tcl::mathfunc::max {*}[dict values $latencies]]
        utl::info FLW 54 "Clock groups, round $round, at SS: [dict map {group value} $latencies {format %.1f $value}]"
        set counts {}
        dict for {group latency} $latencies {
            # One BUFx2 on a short net adds about 20 ps at SS
            set count [expr {int(($latest - $latency) / 20.0 + 0.25)}]
            if {$count >= 1} { dict set counts $group $count }
        }
        if {![dict size $counts]} break
        dict for {group count} $counts {
            set head [$block findInst [clock_group_buffer $group]]
            delay_clock_pin [$head findITerm A] $count [clock_group_buffer $group]_delay
        }
        global_connect
        detailed_placement
    }
    estimate_parasitics $parasitics
    foreach corner $::corners {
        set latencies [clock_group_latencies $corner]
        utl::info FLW 55 "Clock groups at $corner: [dict map {group value} $latencies {format %.1f $value}]"
    }
}

# After the tree: the trunk, then the groups balanced
proc balance_clock_groups {} {
    connect_partition_clocks
    balance_group_rounds -placement
}

# After global routing: the top's branches and the groups balanced again.
# The placement estimate takes every clock wire as M5, but the top's leaf
# nets run on M2 and M3 and its register tree on long wires. With
# global-route parasitics the top's registers read 53 ps later at SS than
# the partitions, and its register tree 60 ps later than its gated branches
# at FF, which cost 56.7 ps of hold on the banks' verdict registers.
proc rebalance_clock_groups {} {
    set ::partition_clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend ::partition_clock_pins [$inst getName] }
    }
    balance_clock_gates -global_routing
    balance_group_rounds -global_routing
}
