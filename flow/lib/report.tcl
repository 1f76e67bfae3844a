# ============================================================================
# report.tcl : stage timing, area and threshold report
# ============================================================================

proc report_stage {stage} {
    # Timed as signed off, with scan off
    set_case_analysis 0 [get_ports scan_en]
    set file $::out_dir/${stage}_timing.rpt
    set cells 0
    set flavors {R 0 L 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
            dict incr flavors $flavor
            incr cells
        }
    }

    set channel [open $file w]
    puts $channel "stage        $stage"
    puts $channel "corner       SS, mode func"
    puts $channel "wns_ps       [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
    puts $channel "tns_ps       [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
    puts $channel "cells        $cells"
    dict for {flavor count} $flavors {
        puts $channel [format "vt_%-9s %d (%.1f%%)" $flavor $count [expr {100.0 * $count / max($cells, 1)}]]
    }
    puts $channel [utilisation_line]
    close $channel

    report_design_area
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $::out_dir/${stage}_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $::out_dir/${stage}_electrical.rpt
    report_path_families $::out_dir/${stage}_families.rpt
    exec cat $file >@ stdout
}

# Utilisation as signoff counts it: cells, taps and macros over the core
proc utilisation_line {} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
    set used 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set used [expr {$used + [$box getDX] / $units * [$box getDY] / $units}]
    }
    format "utilisation  %.1f%% of %.0f um2" [expr {100.0 * $used / $core_area}] $core_area
}

# Failing endpoints grouped by start and end register, bus bits folded, so
# that a long path in the RTL shows as one line with its count
proc report_path_families {file} {
    set families {}
    foreach path [find_timing_paths -path_delay max -group_path_count 10000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set ends {}
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            set name [get_full_name $pin]
            regsub -all {\[[0-9]+\]} $name {[*]} name
            regsub -all {\$_[A-Z0-9_]+_} $name {} name
            regsub {/[A-Z]+$} $name {} name
            lappend ends $name
        }
        set key [join $ends " -> "]
        set slack [get_property $path slack]
        if {![dict exists $families $key]} { dict set families $key [list 0 $slack] }
        lassign [dict get $families $key] count worst
        dict set families $key [list [incr count] [expr {min($worst, $slack)}]]
    }
    set rows {}
    dict for {key value} $families { lappend rows [list [lindex $value 1] [lindex $value 0] $key] }
    set channel [open $file w]
    puts $channel [format "%9s %6s  %s" worst_ps paths "start -> end"]
    foreach row [lsort -real -index 0 $rows] {
        puts $channel [format "%9.1f %6d  %s" {*}$row]
    }
    close $channel
}
