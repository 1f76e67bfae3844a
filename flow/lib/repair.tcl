# ============================================================================
# repair.tcl : setup repair with the SLVT share held to a quarter
# ============================================================================

# RVT and LVT first; SLVT only where that leaves paths failing
proc repair_setup {} {
    set slvt [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use $slvt
    repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
    if {[sta::worst_slack_cmd max] < 0} {
        unset_dont_use $slvt
        set_dont_use [get_lib_cells $::placement_dont_use]
        repair_timing -setup -setup_margin 0
    }
}
