# ============================================================================
# outline.tcl : die sizes and partition positions
# ============================================================================

# Partition origins sit on multiples of 0.192 um in y and 0.432 um in x, so
# their M4, M5 and M6 tracks line up with the top's.

# ----------------------------------------------------------------------------
# Partition outlines
# ----------------------------------------------------------------------------
set bank_width      199.584
set bank_height      44.928
set channel           8.064

# The ingress's seen table gathers all four slice bands, so its wires run
# north and south. At 78.6 um wide (54% placed) its global route overflowed
# 35,713 edges on M3 and M5 in the table's band; at 99.8 um the same
# netlist overflowed 251 after three passes.
set ingress_width    99.792

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The west margin holds the buffers of the 848 event inputs, placed at their
# pins in front of the ingress (rows 2.5 um wide outside its halo)
set top_margin_west   3.888
set top_margin_south  4.032
set top_margin_north  4.032
set top_strip_width  15.120

set ingress_height [expr {4 * $bank_height + 3 * $channel}]
set ingress_x      $top_margin_west
set ingress_y      $top_margin_south
set bank_x         [expr {$ingress_x + $ingress_width + $channel}]
set strip_x        [expr {$bank_x + $bank_width + $channel}]
set top_width      [expr {$strip_x + $top_strip_width}]
set top_height     [expr {$top_margin_south + $ingress_height + $top_margin_north}]

# Bank 0 is the northern one
proc bank_y {index} {
    expr {$::top_margin_south + (3 - $index) * ($::bank_height + $::channel)}
}

# Middle channel, between banks 1 and 2, carries the ingress-to-top buses
set middle_channel_y [expr {[bank_y 1] - $channel}]

# ----------------------------------------------------------------------------
# Bank inputs, in edge order from south to north
# ----------------------------------------------------------------------------
# The ingress drives each bus slice from the same heights, so the top wires
# across the vertical channel are straight.
set bank_input_buses {
    in_st_verdict  4   in_st_writer   3   in_st_seq     14   in_st_index    7
    in_ld_verdict  3   in_ld_agent    3   in_ld_tag     25   in_ld_index    7
    in_ld_writer   3   in_ld_seq     14   in_ld_row    120   in_diag      112
}
set bank_output_buses {
    vd_st_verdict  4   vd_ld_verdict  4   vd_ld_agent    3   vd_ld_line    32
    vd_ld_writer   3   vd_ld_seq     14
}

# West-edge span of the bank's data inputs, from the bank's south edge, with a
# gap at mid height for the clock, reset and scan enable
set bank_clock_y    [expr {round($bank_height / 2 / 0.192) * 0.192}]
set bank_input_span [list 1.536 [expr {$bank_height - 1.536}]]
set bank_input_gap  [list [expr {$bank_clock_y - 0.96}] [expr {$bank_clock_y + 0.96}]]

# Slots for count pins between from and to, leaving out the gap and
# alternating over the layers; each is {layer position}
proc pin_slots {count from to layers {gap {}}} {
    set slots {}
    set length [expr {$to - $from}]
    if {$gap ne ""} {
        lassign $gap gap_from gap_to
        set length [expr {$length - ($gap_to - $gap_from)}]
    }
    set step [expr {$length / double($count)}]
    for {set index 0} {$index < $count} {incr index} {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set position [expr {$from + ($index + 0.5) * $step}]
        if {$gap ne "" && $position > $gap_from} {
            set position [expr {$position + $gap_to - $gap_from}]
        }
        lappend slots [list $layer $position]
    }
    return $slots
}

# Every bit of the listed buses, in order
proc bus_bits {buses} {
    set bits {}
    foreach {name width} $buses {
        for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    }
    return $bits
}
