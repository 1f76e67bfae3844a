===================================================
Run record: first full pass, clock trees to GDS
===================================================

This record covers the first pass of every level from placement through
clock tree, routing, GDS and sign-off. Slack is in ps at SS (setup) and FF
(hold), in mode func with scan, clock gates, 5% OCV and the SDC's
uncertainty (30 ps setup, 8 ps hold). Figures that involve the memories
rest on their typical-only timing views and are estimates. Flow figures
are the flow's own reports in build/flow/LEVEL (cts_clock.rpt, the
corner reports and route.log); sign-off figures are the command's. Runs were
made on 15 cores with the thread count pinned per run (given below).

1 Bank clock tree
=================

Run cts-94b581c (cck_bank, 8 threads). The tree builder put the bank's 96
clock gates on a tree of their own, clustered four at a time with an average
sink wire of 188 um, and the 589 ungated registers on another
(clkbuf_regs_0_clk), delayed to meet the gates' clock pins. It balanced the
gates' clock pins, not the registers behind them. Measured at SS, midway
between early and late arrival, each gate's branch stayed within 6 ps, but
the branches' mean arrivals spread from 390.2 to 473.4 ps::

   u_lines.g_line[16].u_gate.u_icg   n=33  mean 390.2  (387.6 to 391.6)
   root (ungated)                    n=589 mean 420.0  (408.2 to 437.8)
   u_lines.g_line[58].u_gate.u_icg   n=35  mean 473.4  (469.9 to 476.4)

report_clock_latency gave 150.9 ps of skew (late minus early, derates
included). The fix, in flow/lib/clock_tree.tcl, puts BUFx2 delay buffers
ahead of each early gate's clock pin (or ahead of the register tree's root),
up to the latest branch of registers, in at most three rounds. One BUFx2
measured 22.8 to 29.9 ps at SS over 51 branches (23 ps taken as the step;
a first try with 15 ps overshot, the target rising to 557.8 ps)::

   [INFO FLW-0042] Round 1 at SS: 93 branches, means 390.2 to 473.4 ps, target 473.4; 116 delay buffers on 66 branches.
   [INFO FLW-0042] Round 2 at SS: 93 branches, means 457.3 to 488.9 ps, target 473.4; 4 delay buffers on 4 branches.
   [INFO FLW-0042] Round 3 at SS: 93 branches, means 460.1 to 489.5 ps, target 473.4; 2 delay buffers on 2 branches.

.. table:: Bank tree before and after branch balancing (same placement)

   ==============================  ===========  ===========
   Figure                          before       after
   ==============================  ===========  ===========
   Branch means at SS (ps)         390 to 473   460 to 490
   Insertion at SS (mean, ps)      438.0        465.5 final
   report_clock_latency skew (ps)  150.9        127.2 final
   Hold buffers after the tree     1,770        2,141
   SS setup / FF hold after tree   +6.5 / +9.9  +6.5 / +4.0
   ==============================  ===========  ===========

Hold buffers rose by 371: the balanced branches moved the input registers
later than the port budgets' reference register, and the worst hold paths
after the tree run from input ports (scan_in[0] to load_e7[51], -86.1 ps
before repair). The ingress's 13 branches (339.6 to 359.6 ps) came out at
348.1 to 375.3 ps, wider than before: a branch about half a step early gets
one buffer and overshoots. That rounding is a known weakness of the
balancing step.

2 Bank global route
===================

The first global route of the bank ended with no overflow after three
extra passes (M2 56.2%, M3 44.2%, M4 50.0%, M5 13.9%, M6 38.0%). Repair
after it found 138 hold endpoints and inserted 103 hold buffers. Three ways
of routing again after that repair were run:

