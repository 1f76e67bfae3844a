# ============================================================================
# clock.tcl : cck_top room for the clock trunk
# ============================================================================

# The trunk rises from the south clock pin along the middle of the vertical
# channel between the ingress and the banks. A soft blockage keeps the
# placer's cells out of its track, so that the tree's buffers find room there.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set trunk_x [expr {$ingress_x + $ingress_width + $channel / 2}]
set trunk [odb::dbBlockage_create $block \
    [expr {round(($trunk_x - 0.75) * $units)}] [expr {round(1.08 * $units)}] \
    [expr {round(($trunk_x + 0.75) * $units)}] [expr {round(($top_height - 0.864) * $units)}]]
$trunk setSoft
