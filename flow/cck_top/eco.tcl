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

# ----------------------------------------------------------------------------
# Hold against the banks' output budget
# ----------------------------------------------------------------------------
# A bank's SDC sets its vd_* outputs' minimum output delay to -35 ps from
# its mean register clock, so the bank promises only that they change no
# sooner than 35 ps plus the 8 ps hold uncertainty after that mean. Its
# outputs in fact change about 70 ps after it at FF (bank 3's vd_ld_line[6],
# flat timing of clean-4b3d09e), and the top's repair, which times the
# bank's own view, left its capture registers beside the bank's pins with
# 12.4 ps of hold: flat timing read banks 2 and 3 using -38.9 and -49.5 ps
# of that budget. To stay inside the budget whatever the bank's own delay,
# the top's hold slack on these paths must be at least 70 - 35 - 8 = 27 ps.
# The registers that capture vd_* are repaired with that much more hold
# uncertainty, which is then taken off again, so that the stage's reports
# read the constraints as written.
set vd_budget_hold_extra 27.0

proc vd_capture_clock_pins {} {
    set block [ord::get_db_block]
    set nets {}
    foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
        foreach iterm [[$block findInst $bank] getITerms] {
            if {[string match vd_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    # Forward through the top's cells to the first register on each path
    set seen [dict create]
    set pins {}
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [dict exists $seen $inst]} continue
                dict set seen $inst 1
                if {[regexp {^(S?DFF|SDF|DHL|DLL)} [$master getName]]} {
                    lappend pins "[string map {\\ {}} [$inst getName]]/CLK"
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set nets $next
    }
    if {![llength $pins]} { utl::error FLW 131 "No register found behind the banks' vd_* pins." }
    return [get_pins [lsort -unique $pins]]
}

proc repair_vd_budget_hold {margin} {
    set pins [vd_capture_clock_pins]
    set uncertainty [expr {8.0 + $::vd_budget_hold_extra}]
    set_clock_uncertainty -hold $uncertainty $pins
    utl::info FLW 132 [format "Hold on %d registers that capture the banks' vd_* repaired with %.1f ps of uncertainty." \
        [llength $pins] $uncertainty]
    repair_hold $margin 10
    unset_clock_uncertainty -hold $pins
}
repair_vd_budget_hold 10

# ----------------------------------------------------------------------------
# Threshold swaps for two boundary budgets
# ----------------------------------------------------------------------------
# Cells swapped to their SLVT twins, which have the same footprint and pins
proc swap_to_slvt {cells} {
    set count 0
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL twin]} continue
        set twin_master [[ord::get_db] findMaster $twin]
        if {$twin_master eq "NULL"} { utl::error FLW 133 "No master $twin for [$inst getName]." }
        $inst swapMaster $twin_master
        incr count
    }
    return $count
}

# The ingress's chain-end latches open on the falling edge, and their hops
# to bank 3's scan inputs run 95 to 150 um along the south margin through
# four wire buffers (139.9 ps at SS on chain 7, about one picosecond a
# micron). Flat timing read them using 840.9 ps of bank 3's 800 ps scan_in
# budget (clean-4b3d09e). The hops' repeaters are swapped.
proc hop_repeaters {from} {
    set block [ord::get_db_block]
    lassign [split $from /] instance pin
    set net [[[$block findInst $instance] findITerm $pin] getNet]
    set repeaters {}
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || ![string match BUF* [[$inst getMaster] getName]]} continue
            lappend repeaters $inst
            set next [[$inst findITerm Y] getNet]
        }
        set net $next
    }
    return $repeaters
}

set hop_cells {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend hop_cells {*}[hop_repeaters "u_ingress/scan_out\[$chain\]"]
}
utl::info FLW 134 "[swap_to_slvt $hop_cells] repeaters on the ingress-to-bank-3 scan hops swapped to SLVT."

# The configuration registers that feed the ingress's ig_* inputs stand in
# the strip, and their bits cross the die to the ingress's pins through an
# inverter and three wire buffers (ig_window[2]: 136.1 ps from the clock to
# the register's output, 230 ps of wire and buffers at SS). Flat timing read
# them using 445.6 ps of the ingress's 405 ps ig_* budget (clean-4b3d09e).
# The registers stay where their clock tree and their own inputs are; a
# region for them beside the ingress's pins filled the middle channel,
# whose ingress buses then overflowed, and its global route made the top's
# clock 75 ps later. The register, the inverter and the buffers of each bit
# are swapped instead.
proc config_path_cells {} {
    set block [ord::get_db_block]
    set cells {}
    foreach iterm [[$block findInst u_ingress] getITerms] {
        if {![string match ig_* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} { set driver [$load getInst] }
            }
            if {$driver eq "" || [[$driver getMaster] isBlock]} break
            if {[lsearch -exact $cells $driver] < 0} { lappend cells $driver }
            if {![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
        }
    }
    return $cells
}
set config_cells [config_path_cells]
utl::info FLW 135 "[swap_to_slvt $config_cells] of [llength $config_cells] cells between the configuration registers and the ingress's ig_* pins swapped to SLVT."
