# ============================================================================
# views.tcl : abstract LEF and one corner's Liberty of a partition
# ============================================================================
# VIEW_STAGE=place writes the trial views from the placed partition, on ideal
# clocks, for the top's floorplan and placement. VIEW_STAGE=final writes the
# hand-off views from the routed partition, with its clock tree propagated
# and its extracted parasitics. Each corner is written in a session of its
# own, since with several loaded the fast view gets the slow corner's delays.

source $::env(FLOW_DIR)/lib/setup.tcl

set stage $::env(VIEW_STAGE)
set view_dir [expr {$stage eq "final" ? $out_dir : "$out_dir/trial"}]
file mkdir $view_dir

load_stage $stage
set ::abstract_view 1
if {$stage eq "final"} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    read_spef $out_dir/final.spef
} else {
    read_constraints
    estimate_parasitics -placement
}

# The abstract obstructs every layer that holds a shape, the cells' Vt
# implants too, so its layers follow the Vt mix of the stage: the placed bank
# has no SLVT cell and the routed one has some, and the top's database then
# differs from the hand-off LEF. The top neither routes nor places on an
# implant, so only the obstructions on routing and cut layers are kept.
# Each kept obstruction covers the whole outline: the bloated shapes end
# where the cells end, which moved by 0.25 um at the ingress's north edge
# after an ECO, and the top's layout, made with the trial abstract, then
# differed from the hand-off one (macros:lef at the top). No partition has
# a pin that the top reaches from above.
if {$corner eq "SS"} {
    set lef_file $view_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef_file.raw
    set tech   [ord::get_db_tech]
    set block  [ord::get_db_block]
    set units  [$block getDbUnitsPerMicron]
    set die    [$block getDieArea]
    set width  [format %g [expr {([$die xMax] - [$die xMin]) / double($units)}]]
    set height [format %g [expr {([$die yMax] - [$die yMin]) / double($units)}]]
    set input  [open $lef_file.raw]
    set output [open $lef_file.part w]
    set in_obstruction 0
    set keep 1
    foreach line [split [string trimright [read $input] \n] \n] {
        set words [regexp -inline -all {\S+} $line]
        if {[lindex $words 0] eq "OBS"} {
            set in_obstruction 1
        } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
            set in_obstruction 0
            set keep 1
        } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
            set layer [$tech findLayer [lindex $words 1]]
            set keep [expr {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}}]
        }
        if {$in_obstruction && [lindex $words 0] eq "LAYER"} { set outlined 0 }
        if {$in_obstruction && $keep && [lindex $words 0] eq "RECT"} {
            if {$outlined} continue
            set line [format "     RECT  0 0 %s %s ;" $width $height]
            set outlined 1
        }
        if {$keep} { puts $output $line }
    }
    close $input
    close $output
    file delete $lef_file.raw
    file rename -force $lef_file.part $lef_file
}

write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib.part
file rename -force $view_dir/${design}_$corner.lib.part $view_dir/${design}_$corner.lib

# Insertion delay of the routed partition as the top sees it: the mean
# arrival at its register clock pins, counted from its clock pin with no
# driver on it. The partition's own clock report counts from the SDC's
# driving cell on the port (a BUFx4f), whose delay the top's balance then
# counted a second time on top of its own buffer at the pin: in flat timing
# of clean-4b3d09e the banks' registers sat 34 to 37 ps after their clock
# pins' arrival less than that report gives at SS, and the balance had
# placed the top's registers 23 to 38 ps after the banks'.
if {$stage eq "final"} {
    set clock_file $view_dir/${design}_${corner}_clock.txt
    set channel [open $clock_file.part w]
    puts $channel [format "%-4s insertion_ps %7.1f" $corner [mean_clock_arrival clk $corner]]
    close $channel
    file rename -force $clock_file.part $clock_file
}
