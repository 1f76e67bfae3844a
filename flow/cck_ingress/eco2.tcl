# ============================================================================
# eco2.tcl : cck_ingress mends in round 2 of the ECO stage
# ============================================================================

source $flow_dir/lib/clock_tree.tcl

# ----------------------------------------------------------------------------
# Late clock leaves
# ----------------------------------------------------------------------------
# Flat timing of the levels built from a clean checkout read a register
# clock spread of 109.2 ps at SS against the specification's 100, and the
# ingress alone spans it: its registers arrive 469.4 to 578.7 ps in the
# flat design, every other copy's within 484.2 to 561.5 (clean-2d3505b).
# In the ingress's own timing (final database, SS) the mean is 324.4 ps,
# the earliest registers 41 ps before it on a leaf that round 1 drove one
# level higher, and the latest 62 to 67 ps after it: the seen table's row
# 2 entries 3 and 6, behind leaves that the clock stage cloned to bound
# their span (clkbuf_3_1__f_...gated_clk_split_14_split_15 reads 105 ps
# from its parent's pin at SS, most of it that parent's long wire). The
# paths into those registers keep 78 ps of setup or more, so they can be
# clocked earlier. Every leaf whose registers arrive more than clock_window
# after the mean is brought earlier where the paths into it keep
# clock_pull_margin of setup: with the early registers where they stand, a
# window of 45 ps holds the ingress to about 86 ps of spread.
set clock_window      45.0
set clock_pull_margin 15.0
set clock_pull_step   40.0
pull_late_leaves $clock_window $clock_pull_margin $clock_pull_step
global_connect
