=====================================================================
Run record: ninth pass, threshold swaps on routed wires, make signoff
=====================================================================

The eighth pass (eighth-pass.rst) left the bank a few ps short of setup
on one path after its ECO stage, whose whole reroute moves every net's
slack by 10 to 27 ps, and the ingress's route stage stopping at its
global-route floor when the design is built from scratch, so that no run
of ``make signoff`` from a clean checkout had ended since the release.
This pass changed the ECO stage so that setup left after its reroute is
taken without routing again, let the ingress route past its known miss,
ran ``make signoff`` from a clean checkout of the commit that holds both,
and measured the ingress's worst nets at global route. Slack is in ps at
SS (setup) and at the worst of SS, TT and FF (hold), in mode func;
figures through the memories rest on their typical-only views and are
estimates. Scratch runs ran in folders of their own outside the
repository, at the thread count given.

1 Threshold swaps on the routed wires (vt-bank9)
================================================

ASAP7's RVT, LVT and SLVT views of a cell have the same outline and the
same pin shapes; they differ only in the implant layers (RVTN and RVTP
against SLVTN and SLVTP in the cell's LEF, read for AO21x1). A swap of a
cell to a faster threshold therefore keeps every routed wire valid, and
the slack read after it with the extracted parasitics loaded is the one
that extraction gives, not an estimate.

On bank9-eco's ECO database (-4.6 ps on one path after the reroute,
extracted), a session that read the database and its SPEF at every
corner and ran ``repair_timing -setup -sequence vt_swap`` with a 5 ps
margin, mode func, gave (vt-bank9, 4 threads):

.. code-block:: text

   before: -4.6 9.4
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   after: 9.9 9.4
   swapped load_e7\[18\]$_DFF_P_ SDFHx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_SL

One swap, of the failing path's launching register, took setup from -4.6
to +9.9 ps with hold unchanged. A first try stopped OpenROAD with signal
11 in the global router's callback (``grt::GlobalRouter::addDirtyNet``
under ``dbInst::swapMaster``), because no global route was open in the
session; with ``global_route -start_incremental`` before the swaps and
``-end_incremental`` after, it ran.

The step went into the ECO stage at bfa13b3 in that form, and the bank
rebuilt from scratch by make at that commit (clean-bfa13b3, section 3)
showed what the test had not: the swap in a session with the global router
open takes the wires off the swapped cell's nets. Its ECO stage read
+8.7 ps setup and +9.4 ps hold after one swap (the same register), but the
final stage's extraction read hold -4.0 ps at FF and -2.8 ps at TT, and
the final database had five nets without a wire, the register's clock net
among them (so its clock arrived with no wire delay, 43 ps before the
capturing register's). The swap does not take the wires off by itself: in
a database read by OpenROAD's Python odb module, outside the application
and so outside the router's watch, ``dbInst.swapMaster`` on the same
register left 0 nets without a wire.

The ECO stage (flow/lib/stage_eco.tcl) now chooses the swaps in its timing
session with the extracted parasitics loaded (``choose_vt_swaps``, with
pin swaps barred), writes them to eco_vt_swaps.txt, and applies them to
the saved database with flow/lib/vt_swap.py, which refuses a swap that
changes a cell's outline or pins, and fails if the count of nets without a
wire changes. On bank9-eco's ECO database again (vt-bank9b, 4 threads for
the swaps, 6 for the final stage):

.. code-block:: text

   before: -4.6 9.4
   [INFO FLW-0113] 1 cells to swap to a faster threshold on the routed wires.
   vt_swap: 1 cells swapped, nets without a wire 0 before and after
   after: 9.9 9.4

   stage        final
   SS   setup_wns_ps      9.9  tns_ps        0.0  hold_wns_ps     21.5  tns_ps        0.0
   TT   setup_wns_ps     67.8  tns_ps        0.0  hold_wns_ps     19.2  tns_ps        0.0
   FF   setup_wns_ps     93.4  tns_ps        0.0  hold_wns_ps      9.4  tns_ps        0.0

The final stage's own extraction gives the swap's figures to the tenth of
a ps. Given a swap of that register to SDFHx2_ASAP7_75t_R, which has
another width, vt_swap.py wrote nothing and failed:

.. code-block:: text

   vt_swap: FAIL: load_e7\[18\]$_DFF_P_: SDFHx1_ASAP7_75t_R and SDFHx2_ASAP7_75t_R differ in outline

