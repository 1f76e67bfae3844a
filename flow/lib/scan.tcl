# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Swap every DFFHQN for SDFH, enable on scan_en
# ----------------------------------------------------------------------------
# The two masters differ in pin count, which dbInst::swapMaster refuses, so
# each flop is rebuilt under its own name with the same nets.
proc swap_scan_flops {enable_port} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::scan_cell]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match DFFHQNx*_ASAP7_75t_* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set nets {}
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL"} {
                dict set nets [[$term getMTerm] getName] [$term getNet]
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable
        incr count
    }
    utl::info FLW 1 "Swapped $count flops for $::scan_cell."
    return $count
}

# ----------------------------------------------------------------------------
# Stitch chains by location
# ----------------------------------------------------------------------------
# The flops are cut into as many vertical stripes as there are chains, with
# equal counts. Chain i runs from the net heads(i) to the port out_port[i],
# snaking across its stripe in rows of about rise um. In a partition it ends
# on a lockup latch, which delays the last shift by half a cycle for the next
# partition's tree; the top's chains end at the tester and need none.
proc stitch_scan_chains {clock_port heads out_port rise direction lockup} {
    set chains [llength $heads]
    set block  [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set total [llength $flops]
    set flops [lsort -integer -index 1 $flops]
    set clock [[$block findBTerm $clock_port] getNet]
    set latch_master [[ord::get_db] findMaster $::lockup_cell]
    set units [$block getDbUnitsPerMicron]
    set lengths {}
    set branch_latches 0

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last  [expr {($chain + 1) * $total / $chains - 1}]
        set stripe [lrange $flops $first $last]

        # Snake through rows of the stripe from the scan_in side. A loop goes
        # north through the stripe's west half and back south through its
        # east half, for chains that enter and leave on the south edge.
        if {$direction eq "loop"} {
            set half [expr {[llength $stripe] / 2}]
            set order [concat \
                [snake [lrange $stripe 0 [expr {$half - 1}]] $rise $units north] \
                [snake [lrange $stripe $half end] $rise $units south]]
        } else {
            set order [snake $stripe $rise $units $direction]
        }

        set order [group_by_clock $order]

        # A hop between flops on different clock nets passes a lockup latch
        # on the launching flop's clock, which holds the bit until that
        # clock falls, so that the skew between gated branches needs no
        # hold buffers in shift
        set scan_out [$block findBTerm "$out_port\[$chain\]"]
        set net [lindex $heads $chain]
        set previous_clock ""
        foreach flop $order {
            set inst [lindex $flop 0]
            set clock_net [[$inst findITerm CLK] getNet]
            if {$previous_clock ne "" && $clock_net ne $previous_clock} {
                set latch [odb::dbInst_create $block $latch_master "scan_branch_lockup_$branch_latches"]
                [$latch findITerm D] connect $net
                [$latch findITerm CLK] connect $previous_clock
                set net [odb::dbNet_create $block "scan_branch_link_$branch_latches"]
                [$latch findITerm Q] connect $net
                $latch setLocation {*}$previous_location
                $latch setPlacementStatus PLACED
                incr branch_latches
            }
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
                $output connect $net
            }
            set previous_clock $clock_net
            set previous_location [$inst getLocation]
        }

        set previous [$scan_out getNet]
        $scan_out disconnect

        # The port's old net keeps the port's name, which would give the port
        # two drivers in a netlist written from here
        if {$previous ne "NULL" && [$previous getName] eq [$scan_out getName]} {
            $previous rename "scan_head_$chain"
        }
        if {$lockup} {
            # Lockup latch at the scan_out pin. The hop from it to the next
            # level has half a cycle, so the wire from the last flop, which
            # has a whole one, is taken on the latch's input instead.
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect $clock
            set tail [odb::dbNet_create $block "scan_tail_$chain"]
            [$latch findITerm Q] connect $tail
            $scan_out connect $tail
            set core [$block getCoreArea]
            set pin [[lindex [$scan_out getBPins] 0] getBBox]
            set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - $units)}]
            set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $units)}]
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
        } else {
            $scan_out connect $net
        }
        remove_idle_tie $previous
        lappend lengths [llength $order]
    }
    utl::info FLW 2 "Stitched $total flops into $chains chains of [join $lengths {, }]."
    utl::info FLW 3 "$branch_latches lockup latches between clock branches."
}

# The flops of one chain in runs by clock net: each net's flops keep their
# order along the snake, and the runs follow each other by their mean place
# on it
proc group_by_clock {order} {
    set runs {}
    set index 0
    foreach flop $order {
        set clock_net [[[lindex $flop 0] findITerm CLK] getNet]
        dict lappend runs $clock_net [list $index $flop]
        incr index
    }
    set keyed {}
    dict for {clock_net members} $runs {
        set sum 0
        foreach member $members { incr sum [lindex $member 0] }
        lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
    }
    set grouped {}
    foreach run [lsort -real -index 0 $keyed] {
        foreach member [lindex $run 1] { lappend grouped [lindex $member 1] }
    }
    return $grouped
}

# Flops ({inst x y}) in rows of rise um, run east and west in turn, from the
# south or the north
proc snake {flops rise units direction} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {int([lindex $flop 2] / ($rise * $units))}] $flop
    }
    set row_order [lsort -integer [dict keys $rows]]
    if {$direction eq "south"} { set row_order [lreverse $row_order] }
    set order {}
    set east 1
    foreach row $row_order {
        set members [lsort -integer -index 1 [dict get $rows $row]]
        if {!$east} { set members [lreverse $members] }
        lappend order {*}$members
        set east [expr {!$east}]
    }
    return $order
}

# A tie cell or buffer left with no load by the stitching goes, with its net,
# and so on back along a chain of buffers
proc remove_idle_tie {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set terms [$net getITerms]
        if {[llength $terms] != 1} return
        set inst [[lindex $terms 0] getInst]
        set master [[$inst getMaster] getName]
        set input NULL
        if {[string match BUF* $master]} {
            set input [[$inst findITerm A] getNet]
        } elseif {![string match TIE* $master]} {
            return
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# Nets of the bus port[0] .. port[count-1]
proc port_nets {port count} {
    set block [ord::get_db_block]
    set nets {}
    for {set bit 0} {$bit < $count} {incr bit} {
        lappend nets [[$block findBTerm "$port\[$bit\]"] getNet]
    }
    return $nets
}
