# ============================================================================
# clock_tree.tcl : clock tree build and its report
# ============================================================================

# Clock buffers are LVT. With the RVT buffers of the flops the bank's tree
# read 438 ps of insertion at SS after placement, with LVT 359 ps.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root    BUFx12_ASAP7_75t_L

# A gate that drives a memory's clock pin gets this size; ICGx1 gave the
# register files' clock pins 381 ps of slew against the 320 ps limit.
set memory_gate_cell ICGx3_ASAP7_75t_R

proc size_memory_clock_gates {} {
    set sized 0
    set master [[ord::get_db] findMaster $::memory_gate_cell]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        foreach term [$net getITerms] {
            if {[[[$term getInst] getMaster] isBlock]} {
                $inst swapMaster $master
                incr sized
                break
            }
        }
    }
    utl::info FLW 40 "$sized memory clock gates sized to $::memory_gate_cell."
}

proc build_clock_tree {} {
    clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
        -buf_list $::clock_buffers -root_buf $::clock_root
    split_wide_leaves
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Leaves that span too far
# ----------------------------------------------------------------------------
# The tree builder clusters the sinks of the main register net only. Behind a
# clock gate it builds a plain tree, whose leaves in the bank drove up to 20
# registers spread over 56 um (half perimeter), and those read up to 93 ps of
# clock slew at TT after routing against the limit of 60. A buffer that
# drives four registers or more is cloned, at the same level of the tree,
# until each copy's sinks span at most clock_leaf_span.
set clock_leaf_span 30.0
# A leaf of 19 registers within 26 um stood at its tree's branch point 25 to
# 38 um from them in the bank built from a clean checkout (6081ce4), and
# its wire read 88 ps of clock slew at TT at sign-off against 60 (19 pins
# over). A leaf buffer that drives four registers or more and stands farther
# than this from their centroid (Manhattan) is moved to it.
set clock_leaf_reach 10.0

proc sink_span {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($units)}] \
         [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
}

proc centroid {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc split_wide_leaves {} {
    set block [ord::get_db_block]
    set work {}
    foreach inst [$block getInsts] {
        if {[string match clkbuf* [$inst getName]]} { lappend work $inst }
    }
    set clones 0
    set moved 0
    while {[llength $work]} {
        set buffer [lindex $work end]
        set work [lrange $work 0 end-1]
        set output [$buffer findITerm Y]
        set net [$output getNet]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $output} { lappend sinks $iterm }
        }
        set registers 0
        foreach iterm $sinks {
            if {![string match clkbuf* [[$iterm getInst] getName]]} { incr registers }
        }
        if {$registers < 4} continue
        lassign [sink_span $sinks] width height
        if {$width + $height <= $::clock_leaf_span} {
            # Behind a clock gate a leaf stands at its tree's branch point,
            # not among its registers: it goes to their centroid
            lassign [$buffer getLocation] bx by
            lassign [centroid $sinks] cx cy
            set units [$block getDbUnitsPerMicron]
            if {(abs($bx - $cx) + abs($by - $cy)) / double($units) > $::clock_leaf_reach} {
                $buffer setLocation $cx $cy
                incr moved
            }
            continue
        }

        # Halves along the longer side
        set axis [expr {$width >= $height ? 0 : 1}]
        set sorted [lsort -integer -command [list apply {{axis a b} {
            expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
        }} $axis] $sinks]
        set half [expr {[llength $sorted] / 2}]
        set first [lrange $sorted 0 [expr {$half - 1}]]
        set second [lrange $sorted $half end]

        set name [$buffer getName]_split_[incr clones]
        set clone [odb::dbInst_create $block [$buffer getMaster] $name]
        set clone_net [odb::dbNet_create $block ${name}_net]
        $clone_net setSigType CLOCK
        [$clone findITerm A] connect [[$buffer findITerm A] getNet]
        [$clone findITerm Y] connect $clone_net
        foreach iterm $second {
            $iterm disconnect
            $iterm connect $clone_net
        }
        $clone setLocation {*}[centroid $second]
        $clone setPlacementStatus PLACED
        $buffer setLocation {*}[centroid $first]
        lappend work $buffer $clone
    }
    utl::info FLW 44 "$clones clock leaf buffers cloned to keep their sinks within $::clock_leaf_span um."
    utl::info FLW 45 "$moved clock leaf buffers moved to their sinks' centroid from over $::clock_leaf_reach um away."
}

