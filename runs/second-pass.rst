===================================================
Run record: top clock tree, wider ingress, top GDS
===================================================

This record follows the first full pass (first-pass.rst). It covers the
top's clock tree against the partitions, the top's scan chain heads, the
global routes of the top and of a wider ingress, and the runs that followed
to GDS, sign-off and flat timing. Slack is in ps at SS (setup) and FF
(hold), in mode func with scan, clock gates, 5% OCV and the SDC's
uncertainty. Figures that involve the memories rest on their typical-only
timing views and are estimates. Flow figures are the flow's own reports in
build/flow/LEVEL; sign-off figures are the command's. Thread counts are
given with each run.

1 Top clock tree
================

Run cts-26069d5 (cck_top, 8 threads, first-pass.rst section 6) stopped in
hold repair at its buffer limit. A scratch run of the same stage, with the
path to a top register traced, showed where the insertion went::

     82.8 ^ clk (in)
    157.5 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_R)
    385.1 ^ delaybuf_22_clk/Y (BUFx12_ASAP7_75t_R)        eight latency buffers
    511.8 ^ clock_group_own/Y (BUFx4_ASAP7_75t_R)
    742.4 ^ g_delay[5].u_error_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    863.9 ^ error_data_d[371]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

The tree builder read each partition's insertion from its Liberty view and
added latency buffers on the way to the top's own registers to match it,
while the partitions' pins sat behind two levels of its tree and a 300 ps
slew (417.9 ps at bank 2's pin). The whole clock came to about 970 ps at SS,
and a path between a partition and a top register shared only the first
160 ps of it. The remainder, derated 5% either way, is what hold repair
could not cover at FF.

The fix is in flow/cck_top/clock_balance.tcl. The partitions' clock pins
are taken off the clock net before the tree is built, and the top's own
registers and gates hang on a head buffer at the clock port. After the
tree, a buffer at the port drives one buffer beside each partition's clock
pin, along the vertical channel above the port, and delay buffers ahead of
the early groups bring every group to the latest, measured at SS as the
pin's arrival plus the partition's insertion from its routed clock report::

   [INFO FLW-0054] Clock groups, round 1, at SS: u_bank0 658.8 u_bank1 652.7 u_bank2 633.4 u_bank3 599.0 u_ingress 578.3 own 575.0
   [INFO FLW-0054] Clock groups, round 3, at SS: u_bank0 669.0 u_bank1 663.4 u_bank2 669.3 u_bank3 662.5 u_ingress 663.4 own 668.3
   [INFO FLW-0055] Clock groups at FF: u_bank0 378.5 u_bank1 373.9 u_bank2 371.7 u_bank3 358.3 u_ingress 368.8 own 374.7

.. table:: Top clock-tree stage before and after (same placement, 8 threads)

   =================================  ==================  ==================
   Figure                             cts-26069d5         cts-ae5ded3
   =================================  ==================  ==================
   Insertion at SS / FF (ps)          968.4 / 509.3       668.3 / 374.7
   Partition pins at SS (ps)          518.8 to 573.7      210.4 to 258.0
   Groups' spread at SS / FF (ps)     7.2 / 68.4          6.8 / 20.2
   Hold endpoints before repair       1,436 (-76.8 ps)    769 (-54.6 ps)
   Hold repair                        stopped (RSZ-0060)  1,475 buffers, met
   SS setup after repair              -261.8              -51.4
   =================================  ==================  ==================

2 Top scan chain heads
======================

With the tree fixed, the worst setup path at the top was a scan hop: bank
0's lockup latch launches on the falling edge, so its hop into the top's
chain has half a cycle in mode func, where sign-off times SI pins too::

   500.0  clock clk (fall edge)
   1323.3 v u_bank0/scan_out[2] (cck_bank)
   1532.1 v place3914/Y (BUFx3_ASAP7_75t_L)     (296.1, 181.7)
   1695.7 v wire1101/Y (BUFx16f_ASAP7_75t_L)    (295.3, 1.4)
   1761.3 v error_data_d[255]$_DFF_P_/SI        (300.9, 168.5)
   -232.1 slack (VIOLATED)

Before stitching, bank 0's scan outputs drove the top's scan_out ports on
the south edge, and timing-driven placement had buffered them that way. The
chains were stitched to the ends of those strings, so each hop ran down to
the south edge and back up to its first flop. flow/cck_top/place.tcl now
takes the strings out before stitching (33 buffers), and the hop runs
straight from bank 0. The worst setup path after the top's tree became the
ingress-to-bank-3 hop, -51.4 ps, on four chains.

3 Top global route
==================

Run route-ae5ded3 (cck_top, 8 threads) stopped before detailed routing::

   [INFO FLW-0031] Global route: 3957 overflowing g-cells in route_congestion.rpt.
   [ERROR FLW-0032] Global route: 3957 overflowing g-cells, over 100; detailed routing not started.

Of the 3,957 g-cells, 3,909 had no capacity: they lie over the banks, where
the partitions leave M2 to M6 to themselves, on M3 (2,980) and M5 (842).
The nets were the top's buses to the ingress, such as ig_window, which
cross the middle channel between bank 1 and bank 2. That channel overflowed
M4 and M6 by one track in places, and 49 nets detoured through the channel
below and back over bank 2. The top's cells fill few of the channels' rows,
so the common reserve of 0.3 on M4 and 0.2 on M6 is not needed there. With
0.15 and 0.1 (flow/cck_top/setup.tcl), a global route of the same tree
ended with no overflow after 23 passes.

4 Wider ingress
===============

At 78.6 um wide the ingress's global route overflowed 35,713 edges in the
seen table's band (first-pass.rst, section 4), and the level was carried to
its GDS with 35,410 router violations. A scratch build at 99.8 um wide,
with the same netlist and a placement density of 0.48, overflowed 251 edges
after three passes, and the full route stage (route-b8d7a10, 7 threads)
ended its global route with none::

   M3              658488        397591           60.38%             0 /  0 /  0
   M5              537960        242334           45.05%             0 /  0 /  0
   [INFO FLW-0031] Global route: 0 overflowing g-cells in route_congestion.rpt.

Spread over the wider strip at a placement density of 0.48, the level lost
timing. Setup at global route read -206.1 ps before repair and -164.6 ps
after it, against -38.8 ps on the narrow ingress, on the seen table's update
paths. The worst ran from a load register of one band through a 58 um wire
south and back 88 um north into row 3 of the table. Its launch clock, on the
ungated register tree, read 70 ps later than the table row's gated branch
with global-route parasitics (469.1 against 398.5 ps), although the branches
were balanced within 30 ps at placement::

    837.2 v place9930/Y (BUFx5_ASAP7_75t_L)     (80.5, 130.1)
   1276.7 ^ _44338_/Y (INVx2_ASAP7_75t_R)       (85.5, 72.1)
   1425.4 v _26495_/Y (AOI22x1_ASAP7_75t_R)     (83.9, 160.7)
   -164.6 slack (VIOLATED)

With the placement density back at 0.58, the placer packs the cells as on
the narrow strip and leaves the rest free (run route-505d2d7, 6 threads).
Its global
route still ended with no overflow, and setup read -46.6 ps after repair,
within the stage's -50 ps floor.

.. table:: Ingress global route at each width and density

   ====================================  =============  ==============  ===============
   Figure                                route-26069d5  route-b8d7a10   route-505d2d7
   ====================================  =============  ==============  ===============
   Width (um)                            78.6           99.8            99.8
   Placement density, utilization        0.58, 53.3%    0.48, 42.5%     0.58, 42.5%
   Overflow                              35,713 edges   0               0
   SS setup after repair (ps)            -38.8          -164.6          -46.6
   ====================================  =============  ==============  ===============

The clock branches' balance with routed parasitics remains a weakness of the
flow: the register tree's long wires read later at global route than the
placement estimate that the balancing used.

5 Ingress to GDS
================

Run route-505d2d7 (cck_ingress, 6 threads) went on to detailed routing,
which ended clean after nine passes in 68 minutes::

   [INFO DRT-0199]   Number of violations = 21925.      (first pass)
   [INFO DRT-0199]   Number of violations = 6761.
   [INFO DRT-0199]   Number of violations = 5439.
   [INFO DRT-0199]   Number of violations = 0.          (ninth pass)
   detailed route: 0 violations

.. table:: Ingress routed at 78.6 and 99.8 um (flow, extracted)

   ==============================  ===============  ===============
   Figure                          route-26069d5    route-505d2d7
   ==============================  ===============  ===============
   Router violations               35,410           0
   SS setup WNS / TNS (ps)         -124.7 / -47112  -64.6 / -9941
   FF hold WNS (ps)                -3.1             -4.6
   Cells                           42,861           42,833
   Utilization after routing       57.7%            45.3%
   ==============================  ===============  ===============

The final stage added fill and wrote the netlist, parasitics and GDS, and
the hand-off views were written from the routed database, one corner a
session.

6 Top clock tree on the global routes
=====================================

With the wider ingress, the top's clock-tree stage (cts-5ed215f, 8
threads) balanced its groups within 23 ps at SS and 9 ps at FF and met hold
after 1,428 buffers. Its route stage then stopped in hold repair at the
buffer limit (RSZ-0060, 1,369 buffers), because the global routes moved the
clocks::

   SS   setup_wns_ps   -144.2  tns_ps    -1284.4  hold_wns_ps    -50.0  tns_ps    -3607.2
   FF   setup_wns_ps     71.5  tns_ps        0.0  hold_wns_ps    -56.7  tns_ps   -14779.6

