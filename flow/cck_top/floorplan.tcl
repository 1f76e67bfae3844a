# ============================================================================
# floorplan.tcl : cck_top die, partitions, pins and grid
# ============================================================================

source $::env(FLOW_DIR)/lib/setup.tcl
source $flow_dir/lib/pins.tcl
source $flow_dir/lib/pdn.tcl
source $flow_dir/$level/grid.tcl
source $flow_dir/lib/scan.tcl

read_verilog $out_dir/synth.v
link_design $design

# ----------------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------------
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal [join $routing_layers -] -clock M4-[lindex $routing_layers 1]

swap_scan_flops scan_en

# One tie cell for each constant pin
repair_tie_fanout [get_lib_pins */$tie_low_pin]
repair_tie_fanout [get_lib_pins */$tie_high_pin]
read_constraints

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Ingress along the west edge, banks stacked north (0) to south (3) beside it,
# all unmirrored, with channels between them for the top's wires
place_macro -macro_name u_ingress -location [list $ingress_x $ingress_y] -orientation R0
foreach bank {0 1 2 3} {
    place_macro -macro_name u_bank$bank -location [list $bank_x [bank_y $bank]] -orientation R0
}

cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $partition_halo -halo_width_y $partition_halo

# ----------------------------------------------------------------------------
# Top logic region
# ----------------------------------------------------------------------------
# The top's own cells are kept in the east strip; buffers that repair adds
# later may sit in the channels.
set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block top_strip]
odb::dbBox_create $region [expr {round($strip_x * $units)}] [expr {round(1.08 * $units)}] \
    [expr {round(($top_width - 0.432) * $units)}] [expr {round(($top_height - 0.864) * $units)}]
set group [odb::dbGroup_create $region top_strip]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    $group addInst $inst
}

# ----------------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------------
top_grid

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each top pin sits level with the partition pin it feeds or is fed by
set keepouts [strap_keepouts]

proc partition_pin_slot {instance pin} {
    set term [[[ord::get_db_block] findInst $instance] findITerm $pin]
    set box  [$term getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set shape [lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0]
    set layer [$shape getTechLayer]
    list [$layer getName] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# West: events, straight into the ingress's west pins
set names {}
set slots {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match ev_* $name]} continue
    lappend names $name
    lappend slots [partition_pin_slot u_ingress $name]
}
place_edge_pins $names $slots west $keepouts

# East: verdicts and read data, spread over the strip's edge
set names {}
foreach bus {out_verdict out_err_valid out_err_record out_cfg_valid out_cfg_data} {
    foreach bterm [$block getBTerms] {
        if {[regexp "^${bus}(\\\[|$)" [$bterm getName]]} { lappend names [$bterm getName] }
    }
}
set names [lsort -dictionary $names]
place_edge_pins $names [pin_slots [llength $names] 2.0 [expr {$top_height - 2.0}] {M4 M6}] east $keepouts

# South: clock, reset and scan enable at the foot of the vertical channel
# between the ingress and the banks, where the clock trunk rises
set trunk_x [expr {$ingress_x + $ingress_width + $channel / 2}]
place_edge_pins {clk rst_n scan_en} [list \
    [list M5 $trunk_x] [list M5 [expr {$trunk_x - 1.0}]] [list M5 [expr {$trunk_x + 1.0}]]] \
    south $keepouts

# South: scan inputs under the ingress's, outputs under the strip
set names [bus_bits [list scan_in $scan_chains]]
set slots {}
foreach name $names {
    set term [[$block findInst u_ingress] findITerm $name]
    lappend slots [list M5 [expr {([[$term getBBox] xMin] + [[$term getBBox] xMax]) / 2.0 / $units}]]
}
place_edge_pins $names $slots south $keepouts
place_edge_pins [bus_bits [list scan_out $scan_chains]] \
    [pin_slots $scan_chains $strip_x [expr {$top_width - 0.432}] {M5}] south $keepouts

report_design_area
save_stage floorplan