# ----------------------------------------------------------------------------
# Balance of the clock gates' branches
# ----------------------------------------------------------------------------
# The tree builder puts the clock gates on one tree of their own and the
# ungated registers on another (below clkbuf_regs_*), and balances the gates'
# clock pins, not the registers behind them. In the bank its tree of 96
# gates, clustered four at a time, spread the branches' mean arrivals over
# 390 to 473 ps at SS while each branch stayed within 6 ps: 151 ps of skew.
# Each branch that comes early gets delay buffers ahead of its gate's clock
# pin (or ahead of the register tree's root), up to the latest branch of
# registers. Partitions at the top are left to the level's own balancing.
set clock_delay_cell BUFx2_ASAP7_75t_R
# A BUFx2 ahead of a gate added 23 ps at SS in the bank (22.8 to 29.9 over
# 51 branches)
set clock_delay_step 23.0

# Clock arrival at a pin at one corner, in ps, midway between early and late
proc clock_pin_arrival {pin corner} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $found clk $corner]} { utl::error FLW 56 "No clock arrival at $pin at $corner." }
    return [sta::time_sta_ui [dict get $found clk $corner]]
}

# count delay buffers ahead of the instance pin; each takes the pin's net and
# drives the next
proc delay_clock_pin {iterm count prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::clock_delay_cell]
    lassign [[$iterm getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set name ${prefix}_[incr ::clock_delay_count]
        # A later stage's session counts again from 1
        while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
            set name ${prefix}_[incr ::clock_delay_count]
        }
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$iterm getNet]
        [$buffer findITerm Y] connect $net
        $iterm disconnect
        $iterm connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}
set clock_delay_count 0

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The pin where a sink's branch can be delayed: the clock pin of the gate
# above it, or the input of the register tree's root; "" for neither
proc clock_branch_pin {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return [$driver findITerm CLK] }
        if {[string match clkbuf_regs_* [$driver getName]]} { return [$driver findITerm A] }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# {branch pin name {iterm ITERM times {SS arrivals}}} over the register and
# memory clock pins, partitions left out
proc clock_branches {} {
    sta::worst_slack_cmd max
    set iterms {}
    set times {}
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] getName] in $::partitions} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set branch [clock_branch_pin $iterm]
        if {$branch eq ""} continue
        set key [[$branch getInst] getName]/[[$branch getMTerm] getName]
        dict set iterms $key $branch
        dict lappend times $key [clock_pin_arrival [get_full_name $pin] SS]
    }
    set branches {}
    dict for {key iterm} $iterms {
        dict set branches $key [dict create iterm $iterm times [dict get $times $key]]
    }
    return $branches
}

proc balance_clock_gates {{parasitics -placement}} {
    set target ""
    for {set round 1} {$round <= 3} {incr round} {
        estimate_parasitics $parasitics
        set branches [clock_branches]
        if {[dict size $branches] < 2} {
            utl::info FLW 41 "[dict size $branches] clock branch, nothing to balance."
            return
        }
        # The latest branch of more than one sink at the start sets the
        # target; a memory's own gate drives one clock pin
        set low 1e9
        set high 0
        dict for {key branch} $branches {
            set time [mean [dict get $branch times]]
            set low [expr {min($low, $time)}]
            if {[llength [dict get $branch times]] > 1} { set high [expr {max($high, $time)}] }
        }
        if {$target eq ""} { set target $high }
        set counts {}
        dict for {key branch} $branches {
            set count [expr {int(($target - [mean [dict get $branch times]]) / $::clock_delay_step + 0.5)}]
            if {$count >= 1} { dict set counts $key $count }
        }
        utl::info FLW 42 [format "Round %d at SS: %d branches, means %.1f to %.1f ps, target %.1f; %d delay buffers on %d branches." \
            $round [dict size $branches] $low $high $target [tcl::mathop::+ 0 {*}[dict values $counts]] [dict size $counts]]
        if {![dict size $counts]} break
        dict for {key count} $counts {
            delay_clock_pin [dict get $branches $key iterm] $count clock_branch_delay
        }
        global_connect
        detailed_placement
    }
    estimate_parasitics $parasitics
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------
# Insertion delay is the mean arrival at the register clock pins, as the
# port budgets count it. Macro clock pins are listed against that mean.
proc report_clock_tree {stage} {
    set file $::out_dir/${stage}_clock.rpt
    set channel [open $file w]
    set macro_pins {}
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} { lappend macro_pins [get_full_name $pin] }
    }
    foreach corner $::corners {
        set mean [mean_clock_arrival clk $corner]
        puts $channel [format "%-4s insertion_ps %7.1f" $corner $mean]
        foreach pin [lsort $macro_pins] {
            set arrival [get_property [get_pins $pin] arrival_max_rise]
            puts $channel [format "%-4s %-28s %7.1f  latest of both corners" $corner $pin $arrival]
        }
    }
    close $channel

    sta::redirect_file_append_begin $file
    foreach corner $::corners {
        report_clock_latency -scenes $corner -digits 1
        report_clock_skew -setup -scenes $corner -digits 1
        report_clock_skew -hold  -scenes $corner -digits 1
    }
    sta::redirect_file_end
    exec cat $file >@ stdout
}
