=====================================================
Run record: closure pass on the misses of sign-off
=====================================================

This record follows the second pass (second-pass.rst). It takes the misses
of the first full sign-off class by class. Slack is in ps at SS (setup) and
at SS, TT and FF (hold), in mode func with scan, clock gates, 5% OCV and the
SDC's uncertainty. Figures that involve the memories rest on their
typical-only timing views and are estimates. Flow figures are the flow's
own reports in build/flow/LEVEL, sign-off figures are the command's, and
scratch runs name the commit whose flow they ran with their changes.

1 Ingress outline at 78.6 um
============================

The ingress is 99.8 um wide, which makes the die 70,906 um2 against the
66,500 um2 that the starting utilizations give. Three layouts of the
planned 78.6 um strip (54% placed) were judged at global route with ten
congestion passes and the clock nets without non-default rules, on the same
netlist.

The first, gr78-e61999a, is the flow's own placement. Counting the nets
whose pins lie on both sides of each band boundary gave 1,867, 2,888 and
1,990 from south to north, where the table needs about 270 a boundary for
each band beyond it (its inputs from a slice and the 232 row and diagonal
bits that a bank takes). Of those crossing the middle boundary, 2,374 are
driven by logic cells. The seen table's 840 entry registers were split
between two clusters, at 0 to 60 um and 120 to 180 um, with a hole between
them, and the 480 row registers were spread over the whole height. The
congestion was all vertical::

   M3              495412        397806           80.30%             0 /  6 / 19526
   M4              307339        175410           57.07%             8 /  1 / 60
   M5              414044        271865           65.66%             1 /  7 / 13855
   M6              291856         81108           27.79%             4 /  1 / 33
   Total          1718523       1064164           61.92%            17 / 16 / 33507

The second, gr78-region, kept the table's registers, the logic between them
and the next registers on either side (21,106 cells in all) and the row
registers in a region of the strip's middle, sized for a density of 0.5,
during global placement only. The cone proved to be most of the level's
logic. The crossings at the middle boundary rose to 3,186, the bank-facing
registers of bands 1 and 2 were pushed out of the region, and the entries
still split in two. The overflow grew to 98,965 edges (57,222 on M3 and
41,125 on M5). A first try with the region kept through detailed placement
failed there (DPL-0036), because the legaliser keeps every cell outside a
group out of its region, and the placer's own buffers belong to none.

The third, gr78-m7, opened M7 to the level's signals on the first layout.
It routed with no overflow, M3 at 66.9% and M5 at 53.5%, which shows that
the strip's north-south demand exceeds the two vertical layers that M2 to
M6 give. The requirements keep partitions on M1 to M6, so it is a diagnosis
and not a layout.

.. table:: Ingress global route at 78.6 um

   ===============================  =============  ============  ===========
   Figure                           gr78-e61999a   gr78-region   gr78-m7
   ===============================  =============  ============  ===========
   Layout                           flow           table region  M7 open
   Overflowing edges                33,507         98,965        0
   SS setup before repair (ps)      -125.0         -117.4        -146.0
   ===============================  =============  ============  ===========

The wider strip is kept and the die-area goal stands in signoff/pending.

2 Top supply grid
=================

Sign-off read 4.82% of drop on VDD and 7.58% on VSS at the top against
2.25%. Its solver feeds each partition's current into the partition's M6
pins at their centre line. The nearest M7 via of each rail stood 2.3 um
(VDD) and 3.2 um (VSS) from that line, so about 5 mA a pin ran along the
0.288 um strap at 1.32 ohm/um, 7 to 22 mV a pin, and one via took 23.6 of a
bank's 39.7 mA. The rest came from spreading the current over M8 and M9 at
8% cover. VSS dropped more because both its via and its nearest bump column
stood further from the line.

The new grid (flow/cck_top/grid.tcl) puts seven M7 pairs at 1.232 um pitch
on each partition's centre line beside the 10.8 um pairs, straps of 1.5 um
every 5 um on M8 and M9 (60% of each layer, which carry no signals), and
16 um pads on the partitions' lines, each feeding every strap of its rail
under it. The specification, section 17, works the budget by hand. Each
scratch run rebuilt the top's own supply wires on a copy of the routed top
(c1394ee) and ran the sign-off ir check alone.

.. table:: Top drop on a copy of the routed top

   =======  ======================================  ======  ======
   Run      Grid and bumps                          VDD     VSS
   =======  ======================================  ======  ======
   ir-0     old grid rebuilt, old bumps             4.82%   7.58%
   ir-2     new M8/M9 and bumps, no M7 column       3.24%   3.22%
   ir-3     new grid and bumps                      0.67%   0.63%
   =======  ======================================  ======  ======

ir-0 reproduces the sign-off figure, which confirms the rebuild. The
copies keep the old signal routing, so about eight M7 signal segments
overlap the new straps; the drop analysis does not read signals. With the
partitions' sign-off folders absent, a scratch ir run counted the
partitions at 0 W and passed with no note, so the top's drop is only as
good as the partitions' own power reports beside it.

