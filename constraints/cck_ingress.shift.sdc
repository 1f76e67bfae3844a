# ============================================================================
# cck_ingress.shift.sdc : ingress, scan shift at 100 MHz
# ============================================================================

# The ports keep their functional budgets (ps), derived in the functional
# constraints (specification, section 15.2). The scan inputs come from the
# top's pins, timed at 40% of the shift period: 4,000 + 110 against the
# functional 400 + 110.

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

# The trace RAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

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
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {ev_* scan_in*}]
    set_driving_cell -lib_cell SDFHx1_ASAP7_75t_R -pin QN [get_ports {ig_* rst_n}]
}
set_load 3 [get_ports {bk_*}]
set_load 4 [get_ports {tp_* scan_out*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Event interface (west)
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 480 [get_ports {ev_*}]
set_input_delay  {*}$outside -min -15 [get_ports {ev_*}]

# ----------------------------------------------------------------------------
# Bank interface (east)
# ----------------------------------------------------------------------------
set_output_delay {*}$outside -max 360 [get_ports {bk_*}]
set_output_delay {*}$outside -min 0   [get_ports {bk_*}]

# ----------------------------------------------------------------------------
# Top interface (middle channel)
# ----------------------------------------------------------------------------
set_output_delay {*}$outside -max 605 [get_ports {tp_*}]
set_output_delay {*}$outside -min 0   [get_ports {tp_*}]
set_input_delay  {*}$outside -max 405 [get_ports {ig_*}]
set_input_delay  {*}$outside -min 0   [get_ports {ig_*}]

# ----------------------------------------------------------------------------
# Reset, from the top's reset flop
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 626 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# ----------------------------------------------------------------------------
# Scan chain ends (south)
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 4110 [get_ports {scan_in*}]
set_input_delay  {*}$outside -min -15 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 252 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out*}]
