# ============================================================================
# cck_bank.shift.sdc : check bank, scan shift at 100 MHz
# ============================================================================

# The ports keep their functional budgets (ps), derived in the functional
# constraints (specification, section 15.2). Scan data leaves the previous
# partition's lockup latch on the falling edge, half the shift period (5000)
# after the rising one: 5,000 + 300 against the functional 500 + 300.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: every flop takes its scan input, every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Views are written without input drivers, because write_timing_model would
# count them into every arc. The clock comes from the top's trunk buffers.
if {![info exists ::abstract_view]} {
    set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [get_ports clk]
    set_driving_cell -lib_cell SDFHx1_ASAP7_75t_R -pin QN [get_ports {rst_n in_*}]
    set_driving_cell -lib_cell DLLx1_ASAP7_75t_R -pin Q [get_ports {scan_in*}]
}
set_load 5 [get_ports {vd_*}]
set_load 4 [get_ports {scan_out*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Ingress interface (west)
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 385 [get_ports {in_*}]
set_input_delay  {*}$outside -min 0   [get_ports {in_*}]

# ----------------------------------------------------------------------------
# Top interface (east)
# ----------------------------------------------------------------------------
set_output_delay {*}$outside -max 245 [get_ports {vd_*}]
set_output_delay {*}$outside -min -35 [get_ports {vd_*}]

# ----------------------------------------------------------------------------
# Reset, from the top's reset flop
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 626 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# ----------------------------------------------------------------------------
# Scan chain ends (south in, north out)
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 5300 [get_ports {scan_in*}]
# The previous level's chain-end latch opens on the falling edge, so scan
# data can change no earlier than half the shift period less 50 ps for the skew between the
# two levels' trees. A minimum of 0 made hold repair put five buffers (140 ps
# at SS) on the half-cycle hop into the first flop.
set_input_delay  {*}$outside -min 4950 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 275 [get_ports {scan_out*}]
set_output_delay {*}$outside -min -30 [get_ports {scan_out*}]
