# ============================================================================
# clock_tree.tcl : clock tree build and its report
# ============================================================================

# Clock buffers are RVT, as the flops are
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root    BUFx12_ASAP7_75t_R

# A gate that drives a memory's clock pin gets this size; ICGx1 gave the
# register files' clock pins 381 ps of slew against the 320 ps limit.
set memory_gate_cell ICGx3_ASAP7_75t_R

proc size_memory_clock_gates {} {
    set sized 0
    set master [[ord::get_db] findMaster $::memory_gate_cell]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        foreach term [$net getITerms] {
            if {[[[$term getInst] getMaster] isBlock]} {
                $inst swapMaster $master
                incr sized
                break
            }
        }
    }
    utl::info FLW 40 "$sized memory clock gates sized to $::memory_gate_cell."
}

proc build_clock_tree {} {
    clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
        -buf_list $::clock_buffers -root_buf $::clock_root
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------
# Insertion delay is the mean arrival at the register clock pins, as the
# port budgets count it. Macro clock pins are listed against that mean.
proc report_clock_tree {stage} {
    set file $::out_dir/${stage}_clock.rpt
    set channel [open $file w]
    set macro_pins {}
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} { lappend macro_pins [get_full_name $pin] }
    }
    foreach corner $::corners {
        set mean [mean_clock_arrival clk $corner]
        puts $channel [format "%-4s insertion_ps %7.1f" $corner $mean]
        foreach pin [lsort $macro_pins] {
            set arrival [get_property [get_pins $pin] arrival_max_rise]
            puts $channel [format "%-4s %-28s %7.1f  latest of both corners" $corner $pin $arrival]
        }
    }
    close $channel

    sta::redirect_file_append_begin $file
    foreach corner $::corners {
        report_clock_latency -scenes $corner -digits 1
        report_clock_skew -setup -scenes $corner -digits 1
        report_clock_skew -hold  -scenes $corner -digits 1
    }
    sta::redirect_file_end
    exec cat $file >@ stdout
}
