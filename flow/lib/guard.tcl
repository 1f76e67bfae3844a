# ============================================================================
# guard.tcl : stop the flow on unsound constraints or placement
# ============================================================================

# Every SDC command must match something: a warning that a port, pin, cell
# or net was not found stops the flow.
proc read_sdc_strict {file} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $file} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        utl::error FLW 20 "Reading $file failed: $message"
    }
    set misses [regexp -all -line {not found} $text]
    if {$misses > 0} {
        utl::error FLW 21 "$misses constraints in $file match nothing."
    }
}

# Checks made once the design is placed
proc check_flow_guards {} {
    set block [ord::get_db_block]

    # Unconstrained endpoints, with scan_en held as the functional SDC holds
    # it (the flow leaves it free for repair)
    set_case_analysis 0 [get_ports scan_en]
    sta::redirect_string_begin
    check_setup -unconstrained_endpoints
    set text [sta::redirect_string_end]
    unset_case_analysis [get_ports scan_en]
    puts -nonewline $text
    if {[regexp {(\d+) unconstrained endpoint} $text -> count]} {
        utl::error FLW 22 "$count unconstrained endpoints."
    }

    # Supply pins without a supply net
    set floating 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                incr floating
                if {$floating <= 5} {
                    puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$floating > 0} {
        utl::error FLW 23 "$floating supply pins are not connected."
    }

    # Macros and blocks: placed, inside the core, overlapping nothing
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set name [$inst getName]
        if {![$inst isPlaced]} {
            utl::error FLW 24 "Macro $name is not placed."
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::error FLW 25 "Macro $name lies outside the core."
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                utl::error FLW 26 "Macro $name overlaps $other_name."
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "flow guards: constraints, supplies and [llength $boxes] macros are sound"
}
