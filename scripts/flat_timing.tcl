# ============================================================================
# flat_timing.tcl : timing across both levels with extracted parasitics
# ============================================================================
# Run by sta with CORNER (SS or FF), SIGNOFF_DIR, NETLIST_DIR, FLOW_DIR and
# REPORT set. Reads each level's final netlist (NETLIST_DIR/LEVEL/final.v,
# written by the flow from the database that sign-off judged), the
# parasitics that the sign-off runs of cck_top, cck_bank and cck_ingress
# extracted (SIGNOFF_DIR/LEVEL/parasitics/CORNER.spef), the top's as they
# stand and one per partition copy (read_spef -path), and the top's
# functional SDC with the clock propagated through every tree. Reports:
#   - worst setup (SS) or hold (FF) slack of the whole design in mode func;
#   - each partition boundary, per copy and port group: the share of the
#     period used outside the partition at its pins, against the budget in
#     that partition's SDC (maximum at SS, minimum at FF), and the worst
#     slack of the paths through them;
#   - clock skew across the hierarchy against 100 ps;
#   - each scan hop from a partition's chain-end latch, its delay split into
#     cells and wires.
# Writes REPORT and exits 1 when a budget or the skew is missed or slack is
# negative, and 2 when an input is missing or a report can't be read.

set failures 0
set lines {}
if {[info exists ::env(THREADS)]} { sta::set_thread_count $::env(THREADS) }
proc say {text} {
    lappend ::lines $text
    puts $text
}
proc fail {text} {
    incr ::failures
    say "FAIL  $text"
}
proc give_up {text} {
    puts "flat-timing: $text"
    exit 2
}

foreach name {CORNER SIGNOFF_DIR NETLIST_DIR FLOW_DIR REPORT} {
    if {![info exists ::env($name)]} { give_up "$name is not set" }
}
set corner   $::env(CORNER)
set signoff  $::env(SIGNOFF_DIR)
set flow_dir $::env(FLOW_DIR)
if {$corner ni {SS FF}} { give_up "CORNER must be SS or FF, not $corner" }

# Skew across the hierarchy allowed by the specification (ps)
set skew_limit 100.0

# Copies of each partition in the top
set copies {
    u_ingress cck_ingress
    u_bank0   cck_bank
    u_bank1   cck_bank
    u_bank2   cck_bank
    u_bank3   cck_bank
}

# ----------------------------------------------------------------------------
# Libraries, netlists, parasitics and constraints
# ----------------------------------------------------------------------------
source $flow_dir/lib/kit.tcl
foreach file [concat [kit_liberty $corner] [kit_macro_liberty $memories]] {
    if {![file readable $file]} { give_up "missing $file" }
    read_liberty $file
}
proc netlist {level} { return $::env(NETLIST_DIR)/$level/final.v }
proc parasitics {level} { return $::signoff/$level/parasitics/$::corner.spef }
foreach level {cck_bank cck_ingress cck_top} {
    foreach file [list [netlist $level] [parasitics $level]] {
        if {![file readable $file]} { give_up "missing $file" }
    }
}
read_verilog [netlist cck_bank]
read_verilog [netlist cck_ingress]
read_verilog [netlist cck_top]
link_design cck_top

read_spef [parasitics cck_top]
foreach {copy level} $copies {
    read_spef -path $copy [parasitics $level]
}

set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/cck_top.func.sdc
set_propagated_clock [all_clocks]

# The memories have a typical view only; the partitions' SDCs derate them,
# and the top's has no memory of its own, so the derates are repeated here
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# A test case may add constraints (FLAT_EXTRA_SDC) or annotated delays
# (FLAT_EXTRA_SDF), to be seen failing
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
    if {![file readable $::env(FLAT_EXTRA_SDC)]} { give_up "missing $::env(FLAT_EXTRA_SDC)" }
    say "extra constraints from $::env(FLAT_EXTRA_SDC)"
    source $::env(FLAT_EXTRA_SDC)
}
if {[info exists ::env(FLAT_EXTRA_SDF)]} {
    if {![file readable $::env(FLAT_EXTRA_SDF)]} { give_up "missing $::env(FLAT_EXTRA_SDF)" }
    say "annotated delays from $::env(FLAT_EXTRA_SDF)"
    read_sdf $::env(FLAT_EXTRA_SDF)
}