The placement estimate takes every clock wire as M5, but the global router
ran the top's leaf clock nets on M2 and M3 (3,191 and 1,473 um of guides
against 1,821 on M5). Measured again with global-route parasitics, the
partitions' pins moved by 5 ps, while the top's own registers came 53 ps
later at SS and 37 ps at FF, and its ungated register tree 60 ps later than
its gated branches. The worst hold path ran from bank 3 into one of the
top's verdict registers on that tree::

    112.8 ^ u_bank3/clk (cck_bank)
    383.2 v u_bank3/vd_ld_line[29] (cck_bank)
    474.7 ^ ld_line_q[125]$_DFF_P_/CLK           (capture clock)
    -56.7 slack (VIOLATED)

The route stage now balances a level's clock again on the global routes
when the level has its own balancing (the top): the top's branches first,
then the groups, with incremental global routes between rounds, and a new
global route after them::

   [INFO FLW-0042] Round 1 at SS: 14 branches, means 687.8 to 760.1 ps, target 760.1; 32 delay buffers on 13 branches.
   [INFO FLW-0055] Clock groups at SS: u_bank0 795.7 u_bank1 792.3 u_bank2 798.9 u_bank3 789.9 u_ingress 785.5 own 787.7
   [INFO FLW-0055] Clock groups at FF: u_bank0 442.4 u_bank1 438.5 u_bank2 436.5 u_bank3 421.8 u_ingress 423.9 own 444.6

