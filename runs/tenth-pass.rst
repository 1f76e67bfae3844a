=====================================================================
Run record: tenth pass, the ECO stage's stopped routes, make signoff
=====================================================================

The ninth pass (ninth-pass.rst) left the ingress's ECO stage failing
after the changed route stage: its detailed route stopped on a pin without
an access point (DRT-1231), the stage did not read the pin, and a whole
reroute stayed at 7,764 violations. This pass made the stage read the
pin, ran ``make signoff`` from a clean checkout, found from that run why
the stage's second route never converges, changed the stage so that a
stopped route goes on in a new session, and ran make signoff on. Slack is
in ps at SS (setup) and at the worst of SS, TT and FF (hold), in mode
func; figures through the memories rest on their typical-only views and
are estimates.

1 make signoff from a clean checkout of d4672c3 (clean-d4672c3)
===============================================================

d4672c3 makes each of the ECO stage's detailed routes write its messages
to a file of its own (eco_route_N.log), read back whole once the route
ends, so that the pins named in a DRT-1231 are found; the stage's log is
written in blocks and had not yet held the line when the ninth pass's
stage looked for it. With the pins found, up to four rounds took the
wires off the nets of every cell within 2 um of them and routed again.

``make signoff PARTITION_THREADS=7 THREADS=12`` ran in a fresh clone of
d4672c3 with an empty build folder from 07:47 UTC, with nothing else
heavy beside it. Both partitions reached their ECO stage; the route
stages repeated the earlier runs to the tenth of a ps:

.. table:: clean-d4672c3, the route stages

   ===========  ====================  ====================  ========  ====================
   Level        Global route,         Detailed route,       Routing   ECO stage
                after repair          extracted             time
   ===========  ====================  ====================  ========  ====================
   cck_bank     +1.1 / +10.2          -16.1 / +2.1          61.0 min  +8.7 / +9.4, 81.5 min
   cck_ingress  -30.0 / +10.3         -69.4 / +3.4          57.8 min  stopped, see below
   ===========  ====================  ====================  ========  ====================

Each cell gives setup and hold; the routing time is the detailed
router's own elapsed time at 7 threads. The bank's ECO stage (42 cells,
84 nets, 0 violations, one threshold swap) and its final stage (setup
+8.7 ps at SS, hold +9.4 ps at FF) are bank10-eco's figures again, and
its final database, GDS and views were written. The ingress's ECO stage
made the edits of ieco-it9 (374 cells new or changed, 1,008 nets to route
again) and routed three times in one session:

.. code-block:: text

   eco_route_1.log  0th iteration:  ... Completing 80% with 7764 violations.
                    [ERROR DRT-1231] Pin tp_timestamp\[6\]$_DFF_P_/SE does not have access point
   [WARNING FLW-0089] Detailed route stopped on 1 pins without access (tp_timestamp\[6\]$_DFF_P_/SE); wires of 63 nets around them removed, attempt 2.
   eco_route_2.log  0th: 18072, 1st: 9017, 2nd iteration: ... Completing 60% with 8704 violations.
                    [ERROR DRT-1231] Pin u_seen.own_q\[52\]$_DFF_P_/SI does not have access point
   [WARNING FLW-0089] Detailed route stopped on 1 pins without access (u_seen.own_q\[52\]$_DFF_P_/SI); wires of 211 nets around them removed, attempt 3.
   eco_route_3.log  0th: 20405, 1st: 10064, 2nd: 9634, 3rd: 8813, 4th: 8742,
                    5th to 64th: 8704
   [ERROR FLW-0083] ECO routing left 8704 violations, 0 unrouted nets and 0 antenna violations; database kept as eco_failed.odb.

   partitions-final             FAIL    9451 s

