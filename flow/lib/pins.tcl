# ============================================================================
# pins.tcl : pin placement along die edges
# ============================================================================

# Pins are drawn 0.192 um deep into the die, one wire wide, and keep
# pin_spacing free tracks to the next pin and one to any supply strap.
set pin_depth   0.192
set pin_spacing 1
set pin_width {M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set pin_taken {}

# Track pitch and offset (um) of the pin layers
set pin_tracks {
    M3 {0.036 0.009}  M4 {0.048 0.012}  M5 {0.048 0.012}
    M6 {0.064 0.016}  M7 {0.064 0.016}
}

# ----------------------------------------------------------------------------
# Tracks taken by supply straps
# ----------------------------------------------------------------------------
# Intervals (um) across each layer's direction: y for M4 and M6, x for M5
proc strap_keepouts {} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set keepouts {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
                    dict lappend keepouts $layer [list [expr {[$box yMin] / $units}] [expr {[$box yMax] / $units}]]
                } else {
                    dict lappend keepouts $layer [list [expr {[$box xMin] / $units}] [expr {[$box xMax] / $units}]]
                }
            }
        }
    }
    return $keepouts
}

proc track_free {edge layer track keepouts} {
    lassign [dict get $::pin_tracks $layer] pitch offset
    for {set near [expr {$track - $::pin_spacing}]} {$near <= $track + $::pin_spacing} {incr near} {
        if {[dict exists $::pin_taken $edge,$layer,$near]} { return 0 }
    }
    set center [expr {$offset + $track * $pitch}]
    set reach  [expr {$pitch + [dict get $::pin_width $layer] / 2}]
    if {[dict exists $keepouts $layer]} {
        foreach interval [dict get $keepouts $layer] {
            lassign $interval low high
            if {$center + $reach > $low && $center - $reach < $high} { return 0 }
        }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Placement along an edge
# ----------------------------------------------------------------------------
# Each pin of names goes to the free track nearest its slot ({layer
# position}) on edge (west, east, south, north); positions run along the edge
# from the die's origin.
proc place_edge_pins {names slots edge {keepouts {}}} {
    lassign [ord::get_die_area] x0 y0 x1 y1
    foreach name $names slot $slots {
        lassign $slot layer position
        lassign [dict get $::pin_tracks $layer] pitch offset
        set wanted [expr {round(($position - $offset) / $pitch)}]
        for {set step 0} {$step < 200} {incr step} {
            set track [expr {$wanted + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
            if {[track_free $edge $layer $track $keepouts]} break
        }
        if {$step == 200} { utl::error FLW 10 "No free $layer track near $position for $name." }
        dict set ::pin_taken $edge,$layer,$track 1
        set position [expr {$offset + $track * $pitch}]

        set width [dict get $::pin_width $layer]
        set half  [expr {$::pin_depth / 2}]
        switch $edge {
            west  { set location [list [expr {$x0 + $half}] $position]; set size [list $::pin_depth $width] }
            east  { set location [list [expr {$x1 - $half}] $position]; set size [list $::pin_depth $width] }
            south { set location [list $position [expr {$y0 + $half}]]; set size [list $width $::pin_depth] }
            north { set location [list $position [expr {$y1 - $half}]]; set size [list $width $::pin_depth] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    }
}
