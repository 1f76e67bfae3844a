# ============================================================================
# cck_ingress.func.sdc : ingress, functional mode at 1.0 GHz
# ============================================================================

# Budgets of the partition ports (ps), from the routed floorplan
# (specification, section 15.2)
#
# Each maximum is the largest share of the period that flat timing measured
# outside the partition at SS on the routed top, with a margin; each minimum
# the smallest at FF. The shares count the sending register's inverter and
# port buffer, the wires inside the sending level, the top's wires and
# repeaters, and the difference between the levels' clock arrivals.
#
#            measured   budget
#   ev_*     455.0      480     top input delay 350, port buffer, west margin
#   ev_*     -10.4      -15     (min, FF)
#   bk_*     334.7      360     channel, bank port buffer and register
#   tp_*     580.0      605     middle channel to the top strip, buffered
#   ig_*     380.7      405     top flop and middle channel
#   rst_n    336.5      626     top reset flop 194 + reset tree 432, kept
#   scan_in  492.0      510     top scan input at 40% of the period
#   scan_in  -10.5      -15     (min, FF)
#   scan_out 236.6      252     south margin to bank 3 and its first flop
#   every other min 0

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

# The trace RAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is held low in mode func, so every flop takes its data input
set_case_analysis 0 [get_ports scan_en]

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
set_input_delay  {*}$outside -max 510 [get_ports {scan_in*}]
set_input_delay  {*}$outside -min -15 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 252 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out*}]