set side [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set period 1000.0

say "flat timing, corner $corner, $check, mode func"
say [format "design  worst %s slack %.1f ps  total negative %.1f ps" $check \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
if {[sta::time_sta_ui [sta::worst_slack_cmd $side]] < 0} { fail "negative $check slack in the flat design" }

# ----------------------------------------------------------------------------
# Clock arrival at each copy's registers
# ----------------------------------------------------------------------------
# Arrival of the active edge at every register clock pin, midway between its
# early and late arrival (the derates widen both alike), by the same
# measure as the port budgets' mean. Clock gates and memories are left out,
# as the budgets leave them out.
proc clock_arrivals {} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set lib_cell [get_full_name [get_lib_cells -of_objects $cell]]
        if {[regexp {fakeram|fakeregfile|ICG} $lib_cell]} continue
        set vertex [lindex [$pin vertices] 0]
        set found [::clock_arrival::at_vertex $vertex rise]
        if {![dict exists $found clk]} continue
        set time [sta::time_sta_ui [lindex [dict get $found clk] 1]]
        set name [get_full_name $pin]
        set copy top
        if {[regexp {^(u_ingress|u_bank[0-3])/} $name -> prefix]} { set copy $prefix }
        dict lappend arrivals $copy $time
    }
    return $arrivals
}
set arrivals [clock_arrivals]
if {[dict size $arrivals] != 6} { give_up "clock arrivals found for [dict keys $arrivals] only" }
set means {}
say ""
say [format "%-10s %8s %8s %8s %8s" copy registers mean_ps min_ps max_ps]
dict for {copy times} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $copy $mean
    say [format "%-10s %8d %8.1f %8.1f %8.1f" $copy [llength $times] $mean \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# ----------------------------------------------------------------------------
# Boundary paths against the partitions' budgets
# ----------------------------------------------------------------------------
# Port budgets and clock uncertainty from a partition's SDC
proc sdc_budgets {level} {
    set file $::flow_dir/../constraints/$level.func.sdc
    set channel [open $file]
    set text [read $channel]
    close $channel
    set budgets {}
    foreach line [split $text \n] {
        if {[regexp {^set_(input|output)_delay\s.*-(max|min)\s+(-?[0-9.]+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} \
                $line -> direction bound value pattern]} {
            dict set budgets [list $direction [string trim $pattern]] $bound $value
        }
    }
    if {![dict size $budgets]} { give_up "no port budgets read from $file" }
    foreach check {setup hold} {
        if {![regexp "set_clock_uncertainty\\s+-$check\\s+(\[0-9.\]+)" $text -> value]} {
            give_up "no $check uncertainty read from $file"
        }
        dict set budgets uncertainty $check $value
    }
    return $budgets
}

# Leaf pins joined to a pin by the wire edges of its net
proc wire_neighbours {pin way} {
    set pins {}
    set vertex [lindex [$pin vertices] end]
    set edges [expr {$way eq "loads" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ne "wire"} continue
        lappend pins [expr {$way eq "loads" ? [$edge to_pin] : [$edge from_pin]}]
    }
    $edges finish
    return $pins
}

# Share of the period used outside the partition at one of its pins, for
# the worst transition: {share transition slack point net}. The timer keeps
# no vertex on a hierarchical pin and can't split the net that crosses it,
# so that net is counted outside the partition in both directions: an input
# is read at its loads inside the partition, an output at its driver (the
# time that path reports give the pin). Net is that net's delay on the worst
# path, which bounds the error: the share is high by at most that much at
# SS and low by at most that much at FF.
proc pin_share {pin copy direction mean uncertainty} {
    set inside {}
    set driver ""
    foreach leaf [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
        switch [get_property $leaf direction] {
            input  { lappend inside $leaf }
            output { set driver $leaf }
        }
    }
    if {$direction eq "input"} {
        if {![llength $inside]} { return {} }
        set driver [lindex [wire_neighbours [lindex $inside 0] driver] 0]
        set loads $inside
    } else {
        set loads {}
        if {$driver ne ""} {
            foreach leaf [wire_neighbours $driver loads] {
                if {![string match $copy/* [get_full_name $leaf]]} { lappend loads $leaf }
            }
        }
    }
    if {$driver eq "" || ![llength $loads]} { return {} }
    set worst {}
    set least INF
    foreach transition {rise fall} {
        set start [get_property $driver arrival_${::side}_$transition]
        if {![string is double -strict $start]} continue
        set slack INF
        set point ""
        foreach leaf $loads {
            set value [get_property $leaf slack_${::side}_$transition]
            if {![string is double -strict $value]} continue
            set arrival [get_property $leaf arrival_${::side}_$transition]
            if {$direction eq "input"} {
                # Latest load at SS, earliest at FF
                if {$point eq "" || [worse [expr {$arrival - $mean}] $time]} {
                    set point $leaf
                    set time [expr {$arrival - $mean}]
                    set net [expr {$arrival - $start}]
                }
            } elseif {$point eq "" || $value < $slack} {
                set point $leaf
                set net [expr {$arrival - $start}]
            }
            if {$slack eq "INF" || $value < $slack} { set slack $value }
        }
        if {$point eq ""} continue
        if {$slack < $least || $least eq "INF"} { set least $slack }
        if {$direction eq "input"} {
            set arrival [get_property $point arrival_${::side}_$transition]
            set share [boundary_share input $arrival 0 $mean $uncertainty]
        } else {
            set share [boundary_share output $start $slack $mean $uncertainty]
            set point $driver
        }
        if {![llength $worst] || [worse $share [lindex $worst 0]]} {
            set worst [list $share $transition $point $net]
        }
    }
    if {![llength $worst]} { return {} }
    return [linsert $worst 2 $least]
}

# Share from the time at the point of crossing and the slack of the path
proc boundary_share {direction arrival slack mean uncertainty} {
    if {$direction eq "input"} { return [expr {$arrival - $mean}] }
    if {$::side eq "max"} { return [expr {$mean + $::period - $uncertainty - ($arrival + $slack)}] }
    return [expr {$mean + $uncertainty - ($arrival - $slack)}]
}

# A larger share is worse against a maximum budget, a smaller against a minimum
proc worse {share than} {
    return [expr {$::side eq "max" ? $share > $than : $share < $than}]
}

# The same share read from the worst path through the point of crossing
proc path_share {pin transition point direction mean uncertainty} {
    set through [expr {$direction eq "input" ? $point : $pin}]
    sta::redirect_string_begin
    report_checks -${transition}_through $through -path_delay $::side -format json
    set json [sta::redirect_string_end]
    set start [string first "\"source_path\"" $json]
    set at [string first "\"pin\": \"[get_full_name $point]\"" $json $start]
    if {$start < 0 || $at < 0
            || ![regexp -start $at {"arrival": ([-+0-9.eE]+)} $json -> arrival]
            || ![regexp {"slack": ([-+0-9.eE]+)} $json -> slack]} {
        give_up "no path through [get_full_name $pin] at [get_full_name $point]"
    }
    set arrival [sta::time_sta_ui $arrival]
    set slack [sta::time_sta_ui $slack]
    return [list [boundary_share $direction $arrival $slack $mean $uncertainty] $slack]
}

say ""
say "Boundary paths at the partition pins, from the copy's mean clock arrival: the"
say "share of the period used outside the partition against its $check budget"
say [format "%-10s %-4s %-10s %5s %8s %8s %8s %8s %8s  %s" copy dir ports pins budget_ps used_ps net_ps margin_ps slack_ps "worst pin"]
foreach {copy level} $copies {
    set mean [dict get $means $copy]
    set budgets [sdc_budgets $level]
    set uncertainty [dict get $budgets uncertainty $check]
    dict for {group bounds} [dict remove $budgets uncertainty] {
        lassign $group direction pattern
        if {![dict exists $bounds $side]} { give_up "no -$side budget for $pattern in $level.func.sdc" }
        set limit [dict get $bounds $side]
        set pins [get_pins -quiet $copy/$pattern]
        if {![llength $pins]} { give_up "no pins $copy/$pattern" }
        set dir [string range $direction 0 2]
        set worst {}
        set slack INF
        foreach pin $pins {
            set found [pin_share $pin $copy $direction $mean $uncertainty]
            if {![llength $found]} continue
            lassign $found share transition pin_slack point net
            if {$slack eq "INF" || $pin_slack < $slack} { set slack $pin_slack }
            if {![llength $worst] || [worse $share [lindex $worst 0]]} {
                set worst [list $share $transition $pin $point $net]
            }
        }
        if {![llength $worst]} {
            say [format "%-10s %-4s %-10s %5d %8s %8s %8s %8s %8s" $copy $dir $pattern [llength $pins] $limit - - - untimed]
            fail "$copy $pattern untimed: no timed path through its [llength $pins] pins"
            continue
        }
        lassign $worst share transition pin point net
        lassign [path_share $pin $transition $point $direction $mean $uncertainty] used path_slack
        if {abs($used - $share) > 0.5} {
            say [format "note  %s: %.1f ps on its worst path, %.1f ps from the pin's timing" [get_full_name $pin] $used $share]
        }
        set margin [expr {$side eq "max" ? $limit - $used : $used - $limit}]
        set name [string range [get_full_name $pin] [string length $copy/] end]
        set verdict [expr {$margin >= 0 && $slack >= 0 ? "" : "  MISS"}]
        say [format "%-10s %-4s %-10s %5d %8s %8.1f %8.1f %8.1f %8.1f  %s%s" $copy $dir $pattern [llength $pins] \
            $limit $used $net $margin $slack $name $verdict]
        if {$margin < 0} { fail [format "%s %s budget: %.1f ps used of %s at %s" $copy $pattern $used $limit $name] }
        if {$slack < 0} { fail [format "%s %s slack: %.1f ps" $copy $pattern $slack] }
    }
}

# ----------------------------------------------------------------------------
# Skew across the hierarchy
# ----------------------------------------------------------------------------
# Skew is the spread of the registers' clock arrivals over the whole design,
# both levels together, against the specification's 100 ps. OpenSTA's
# report_clock_skew is printed beside it: it also counts clock gates'
# enable checks and the derates' early and late widening, so it is not the
# figure held to the limit.
set all {}
dict for {copy times} $arrivals { lappend all {*}$times }
set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
sta::redirect_string_begin
report_clock_skew -$check -digits 1
set text [sta::redirect_string_end]
if {![regexp {(-?[0-9.]+)\s+(setup|hold) skew} $text -> sta_skew]} {
    give_up "report_clock_skew gave no skew line:\n$text"
}
say ""
say [format "skew    register clock arrivals spread %.1f ps over %d registers, limit %.0f (report_clock_skew -%s: %.1f)" \
    $spread [llength $all] $skew_limit $check $sta_skew]
if {$spread > $skew_limit} { fail [format "skew %.1f ps over %.0f" $spread $skew_limit] }

# ----------------------------------------------------------------------------
# Scan hops between the levels
# ----------------------------------------------------------------------------
# Each chain of a partition ends in a lockup latch, whose hop to the next
# level has half a cycle in mode func. The hop's delay is split into cells
# (output pins) and wires (input pins) along its worst path.
proc hop_split {latch} {
    sta::redirect_string_begin
    report_checks -path_delay $::side -from [get_cells $latch] -fields {input_pin} -digits 1
    set text [sta::redirect_string_end]
    set cells 0.0
    set wires 0.0
    set endpoint ""
    set slack ""
    set seen 0
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> delay time name cell]} {
            set pin [get_pins -quiet $name]
            if {$pin eq "" || [get_property $pin is_hierarchical]} continue
            if {!$seen} { set seen 1; continue }
            if {[get_property $pin direction] eq "output"} {
                set cells [expr {$cells + $delay}]
            } else {
                set wires [expr {$wires + $delay}]
                set endpoint $name
            }
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
            set slack $value
        }
    }
    if {$slack eq "" || !$seen} { give_up "no path from $latch:\n$text" }
    list $cells $wires $slack $endpoint
}

say ""
say "Scan hops from each partition's chain-end latches: delay in cells and in wires"
say [format "%-10s %5s %8s %8s %8s  %s" copy chain cells_ps wires_ps slack_ps endpoint]
foreach {copy level} $copies {
    for {set chain 0} {$chain < 8} {incr chain} {
        set latch $copy/scan_lockup_$chain
        if {[get_cells -quiet $latch] eq ""} { give_up "no chain-end latch $latch" }
        lassign [hop_split $latch] cells wires slack endpoint
        say [format "%-10s %5d %8.1f %8.1f %8.1f  %s" $copy $chain $cells $wires $slack $endpoint]
    }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
set channel [open $::env(REPORT) w]
puts $channel [join $lines \n]
puts $channel ""
close $channel
sta::redirect_file_append_begin $::env(REPORT)
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -digits 1 -fields {slew cap}
sta::redirect_file_end

say ""
say [expr {$failures ? "FLAT-TIMING FAIL ($failures)" : "FLAT-TIMING PASS"}]
set channel [open $::env(REPORT) a]
puts $channel [lindex $lines end]
close $channel
exit [expr {$failures ? 1 : 0}]
