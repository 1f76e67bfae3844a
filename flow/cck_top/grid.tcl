# ============================================================================
# grid.tcl : cck_top supply grid
# ============================================================================

# ----------------------------------------------------------------------------
# Top grid: partition grid in the channels and the strip, M7 straps joined to
# the partitions' M6 pins, M8/M9 mesh with block pins on M9
# ----------------------------------------------------------------------------
# Vias from M6 to M7 and from M8 to M9 get a wider cut pitch, because the
# default arrays break the cut spacing rules.
proc top_grid {} {
    connect_supplies
    set_voltage_domain -name CORE -power VDD -ground VSS

    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8 -offset 1.0
    # M8 and M9 pairs every 20 um, so that each rail's bumps, 40 um apart
    # (specification, section 17), sit on a strap of their rail
    add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 20.0 -offset 2.0
    add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 20.0 -offset 2.0
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

    define_pdn_grid -name partitions -voltage_domains CORE -macro -default \
        -halo {0.5 0.5 0.5 0.5}
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

    pdngen
}