Hold at FF before repair went from -56.7 to -24.0 ps (TNS -14,780 to
-1,805 ps). The insertion rose to about 790 ps at SS, since every group
now meets the latest branch. A step of 20 ps a delay buffer undershoots
the 25 ps that one adds on the routed estimate, so the last round
overshoots by up to 20 ps; that rounding is a known weakness, as in the
partitions' branch balancing.

7 Top to GDS
============

Run route-c1394ee (cck_top, 8 threads) repaired the rebalanced global
route to -88.7 ps of setup at SS and +9.5 ps of hold at FF (834 hold
buffers), with no overflow, and detailed routing ended clean after seven
passes in 19 minutes::

   [INFO DRT-0199]   Number of violations = 3432.      (first pass)
   [INFO DRT-0199]   Number of violations = 0.         (seventh pass)
   detailed route: 0 violations

The worst setup paths at global route were the half-cycle scan hops (bank 0
into the top's chains, -88.7 ps; the ingress into bank 3, -52.4 ps) and
three bits of the error record (-13.6 ps). After extraction the top read
-23.6 ps of setup at SS and -9.4 ps of hold at FF (-4.5 ps after fill); the
flow's hold margin of 10 ps at global route was not enough for the routed
wires.

.. table:: Top routed (flow, extracted, after fill)

   ==============================  ===============
   Figure                          route-c1394ee
   ==============================  ===============
   Router violations               0
   SS setup WNS / TNS (ps)         -23.6 / -60.5
   FF hold WNS / TNS (ps)          -4.5 / -153.0
   Cells (without fill)            9,661
   Insertion at SS / FF (ps)       700.5 / 388.3
   Partition pins at SS (ps)       299.6 to 379.9
   ==============================  ===============

8 Sign-off of the top and flat timing
=====================================

The top's sign-off run (signoff-c1394ee, 12 threads, 28 minutes) ran to the
end on the partitions' GDS and RTL, in both modes at every corner::

   SIGNOFF FAIL cck_top (not signed off): 23 passed; failed: macros, ir, drc, slack, electrical, levels, record

It passed the bench, gate-level runs (20 of 20), mutants (28 of 30, 20 of
20), equivalence, routing, LVS by tracing, clocks and the SDC checks. Its
misses are in signoff/pending. The two largest are new:

* Static IR drop is 4.82% on VDD and 7.58% on VSS against 2.25%. The drop
  gathers at x = 160 to 240 um in every bank's band (53.1 mV worst, in
  bank 3), while the partitions alone drop 0.49% and 0.63% with ideal
  supplies at their pins, so the top grid's feed into the banks' M6 pins
  is the first suspect. It was not diagnosed in this pass.
