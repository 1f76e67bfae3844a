# ============================================================================
# eco.tcl : cck_top edits on the routed database
# ============================================================================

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