The third route settled on exactly the count at which the second had
stopped, 8,704, and kept it for 60 iterations, in which the router
changed nothing. The ninth pass's whole reroute did the same: its first
route stopped at "Completing 80% with 7764 violations", and the whole
reroute that followed in the same session stayed at 7,764 from its ninth
iteration to its 64th. The router keeps the markers of a route that
stopped, and a later route in the same session works round them without
clearing them. The ninth pass's reading of that run (guides at every
layer's full capacity packing the seen table's region past what the
router clears) is therefore withdrawn: the count it stopped on was set by
the stopped route, not by the guides.

make went on to the next step, which began the ingress's ECO stage again;
the run was stopped there (10:40 UTC) and continued at the next commit
(section 3).

2 Pin access after the ECO's placement (pa-probe)
=================================================

To find the pins without access before the router reaches them, the ECO
stage of d4672c3 was run on clean-d4672c3's routed ingress up to its
detailed route, in a scratch copy (2 threads), and ``pin_access`` run in
its place, with every cell pin then read for its preferred access points:

.. code-block:: text

   pin_access 508 s
   PROBE: 0 pins without preferred access point, 0 on nets without wire
   PROBE-KNOWN tp_timestamp\[6\]$_DFF_P_/SE -1
   PROBE-KNOWN u_seen.own_q\[52\]$_DFF_P_/SI -1

Every pin, the two that stopped the router among them, has an access
point after the same edits, so pin access alone does not predict the
stops, and no check of that kind was added. The router's own message
stays the only source of the pins.

3 A stopped route goes on in a new session (2d3505b, clean-2d3505b)
===================================================================

From 2d3505b, a stopped detailed route is never run again in its session.
The stage takes the wires off the nets around the named pins, saves the
database as eco_retry.odb and its figures as eco_retry.tcl, and ends with
code 3; make then starts the stage again with ECO_ATTEMPT one higher,
which reads that database and goes straight to the router, up to five
attempts. A stop that names no new pin ends the stage (FLW-0088), and the
whole reroute on the guides is gone.

