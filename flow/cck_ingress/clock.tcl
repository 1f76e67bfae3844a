# ============================================================================
# clock.tcl : cck_ingress clock gates beside their trace RAMs
# ============================================================================

# Each trace RAM's clock comes from its own gate. The RAMs are mirrored, so
# the gate is moved just east of the clock pin; detailed placement legalises
# it.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock]} continue
    set clock_pin [$memory findITerm clk]
    set box [$clock_pin getBBox]
    foreach term [[$clock_pin getNet] getITerms] {
        if {![$term isOutputSignal]} continue
        [$term getInst] setLocation [expr {[$box xMax] + 2 * $units}] [$box yMin]
    }
}