3 Port buffers
==============

Sign-off found 20 bank inputs, 36 ingress inputs and 861 top ports that
meet logic without a buffer. The flow placed none on purpose, and setup
repair takes a buffer out again where it can (its unbuffer move). Each
level now puts a BUFx4f at every switching input pin after stitching, the
top at its outputs too, and sets them dont_touch (flow/lib/repair.tcl).
Hold repair buffers an input at the port's own pin, which a dont_touch
buffer refuses (RSZ-3009), so they are free while it runs. global_connect
passes over dont_touch instances, so their supplies are joined first (the
first bank run stopped on 650 floating supply pins). The bank and ingress
buffered 325 inputs each, the top 1,088 ports. The top's west margin grew
from 2.16 to 3.89 um to hold its 848 event-input buffers in front of the
ingress.

4 Hold at every corner, and the bank's scan inputs
==================================================

The flow loaded SS and FF, and sign-off holds TT to it too. The flow now
loads SS, TT and FF in every stage after placement, and hold repair and the
gate before detailed routing take every corner.

Flat timing showed five hold buffers on each bank's scan input path (140 ps
at SS) on the half-cycle hop from the previous level's chain-end latch. The
bank's SDC gave scan_in a minimum of 0, but that latch opens on the falling
edge, so its data changes half a period after the rising one at the
earliest. The minimum is now half a period less 50 ps for the skew between
the two levels' trees (450 ps in func, 4,950 ps in shift; specification,
section 15), in the SDC and in the sign-off configuration.

5 Scan hops
===========

The chain-end lockup latch now stands at the scan_out pin rather than at
the last flop, so the wire inside the level is on the latch's whole-cycle
input and the half-cycle hop starts at the pin. The top is placed without
the placer's timing-driven buffers: all 873 of them had gone to the top
strip's region, and 28 nets from the ingress to the banks ran east to the
strip and back, a detour of about 400 um and eight buffers. Flat timing now
reports each hop, split into cells and wires. On the c1394ee build, before
these changes::

   u_ingress      5    331.2     35.7    -71.7  u_bank3/u_lines.g_line[34].count[11]$_SDFF_PN0_/SI
   u_bank0        0    257.6     56.7    -30.2  error_data_d[120]$_DFF_P_/SI
   u_bank1        0    244.2      1.5     53.8  u_bank0/load_e7[51]$_DFF_P_/SI

The hops between banks face each other across one channel and pass. The
ingress's scan_out pins lie on its south edge and bank 3's scan_in pins on
its own, each chain in its stripe, and bank 0's scan_out pins on its north
edge face the top strip only at the east end. One bank abstract serves all
four banks and the chain order is set in the top's RTL, so these two hops
cannot face across a channel without changing one of them.

6 Slew and clock slew
=====================

Repair now works to 80% of the slew limit and 90% of the capacitance limit
(repair_electrical in flow/lib/repair.tcl), because the estimates before
routing read the long nets faster than extraction (187 ingress pins over
320 ps at sign-off). Behind a clock gate the tree builder does not cluster
sinks: a leaf of load_clk_e7 drove 9 registers spread over 97.8 um with
132.6 um of wire, 93.4 ps of clock slew at TT against 60. A clock buffer
that drives four registers or more whose sinks span over 30 um (half
perimeter) is now cloned at the same level of the tree until each copy's
sinks fit (flow/lib/clock_tree.tcl): 98 clones in the bank, 42 in the
ingress.

7 DRC at the memories and the abstracts' layers
===============================================

The M4.S.2 and M4.W.5 markers lie between the memories' own LEF shapes,
which the stream copies into the GDS abstract: signal pins 24 nm long at the
cell edge, 24 nm from a supply rail on the same track (40 nm needed), and
unused outputs left as 24 nm squares (44 nm width needed). The router flags
neither, because both shapes belong to the macro. The database and GDS hold
every router patch (route.odb and final.odb give the same nets in DEF). The
stream now draws each pin 44 nm into the cell and cuts the rail ends back
to 40 nm from it; pins stay where the LEF puts them (flow/lib/stream.py).
Scratch sign-off drc runs on the unchanged layouts then read no M4.S.2 or
M4.W.5 marker in the bank (56 and 16 before), the ingress (38) or the
re-streamed top (252 and 48), and LVS passed.

write_abstract_lef obstructs every occupied layer, the cells' Vt implants
too, so the placed bank's view (no SLVT cell) and the routed one (0.4% SLVT)
differed, and the top's macros check failed on SLVTN and SLVTP. The views
now keep only routing and cut obstructions (flow/lib/views.tcl).

8 Clock insertion
=================

A scratch clock-tree stage on the bank's placed database (cts-trial, 2
threads) read the mean insertion at SS after placement for the builder's
options. Cluster size and diameter and the distance between buffers changed
nothing behind the clock gates, whose trees the builder does not cluster.
LVT buffers took the insertion from 438.0 to 358.6 ps at SS (309.7 to 263.3
at TT, 237.1 to 211.0 at FF), and the tree is now LVT. The routed bank
reads 384.4 ps at SS, 279.6 at TT and 221.5 at FF (final_clock.rpt of
route-2feb604).