.. table:: Global route after repair, cck_bank

   ====================================  ==========================  =================
   Route after repair                    Result                      SS setup / FF hold
   ====================================  ==========================  =================
   incremental (as in the first run)     GRT-0232, congestion too    n/a
                                         high; stage stopped
   whole route, 50 extra passes          5 overflowing edges in 2    -68.7 / -14.7
                                         g-cells at the west pins
   incremental, overflow allowed         none left                   +3.5 / +9.1
   ====================================  ==========================  =================

The whole route cleared the incremental route's overflow by detours that
cost 72 ps of setup, and the gate before detailed routing (setup -50 ps,
hold -10 ps) stopped it. The flow keeps the incremental route with its
overflow allowed, and stops before detailed routing past 100 overflowing
g-cells (FLW-0032). The kit has no antenna diode (GRT-0246), so the antenna
repair before detailed routing is gone; after a route that ended with
overflow allowed it left no routes for the parasitic estimate (EST-0005).

3 Bank detailed route
=====================

Run route-1922d63 (cck_bank, 8 threads, on the tree and global route
above), 77 minutes in all:

.. table:: Detailed-route passes, cck_bank

   ====  ==============  ==========  ============
   Pass  Kind            Violations  Time (min)
   ====  ==============  ==========  ============
   0     optimization    8,814       11.3
   1     optimization    1,322       16.0
   2     optimization    951         15.7
   3     optimization    31          11.9
   4     guides tiles    9           3.1
   5     guides tiles    9           1.1
   6     stubborn tiles  0           18.3
   ====  ==============  ==========  ============

Pass 0's violations were mostly M2 end-of-line keep-outs (2,154), M2
rechecks (1,367) and M3 spacing (497). After extraction the bank has SS
setup +18.1 ps and FF hold +3.6 ps, with 24,017 cells before fill, 57.3%
of its core, 0.4% of them SLVT.

.. image:: pictures/cck_bank.route.png
   :alt: Routed cck_bank: logic west, four register files east

4 Ingress global route
======================

The ingress (78.6 by 203.9 um, 32,700 cells) did not route. Its first global
route, with the levels' common layer reserve, used 98.7% of M3 and 82.2% of
M5 (77,087 and 34,099 overflowing edges) against 57.1%, 53.6% and 31.2% of
M2, M4 and M6; the extra passes did not converge in 50 passes, and the
router then took the non-default rules off one clock net after another
(GRT-0273) and began again. With M3 and M5 keeping only 0.15 and 0.1 in
reserve, one extra pass still left 43,668 overflowing edges in 10,084
g-cells::

   M3  495412  396160  79.97%   0 / 10 / 29828
   M5  414044  282354  68.19%   0 /  9 / 13657
   Total       1040415 60.54%  12 / 23 / 43668

Every one of those g-cells lies between y = 60 and 140 um, the band where the
seen table and the middle station sit (section 5 of the specification):

.. table:: Overflowing g-cells of the ingress by place (10 um by 20 um bins)

   =========  ===  ===  ===  ===  ===  ===  ===  ===
   y (um)     x 0  10   20   30   40   50   60   70
   =========  ===  ===  ===  ===  ===  ===  ===  ===
   140-160    108  11   18   27   53   103  136  73
   120-140    244  296  332  324  338  419  383  310
   100-120    215  355  373  392  389  415  424  304
   80-100     231  371  364  400  342  413  399  306
   60-80      71   108  134  186  153  137  144  166
   40-60      76   2    3    5    9    4    9    8
   =========  ===  ===  ===  ===  ===  ===  ===  ===

That band's cells are the level's sparsest (46 to 54% of the band's area,
against 60 to 68% north and south of it), so the congestion is the seen
table's wiring, not its cell density: each load leaves the table with its
agent's row and the diagonal (232 bits) for its band's output flops, and
eight streams' updates come in. The level has too little room for its
wires, which a wider ingress or a seen table split across the bands would
give. Until then it is carried to its GDS with that congestion (3 extra
global passes, clock nets without non-default rules, one detailed pass),
so that sign-off lists every miss.
