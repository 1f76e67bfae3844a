# ============================================================================
# cck_top.shift.sdc : checker top, scan shift at 100 MHz
# ============================================================================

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

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: every flop takes its scan input, every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Views are written without input drivers, because write_timing_model would
# count them into every arc
if {![info exists ::abstract_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# The partitions' views carry no slew limit on their pins, so the library's
# default is set on the whole design
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Scan chain ends (south), at 40% of the shift period
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 4000 [get_ports {scan_in*}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in*}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out*}]

# ----------------------------------------------------------------------------
# Events, verdicts and reset, at their functional budgets
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 350 [get_ports {ev_* rst_n}]
set_input_delay  {*}$outside -min 0   [get_ports {ev_* rst_n}]
set_output_delay {*}$outside -max 500 [get_ports {out_*}]
set_output_delay {*}$outside -min 0   [get_ports {out_*}]
