# ============================================================================
# place.tcl : cck_top global placement and scan stitching
# ============================================================================

source $::env(FLOW_DIR)/lib/setup.tcl
source $flow_dir/lib/scan.tcl

load_stage floorplan
read_constraints

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
source $flow_dir/$level/clock.tcl

# Not timing-driven: the placer's own buffers all went to the top strip's
# region, 873 of them, so that 28 nets from the ingress to the banks ran
# east to the strip and back (a 200 um detour, 8 buffers, about 500 ps at
# SS). Resizing after placement buffers the long nets where they run.
global_placement -density $place_density -routability_driven
save_stage global_place

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The top's segment follows bank 0, whose scan outputs drive the top's
# scan_out ports until the chains are stitched. Timing-driven placement
# buffered those nets towards the ports on the south edge, so a chain stitched
# to the end of such a buffer string ran from bank 0 down to the south edge
# and back up to its first flop: about 400 um of wire where 205 would do,
# and 232 ps short at SS on the half cycle that bank 0's lockup latch leaves.
# The strings are taken out first, so that each chain starts from bank 0's
# own output.
proc unbuffer_scan_heads {port count} {
    set block [ord::get_db_block]
    set removed 0
    for {set bit 0} {$bit < $count} {incr bit} {
        set bterm [$block findBTerm "$port\[$bit\]"]
        set net [$bterm getNet]
        while {1} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            set input [[$driver findITerm A] getNet]
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $driver} { lappend loads $iterm }
            }
            odb::dbInst_destroy $driver
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $input
            }
            foreach term [$net getBTerms] {
                $term disconnect
                $term connect $input
            }
            odb::dbNet_destroy $net
            set net $input
            incr removed
        }
    }
    utl::info FLW 58 "$removed buffers taken off the nets to $port before stitching."
}
unbuffer_scan_heads scan_out $scan_chains
stitch_scan_chains clk [port_nets scan_out $scan_chains] scan_out \
    $scan_row_rise $scan_direction $scan_lockup

# A fresh session resizes: the timer is rebuilt from the stitched netlist
save_stage stitched
