# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

# Reads LEVEL's placed database and the flow's settings for it. Settings can
# be overridden for a trial run by CHECK_SETTINGS ("name value ..."). Exits
# non-zero on any failed check, and on any input that can't be read.

set failed 0
set passed 0

# Specification: at most a quarter of the cells in SLVT
set slvt_limit 25

proc check {name ok detail} {
    if {$ok} {
        incr ::passed
        puts [format "pass  %-28s %s" $name $detail]
    } else {
        incr ::failed
        puts [format "FAIL  %-28s %s" $name $detail]
    }
}

proc finish {} {
    puts "$::passed passed, $::failed failed"
    exit [expr {$::failed > 0}]
}

if {[catch {
    set flow_dir $::env(FLOW_DIR)
    set level    $::env(LEVEL)
    set ::env(OUT_DIR) $::env(BUILD_DIR)/$level
    source $flow_dir/lib/kit.tcl
    source $flow_dir/lib/outline.tcl
    source $flow_dir/$level/setup.tcl
    if {[info exists ::env(CHECK_SETTINGS)]} {
        foreach {name value} $::env(CHECK_SETTINGS) {
            puts "setting $name = $value (from CHECK_SETTINGS)"
            set $name $value
        }
    }
    # The placed database unless CHECK_STAGE names another (final)
    set stage place
    if {[info exists ::env(CHECK_STAGE)]} { set stage $::env(CHECK_STAGE) }
    set database $::env(BUILD_DIR)/$level/$stage.odb
    if {![file readable $database]} { error "cannot read $database" }
    read_db $database
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "$database holds no block" }

    set limits [open $flow_dir/../signoff/$level.limits.toml]
    set limit_text [read $limits]
    close $limits
} message]} {
    puts "FAIL  input                        $message"
    exit 2
}

set units [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { expr {$value / $::units} }

# ----------------------------------------------------------------------------
# Die and utilisation
# ----------------------------------------------------------------------------
set die [$block getDieArea]
lassign $die_area - - want_width want_height
set width  [um [$die dx]]
set height [um [$die dy]]
check die_size [expr {abs($width - $want_width) < 0.001 && abs($height - $want_height) < 0.001}] \
    [format "%.3f x %.3f um, planned %.3f x %.3f" $width $height $want_width $want_height]

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
}
set utilisation [expr {100.0 * $used / $core_area}]
lassign $utilisation_range low high
if {$stage eq "place"} {
    check utilisation [expr {$utilisation >= $low && $utilisation <= $high}] \
        [format "%.1f%% of the core, target %s%% to %s%%" $utilisation $low $high]
} else {
    # Filler cells count as free area after routing
    set used 0.0
    foreach inst [$block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
    }
    set utilisation [expr {100.0 * $used / $core_area}]
    puts [format "info  %-28s %.1f%% of the core at stage %s, started at %s%% to %s%%" \
        utilisation $utilisation $stage $low $high]
}

# Threshold voltage share: SLVT at most a quarter of the standard cells
# (fillers, taps and macros left out)
set counted 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|TAPCELL)} $master]} continue
    incr counted
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set slvt_share [expr {100.0 * $slvt / max($counted, 1)}]
check slvt_share [expr {$counted > 0 && $slvt_share <= $slvt_limit}] \
    [format "%d of %d cells SLVT (%.1f%%), limit %s%%" $slvt $counted $slvt_share $slvt_limit]

# ----------------------------------------------------------------------------
# Macros: orientation, position and keep-outs
# ----------------------------------------------------------------------------
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
check macro_count [expr {[llength $macros] == $macro_count}] \
    "[llength $macros] macros, planned $macro_count"

foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    set want [dict get $macro_orientation [[$inst getMaster] getName]]
    check "orientation $name" [expr {$orient eq $want}] "$orient, planned $want"
}

set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set halo [expr {round($keepout_halo * $units)}]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set cb [$cell getBBox]
        if {[$cb xMax] > $x0 && [$cb xMin] < $x1 && [$cb yMax] > $y0 && [$cb yMin] < $y1} {
            incr intruders
        }
    }
}
check keepouts [expr {$intruders == 0}] \
    "$intruders cells within $keepout_halo um of a macro"

# The level's own rules on where its macros sit
level_checks $macros

