=============================================================
Run record: seventh pass, the flow built again from scratch
=============================================================

The sixth pass (sixth-pass.rst) ran its changes stage by stage on copies
of the release's routed databases. This pass first ran ``make signoff``
from a clean checkout of its closing commit, 6081ce4, to see whether the
flow at that commit rebuilds the design; it does not, and the sections
below give what failed, the cause found for each, the fix and the runs
that judged it. Slack is in ps at SS (setup) and at the worst of SS, TT
and FF (hold), in mode func; verdicts, slew and clock figures are the
sign-off command's own. Figures through the memories rest on their
typical-only views and are estimates. The scratch runs ran in folders of
their own outside the repository, where the sign-off command finds no lock
to compare (its lock check reads N/A there).

1 make signoff from a clean checkout of 6081ce4 (clean-6081ce4)
===============================================================

``make signoff PARTITION_THREADS=7 THREADS=12`` in a fresh clone of
6081ce4 with an empty build folder, started 08:29 UTC on 2026-12-24:

.. table:: Steps of clean-6081ce4 (the make signoff step table)

   ========================  ======  ======  ===================================
   Step                      Result  Time    What stopped it
   ========================  ======  ======  ===================================
   partitions-final          FAIL    5576 s  the ingress's route stage (FLW-0030)
   cck_top-final             FAIL    7373 s  the same stage, run again
   cck_top-handoff-views     FAIL    3811 s  the same stage, run again
   signoff-partitions        FAIL    3341 s  the bank: clocks; the ingress: the
                                             same stage
   ========================  ======  ======  ===================================

The loop was stopped there; the later steps need the ingress.

**Bank.** The bank rebuilt from synthesis under the sixth pass's budgets:
route setup +20.3 ps, hold +0.4 ps; the ECO stage (46 cells new or changed,
87 nets routed again, 41.7 min, 0 violations) ended at +19.9 and +2.0 ps
after extraction. Its ``signoff run`` passed 26 groups and failed clocks:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 183 s
           fail slew/func/TT: 103.14 ps (at most 60), load_e9[30]$_DFF_P_/CLK; 19 of 4766 pins over
   SIGNOFF FAIL cck_bank (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

So the bank's SIGNOFF PASS of the sixth pass (signoff-bank-6b) stands for
its ECO chain on the release's routing, and is not what the flow gives
from scratch. Section 4 has the cause and the fix.

**Ingress.** Placement met (+1.3 ps, 42.9%, 37,735 cells). The route
stage's global route took 46.8 min and ended with 336 overflowing edges
(M4 126, M6 77, M5 73, M2 53), 100 g-cells in the congestion report;
setup at SS was -317.3 ps before repair and -460.8 ps after it (TT
-203.5, FF -50.4), and the stage stopped before detailed routing:

.. code-block:: text

   [INFO GRT-0303] Global routing runtime = 00:46:46
   [INFO FLW-0031] Global route: 100 overflowing g-cells in route_congestion.rpt.
   [ERROR FLW-0030] Global route: setup -460.8 ps, hold 6.8 ps; detailed routing not started.

The release's ingress had routed globally in 4.8 min with no overflow. Of
the overflowing g-cells, 75 lay at x 0 to 10 um, y 40 to 60 um: the gap
between trace RAMs 3 and 2 (RAM 3's top at 43.44 um, RAM 2's bottom at
54.48 um), 11 um of rows closed in by the RAMs and the west edge. The
global-route database held there 489 hold buffers, 133 port buffers of the
event inputs and 143 XNOR2 cells. The port buffers are inserted at their
pin, on the west edge, over the RAM column, and the legaliser puts them in
the nearest free rows, which are the gaps; the hold buffers of the event
inputs follow them. The sixth pass's budgets (specification, section
15.2) gave the event inputs a minimum input delay of -15 ps where it had
been 0, and CTS now inserts 4,001 hold buffers in the ingress (2,868 in the
release), so more of them gathered there.

2 Ingress: no rows between the trace RAMs (gr8-rows)
====================================================

The ingress floorplan now makes every row that runs between two RAMs, or
between a RAM and the north or south core edge, again from the RAMs' east
halo eastward (97 rows), so that no cell can stand west of the RAM column's
east edge; and the port buffers' points are moved inward from the nearest
die edge past any memory and its halo before insertion
(flow/cck_ingress/floorplan.tcl, flow/lib/repair.tcl; the second moves no
bank or top pin). A first try with hard placement blockages over the gaps
stopped in the resize step with DPL-0033: the end caps that tapcell puts at
each row's end lay inside the blockages.

