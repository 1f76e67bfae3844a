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

In the clean run of make signoff (section 7, run route-26069d5 of the
ingress, 7 threads), the tree's repair after the clock tree added 4,321 hold
buffers at 1,217 endpoints, the first global route left 35,713 overflowing
edges in 10,056 g-cells (the non-default rules taken off 22 clock nets), and
setup there was -110.5 ps (TNS -40,537 ps); repair brought it to -38.8 ps.
The one detailed pass (20 minutes) ended with 35,410 violations, most on M3
(8,668 shorts, 7,196 end-of-line keep-outs, 4,543 spacing) and M2 and M4
keep-outs. After extraction the ingress has SS setup -124.7 ps (TNS
-47,112 ps) and FF hold -3.1 ps, with 42,861 cells, 57.7% of its core.

.. image:: pictures/cck_ingress.route.png
   :alt: Routed cck_ingress: trace RAMs in the west column, logic east of them

5 Bank sign-off
===============

Run signoff-1922d63: `signoff run signoff/cck_bank.toml` on the database of
route-1922d63, every check, modes func and shift at SS, TT and FF. Its
verdict::

   SIGNOFF FAIL cck_bank (not signed off): 18 passed; failed: mutants, gatesim,
   equiv, rtl, structure, drc, slack, clocks, electrical, record

Equiv, rtl and structure failed because the configuration did not yet name
the scan that the flow stitches after placement (4,422 registers' next states
and the eight scan outputs differed) or its 339 lockup latches. Gatesim
failed at 1 ns in every run: from a random power-up state the top's reset
flops are high on the first edges, so an RTL assertion's disable iff let it
judge that state (ingress_error_aligned, cck_top.sv line 499). With
[[inserted]] and [[allow]] in the configuration and the bench turning the
design's assertions on at the reset pin's release, those four checks were
run again on the same database (commit 8761e33)::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   FAIL  structure    6 of 7 items passed
         fail latch: 8 latches not listed under [[allow]] what = "latch": scan_lockup_0 ...

With the eight chain-end lockups (scan_lockup_*) added to the list,
structure passes 7 of 7 on the same database. What stays open is listed in
signoff/pending:

.. table:: Bank sign-off figures (signoff-1922d63)

   ==============================  =====================================
   Figure                          Value
   ==============================  =====================================
   Setup slack, func, SS           +16.8 ps (scan_in[3] through five hold
                                   buffers to a line's epoch SI)
   Hold slack, func, FF            -1.5 ps, 2 of 9,791 endpoints
   Clock latency, SS               465.5 ps; clock_skew 92.1 ps;
                                   port registers within 38.7 ps
   Clock-pin slew at TT            93.4 ps (limit 60), 21 of 4,761 pins
   IR drop                         0.485% (3.4 mV), limit 0.75%
   Power on the workload           27.8 mW, 19.6 mW of it macros
                                   (estimate: typical-only macro views)
   DRC                             72 markers, M4.S.2 and M4.W.5 at the
                                   first register file's pins
   Router violations, LVS          0; LVS traced (no ASAP7 deck)
   Mutants (bank's own draw)       22 of 30 (bar 26); control 15 of 20
   ==============================  =====================================

The worst hold path at FF, from the report::

   Startpoint: scan_in[2] (input port clocked by clk)
   Endpoint: u_lines.g_line[28].count[13]$_SDFF_PN0_
      0.2356   u_lines.g_line[57].count[12]/CLK   (reference register of the port budget)
      0.2869 v u_lines.g_line[28].count[13]/SI    (after four hold buffers)
      0.2704 ^ u_lines.g_line[28].count[13]/CLK
      0.2884   data required time (8 ps uncertainty, 10 ps hold)
     -0.0015   slack (VIOLATED)

The scan flush of the routed netlist passes on all eight chains (4,422 scan
flops, 339 lockup latches, 137 or 136 bits compared on each), and the final
floorplan check passes 20 of 20 (57.3% utilization, 0.4% SLVT, pins on their
sides and layers).

6 Top on a stand-in ingress view
================================

The top's clock tree could not be run on real views in this pass, since the
ingress has none. To try its stages, the top's placed database was taken
through the clock-tree stage with the bank's hand-off views and the
ingress's trial views (from placement, ideal clock) standing in, in a folder
of its own. This is a trial, not a result of the top:

* With the trial view's clock pin capacitance (2,637 fF, every register's
  clock pin of the unbuilt tree), the tree builder balanced the other
  branches against a 10 ns wire and put hundreds of delay buffers into
  them. The hand-off views, written after the partitions' trees, do not
  carry that.
* With the pin capacitance set to 1 fF and the stand-in's insertion taken
  as 0, the three clock groups came to 1,013 to 1,028 ps at SS and 530 to
  584 ps at FF (FLW-0055). The hold repair after the tree then stopped at
  its buffer limit (RSZ-0060) after 3,683 buffers, with 1,438 endpoints, the
  worst -140.5 ps at the stand-in's scan_in[0].

The top's real clock-tree stage ran in the clean run of make signoff
(section 7), on the routed bank's and ingress's hand-off views. The tree
and its group balancing gave::

   [INFO FLW-0055] Clock groups at SS: cck_bank 972.5 cck_ingress 965.3 own 968.4
   [INFO FLW-0055] Clock groups at FF: cck_bank 560.8 cck_ingress 577.7 own 509.3

with the banks' clock pins reached at 518.8 to 553.5 ps at SS. Before
repair, setup was -312.3 ps at SS (scan-in paths into the error record's
delay registers) and hold -76.8 ps at FF with 1,436 endpoints (TNS
-38,304 ps, worst at ld_line_q[83]). Setup repair left -261.8 ps, and the
hold repair stopped at its buffer limit after 3,680 buffers, still -20.3 ps
(RSZ-0060), which ends the stage. The top has no routed database in this
pass.

The top's insertion of about 1 ns at SS is the cause to remove before its
next run: the tree builder balances the groups' heads against the own
group's gated subtrees, and the group balancing then adds the banks'
465 ps on top, so paths between groups carry about 1 ns of clock that is
not common to both ends, and the 5% derates on it ask for about 100 ps of
hold at FF. Reaching the partitions' clock pins first, with the own group
delayed to meet them, would halve it.

7 make signoff from a clean checkout
====================================

`make signoff PARTITION_THREADS=7 THREADS=8` ran once in a fresh clone of
commit 26069d5 with an empty build folder and an empty home, from
00:09 to 02:19 UTC. Commits that touched no flow input (the sign-off
configurations, the bench, scripts/signoff.mk and the records) were pulled
into the clone while it ran, up to 8f0d3ba, before the steps that read them;
no stage was rebuilt by that. Its summary (build/signoff/summary.txt)::

   make signoff at 26069d5 2026-12-23T00:09:05Z
   partitions-final             pass    6206 s
   handoff-cck_bank             FAIL       1 s
   handoff-cck_ingress          FAIL       1 s
   cck_top-final                FAIL     251 s
   handoff-cck_top              FAIL      69 s
   signoff-partitions           FAIL     886 s
   signoff-cck_top              FAIL      61 s
   flat-timing                  FAIL       0 s
   flat-timing-selftest         FAIL       0 s
   scan-flush-final             FAIL      61 s
   check-final-cck_bank         pass       5 s
   check-final-cck_ingress      FAIL      12 s
   check-final-cck_top          FAIL      61 s
   four-state                   pass      10 s
   four-state-selftest          pass      11 s
   signoff: 4 passed, 11 failed

What each failure was:

* handoff-cck_bank and handoff-cck_ingress: a fault of the make rule (a
  static pattern replaces only the first % of a word), fixed in 8f0d3ba;
  the views themselves were built by the top's step.
* cck_top-final: the top's clock-tree stage stopped in its hold repair
  (section 6). handoff-cck_top, signoff-cck_top, flat-timing and its bad
  input, and check-final-cck_top follow from it: the top has no routed
  database, so flat timing has not run.
* signoff-partitions: the bank's run ended SIGNOFF OPEN, every failure on
  the pending list, with the same figures as signoff-1922d63 (setup +16.8
  ps, hold -1.5 ps, 72 DRC markers, IR drop 0.485%, 27.8 mW). The ingress's
  ended SIGNOFF FAIL because its rows were not yet in the clone's pending
  list; its figures are those of section 4 and signoff-26069d5.
* scan-flush-final: the step asks for the top's routed database first. Run
  afterwards on the partitions alone (make scan-flush-final-cck_bank
  scan-flush-final-cck_ingress), both routed netlists flush on all eight
  chains, 0 bits wrong.
* check-final-cck_ingress: 18 of 20; scan_chains traced 7 of 8 chains and
  scan_coverage left 833 flops in no chain, because the tracer ends a chain
  only at a lockup latch that drives the scan_out port directly, and the
  ingress's repair put buffers after chain 3's latch. The flush of the same
  netlist passes chain 3, so this is a weakness of the check, listed in
  signoff/pending.

The bank's detailed route in this run gave the same pass counts as
route-1922d63 at 8 threads (8,814 violations after the first pass, 0 at
the end).

8 Open after this pass
======================

* The ingress's floorplan: the seen table's band needs more routing room
  (a wider ingress or the table split across the bands).
* The top's clock tree: reach the partitions' clock pins first and delay the
  top's own registers to meet them, so that paths between the groups carry
  less uncommon clock; then its routing, GDS, sign-off and flat timing.
* The bank: a hold-buffer ECO for two scan-in paths, port buffers kept
  through repair, clock-pin slew at TT, the M4 markers at the register
  file, and bench runs for the bank's mutant survivors.
* runs/signoff.csv, recorded once the figures stop moving.