The commit was pulled into clean-d4672c3's clone and ``make signoff
PARTITION_THREADS=7 THREADS=12`` started again there at 10:40 UTC
(clean-2d3505b). make rebuilds a stage when the content of its inputs
changes, so the stages up to the route were kept and both partitions'
ECO stages ran again (the stage's script is among their inputs). This is
a run continued on the clean clone's earlier stages, not a second run from
an empty build folder; its earlier stages are clean-d4672c3's, at the
same content.

.. code-block:: text

   ECO stage of cck_ingress, attempt 1 (build/flow/cck_ingress/eco.log)
   [WARNING FLW-0089] Detailed route stopped on 1 pins without access (tp_timestamp\[6\]$_DFF_P_/SE); wires of 63 nets around them removed, attempt 2 in a new session.
   ECO stage of cck_ingress, attempt 2 (build/flow/cck_ingress/eco_2.log)
   eco_route_2.log  0th: 10304, 1st: 1246, then DRT-1231 on u_seen.own_q\[52\]$_DFF_P_/SI
   [WARNING FLW-0089] Detailed route stopped on 1 pins without access (u_seen.own_q\[52\]$_DFF_P_/SI); wires of 211 nets around them removed, attempt 3 in a new session.
   ECO stage of cck_ingress, attempt 3 (build/flow/cck_ingress/eco_3.log)
   eco_route_3.log  0th: 11701, 1st: 1359, 2nd: 935, 3rd: 115, ... 0 (42.0 min)

In a new session the first iteration left 10,304 violations where the
same route in the stopped session had left 18,072, and the third attempt
ended with 0. The stopping pins were the same two as in clean-d4672c3, in
the same order. The ingress's ECO stage then read:

.. code-block:: text

   cells_new_changed  374
   nets_rerouted      1008
   route_minutes      89.1
   route_attempts     3 (2 pins without access cleared)
   route_violations   0
   setup_hold_before  -69.4 3.4 (routed parasitics)
   setup_hold_edited  0.0 10.0 (estimates on the changed nets)
   setup_hold_routed  -119.7 -0.4 (extracted again)
   vt_swaps           196 (on the extracted wires, routing unchanged)
   setup_hold_after   5.3 -0.4 (extracted, after the swaps)
   slew_pins          5 before, 0 after the edits, 14 extracted again

   vt_swap: 196 cells swapped, nets without a wire 0 before and after

   stage        final
   SS   setup_wns_ps      5.3  tns_ps        0.0  hold_wns_ps     11.5  tns_ps        0.0
   TT   setup_wns_ps    120.9  tns_ps        0.0  hold_wns_ps     12.3  tns_ps        0.0
   FF   setup_wns_ps    148.4  tns_ps        0.0  hold_wns_ps     -0.4  tns_ps       -0.4

The route time counts the three attempts' routers. The edits' estimate
(0.0 ps) did not hold on the extracted wires (-119.7 ps); which of the
1,008 nets and the 274 cleared round the two pins lost it was not traced.
196 swaps to SLVT on the extracted wires, every one of them a change of
threshold only, took that to +5.3 ps at SS. The ingress built from a
clean checkout by the committed flow meets setup at the flow's extraction
for the first time, with hold missed by 0.4 ps on one endpoint at FF. The
final stage's electrical report lists 14 pins over the 320 ps slew limit,
11 of them scan-enable pins of seen-table entries and E4 row registers
(the worst 477.5 ps on ld_row_e4[327] and [323]); the stage counted 5
before its edits, 0 after them on estimates and 14 on the extracted
wires, and does not repair slew after routing. Both are for a second ECO
round on this database. The bank's ECO stage repeated clean-d4672c3's to the tenth of a
ps (42 cells, one swap, +8.7 and +9.4 ps; 91.9 min of routing beside the
ingress's). pictures/cck_ingress.final-2d3505b.png and
pictures/cck_bank.final-2d3505b.png show the two final databases of this
run (flow/lib/picture.py).

4 The top on these partitions (clean-2d3505b)
=============================================

The top's stages ran in the same make signoff on the partitions of
section 3, at 12 threads: its global route had no overflowing g-cell
before or after repair, and read -15.8 ps at SS after repair, hold
+10.1 ps at FF; its detailed route ended with 0 violations and
extraction read:

.. code-block:: text

   stage        route
   SS   setup_wns_ps     12.0  tns_ps        0.0  hold_wns_ps     23.3  tns_ps        0.0
   TT   setup_wns_ps    111.7  tns_ps        0.0  hold_wns_ps     13.6  tns_ps        0.0
   FF   setup_wns_ps    168.8  tns_ps        0.0  hold_wns_ps      5.0  tns_ps        0.0

Its ECO stage routes 620 nets again, 489 of them on pins of cells left
in place:

.. code-block:: text

   cells_new_changed  362
   cells_removed      9
   nets_rerouted      620
   route_minutes      15.0
   route_attempts     1 (0 pins without access cleared)
   route_violations   0
   setup_hold_before  12.0 5.0 (routed parasitics)
   setup_hold_edited  12.0 10.0 (estimates on the changed nets)
   setup_hold_routed  11.8 8.6 (extracted again)
   vt_swaps           0 (on the extracted wires, routing unchanged)
   setup_hold_after   11.8 8.6 (extracted, after the swaps)
   slew_pins          16 before, 0 after the edits, 1 extracted again

   stage        final
   SS   setup_wns_ps     11.8  tns_ps        0.0  hold_wns_ps     26.3  tns_ps        0.0
   TT   setup_wns_ps    165.6  tns_ps        0.0  hold_wns_ps     15.2  tns_ps        0.0
   FF   setup_wns_ps    211.9  tns_ps        0.0  hold_wns_ps      8.6  tns_ps        0.0

One pin is over the slew limit in the final stage's report (wire1601/A,
323.4 ps against 320). The first steps of make signoff read:

.. code-block:: text

   make signoff at 2d3505b 2026-12-25T10:40:15Z
   partitions-final             pass    6090 s
   cck_top-final                pass    2531 s
   cck_top-handoff-views        pass      59 s

The first step's time counts from the continued start, with the
partitions' stages before their ECO stages already built.

The top's final database is pictures/cck_top.final-2d3505b.png.

5 The partitions' sign-off (clean-2d3505b)
==========================================

make signoff's step signoff-partitions ran ``signoff run`` on both
partitions' final databases (12 threads each, 914 s):

.. code-block:: text

   SIGNOFF PASS cck_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   figures: ... power_mw=28.33 period_ns=1 setup_slack_ns=0.008738 hold_slack_ns=0.00939

   FAIL  electrical   7 of 13 items passed, 310 s
           fail slew/func/SS: 14 pins over; worst ld_row_e4[327]$_DFF_P_/SE 0.4775 ns (at most 0.32), ld_row_e4[323]$_DFF_P_/SE 0.4773 ns (at most 0.32)
   FAIL  slack        34 of 37 items passed, 311 s
           fail hold/func/FF: -0.000429 ns (at least 0), u_seen.g_row[7].g_entry[2].g_off_diagonal.valid_q$_SDFF_PN0_/QN to u_seen.g_row[7].g_entry[2].g_off_diagonal.seq_q[13]$_DFF_P_/SI; 1 of 13662 endpoints miss, by 0.000429 ns in all
           fail pending/setup/func/SS: nothing fails under the pending row cck_ingress:slack:setup/func/SS: remove the row
   FAIL  record       18 of 19 items passed, 0 s
           fail setup_slack_ns: 0.005283, recorded as -0.017485 (within 0.02)
   SIGNOFF FAIL cck_ingress (not signed off): 24 passed; failed: slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

(The slew and hold items of mode shift and the slew items of TT and FF
read the same pins and endpoint, and are left out above.) The bank built
from a clean checkout by the committed flow is signed off. The ingress
meets setup at sign-off for the first time, +5.3 ps at SS where the
pending row held -17.5 ps; that row is removed, and the hold and slew
items stand in signoff/pending as new rows, each with no attempt yet.
The record item compares the run's main figures with runs/signoff.csv,
which still held the setup figure of the earlier ingress.

runs/signoff.csv was renewed for the ingress's slack figures by
``signoff run signoff/cck_ingress.toml --only slack --record`` on the same
final database (own folder, 3 threads): setup 0.005283 ns and hold
-0.000429 ns written, the ingress's other figures as recorded.

6 The top's sign-off and the rest of make signoff (clean-2d3505b)
=================================================================

``signoff run`` on the top, built on the partitions of section 3 (12
threads, 1,478 s):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 48 s
           fail slew/func/SS: 1 pins over; worst wire1601/A 0.3234 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 49 s
   PASS  clocks       10 of 10 items passed, 128 s
   PASS  ir           2 of 2 items passed, 612 s
   OPEN  levels       1 of 2 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 70906 (at most 66500)
   FAIL  record       18 of 19 items passed, 0 s
           fail power_mw: 152.1, recorded as 116.87 (within 2.34)
   figures: ... power_mw=152.1 period_ns=1 setup_slack_ns=0.011828 hold_slack_ns=0.008582
   SIGNOFF FAIL cck_top (not signed off): 25 passed; failed: electrical, record; open: levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults

(The slew item of mode shift reads the same pin.) Setup +11.8 ps at SS
and hold +8.6 ps at FF pass at the top; levels is open on the ingress
(its pending row), goals on the die area (its pending row), the one slew
pin is a new pending row, and the record's power now counts the ingress
(152.1 mW against 116.9 mW recorded when the ingress was left out), which
``signoff run signoff/cck_top.toml --only power --record`` wrote to
runs/signoff.csv (own folder, 4 threads).

Flat timing (make flat-timing, both levels at SS and FF with each copy's
extracted parasitics):

.. code-block:: text

   SS: design  worst setup slack 5.3 ps  total negative 0.0 ps
       FAIL  u_ingress bk_* budget: 360.2 ps used of 360 at bk_diag[282]
       FAIL  u_ingress ig_* budget: 445.2 ps used of 405 at ig_window[2]
       FAIL  u_bank2 in_* budget: 385.1 ps used of 385 at in_diag[105]
       FAIL  u_bank3 scan_in* budget: 841.9 ps used of 800 at scan_in[7]
       skew    register clock arrivals spread 109.2 ps over 27879 registers, limit 100
       FAIL  skew 109.2 ps over 100
       FLAT-TIMING FAIL (5)
   FF: design  worst hold slack -0.4 ps  total negative -0.4 ps
       FAIL  negative hold slack in the flat design
       FAIL  u_bank2 vd_* budget: -38.9 ps used of -35 at vd_ld_line[6]
       FAIL  u_bank3 vd_* budget: -49.5 ps used of -35 at vd_ld_line[6]
       skew    register clock arrivals spread 78.0 ps over 27879 registers, limit 100
       FLAT-TIMING FAIL (3)

The worst setup and hold paths are the ingress's own (+5.3 and -0.4 ps,
as in its sign-off). The skew across the hierarchy, 109.2 ps at SS, is
over its 100 ps for the first time (96.6 ps on the sixth pass's levels).
Four port groups use more than their budgets at SS, two by 0.2 and 0.1
ps, and two at FF; the flat-timing row of signoff/pending carries them.

Its self-test failed in make signoff: its bad input slows the reset
wire between two cells named for one build, and in this build neither
name existed, so nothing changed ("misses added [], lost []"). Named for
this build (wire1095 at the top, hold15945 in the ingress) at 400 ps, the
slowed wire broke the reset's slack as well as its budget (-13.8 ps;
"misses added [negative setup slack, u_ingress rst_n budget:, u_ingress
rst_n slack:]"), so the case failed for more than its one reason; at 300
ps it breaks the budget alone (691.3 ps used of 626) and the self-test
passes. The case is committed at 300 ps with this build's names.

