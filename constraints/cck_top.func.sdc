# ============================================================================
# cck_top.func.sdc : checker top, functional mode at 1.0 GHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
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
# Scan enable is held low in mode func, so every flop takes its data input
set_case_analysis 0 [get_ports scan_en]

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
# Events (west), from the abutting home slices
# ----------------------------------------------------------------------------
set_input_delay {*}$outside -max 350 [get_ports {ev_*}]
set_input_delay {*}$outside -min 0   [get_ports {ev_*}]

# ----------------------------------------------------------------------------
# Verdicts and read data (east), to the trace buffer across the quadrant
# ----------------------------------------------------------------------------
set_output_delay {*}$outside -max 500 [get_ports {out_*}]
set_output_delay {*}$outside -min 0   [get_ports {out_*}]

# ----------------------------------------------------------------------------
# Reset and scan chain ends (south)
# ----------------------------------------------------------------------------
# The reset comes from the same quadrant as the events. The scan ports carry
# nothing in this mode and are held to 40% of the period, as in shift.
set_input_delay  {*}$outside -max 350 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]
set_input_delay  {*}$outside -max 400 [get_ports {scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in*}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out*}]