9 Flat timing's boundary table
==============================

The table now reads each copy's pins from the timing graph: an input's
arrival at the loads inside the copy, an output's required time at its
driver on the paths that leave it, less the setup uncertainty, with the
crossing net's own delay printed beside. On the c1394ee build the shares
came out within 30 ps of the old table's, so the budgets, not the measure,
miss: a bank's in_* uses 633 to 703 ps against 91, of which the 28 detoured
nets of section 5 take most, and where the levels meet directly the
inverter after QN and about 45 ps of skew already come to about 176 ps. The
self-test's case slows one arc of the ingress's reset by SDF, and the test
passes only if that adds exactly the ingress rst_n budget miss to the clean
run's list. The old case, an ingress 1.5 times slower, added nothing that
the clean run lacked. The case names cells of one build, so it must be
named again after each rebuild.

10 ECO stage on the routed database
===================================

A scripted ECO stage was written and tried in a scratch clone on the bank's
route.odb (4 threads) and did not land. The earlier try had re-routed the
whole bank because the detailed router's first pass rips up and re-routes
every regular net in every window, guides or not: with one net's wire
destroyed and every other net's guides cleared, its first pass still took
22 minutes over the whole die and left 479 violations. Holding every
untouched net as a special net, its shapes copied into special wires and
its guides set aside, re-routed one net in 17 s with no violation. With the
stage's edits (12 port buffers, 24 hold buffers, 36 cells changed) the
router re-routed only the 72 touched nets, but two M2 shorts against held
wires stayed through 64 passes and the router crashed while writing access
points back (signal 11 in dbITerm::setAccessPoint). The flow's own repairs
now close the bank's hold, so no ECO is in the flow.

11 Runs to GDS and sign-off
===========================

Each level was built again from placement with this flow at commit 2feb604
(bank and ingress 6 threads, top 8). The bank's global route overflowed 69
g-cells, and none after repair; the ingress's and the top's none. Every
detailed route ended with no violation.

.. table:: Flow figures after routing (SS setup, worst hold of SS, TT, FF)

   ===========  ==========  ==========  ===========  ==============
   Level        Setup (ps)  Hold (ps)   Cells        Insertion (ps)
   ===========  ==========  ==========  ===========  ==============
   bank         +10.3       +7.6        24,032       384.4
   ingress      -68.1       +6.1        42,449       329 (sign-off)
   top          -0.3        -2.2        9,260        544 (sign-off)
   ===========  ==========  ==========  ===========  ==============

The bank's sign-off (signoff-2feb604, recorded) is SIGNOFF OPEN. Hold, slew,
clock slew, the M4 rules and the port buffers of its inputs now pass. Its
port skew reads 57.1 ps against 50: 22 of its 392 port registers sit on
branches that the balancing left up to 57 ps late, because it balances each
branch's mean and not the port registers within it. Its eight scan_out
ports meet their latches directly, since the flow buffers only inputs.

The ingress's sign-off (signoff-2feb604, recorded) is SIGNOFF OPEN. Setup
reads -68.1 ps on 343 endpoints (-64.6 ps on 511 before) from the seen
table's entries into the load rows, slew 19 pins at SS (187 before), and
its scan_out ports as in the bank. Clock slew and the M4 rules pass.

The top's sign-off ran while the ingress's recorded run was emptying its
folder, so its levels check found no ingress run and its power counted the
ingress at nothing; a run of the ir, power and levels checks alone followed
(signoff-check-2feb604). The top's misses are one half-cycle scan hop
(-0.3 ps), slew on 17 pins of the long buses from the ingress to the strip,
the die area, the partitions' state and its record. Hold (+1.4 ps at FF),
port buffers, the macros' views, the M4 rules and IR drop pass.

.. table:: Sign-off before and after this pass

   ==========================  ===================  ===================
   Figure                      Before               After
   ==========================  ===================  ===================
   Bank hold at FF             -1.5 ps              +7.6 ps
   Bank DRC (M4 markers)       72                   0
   Ingress setup at SS         -64.6 ps             -68.1 ps
   Ingress slew misses at SS   187 pins             19 pins
   Top setup at SS             -23.6 ps             -0.3 ps
   Top hold (worst corner)     -8.3 ps at TT        +1.4 ps at FF
   Top port buffers            861 ports missing    pass
   Top IR drop VDD / VSS       4.82% / 7.58%        0.683% / 0.640%
   Top DRC (M4 markers)        300                  0
   Flat setup / hold           -71.7 / -10.5 ps     -66.5 / -1.9 ps
   Flat skew SS / FF           84.1 / 63.4 ps       90.5 / 69.7 ps
   ==========================  ===================  ===================

The routed scan flush passes on all eight chains of the bank, the ingress
and the assembled top, and the final floorplan and scan checks pass at every
level. make signoff was not run from a clean checkout in this pass.