make signoff's summary (build/signoff/summary.txt):

.. code-block:: text

   make signoff at 2d3505b 2026-12-25T10:40:15Z
   partitions-final             pass    6090 s
   cck_top-final                pass    2531 s
   cck_top-handoff-views        pass      59 s
   signoff-partitions           FAIL     914 s
   signoff-cck_top              FAIL    1478 s
   flat-timing                  FAIL     191 s
   flat-timing-selftest         FAIL      99 s
   pin-assignment               FAIL       6 s
   pin-assignment-selftest      pass       5 s
   handoff                      pass      18 s
   handoff-selftest             pass       1 s
   scan-flush-final             pass     415 s
   gate-bench                   pass     221 s
   gate-bench-selftest          pass     211 s
   check-final-cck_bank         pass       5 s
   check-final-cck_ingress      pass      17 s
   check-final-cck_top          pass      18 s
   four-state                   pass       7 s
   four-state-selftest          pass       8 s
   signoff: 14 passed, 5 failed

The five steps that fail are the partitions' and the top's sign-off
runs, on the items above, flat timing and its self-test, and the pin
assignment, whose three line-up checks fail as in earlier runs (336 of
848 event inputs, 1 of 8 scan inputs and 1,021 of 1,260 ingress-to-bank
pairs off their partner's track; signoff/pending). The routed scan flush,
the gate-level bench on the assembled top (13 cycles of latency), the
final floorplan checks and the four-state run pass. After the run,
make flat-timing and flat-timing-selftest were run again in the same
clone with the renamed case: the flat-timing figures repeat, and the
self-test passes:

.. code-block:: text

   FAIL  u_ingress rst_n budget: 691.3 ps used of 626 at rst_n
   flat-timing-selftest: pass (the slowed reset net misses its budget, and nothing else changed)