.. table:: Ingress route stage from the same synthesis (7 threads)

   ================================  ===============  ===============
   Figure                            clean-6081ce4    gr8-rows
   ================================  ===============  ===============
   Global route (min)                46.8             3.6
   Overflow (edges)                  336              0
   Setup at SS before repair         -317.3           -124.8
   Setup at SS after repair and      -460.8           -190.8
   the incremental route
   Hold, worst corner, after repair  +6.8             +9.6
   ================================  ===============  ===============

The congestion is gone; setup is not met, and the stage stops at its
-100 ps floor.

The global-route databases of both runs, drawn by flow/lib/picture.py
(memories orange, registers dark blue, logic light blue, buffers green):
runs/pictures/cck_ingress.gr-clean-6081ce4.png shows the three gaps
between the RAMs at the west edge filled with buffers and logic, and
runs/pictures/cck_ingress.gr-rows.png the same gaps empty.

3 Ingress: setup after the route stage's repair
===============================================

In gr8-rows the route stage's repair read -75.7 ps at SS after its slew
repair and ended at +0.03 ps, with 308 hold buffers; the incremental global
route after it and the report on the new routes read -190.8 ps, on paths
from the seen table's entry registers (worst: the row-2 entry-5 register
seq_q[9], SDFHx2, driving 46.7 fF at 393 ps of slew and 264.6 ps of wire
into the row compare, into entry_newer_q[2], -192.6 ps on a whole global
route of that database) and into the row register ld_row_e4.

A second repair round on the new routes while setup at SS is negative
(gr8-round2, a scratch edit of the route stage) started at -315.7 ps by
the repair's own count, ended at -107.5 ps on one endpoint it could not
fix (ld_row_e4[7]), and the report after the next incremental route read
-190.3 ps (hold +10.0 ps): no gain, so the edit was not kept.

To measure what lies past the floor, one scratch run (route-ing-7, 7
threads, the floor set to -250 ps in that copy only, the clock tree as
before section 4) routed gr8-rows in detail and ran the ECO stage on it
(eco-ing-7):

.. table:: Ingress from clean-6081ce4's synthesis, past the floor (flow figures after extraction)

   ===============================  ==============  ==============
   Figure                           route-ing-7     eco-ing-7
   ===============================  ==============  ==============
   Router violations                0               0
   Setup at SS                      -135.2          -112.9
   Setup TNS at SS                  -12,471.5       -6,631.6
   Hold, worst corner               +1.7 (FF)       -47.0 (FF)
   Pins over the slew limit         n/a             36
   Cells new or changed             n/a             742 (12 leaves one
                                                    level higher, 109
                                                    delay buffers)
   Nets routed again, minutes       n/a             1,663, 64.2
   Utilization                      45.8%           46.0%
   ===============================  ==============  ==============

The worst routed path runs from a row-2 entry register of the seen table
through the row compare into ld_row_e4[7], whose last buffer (BUFx6f)
drives 46.2 fF over 161.4 ps of wire with 481.8 ps of slew at the
register's D pin: the row register stands far from the row's logic. The
ECO stage's skew edits estimated +0.1 ps setup and +10.0 ps hold on the
changed nets and read -112.9 and -47.0 ps after extraction, so on this
database its hold estimate is off by 57 ps; that is a weakness of the ECO
stage, listed as open. No sign-off run was made on eco-ing-7, since its
own figures already fail setup, hold and slew.

The sixth pass's ingress (-17.5 ps, signoff-ing-6b) came from the
release's routing with the older budgets (event inputs' minimum 0, maximum
351 ps against 480 and -15 now) and its ECO chain. From scratch under the
new budgets CTS inserts 4,001 hold buffers (2,868 in the release) and the
seen table's paths end 100 to 190 ps short. What the new budgets cost the
ingress's own paths was not separated from the from-scratch placement in
this pass.

4 Bank: clock leaves at their tree's branch point (bank8)
=========================================================

The worst pin of clean-6081ce4's bank, load_e9[30]/CLK, hangs on the leaf
clkbuf_2_2__f_load_clk_e9, a BUFx12 behind the load gate of stage e9 that
drives 19 registers. The registers lie within 26 um of each other (half
perimeter), under the 30 um at which the flow clones a leaf, but the
buffer stood at (148.5, 15.7) um, 25 to 38 um from them, where the tree
builder put it: behind a clock gate it builds a plain tree and leaves each
buffer at its branch point. Its output wire read 15.3 ps of slew at the
buffer and 88.3 ps at the far register at TT (26.3 ps of wire delay); the
buffer had not moved between the clock-tree and the final databases.

