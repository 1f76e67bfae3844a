# ============================================================================
# floorplan.tcl : cck_bank die, memories, pins and grid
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
# Memories
# ----------------------------------------------------------------------------
# Four in a row at the east end, flush with the core's south edge, unmirrored
# so that their west pins face the logic. A gap in front of each leaves room
# for pin access and hold buffers. They sit on the M4 track grid (0.048 um),
# which their pins follow.
set memories [lsort [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    $inst getName
}]]
lassign $core_area core_x0 core_y0 core_x1 core_y1
set memory_width [expr {[[[[ord::get_db_block] findInst [lindex $memories 0]] getMaster] getWidth] / 1000.0}]
set x [expr {$core_x1 - [llength $memories] * ($memory_width + $memory_gap) + $memory_gap}]
set y [expr {ceil($core_y0 / 0.048 - 1e-6) * 0.048}]
foreach name $memories {
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    set x [expr {$x + $memory_width + $memory_gap}]
}
set logic_east [expr {$core_x1 - [llength $memories] * ($memory_width + $memory_gap)}]

# Rows stop short of each memory, taps every 25 um
cut_rows -halo_width_x $memory_halo -halo_width_y $memory_halo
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

# West: ingress buses, with the clock, reset and scan enable in a gap at mid
# height, facing the vertical channel
set inputs [bus_bits $bank_input_buses]
place_edge_pins $inputs \
    [pin_slots [llength $inputs] {*}$bank_input_span {M4 M6} $bank_input_gap] west $keepouts
place_edge_pins {clk rst_n scan_en} [list \
    [list M4 $bank_clock_y] \
    [list M6 [expr {$bank_clock_y + 0.512}]] \
    [list M6 [expr {$bank_clock_y - 0.512}]]] west $keepouts

# East: verdicts to the top, over the memories on M6
set outputs [bus_bits $bank_output_buses]
place_edge_pins $outputs [pin_slots [llength $outputs] {*}$bank_input_span {M6}] east $keepouts

# Scan: in on the south edge, out on the north, one per stripe of the logic
set chains [bus_bits [list scan_in $scan_chains]]
set slots  [pin_slots $scan_chains $core_x0 $logic_east {M5}]
place_edge_pins $chains $slots south $keepouts
place_edge_pins [bus_bits [list scan_out $scan_chains]] $slots north $keepouts

report_design_area
save_stage floorplan
