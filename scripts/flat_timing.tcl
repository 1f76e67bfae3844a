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
#   - each partition boundary, per copy and port group: the worst slack of
#     the paths through it and the share of the period outside the partition
#     against the budget in that partition's SDC;
#   - clock skew across the hierarchy against 100 ps.
# Writes REPORT and exits 1 when a budget or the skew is missed or slack is
# negative, and 2 when an input is missing or a report can't be read.

set failures 0
set lines {}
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

# A test case may add constraints (FLAT_EXTRA_SDC), to be seen failing
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
    if {![file readable $::env(FLAT_EXTRA_SDC)]} { give_up "missing $::env(FLAT_EXTRA_SDC)" }
    say "extra constraints from $::env(FLAT_EXTRA_SDC)"
    source $::env(FLAT_EXTRA_SDC)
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
# Budgets from a partition's SDC: {direction pattern max_ps}
proc sdc_budgets {level} {
    set file $::flow_dir/../constraints/$level.func.sdc
    set channel [open $file]
    set budgets {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_(input|output)_delay\s.*-max\s+([0-9.]+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} \
                $line -> direction value pattern]} {
            lappend budgets [list $direction [string trim $pattern] $value]
        }
    }
    close $channel
    if {![llength $budgets]} { give_up "no port budgets read from $file" }
    return $budgets
}

say ""
say "Boundary paths: the share outside the partition, from the copy's mean clock"
say "arrival, against the partition's budget; slack of the worst path through the group"
say [format "%-10s %-4s %-12s %6s %10s %10s %10s" copy dir ports pins budget_ps used_ps slack_ps]
foreach {copy level} $copies {
    set mean [dict get $means $copy]
    foreach budget [sdc_budgets $level] {
        lassign $budget direction pattern limit
        set pins [get_pins -quiet $copy/$pattern]
        if {![llength $pins]} { give_up "no pins $copy/$pattern" }
        set used -1e9
        set slack 1e9
        foreach pin $pins {
            # The timer keeps no arrival on a hierarchical pin, so each is
            # read at the leaf pins just inside the partition: the loads of
            # an input, the driver of an output
            set leaves {}
            foreach leaf [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
                if {[get_property $leaf is_hierarchical]} continue
                set leaf_direction [get_property $leaf direction]
                if {($direction eq "input" && $leaf_direction eq "input") || ($direction eq "output" && $leaf_direction eq "output")} {
                    lappend leaves $leaf
                }
            }
            set arrival ""
            set arrival_fall ""
            set pin_slack INF
            foreach leaf $leaves {
                if {$side eq "max"} {
                    set rise [get_property $leaf arrival_max_rise]
                    set fall [get_property $leaf arrival_max_fall]
                    set leaf_slack [get_property $leaf slack_max]
                } else {
                    set rise [get_property $leaf arrival_min_rise]
                    set fall [get_property $leaf arrival_min_fall]
                    set leaf_slack [get_property $leaf slack_min]
                }
                if {$leaf_slack eq "INF" || $rise eq "INF" || $rise eq ""} continue
                if {$arrival eq "" || $rise > $arrival} { set arrival $rise }
                if {$arrival_fall eq "" || $fall > $arrival_fall} { set arrival_fall $fall }
                if {$pin_slack eq "INF" || $leaf_slack < $pin_slack} { set pin_slack $leaf_slack }
            }
            if {$pin_slack eq "INF" || $arrival eq "INF" || $arrival eq ""} continue
            set slack [expr {min($slack, $pin_slack)}]
            if {$side ne "max"} continue
            set arrival [expr {max($arrival, $arrival_fall)}]
            if {$direction eq "input"} {
                # Arrival at the pin after the copy's mean clock edge
                set share [expr {$arrival - $mean}]
            } else {
                # Time from the pin to the capture, counted back from the
                # copy's next mean clock edge
                set share [expr {$mean + $period - ($arrival + $pin_slack)}]
            }
            set used [expr {max($used, $share)}]
        }
        if {$slack == 1e9} {
            say [format "%-10s %-4s %-12s %6d %10s %10s %10s" $copy [string range $direction 0 2] $pattern [llength $pins] $limit - untimed]
            fail "$copy $pattern: no timed path through its [llength $pins] pins"
            continue
        }
        if {$side eq "max"} {
            set verdict [expr {$used <= $limit && $slack >= 0 ? "" : "  MISS"}]
            say [format "%-10s %-4s %-12s %6d %10s %10.1f %10.1f%s" $copy [string range $direction 0 2] \
                $pattern [llength $pins] $limit $used $slack $verdict]
            if {$verdict ne ""} { fail "$copy $pattern: $used ps used of $limit, slack $slack ps" }
        } else {
            set verdict [expr {$slack >= 0 ? "" : "  MISS"}]
            say [format "%-10s %-4s %-12s %6d %10s %10s %10.1f%s" $copy [string range $direction 0 2] \
                $pattern [llength $pins] 0 - $slack $verdict]
            if {$verdict ne ""} { fail "$copy $pattern: hold slack $slack ps" }
        }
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