The clock-tree step now moves a leaf that drives four registers or more
to its registers' centroid when it stands more than 10 um (Manhattan)
from it (flow/lib/clock_tree.tcl). On clean-6081ce4's placed bank (the same
placement, 4 threads) it moved 140 leaves; insertion at SS after the tree
was 397.1 ps (396.5 before), and the route stage ended with 0 violations,
setup -16.1 ps on one endpoint and hold +2.1 ps at FF after extraction
(+20.3 and +0.4 before). A probe of the register clock pins on each route
stage's extraction (slew at the worst corner, the memories' clock pins
left out, as the sign-off check counts them) read 19 pins over 60 ps,
worst 105.7 ps at load_e9[30]/CLK, before the change and none after.

The ECO stage on bank8's routed database (4 threads; its whole reroute
took 142.4 min and ended with 0 violations; 42 cells new or changed, 79
nets) read setup -3.3 ps on one endpoint and hold +9.4 ps at FF after
extraction. ``signoff run signoff/cck_bank.toml --only
clocks,slack,electrical`` on its final database (bank8-so, own folder, 12
threads):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 69 s
   FAIL  slack        35 of 36 items passed, 70 s
           fail setup/func/SS: -0.003289 ns (at least 0), load_e7[18]$_DFF_P_/QN to field_e8[139]$_DFF_P_/D; 1 of 9796 endpoints miss, by 0.003289 ns in all
   PASS  clocks       10 of 10 items passed, 182 s

Clock slew at TT is 48.7 ps with no pin over 60 (103.1 ps and 19 pins in
clean-6081ce4), port skew 33.1 ps at SS. The bank from scratch now misses
setup by 3.3 ps on one path; one attempt, open. The other sign-off
groups were not run on this database.

5 Top: slew buffers on the crossings of a bank
==============================================

The sixth pass left 3 pins over the slew limit at the top (top-6b, worst
wire2579/A at 370.8 ps against 320): repair buffers whose input nets run
from one channel over a bank on M7 to the next. The ECO stage's slew edit
puts a buffer halfway along a near-limit net, and skipped these because
the straight line's halfway point lies over the bank, where the top has
no rows. The edit now takes the point on the top's own rows nearest
halfway along either L-shaped path from the driver to the far loads, and
for a partition's output pin a point 1 um outside that pin
(flow/cck_top/eco.tcl). Both runs below are the ECO stage on a copy of
top-6b's routed database (2 and 3 threads).

.. table:: Top ECO runs on top-6b (flow figures after extraction)

   ===============================  ==============  ==============  ==============
   Figure                           top-6b ECO      eco-top-slew-4  eco-top-slew-5
   ===============================  ==============  ==============  ==============
   Split buffer cell                BUFx4f (R)      BUFx4f (R)      BUFx12f (L)
   Nets split                       n/a             23              23
   Setup at SS / hold               +11.9 / +10.0   +12.3 / +10.2   +12.5 / +9.4
   Pins over the slew limit,        3               3               0
   extracted
   Cells new or changed, removed    n/a             77, 8           77, 8
   Nets routed again, violations    n/a             155, 0          155, 0
   ECO route (min)                  15.8            56.8            39.1
   ===============================  ==============  ==============  ==============

In eco-top-slew-4 the three pins over were new ones (wire2183/A 367.5 ps,
wire1987/A 334.7, wire2141/A 332.6), on nets that run from the channel
between banks 2 and 1 across bank 2 to the channel between banks 3 and 2:
the split point lay at the crossing's start, so the buffer still drove
about 48 um over the bank on M7. The extracted net slew_net_164099 read
5.95 kohm (segments of 1,826 and 1,295 ohm) and 34 fF: M7 is thin, and a
BUFx4f can't drive it within the limit. eco-top-slew-5 uses a BUFx12f LVT
for the split buffer.

``signoff run signoff/cck_top.toml`` on eco-top-slew-5's final database
(signoff-top-7, own folder, 4 threads, 59 min), with the sixth pass's
partition views and GDS:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 136 s
           fail pending/slew/*: nothing fails under the pending row cck_top:electrical:slew/*: remove the row
   PASS  slack        30 of 30 items passed, 137 s
   PASS  clocks       10 of 10 items passed, 498 s
   PASS  drc          3 of 3 items passed, 3508 s
   OPEN  levels       0 of 2 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
   FAIL  record       18 of 19 items passed, 0 s
           fail power_mw: 3.3556, recorded as 116.87 (within 2.34)
   SIGNOFF FAIL cck_top (not signed off): 25 passed; failed: electrical, record; open: levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults

Slew passes with 0 pins over (worst wire1535/A 285.7 ps at SS), setup
+12.5 ps, hold +9.4 ps at FF, clock slew 39.9 ps, port skew 16.7 ps; the
slew row is removed from signoff/pending as the command asks. The power
and IR figures of this run (3.36 mW; 0.347% and 0.372%) leave the
partitions out, because their sign-off folders were not beside this one;
they are not results, and the record's power check fails for that reason.
The die area and the levels stay open as before.
