=====================================================
Run record: ECO stage on the routed databases
=====================================================

This record follows the closure pass (third-pass.rst). It adds a scripted
ECO stage between detailed routing and fill (flow/lib/stage_eco.tcl, with
each level's edits in flow/LEVEL/eco.tcl) and runs it on the routed
databases of route-2feb604. Slack is in ps at SS (setup) and at SS, TT and
FF (hold), in mode func with scan, clock gates, 5% OCV and the SDC's
uncertainty. Figures that involve the memories rest on their typical-only
timing views and are estimates. The runs are named eco-20b645b for the
stage as first committed and eco-1ba798b for the stage with the full
global-route capacity (section 2), with the level's edits as named below.

1 The stage
===========

The stage reads route.odb with the SPEF that the route stage extracted,
loaded at SS, TT and FF, and runs the level's edits on those parasitics.
New and changed cells are legalised with every other cell locked, the wires
of every net on their pins are removed, and the global router routes those
nets again incrementally before a detailed route of the whole die. The
detailed router's first pass works over every window whatever changed, so
the stage costs a first pass and a few repair passes, not a full route. The
stage then extracts again and reports before and after in
eco_summary.rpt. It stops on any router violation, unrouted net or antenna
violation, and when the router stops on a pin without an access point
(DRT-1231) it takes off the wires around that pin and tries again.

The edits are limited to what keeps the routed wires: a buffer at each
output port whose driver is neither a buffer nor an inverter, a stronger
cell of the same function at each driver of a net over the slew limit,
setup repair by sizing and pin swaps only, and hold repair with a 10 ps
margin. The bank also moves the leaves of its late port registers (section
3).

2 Ingress
=========

Three runs were made on the ingress's route.odb. The first used the flow's
own repairs (repair_design, then repair_timing with buffering). On the
extracted wires its edits read 0.0 ps, but after the route and a new
extraction the level read -222.4 ps with 120 pins over the slew limit. The
worst path ran through a buffer that repair_design had put on a long net,
judged on a wire-load model because an extracted net has no estimate behind
it (EST-0027), and the buffer's input net came out at 38.5 fF.

The second kept the wires: five drivers made stronger for slew, 216 cells
resized and 48 pin swaps for setup, 23 hold buffers. It read -198.3 ps. The
nets on the resized cells had detoured in the new route: net _08811_ went
from 60.2 um in route.odb to 176.4 um, because the incremental global route
ran with the main route's layer adjustments over a die whose routed nets
already held most of each layer, and ended with congestion (GRT-0115).

The third, eco-1ba798b, made the same edits with the full capacity of every
layer for the ECO's global route. Its 636 nets routed with no violation in
57.2 minutes at 4 threads.

.. table:: Ingress ECO runs (flow figures at SS after extraction)

   ==========================  =============  ============  ============  ============
   Figure                      route-2feb604  first run     second run    eco-1ba798b
   ==========================  =============  ============  ============  ============
   Edits                       none           repair flow   keep wires    keep wires
   Layer capacity              n/a            adjusted      adjusted      full
   Cells new or changed        n/a            330           202           202
   Nets routed again           n/a            889           not recorded  636
   Setup WNS (ps)              -68.1          -222.4        -198.3        -58.1
   Pins over the slew limit    19             120           13            0
   Hold WNS, worst corner      +6.1           +8.7          +9.5          +9.5
   scan_out ports unbuffered   8              0             0             0
   ==========================  =============  ============  ============  ============

A fourth run with the port buffers and hold repair alone was started beside
the third and was stopped by the kernel for lack of memory (20 GB each), so
the third is the only full-capacity figure.

3 Bank
======

The bank's edits were eight buffers at the scan_out pins and a new clock
driver for its late port registers. At SS the verdict outputs' registers
arrive 45 to 57 ps after the mean of all registers (50 allowed), on four
leaves at the east edge that the level-3 buffer clkbuf_3_5_0_clk_regs
reaches over 40 um of wire. The new BUFx12 driver sits among those leaves
on the level-3 buffer's input net, so it skips that buffer and its long
net. Hold repair then put 23 buffers on 19 scan endpoints.

Three runs of these edits stopped in detailed routing with DRT-1231, a flop
pin without an access point. The first stopped on the SI pin of
u_lines.g_line[28].count[4] in the second repair pass, 35 minutes in. The
second, with one site of padding on each side of the new cells, stopped on
the same pin. The third took off the wires of every net within 1 um of a
pin of a rerouted net (2,328 nets) and stopped on the SE pin of
u_lines.g_line[38].valid[2], one of those nets. The stage's retry reads the
stopping pins from its own log, which the router had not yet written out,
so it found none and gave up after the first stop. The bank's edits were
therefore taken out, the stage keeps a level with no edits as routed, and
its port skew (57.1 ps) and its unbuffered scan_out ports stay open.

4 Top
=====

The top was routed at 2feb604 against the partitions' earlier views. Its
SDCs now set no input drivers when a view is written, which changes no
stage's commands, and the partitions' hand-off views were written again
from their final databases, so the top's stage digests were brought up to
date without running its stages again, and its ECO stage read the new
views. Before the edits, on route-2feb604 with the new views, it read -0.3 ps
of setup and +0.6 ps of hold at FF. The stage swapped 25 drivers for stronger cells in three rounds for slew,
found the scan hop into error_line_d[203] (-3.0 ps on the estimates) beyond
what sizing can mend, and put 338 hold buffers on endpoints within the
10 ps margin at FF. Its 707 nets routed with no violation in 19.8 minutes
at 8 threads.

.. table:: Top before and after the ECO stage (flow figures after extraction)

   =========================  =============  ============
   Figure                     before edits   eco-fff24d4
   =========================  =============  ============
   Setup WNS at SS (ps)       -0.3           +7.9
   Hold WNS, worst corner     +0.6           +9.2
   Pins over the slew limit   17             4
   Cells                      9,260          9,598
   =========================  =============  ============

5 Sign-off and flat timing
==========================

The ingress was signed off on its ECO database (signoff-1ba798b, recorded)
and the bank on its database as routed (signoff-fff24d4, recorded). Both
runs' pending rows were then brought to what they found: the ingress is
open on setup alone, -58.1 ps on 197 endpoints, from diag[84] through the
seen table's update into its entry registers. Its slew, clock slew, port
buffers and hold (+8.5 ps at FF) pass. The bank's figures are those of its
earlier run, since its database did not change: setup +10.3 ps, hold
+7.6 ps at FF, open on port skew (57.1 ps) and its eight scan_out ports.

make flat-timing on the three sign-off runs' netlists and parasitics
(flat-fff24d4) reads -53.7 ps of setup at SS, inside the ingress, and
+6.6 ps of hold at FF, where the last pass read -1.9 ps on the west inputs.
Every scan hop now meets its half cycle, the one from bank 0 to the top
included. The skew across the hierarchy is 90.5 ps at SS and 69.7 ps at
FF. The port budgets are missed as before by most groups, because the
specification's budgets count no inverter after QN and no skew between the
levels. Its self-test passes with the slowed ingress reset net (740.0 ps
used of 626).

.. table:: Flat timing before and after this pass

   ============================  ==============  ==============
   Figure                        flat-2feb604    flat-fff24d4
   ============================  ==============  ==============
   Worst setup at SS (ps)        -66.5           -53.7
   Worst hold at FF (ps)         -1.9            +6.6
   Scan hop bank 0 to the top    -5.8            met
   Skew at SS / FF (ps)          90.5 / 69.7     90.5 / 69.7
   Budget misses at SS / FF      16 / 10         16 / 9
   ============================  ==============  ==============

6 Hand-off and tests
====================

The pin tables of every level are written from the final databases by
make pin-assignment. It passes the edges, the four R0 bank instances of one
abstract and the bank-to-bank scan links, and fails three line-up checks:
336 of 848 event inputs, 1 of 8 scan inputs and 1,021 of 1,260
ingress-to-bank pairs are off their partner's track. Its self-test passes.
make gate-bench built the bench against the routed netlists of the
assembled top in 226 s. The workload and reset runs passed, both with a
latency of 13 cycles. The routed scan flush of the assembled top and the
final floorplan and scan checks of every level (20, 20 and 19) pass.

The RTL's assertions fired at clock edges 1 and 2 of runs from random flop
values, before the reset had reached the modules' reset registers, while
the bench had kept them off until rst_n rose. Each is now judged only after
an edge at which its module's reset register was low, the bench no longer
turns them off, and the bench's lists run test=reset and test=workload from
random starts. Synthesis of every level gives the same netlist as before.

make signoff was not run from a clean checkout in this pass, and no
release was made.
