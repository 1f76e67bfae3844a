# ============================================================================
# eco.tcl : cck_bank edits on the routed database
# ============================================================================

# None. Three ECO runs on the bank (port buffers at the scan_out pins, the
# late port registers' leaves moved to a new driver, hold repair) stopped in
# detailed routing on flop pins without an access point (DRT-1231), with
# and without padding around the new cells and with the wires around the
# rerouted pins taken off, so the routed bank is kept as it is.