Reading the stage for this, a second gap was found: its ECO edits may run
setup repair with the resizer's pin-swap move, which changes which net
reaches which input pin of a cell without changing its master or place;
the stage counted only new, resized and moved cells, so the nets of
swapped pins kept their old wires. The stage now also routes again the
old and new net of every pin whose net changed on a cell left in place
(a new buffer's loads among them), and logs the count (FLW-0115). The bank
is not affected, since its edits take every wire off.

2 The ingress's worst nets at global route (gr9-nets)
=====================================================

The route stage's first global route was run again on ing-e40db7a's
clock-tree database (2 threads; the same -322.4 ps before repair as at 7
threads), and every net on the paths under -100 ps at SS (300 endpoints,
one path each) was listed with its pins' half-perimeter and its
global-route length (``report_wire_length -global_route``):

.. table:: gr9-nets: nets on the ingress's worst paths before repair

   ========  ====  ====  =========  ========  ======  ==================================
   Net       Pins  Ends  HPWL (um)  GR (um)   Ratio   Driver
   ========  ====  ====  =========  ========  ======  ==================================
   _00636_   5     1     86.9       396.7     4.6     a seen-table entry register (seq_q)
   net6330   9     57    93.9       325.5     3.5     placement buffer BUFx5
   _00653_   8     1     43.7       140.8     3.2     a seen-table entry register
   _00658_   6     4     53.6       100.9     1.9     a seen-table entry register
   _08811_   11    23    56.7       84.9      1.5     XNOR2x2
   ========  ====  ====  =========  ========  ======  ==================================

The column Ends counts the listed endpoints whose path runs through the
net. Over all 266 nets on those paths the global routes are 1.65 times
the half-perimeters (3,270 against 1,985 um); the 20 nets over 50 um take
1,940 um against 1,034, spread over every layer (M3 661 um, M4 479, M5
466, M2 171, M6 163), and 12 nets run more than twice their
half-perimeter. Short two-pin nets route at 1.0 to 1.3 times. The loss
is made by a few multi-pin nets that cross the seen table and are taken
round it, not by the length of the floorplan's wires as such: estimated
on the placement, every net at the platform's mean wire resistance, the
same database reads +0.2 ps; with the M2 layer's resistance and
capacitance -44.4 ps (TNS -5,425), and only at 1.6 times M2's does the
worst path reach the global route's -308 ps, where the total negative
slack (-191,867 ps) is five times the global route's (-35,295). A
uniformly more pessimistic estimate for placement would therefore repair
every net for the detours of a few, and was not run as a flow change.

3 make signoff from a clean checkout of bfa13b3 (clean-bfa13b3)
===============================================================

``make signoff PARTITION_THREADS=7 THREADS=12`` ran in a fresh clone of
bfa13b3 (the threshold swaps in their first form, section 1, and the
ingress's setup floor at -250 ps) with an empty build folder and an empty
home, from 02:27 UTC. It did not finish:

.. code-block:: text

   make signoff at bfa13b3 2026-12-25T02:27:06Z
   partitions-final             FAIL    5752 s

The ingress's route stage was killed by the kernel's out-of-memory killer
in its first detailed-route pass, at 22.3 GB, while the bank's detailed
route (12.0 GB at its peak) and a scratch detailed route of the ingress
(it9, section 4; 19 to 20 GB) ran beside it on the machine's 47 GB. The
scratch run was started beside make signoff by this pass: the machine
holds one ingress detailed route and one bank's at a time, not two of the
ingress's. The run was then stopped after the bank's ECO stage, which the
next step had started again; no other step ran. What the bank's stages
gave, built from scratch at 7 threads (12 for the ECO stage):

.. table:: clean-bfa13b3, the bank

   ===========================  ======  =====  =================================
   Stage                        Setup   Hold   Note
   ===========================  ======  =====  =================================
   global route, before repair  -33.5   -6.8
   global route, after repair   +1.1    +10.2
   detailed route, extracted    -16.1   +2.1   0 violations, 81.5 min
   ECO stage, after reroute     -3.3    +9.4   42 cells, whole reroute 64.4 min
   ECO stage, after one swap    +8.7    +9.4   swap chosen in the timing session
   final stage, extracted       +8.7    -4.0   5 nets left without a wire
   ===========================  ======  =====  =================================

The last row is the fault that section 1 describes and that the ECO stage
now avoids. The bank's ECO stage was run again on this route database
with the stage as changed (bank10-eco, section 5).

4 The ingress's first global route with 5 extra iterations (it9)
================================================================

Section 2 showed the worst paths' nets taken round the seen table by the
first global route, whose extra iterations (50 at most) move nets off
overflowing edges. The route stage was run on ing-e40db7a's clock-tree
database (the same as clean-bfa13b3's, to the tenth of a ps) with 5
extra iterations for each global route, the overflow limit raised so that
the stage went on, and the floor at -250 ps:

.. table:: The ingress's route stage with 5 extra iterations

   ================  =======  ==================  ==================  ========  =================
   Run               Threads  Before repair       After repair        Overflow  Detailed route
   ================  =======  ==================  ==================  ========  =================
   ing-e40db7a       7        -322.4 / -35,295    -161.2 / -18,234    0 / 6     -168.3 / -15,449
                                                  / +7.2                        / +2.9 (past)
   it9               4        -93.1 / -18,914     -30.0 / -89.0       103 /     -69.4 / -4,332
                                                  / +10.3             138       / +3.4
   it9-7             7        -93.1 / -18,914     -30.0 / -89.0       103 /     not run
                                                  / +10.3             138
   ================  =======  ==================  ==================  ========  =================

Each cell gives setup WNS / TNS in ps at SS, with hold at the worst
corner after repair and after routing; the overflow column counts
overflowing g-cells after the first route and after the incremental route
that follows repair. With 5 iterations the router leaves edges one track
over, most of them at y = 105 to 108 um, where the level's top-bound
buses leave at the east edge of the middle channel, and the global result
no longer depends on the thread count. The detailed router cleared them:
it9's detailed route ended with 0 violations after 122 min at 4 threads
(beside two other routes), at 46% utilization, and 10 lines in its
electrical report against 120 in ing-e40db7a-past. Its worst families:

.. code-block:: text

    worst_ps  paths  start -> end
       -69.4      4  diag[*] -> u_seen.applied_q[*]
       -63.2     22  diag[*] -> ld_row_e4[*]
       -53.8      1  u_seen.agent_hot[*] -> u_seen.entry_newer_q[*]
       -49.4      4  diag[*] -> u_seen.old_covered_q[*]
       -40.2     49  u_seen.g_row[*].g_entry[*].g_off_diagonal.seq_q[*] -> ld_row_e4[*]
       -30.7    125  diag[*] -> u_seen.g_row[*].g_entry[*].g_off_diagonal.seq_q[*]

The detailed route loses 39 ps against the global route after repair on
the nets it takes off the overflowing edges. The setting is committed
(2c6c758: 5 extra iterations, an overflow limit of 300 g-cells, and the
setup floor back at -100 ps), and pictures/cck_ingress.route-it9.png is
it9's routed database; the placement is the one of the earlier runs, with
its sparse middle.

5 The ECO stage as changed, on the levels built from scratch
============================================================

**Bank (bank10-eco, bank10-so).** The ECO stage at 66e9a5d (the swaps
applied by vt_swap.py, the nets of rewired pins routed again) ran on
clean-bfa13b3's routed bank, 7 threads, in a scratch clone:

.. code-block:: text

   cells_new_changed  42
   nets_rerouted      84
   route_minutes      78.2
   route_violations   0
   setup_hold_before  -16.1 2.1 (routed parasitics)
   setup_hold_edited  6.3 10.2 (estimates on the changed nets)
   setup_hold_routed  -3.3 9.4 (extracted again)
   vt_swaps           1 (on the extracted wires, routing unchanged)
   setup_hold_after   8.7 9.4 (extracted, after the swaps)

   vt_swap: 1 cells swapped, nets without a wire 0 before and after

The final stage on it read setup +8.7 ps at SS and hold +9.4 ps at FF
(+21.4 at SS, +19.2 at TT). ``signoff run signoff/cck_bank.toml --only
clocks,slack,electrical`` on that final database (own folder, 6 threads):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 56 s
   PASS  slack        36 of 36 items passed, 56 s
   PASS  clocks       10 of 10 items passed, 150 s
   figures: period_ns=1 setup_slack_ns=0.008738 hold_slack_ns=0.00939

The bank built from scratch by the committed flow meets setup, hold, slew
and the clock checks at sign-off; the other groups were not run on this
database (its GDS was not streamed in the scratch clone), so it is not
signed off by this run.

**Ingress (ieco-it9).** The ECO stage at 2c6c758 on it9's routed
database (7 threads) made its skew edits (8 leaves driven one level
higher, 48 delay buffers), sizing and hold repair (374 cells new or
changed, 1,008 nets to route again, 352 of them on pins of cells left in
place). Its detailed route of those nets stopped on a pin without an
access point (DRT-1231); the stage found no pin named in the router's
message or its log, and took every wire off for a whole reroute on the
guides (FLW-0091). That reroute did not converge: 34,156 violations after
its first pass, 7,857 after the fifth, and 7,764 from the ninth pass to
the 64th, so the stage stopped and kept its database as eco_failed.odb:

.. code-block:: text

   [ERROR DRT-1231] Pin tp_timestamp\[6\]$_DFF_P_/SE does not have access point
   [WARNING FLW-0091] Detailed route stopped (DRT-1231); wires of all 43333 nets removed, attempt 2 routes the whole level on its guides.
   [ERROR FLW-0083] ECO routing left 7764 violations, 0 unrouted nets and 0 antenna violations; database kept as eco_failed.odb.

The violations are shorts (3,559), end-of-line keep-outs (2,508), metal
spacing (742) and cut spacing (560), on M3 (2,945), M2 (1,718), M4
(1,473) and M5 (925), and lie between y = 40 and 140 um, most at 100 to
120 um: the seen table's region and the middle channel's edge where the
first route left its edges one track over. The route stage's own
detailed route of the same nets ended clean (it9-route), on guides from
global routes with the level's layer adjustments; the ECO stage's global
route takes every layer's full capacity (adjustments 0), and a whole
reroute on those guides packs the table's region past what the detailed
router clears. Two weaknesses follow, neither worked on in this pass:

* the stage did not find the pin that its first route stopped on, though
  the router printed it: the pin is read from the error's message and the
  stage's log, and neither held the line when it was read (the log is
  written in blocks), so the stage went straight to the whole reroute;
* the whole reroute does not suit the ingress with this route stage:
  built from scratch at 2c6c758, the ingress meets the same route stage
  and the same fallback, so make signoff at that commit is not expected
  to complete the ingress (not run).
