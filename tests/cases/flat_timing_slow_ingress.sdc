# Bad input for the flat timing check: every cell of the ingress 1.5 times
# slower at the late edge, so that its outputs arrive late at the banks and
# the top and miss their budgets
set_timing_derate -late 1.5 -cell_delay [get_cells -hierarchical u_ingress/*]
