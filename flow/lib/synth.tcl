# ============================================================================
# synth.tcl : Yosys synthesis of one level
# ============================================================================

yosys -import

set flow_dir  $::env(FLOW_DIR)
set level     $::env(LEVEL)
set out_dir   $::env(OUT_DIR)
set file_list $::env(FILE_LIST)

source $flow_dir/lib/kit.tcl
source $flow_dir/lib/outline.tcl
source $flow_dir/$level/setup.tcl

# ----------------------------------------------------------------------------
# Libraries as black boxes
# ----------------------------------------------------------------------------
set liberty_files [kit_liberty SS]
foreach file $liberty_files {
    read_liberty -lib $file
}
# Every memory, since the file list names all levels' sources
foreach file [kit_macro_liberty $memories] {
    read_liberty -lib $file
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
set slang_args [list -D SYNTHESIS --ignore-assertions --top $design -F $file_list]
foreach module $blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args
setattr -unset init
hierarchy -check -top $design
chformal -remove
delete t:\$print

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# No full-adder extraction and no ABC pass here: the adder map and the
# default script gave slow arithmetic on this kit at 1 GHz.
synth -top $design -flatten -noabc
opt -purge

# Registers take the names of the signals they drive
yosys rename -wire

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}

techmap -map $platform/yoSys/cells_latch_R.v
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $driver_cell"
puts $channel "set_load 3.898"
close $channel

# SLVT is left to timing repair, which holds it to a quarter of the cells
set liberty_args {}
foreach file [kit_liberty SS {RVT LVT}] {
    lappend liberty_args -liberty $file
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
    -constr $constraint_file -D $synth_period_ps

# Partitions are hardened without parameters, but elaboration hands their
# local parameters to each instance
foreach module $blackboxes {
    set dump [tee -q -s result.string dump t:$module]
    set names {}
    foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
        lappend names $name
    }
    foreach name [lsort -unique $names] {
        setparam -unset $name t:$module
    }
}

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $driver_cell A Y

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $out_dir/synth_check.txt check
set liberty_args {}
foreach file [concat $liberty_files [kit_macro_liberty $macros]] {
    lappend liberty_args -liberty $file
}
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
