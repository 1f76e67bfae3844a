# ============================================================================
# scan_netlist.tcl : Verilog netlist of a placed level
# ============================================================================

set database $::env(DATABASE)
set netlist  $::env(NETLIST)

read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets left with a port's name
# ----------------------------------------------------------------------------
# Stitching moves each scan_out port to the chain's tail, but the net that
# drove the port keeps the port's name. Verilog would read that name as the
# port and short the two nets, so such nets are renamed for this export only.
set renamed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$block findNet $name]
    if {$net eq "NULL" || $net eq [$bterm getNet]} continue
    $net rename "detached_[regsub -all {\W} $name _]"
    incr renamed
}
puts "scan_netlist: $renamed nets renamed off port names"

# ----------------------------------------------------------------------------
# Netlist without physical-only cells
# ----------------------------------------------------------------------------
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