# ----------------------------------------------------------------------------
# Pins: edge and layer of every port
# ----------------------------------------------------------------------------
proc pin_edge {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set die [[ord::get_db_block] getDieArea]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} { return [list west $layer] }
    if {[$box xMax] == [$die xMax]} { return [list east $layer] }
    if {[$box yMin] == [$die yMin]} { return [list south $layer] }
    if {[$box yMax] == [$die yMax]} { return [list north $layer] }
    return [list inside $layer]
}

set misplaced {}
set unmatched {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set rule ""
    foreach {pattern edge layers} $pin_rules {
        if {[string match $pattern $name]} { set rule [list $edge $layers]; break }
    }
    if {$rule eq ""} { lappend unmatched $name; continue }
    if {[llength [$bterm getBPins]] == 0} { lappend misplaced "$name unplaced"; continue }
    lassign [pin_edge $bterm] edge layer
    if {$edge ne [lindex $rule 0] || $layer ni [lindex $rule 1]} {
        lappend misplaced "$name on $edge $layer"
    }
}
check pin_rules [expr {[llength $unmatched] == 0}] \
    "[llength $unmatched] ports without a rule [lrange $unmatched 0 4]"
check pin_sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] ports off their edge or layer [lrange $misplaced 0 4]"

# Supply pins on the planned layer
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { dict set supply_layers [[$box getTechLayer] getName] 1 }
    }
}
check supply_pins [expr {[dict keys $supply_layers] eq [list $supply_pin_layer]}] \
    "on [dict keys $supply_layers], planned $supply_pin_layer"

# ----------------------------------------------------------------------------
# Routing layers against the limits
# ----------------------------------------------------------------------------
regexp -line {^top_layer\s*=\s*"(\w+)"} $limit_text -> limit_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limit_text -> limit_supply
check routing_top_layer [expr {[lindex $routing_layers 1] eq $limit_layer}] \
    "flow routes [join $routing_layers -], limit $limit_layer"
set top_supply 0
set supply_name none
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set number [[$box getTechLayer] getRoutingLevel]
            if {$number > $top_supply} { set top_supply $number; set supply_name [[$box getTechLayer] getName] }
        }
    }
}
check supply_top_layer [expr {$supply_name eq $limit_supply}] \
    "grid reaches $supply_name, limit $limit_supply"

# ----------------------------------------------------------------------------
# Scan: chains traced from their heads to the scan outputs
# ----------------------------------------------------------------------------
set flops {}
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops [$inst getName] 0 }
}
set plain 0
foreach inst $cells {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr plain }
}
check scan_flops [expr {$plain == 0 && [dict size $flops] > 0}] \
    "[dict size $flops] scan flops, $plain plain flops"

set lengths {}
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} { lappend broken "scan_out\[$chain\] missing"; continue }
    # Walk back from the port: lockup latch where planned, then SI to QN
    # until the head
    set net [$port getNet]
    if {$scan_lockup} {
        # The port buffer that the ECO stage puts after the latch is walked
        # through
        while {1} {
            set latch ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} { set latch [$term getInst] }
            }
            if {$latch eq "" || ![regexp {^(BUF|HB)} [[$latch getMaster] getName]]} break
            set net [[$latch findITerm A] getNet]
        }
        if {$latch eq "" || ![string match DLL* [[$latch getMaster] getName]]} {
            lappend broken "scan_out\[$chain\] not behind a lockup latch"
            continue
        }
        set net [[$latch findITerm D] getNet]
    }
    set length 0
    while {1} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} break
        # Buffers and inverters that repair put on a scan link are walked through
        if {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        # So are the lockup latches between clock branches
        if {[string match DLL* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm D] getNet]
            continue
        }
        if {![dict exists $flops [$driver getName]]} break
        dict incr flops [$driver getName]
        incr length
        set net [[$driver findITerm SI] getNet]
        if {$net eq "NULL"} break
    }
    lappend lengths $length
}
set chains [llength $lengths]
set outputs [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_out\[*}]]
if {$outputs != $scan_chains} { lappend broken "$outputs scan outputs" }
set counts [dict values $flops]
set missed [llength [lsearch -all -exact $counts 0]]
set twice  [llength [lsearch -all -regexp $counts {^[2-9]}]]
check scan_chains [expr {$chains == $scan_chains && [llength $broken] == 0}] \
    "$chains traced, planned $scan_chains [lrange $broken 0 2]"
check scan_coverage [expr {$missed == 0 && $twice == 0}] \
    "$missed flops in no chain, $twice in more than one"
if {$chains > 0} {
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    check scan_balance [expr {$longest <= $shortest + 1 + $longest / 50}] \
        "lengths [join $lengths {, }]"
}

finish
