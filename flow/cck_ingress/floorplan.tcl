# ============================================================================
# floorplan.tcl : cck_ingress die, trace RAMs, pins and grid
# ============================================================================

source $::env(FLOW_DIR)/lib/setup.tcl
source $flow_dir/lib/pins.tcl
source $flow_dir/lib/pdn.tcl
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
# Trace RAMs
# ----------------------------------------------------------------------------
# One per slice band in a column at the west edge, mirrored so that their
# pins face east to the logic, centred in the band on the M4 track grid
set block [ord::get_db_block]
set rams [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    $inst getName
}]]
lassign $core_area core_x0 core_y0 core_x1 core_y1
set ram_master [[$block findInst [lindex $rams 0]] getMaster]
set ram_width  [expr {[$ram_master getWidth] / 1000.0}]
set ram_height [expr {[$ram_master getHeight] / 1000.0}]
foreach name $rams slice {0 1 2 3} {
    set y [expr {[band_y $slice] + ($bank_height - $ram_height) / 2}]
    set y [expr {max(round($y / 0.048) * 0.048, ceil($core_y0 / 0.048) * 0.048)}]
    place_macro -macro_name $name -location [list $core_x0 $y] -orientation MY
}

cut_rows -halo_width_x $memory_halo -halo_width_y $memory_halo

# No rows between the RAMs, or between a RAM and the north or south edge,
# west of the RAMs' east halo: each such row is made again from there east.
# With those rows the placer heaped the event inputs' port and hold buffers
# between the RAMs (489 hold buffers and 133 port buffers between the RAMs of
# slices 2 and 3 in one run), in 11 um of rows closed in on three sides, and
# global routing overflowed on 75 g-cells around them.
set units  [$block getDbUnitsPerMicron]
set gap_x1 [expr {[[[$block findInst [lindex $rams 0]] getBBox] xMax] + round($memory_halo * $units)}]
set trimmed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $gap_x1 || [$box xMax] <= $gap_x1} continue
    set site    [$row getSite]
    set pitch   [$row getSpacing]
    lassign [$row getOrigin] x y
    set skip    [expr {($gap_x1 - $x + $pitch - 1) / $pitch}]
    set count   [expr {[$row getSiteCount] - $skip}]
    set name    [$row getName]
    set orient  [$row getOrient]
    set dir     [$row getDirection]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [expr {$x + $skip * $pitch}] $y $orient $dir $count $pitch
    incr trimmed
}
puts "rows trimmed west of the RAMs' east halo: $trimmed"
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $memory_halo -halo_width_y $memory_halo

# ----------------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------------
partition_grid

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set keepouts [strap_keepouts]

# West: each slice's events in its own band, on M6 over the trace RAMs; the
# shared timestamp at mid height
set west_buses {
    ev_st_valid 1  ev_st_type 2  ev_st_agent 3  ev_st_line 34  ev_st_data 64
    ev_ld_valid 1  ev_ld_type 2  ev_ld_agent 3  ev_ld_line 34  ev_ld_data 64
}
foreach slice {0 1 2 3} {
    set names {}
    foreach {bus width} $west_buses {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend names "$bus\[[expr {$slice * $width + $bit}]\]"
        }
    }
    set from [expr {[band_y $slice] + 1.0}]
    set to   [expr {[band_y $slice] + $bank_height - 1.0}]
    place_edge_pins $names [pin_slots [llength $names] $from $to {M6}] west $keepouts
}
set middle [expr {$middle_channel_y - $ingress_y}]
set names [bus_bits {ev_timestamp 16}]
place_edge_pins $names [pin_slots 16 [expr {$middle + 1.0}] [expr {$middle + $channel - 1.0}] {M6}] west $keepouts

# East: each bank's buses at the heights of that bank's west pins
set bank_slots [pin_slots 316 {*}$bank_input_span {M4 M6} $bank_input_gap]
foreach slice {0 1 2 3} {
    set names {}
    set slots {}
    foreach name [bus_bits $bank_input_buses] slot $bank_slots {
        regexp {^in_(\w+)\[(\d+)\]$} $name -> field bit
        set width [dict get $bank_input_buses in_$field]
        lappend names "bk_$field\[[expr {$slice * $width + $bit}]\]"
        lappend slots [list [lindex $slot 0] [expr {[lindex $slot 1] + [band_y $slice]}]]
    }
    place_edge_pins $names $slots east $keepouts
}

# East, middle channel: configuration and error buses to the top and its
# controls back, packed more tightly over the channel between banks 1 and 2
set top_buses {
    tp_cfg_valid 1  tp_cfg_write 1  tp_cfg_address 8  tp_cfg_wdata 48
    tp_cfg_rdata 64  tp_err_valid 1  tp_err_slot 3  tp_err_verdict 4
    tp_err_agent 3  tp_err_line 34  tp_err_data 64  tp_timestamp 16
    ig_enable 1  ig_window 25  ig_freeze 1
}
set names {}
foreach {bus width} $top_buses {
    if {$width == 1} { lappend names $bus } else { lappend names {*}[bus_bits [list $bus $width]] }
}
set pin_spacing 0
place_edge_pins $names [pin_slots [llength $names] \
    [expr {$middle - 1.2}] [expr {$middle + $channel + 1.2}] {M4 M6}] east $keepouts
set pin_spacing 1

# East, lower channel: clock, reset and scan enable, facing the clock trunk
set lower [expr {[band_y 3] + $bank_height + $channel / 2}]
place_edge_pins {clk rst_n scan_en} [list \
    [list M4 $lower] [list M6 [expr {$lower + 0.512}]] [list M6 [expr {$lower - 0.512}]]] \
    east $keepouts

# South: each chain enters and leaves within its own stripe of the logic
set slots [pin_slots [expr {2 * $scan_chains}] [expr {$core_x0 + $ram_width}] $core_x1 {M5}]
set names {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $names $slots south $keepouts

report_design_area
save_stage floorplan
