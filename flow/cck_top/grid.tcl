# ============================================================================
# grid.tcl : cck_top supply grid
# ============================================================================

# ----------------------------------------------------------------------------
# Top grid: partition grid in the channels and the strip, M7 straps joined to
# the partitions' M6 pins, M8/M9 mesh with block pins on M9
# ----------------------------------------------------------------------------
# Vias from M6 to M7 and from M8 to M9 get a wider cut pitch, because the
# default arrays break the cut spacing rules. Strap offsets count from the
# lower left of the core, or of the partition, to the first strap's centre.
proc top_grid {} {
    connect_supplies
    set_voltage_domain -name CORE -power VDD -ground VSS

    # M9 pairs straddle the bank centre line, VDD to the west, as
    # scripts/power_sources.py expects for its bump pads
    set block     [ord::get_db_block]
    set units     [$block getDbUnitsPerMicron]
    set core_x    [expr {[[$block getCoreArea] xMin] / double($units)}]
    set bank_line [expr {$::bank_x + $::bank_width / 2.0}]
    set m9_offset [expr {fmod($bank_line + 1.25 - $core_x, 5.0)}]

    # M5 and M6 straps in step with the ingress's own (offsets 0.3 and 0.513
    # um from its core, whose corner lies as far inside the ingress as the
    # top's core inside the die). The top's pins facing the ingress's, the
    # events on M6 across the west margin and the scan inputs on M5 across
    # the south margin, then find the tracks that the ingress left free of
    # its straps free of the top's too: with the grid's own offsets the top's
    # straps fell 1.368 um (M6) and 3.888 um (M5) off the ingress's, and
    # make pin-assignment found 336 event inputs and one scan input off
    # their partner's track (clean-4b3d09e).
    set m5_offset [expr {fmod($::ingress_x + 0.3, 5.4)}]
    set m6_offset [expr {fmod($::ingress_y + 0.513, 5.4)}]

    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset $m5_offset
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset $m6_offset
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8 -offset 1.0
    add_pdn_stripe -grid core -layer M8 -width 1.5   -spacing 1.0   -pitch 5.0  -offset 2.0
    add_pdn_stripe -grid core -layer M9 -width 1.5   -spacing 1.0   -pitch 5.0  -offset $m9_offset
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

    # ------------------------------------------------------------------------
    # Partitions: M7 over each, with a dense column on its centre line
    # ------------------------------------------------------------------------
    # Sign-off feeds a partition's whole current into each of its M6 pins at
    # the pins' centre line. Seven pairs at 1.232 um pitch put a via of each
    # rail 0.308 um from that line. The core grid's M7 stops at a partition
    # that has M7 straps of its own, so the 10.8 um pairs are repeated here,
    # their centres 5.4 um off the line.
    foreach cell {cck_bank cck_ingress} {
        set master [[ord::get_db] findMaster $cell]
        set line   [expr {[$master getWidth] / 2.0 / $units}]
        define_pdn_grid -name column_$cell -voltage_domains CORE -macro -cells $cell \
            -halo {0.5 0.5 0.5 0.5}
        add_pdn_stripe -grid column_$cell -layer M7 -width 0.544 -spacing 0.072 -pitch 1.232 \
            -offset [expr {$line - 0.308 - 3 * 1.232}] -number_of_straps 7 -starts_with POWER
        add_pdn_stripe -grid column_$cell -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8 \
            -offset [expr {fmod($line + 5.4 - 0.416, 10.8)}] -starts_with POWER
        add_pdn_connect -grid column_$cell -layers {M6 M7} -cut_pitch {0.078 0.078}
        add_pdn_connect -grid column_$cell -layers {M7 M8}
    }

    pdngen
}
