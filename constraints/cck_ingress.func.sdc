# ============================================================================
# cck_ingress.func.sdc : ingress, functional mode at 1.0 GHz
# ============================================================================

# Budgets of the partition ports (ps), from the placed top
#
# Both sides of every partition port are registered. An input carries the
# driving flop's clock-to-output and the top wire, an output the top wire and
# the receiving flop's setup. The west events and the scan inputs come
# straight from the top's pins, behind the top's own input delays. Wires were
# read on the placed top; the scan link to bank 3 is taken as buffered.
#
#   clock-to-output, SDFHx1 RVT at SS, 2.5 fF              90
#   clock-to-output, top reset flop, 18 fF                194
#   setup, SDFHx1 RVT at SS                                48
#   top wire, 2 um west margin                              1
#   top wire, vertical channel to a bank                    1
#   top wire, middle channel to the strip, buffered       230
#   top wire, strip to the middle channel, buffered       256
#   top wire, reset tree from the top strip               432
#   top wire, south margin to bank 3, buffered            150
#
#   ev_*       max 350 + 1    = 351   (top input delay)
#   bk_*       max   1 + 48   =  49
#   tp_*       max 230 + 48   = 278
#   ig_*       max  90 + 256  = 346
#   rst_n      max 194 + 432  = 626
#   scan_in    max 400 + 1    = 401   (top scan input, 40% of the period)
#   scan_out   max 150 + 48   = 198
#   every min 0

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
set_input_delay  {*}$outside -max 351 [get_ports {ev_*}]
set_input_delay  {*}$outside -min 0   [get_ports {ev_*}]

# ----------------------------------------------------------------------------
# Bank interface (east)
# ----------------------------------------------------------------------------
set_output_delay {*}$outside -max 49  [get_ports {bk_*}]
set_output_delay {*}$outside -min 0   [get_ports {bk_*}]

# ----------------------------------------------------------------------------
# Top interface (middle channel)
# ----------------------------------------------------------------------------
set_output_delay {*}$outside -max 278 [get_ports {tp_*}]
set_output_delay {*}$outside -min 0   [get_ports {tp_*}]
set_input_delay  {*}$outside -max 346 [get_ports {ig_*}]
set_input_delay  {*}$outside -min 0   [get_ports {ig_*}]

# ----------------------------------------------------------------------------
# Reset, from the top's reset flop
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 626 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# ----------------------------------------------------------------------------
# Scan chain ends (south)
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 401 [get_ports {scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in*}]
set_output_delay {*}$outside -max 198 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out*}]
