# ============================================================================
# clock.tcl : cck_bank clock gates beside their memories
# ============================================================================

# Each memory clock comes from its own gate. The gate is moved in front of
# the memory's clock pin, into the gap kept for pin access, so that the gated
# branch stays short; detailed placement legalises it.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock]} continue
    foreach pin {rclk wclk} {
        set clock_pin [$memory findITerm $pin]
        set box [$clock_pin getBBox]
        foreach term [[$clock_pin getNet] getITerms] {
            if {![$term isOutputSignal]} continue
            [$term getInst] setLocation [expr {[$box xMin] - 2 * $units}] [$box yMin]
        }
    }
}
