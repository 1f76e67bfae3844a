# ============================================================================
# clock_balance.tcl : cck_top clock groups balanced against the partitions
# ============================================================================
# The tree builder sees a partition's clock pin as one sink and knows nothing
# of the tree inside it. The top's clock therefore feeds three groups, each
# behind a head buffer of its own: the four banks' clock pins, the ingress's
# clock pin, and the top's own registers and clock gates. After the tree is
# built, each group's effective latency is measured at SS (for a partition,
# the arrival at its clock pin plus the insertion delay that its routed
# clock report gives), and delay buffers after the heads of the early groups
# bring them to the latest.

set clock_group_head  BUFx4_ASAP7_75t_R

# Insertion delay of a routed partition at a corner, from its final clock
# report ("SS   insertion_ps   456.3")
proc partition_insertion {partition corner} {
    set file $::env(BUILD_DIR)/$partition/final_clock.rpt
    if {![file readable $file]} { utl::error FLW 50 "No clock report $file for $partition." }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line "^$corner\\s+insertion_ps\\s+(\[0-9.\]+)" $text -> value]} {
        utl::error FLW 51 "No $corner insertion delay in $file."
    }
    return $value
}

# Group of a clock sink pin of the clock port's net
proc clock_group_of {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} { return [$master getName] }
    return own
}

# Before the tree: each group behind its head buffer, placed at the centre
# of its sinks
proc split_clock_groups {} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm clk] getNet]
    set head_master [[ord::get_db] findMaster $::clock_group_head]
    set groups {}
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isInputSignal]} continue
        dict lappend groups [clock_group_of $iterm] $iterm
    }
    foreach {group iterms} $groups {
        set head [odb::dbInst_create $block $head_master clock_group_$group]
        set net [odb::dbNet_create $block clock_group_${group}_net]
        $net setSigType CLOCK
        set sx 0
        set sy 0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            incr sx $x
            incr sy $y
            $iterm disconnect
            $iterm connect $net
        }
        [$head findITerm A] connect $clock_net
        [$head findITerm Y] connect $net
        set count [llength $iterms]
        $head setLocation [expr {$sx / $count}] [expr {$sy / $count}]
        $head setPlacementStatus PLACED
        utl::info FLW 52 "Clock group $group: [llength $iterms] sinks behind clock_group_$group."
    }
    global_connect
}

# Effective latency of each group at a corner, in ps
proc clock_group_latencies {corner} {
    set block [ord::get_db_block]
    set latencies {}
    foreach group {cck_bank cck_ingress own} {
        set net [$block findNet clock_group_${group}_net]
        if {$net eq "NULL"} { utl::error FLW 53 "No clock group net for $group." }
    }
    sta::worst_slack_cmd max
    # Partitions: clock pin arrival plus their own insertion
    foreach partition {cck_bank cck_ingress} {
        set times {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $partition} continue
            lappend times [expr {[clock_pin_arrival [$inst getName]/clk $corner] + [partition_insertion $partition $corner]}]
        }
        dict set latencies $partition [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    # The top's own registers, by the mean that the port budgets use
    dict set latencies own [mean_clock_arrival clk $corner]
    return $latencies
}

# After the tree: delay buffers after the heads of the early groups
proc balance_clock_groups {} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= 3} {incr round} {
        estimate_parasitics -placement
        set latencies [clock_group_latencies SS]
        set latest [tcl::mathfunc::max {*}[dict values $latencies]]
        utl::info FLW 54 "Clock groups, round $round, at SS: [dict map {group value} $latencies {format %.1f $value}]"
        set added 0
        dict for {group latency} $latencies {
            # One BUFx2 on a short net adds about 20 ps at SS
            set count [expr {int(($latest - $latency) / 20.0)}]
            if {$count < 1} continue
            set head [$block findInst clock_group_$group]
            delay_clock_pin [$head findITerm A] $count clock_group_${group}_delay
            incr added $count
        }
        if {$added == 0} break
        global_connect
        detailed_placement
    }
    estimate_parasitics -placement
    foreach corner $::corners {
        set latencies [clock_group_latencies $corner]
        utl::info FLW 55 "Clock groups at $corner: [dict map {group value} $latencies {format %.1f $value}]"
    }
}
