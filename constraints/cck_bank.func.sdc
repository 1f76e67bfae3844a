# ============================================================================
# cck_bank.func.sdc : check bank, functional mode at 1.0 GHz
# ============================================================================

# Budgets of the partition ports (ps), from the placed top
#
# Both sides of every partition port are registered. An input carries the
# driving flop's clock-to-output and the top wire, an output the top wire and
# the receiving flop's setup. Scan data leaves the previous partition through
# its lockup latch, which opens on the falling edge. Wires were read on the
# placed top; the two scan links are taken as buffered, because the top's
# repair left them long before the partitions had clock trees.
#
#   clock-to-output, SDFHx1 RVT at SS, 2.5 fF          90
#   clock-to-output, top reset flop, 18 fF            194
#   setup, SDFHx1 RVT at SS                            48
#   lockup latch DLLx1, open to output                 70
#   top wire, vertical channel from the ingress         1
#   top wire, east channel into the top strip           1
#   top wire, reset tree from the top strip           432
#   top wire, ingress to bank 3, buffered             150
#   top wire, bank 0 to the top strip, buffered       150
#
#   in_*       max  90 + 1          =  91
#   vd_*       max   1 + 48         =  49
#   rst_n      max 194 + 432        = 626
#   scan_in    max 500 + 70 + 150   = 720   (half period, latch, wire)
#   scan_out   max 150 + 48         = 198
#   scan_in    min 500 - 50         = 450   (half period, less skew)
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

# The register files have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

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
set_input_delay  {*}$outside -max 91  [get_ports {in_*}]
set_input_delay  {*}$outside -min 0   [get_ports {in_*}]

# ----------------------------------------------------------------------------
# Top interface (east)
# ----------------------------------------------------------------------------
set_output_delay {*}$outside -max 49  [get_ports {vd_*}]
set_output_delay {*}$outside -min 0   [get_ports {vd_*}]

# ----------------------------------------------------------------------------
# Reset, from the top's reset flop
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 626 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# ----------------------------------------------------------------------------
# Scan chain ends (south in, north out)
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 720 [get_ports {scan_in*}]
# The previous level's chain-end latch opens on the falling edge, so scan
# data can change no earlier than half period less 50 ps for the skew between the
# two levels' trees. A minimum of 0 made hold repair put five buffers (140 ps
# at SS) on the half-cycle hop into the first flop.
set_input_delay  {*}$outside -min 450 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 198 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out*}]