* 861 ports meet logic with no buffer, and the west inputs' short wires
  into the ingress miss hold by up to 8.3 ps at TT.

.. table:: Top sign-off figures (signoff-c1394ee)

   ==================================  ======================
   Figure                              Value
   ==================================  ======================
   Setup at SS (mode func)             -23.6 ps, 5 endpoints
   Hold at SS / TT / FF                -3.7 / -8.3 / -7.9 ps
   IR drop VDD / VSS                   4.82% / 7.58%
   Power on the workload (estimate)    148.4 mW
   DRC markers outside stock classes   300 (M4.S.2, M4.W.5)
   ==================================  ======================

The power figure counts the macros by their typical-only views and the
specification's figures, so it is an estimate.

The routed top's netlist, with the partitions' routed netlists in place,
flushes on all eight chains (3,304 to 3,306 cells each), and its final
floorplan check passes 19 of 19. The ingress's final check, which failed on
the narrow ingress's buffered chain end, passes 20 of 20.

Flat timing (make flat-timing, sta, both levels' final netlists with the
sign-off runs' parasitics, one copy of the partition parasitics for each
instance) ran at both corners::

   design  worst setup slack -71.7 ps  total negative -9086.2 ps
   skew    register clock arrivals spread 84.1 ps over 27854 registers, limit 100
   design  worst hold slack -10.5 ps  total negative -1565.9 ps
   skew    register clock arrivals spread 63.4 ps over 27854 registers, limit 100

Skew across the hierarchy is within the specification's 100 ps at both
corners. The worst setup path in the flat design is the ingress-to-bank-3
scan hop (-71.7 ps, half a cycle in mode func), worse than in the top's
own run (-23.6 ps), where the partitions are timed by their Liberty views.
The worst hold path runs from the west inputs into the ingress, as at the
top.

The boundary table's first run read every group as untimed, because the
timer keeps no arrival on a hierarchical pin, and the script did not count
that as a failure. It now reads the leaf pins just inside each copy and
fails on an untimed group. Its used share then counts the wires inside the
receiving side, and for a path between partitions the receiving
partition's own path as well, so it reports several hundred ps over
budgets whose paths have positive slack. The slacks in that table are
sound, and the budgets are not yet judged faithfully; the self-test with a
slowed ingress passes for the same reason. This is listed in
signoff/pending.
