# ============================================================================
# cck_bank.func.sdc : check bank, functional mode at 1.0 GHz
# ============================================================================

# Budgets of the partition ports (ps), from the routed floorplan
# (specification, section 15.2)
#
# Each maximum is the largest share of the period that flat timing measured
# outside the partition at SS on the routed top, over the four banks, with
# a margin; each minimum the smallest at FF. The shares count the sending
# register's inverter and port buffer, the wires inside the sending level,
# the top's wires and repeaters, and the difference between the levels'
# clock arrivals. Scan data leaves the previous partition through its
# lockup latch, which opens on the falling edge.
#
#            measured   budget
#   in_*     358.4      385     ingress register, port buffer, strip, channel
#   vd_*     220.5      245     east channel into the top strip
#   vd_*     -27.8      -35     (min, FF)
#   rst_n    427.4      626     top reset flop 194 + reset tree 432, kept
#   scan_in  859.7      800     half period 500, latch 70, hop 230; the
#                               ingress-to-bank-3 hop misses it, and the bank
#                               meets setup inside at most 819
#   scan_in  502.9      450     (min, FF) half period less 50 for the skew
#                               between the two levels' trees
#   scan_out 261.3      275     bank 0 to the top strip, buffered
#   scan_out -20.8      -30     (min, FF)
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
set_input_delay  {*}$outside -max 800 [get_ports {scan_in*}]
# The previous level's chain-end latch opens on the falling edge, so scan
# data can change no earlier than half period less 50 ps for the skew between the
# two levels' trees. A minimum of 0 made hold repair put five buffers (140 ps
# at SS) on the half-cycle hop into the first flop.
set_input_delay  {*}$outside -min 450 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 275 [get_ports {scan_out*}]
set_output_delay {*}$outside -min -30 [get_ports {scan_out*}]
