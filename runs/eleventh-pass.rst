=========================================================================
Run record: eleventh pass, a second ECO round on the extracted wires
=========================================================================

The tenth pass (tenth-pass.rst) left the ingress, built from a clean
checkout by make (clean-2d3505b), missing hold by 0.4 ps on one endpoint
at FF and the slew limit on 14 pins, the top with one pin over the slew
limit, and flat timing with a register clock spread of 109.2 ps at SS
against the specification's 100. Each of those came from the ECO stage's
judgement on estimates: the stage edits, routes the touched nets again,
and reads the extracted wires only once the route is done. This pass gave
the stage a second round on those extracted wires, ran it on
clean-2d3505b's databases, and continued make signoff on them. Slack is
in ps at SS (setup) and at the worst of SS, TT and FF (hold), in mode
func; figures through the memories rest on their typical-only views and
are estimates.

1 The ECO stage in two rounds (0bd5d7a, 62e30f1)
================================================

Round 1 is the stage as it was: it reads route.odb and makes the level's
edits (flow/LEVEL/eco.tcl). Round 2 (ECO_ROUND=2, eco2.odb) reads round
1's database with its extracted wires and mends only what they show:

- the level's own mends first, where it has a file flow/LEVEL/eco2.tcl
  (the ingress has one, section 2);
- a net with a pin over the 320 ps slew limit gets a buffer halfway to
  its loads beyond 25 um (the top's procedure of the seventh pass, now
  the stage's), and then stronger drivers, judged against 90% of the
  limit on those nets only, so that their reroute has room;
- hold is repaired to 5 ps at every corner (round 1 repairs to 10 ps on
  estimates);
- only the touched nets are routed again, a stopped route goes on in a
  new session as in round 1, and setup left after the reroute is taken by
  threshold swaps on the extracted wires.

A round with nothing to mend keeps its database as it is. The slew limit
is lowered for the while by set_max_transition, and put back to the
SDC's (the top's 320 ps) or, for a partition, whose SDC sets none, to a
bound above every slew, so that its ports stay unjudged as sign-off leaves
them: the first try read two ingress output ports over the limit after
the lowered limit was put back at 320 ps on the design (bk_ld_seq[29] and
[35], 333.9 and 332.6 ps with the budget's load). The final stage reads
eco2.odb, and ``make LEVEL-eco`` builds both rounds.

2 The ingress's round 2 (eco2-ing)
==================================

Round 2 ran by hand, with make's command line and 7 threads (the
partitions' count in make signoff), on a copy of clean-2d3505b's round-1
ingress database (eco.odb, 5.3 / -0.4 ps, 14 slew pins). Two tries were
stopped before their routes:

- the first made stronger drivers only. Three sizes of driver on the two
  nets behind 11 of the 14 pins left 5 pins over the limit: the
  scan-enable net of 24 loads (net10648) drives two E4 row registers
  about 60 um from its driver, and the far end's slew is set by the wire
  (40 fF) rather than by the driver. The far-load buffer went in;
- the second was stopped to add the ingress's clock mends below.

The ingress's register clock arrivals at SS, read in its final database
of clean-2d3505b (one corner's arrival at each register clock pin, timing
updated), run from 283.3 to 391.5 ps around a mean of 324.4 ps. The
earliest are the registers of a leaf that round 1 drove one level higher
to launch earlier (clkbuf_leaf_314, 41 ps before the mean). The latest
are the seen table's row 2, entries 3 and 6 (386.9 to 391.5 ps), behind
leaves that the clock stage cloned to bound their span: in the route
stage's database, clkbuf_3_1__f_...gated_clk_split_14_split_15 reads
105.4 ps from its parent's output at SS for a load of 2.6 fF, most of it
the parent's long wire to the clone. The same registers stood at 386 to
391 ps before round 1, so this tail is the clock stage's, not the ECO's.
The paths into them keep 78 ps of setup or more. In flat timing the
ingress's span alone set the 109.2 ps spread (its registers 469.4 to
578.7 ps, every other copy's within 484.2 to 561.5).

flow/cck_ingress/eco2.tcl therefore brings every leaf whose registers
arrive more than 45 ps after the mean earlier, where the paths into them
keep 15 ps of setup after the move: a leaf behind round 1's delay buffers
loses some of them; any other is driven from its parent's input net. The
third try, routed:

.. code-block:: text

   [INFO FLW-0119] Clock window: mean 324.4 ps at SS, 42 registers later than 369.4 ps on 8 leaves.
   [INFO FLW-0122] clkbuf_leaf_416_clk_regs: 7.9 ps late, paths into it 59.1 ps; 1 delay buffers taken out.
   [INFO FLW-0121] clkbuf_leaf_122_clk_regs: 11.0 ps late, paths into it 23.4 ps; its delay buffers stay.
   [INFO FLW-0121] clkbuf_leaf_125_clk_regs: 8.9 ps late, paths into it 7.7 ps; its delay buffers stay.
   [INFO FLW-0122] ...g_row\[2\].u_gate.gated_clk_split_14_split_15: 21.7 ps late, paths into it 95.4 ps; driven from clkbuf_2_0_0_...'s input net.
   (and three more of row 2's leaves and one of row 0's the same way)
   [INFO FLW-0123] Clock window: 5 leaves driven one level higher, 1 delay buffers taken out.
   [INFO FLW-0093] net10648: buffer halfway at (77.3, 76.9) drives 3 loads beyond 25 um.
   [INFO FLW-0093] net7660: buffer halfway at (68.8, 128.9) drives 5 loads beyond 25 um.
   [INFO RSZ-0032] Inserted 14 hold buffers.
   [INFO FLW-0082] 16 cells new or changed, 1 removed.
   [INFO FLW-0115] 35 nets routed again, 33 of them on pins of cells left in place.

   cells_new_changed  16
   cells_removed      1
   nets_rerouted      35
   route_minutes      53.9
   route_attempts     1 (0 pins without access cleared)
   route_violations   0
   setup_hold_before  5.3 -0.4 (extracted wires of eco.odb)
   setup_hold_edited  -28.3 5.1 (estimates on the changed nets)
   setup_hold_routed  -13.9 6.0 (extracted again)
   vt_swaps           27 (on the extracted wires, routing unchanged)
   setup_hold_after   5.1 5.0 (extracted, after the swaps)
   slew_pins          14 before, 0 after the edits, 0 extracted again

The detailed route took 14 iterations for 35 nets (its first pass works
over the whole die) and ended with 0 violations. The estimate after the
edits (-28.3 ps) reads the moved clock nets without their wires; the
extracted wires read -13.9 ps, and 27 threshold swaps took that to
+5.1 ps. The register clock arrivals of the round's database now run from
282.5 to 379.6 ps (97.2 ps, mean 323.9 ps): row 2's entries are no longer
in the tail, whose top is now the registers behind clkbuf_leaf_122 and
clkbuf_leaf_125 (377 to 380 ps), which round 1 delayed to capture failing
paths and whose paths in (7.7 and 23.4 ps) leave no room.

3 The top's round 2 (eco2-top-a, eco2-top-b)
============================================

The first try of round 2 (stronger drivers only) ran on a copy of
clean-2d3505b's top round-1 database at 4 threads (eco2-top-a). It made
one driver stronger, routed its 2 nets with 0 violations in 31 minutes,
and then stopped before its antenna check with
``[ERROR ORD-0047] You can't load a new db file as the db is already
populated``, the last line of its log; no database was written. Nothing
in the stage between the route and the antenna check reads a database;
the same check, the count of unrouted nets and the flow guards, run on
the round-1 database in a session of their own, passed. The committed stage
on the same database at 3 threads (eco2-top-b) and the top's round 2 in
make (section 4) both ran through; the stop was not seen again and its
cause was not found.

4 make signoff continued at 62e30f1 (cont-62e30f1)
==================================================

The clone of the tenth pass was copied, its checkout set to 62e30f1, and
``make signoff PARTITION_THREADS=7 THREADS=12`` started at 16:01 UTC. The
partitions' round-1 databases are clean-2d3505b's: the stage's script
changed since (round 2, and procedures moved into the stage), so their
digests were written anew without a rerun, and the ingress's round 2 is
section 2's (the bank's round 2 found nothing to mend and kept its
database). This is a run continued on clean-2d3505b's stages, not a run
from an empty build folder.

make then rebuilt what depends on those databases. The top's clock tree
came out the same to the byte on the ingress's new views, so make kept
the top's routed database: the route stage's digest did not take the
partitions' views, although the stage times the partitions through them.
2708d1b adds them to the route, round-2 and final digests of every level,
as the clock tree and round 1 had them. The top's round 1 read the tenth
pass's figures again (362 cells, 620 nets, 11.8 / 8.6 ps, one slew pin
extracted); its round 2:

.. code-block:: text

   cells_new_changed  1
   nets_rerouted      2
   route_minutes      14.9
   route_violations   0
   setup_hold_before  11.8 8.6 (extracted wires of eco.odb)
   setup_hold_routed  11.4 8.5 (extracted again)
   slew_pins          1 before, 0 after the edits, 0 extracted again

   stage        final
   SS   setup_wns_ps     11.4  tns_ps        0.0  hold_wns_ps     26.1  tns_ps        0.0
   TT   setup_wns_ps    165.4  tns_ps        0.0  hold_wns_ps     15.1  tns_ps        0.0
   FF   setup_wns_ps    211.8  tns_ps        0.0  hold_wns_ps      8.5  tns_ps        0.0

The ingress's final stage read +5.1 ps at SS and +5.0 ps at FF with no
pin over the slew limit; the bank's, +8.7 and +9.4 ps as before.
pictures/cck_ingress.final-62e30f1.png and pictures/cck_top.final-62e30f1.png
show the final databases (flow/lib/picture.py).

5 The partitions' sign-off (cont-62e30f1)
=========================================

make signoff's step signoff-partitions ran ``signoff run`` on both
partitions' final databases (7 threads each, 939 s):

.. code-block:: text

   SIGNOFF PASS cck_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

   FAIL  electrical   13 of 14 items passed, 246 s
           fail pending/slew/*: nothing fails under the pending row cck_ingress:electrical:slew/*: remove the row
   FAIL  slack        36 of 37 items passed, 250 s
           fail pending/hold/*/FF: nothing fails under the pending row cck_ingress:slack:hold/*/FF: remove the row
   figures: ... power_mw=35.472 period_ns=1 setup_slack_ns=0.005122 hold_slack_ns=0.005018
   SIGNOFF FAIL cck_ingress (not signed off): 25 passed; failed: slack, electrical; ...

The ingress's only failures were its two pending rows, under which
nothing failed any more: hold +5.0 ps at FF and no pin over the slew
limit. The rows were removed (and the top's slew row, section 6), and
``signoff run signoff/cck_ingress.toml -j 7`` ran again on the same final
database into the same folder, with the clone's signoff/pending replaced
by the new one and nothing else changed (the make's folder kept as a
copy):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 139 s
   PASS  slack        36 of 36 items passed, 140 s
   PASS  ir           2 of 2 items passed, 575 s
   PASS  clocks       10 of 10 items passed, 586 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=35.472 period_ns=1 setup_slack_ns=0.005122 hold_slack_ns=0.005018
   SIGNOFF PASS cck_ingress: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The ingress, built from a clean checkout by the committed flow with its
ECO stage's second round, is signed off: setup +5.1 ps at SS, hold
+5.0 ps at FF, IR drop 0.439% (VDD) and 0.381% (VSS) against 0.75%, clock
slew 30.4 ps at TT, port skew 32.9 ps, and the command's clock_skew
106.2 ps (108.3 in clean-2d3505b). The lock comparison is not applicable
in the clone, which has no copy of the locked limits beside it;
``signoff run --only lock`` in the working checkout compares them
(section 8).

6 The top's sign-off (cont-62e30f1)
===================================

make signoff's step signoff-cck_top (12 threads, 1,428 s):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 57 s
           fail pending/slew/*: nothing fails under the pending row cck_top:electrical:slew/*: remove the row
   PASS  slack        30 of 30 items passed, 58 s
   PASS  clocks       10 of 10 items passed, 158 s
   PASS  ir           2 of 2 items passed, 637 s
   OPEN  levels       1 of 2 items passed, 0 s
           fail cck_ingress: build/signoff/cck_ingress/report.json says FAIL [open: the ingress is not signed off: ...]
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 70906 (at most 66500) [open: ...]
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=152.09 period_ns=1 setup_slack_ns=0.01138 ...
   SIGNOFF FAIL cck_top (not signed off): 26 passed; failed: electrical; open: levels, goals; ...

With the ingress's sign-off run again (section 5) and the slew row
removed, ``signoff run signoff/cck_top.toml -j 12`` ran again on the same
final database into the same folder:

.. code-block:: text

   FAIL  levels       2 of 3 items passed, 0 s
           fail pending/*: nothing fails under the pending row cck_top:levels:*: remove the row
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 70906 (at most 66500) [open: ...]
   SIGNOFF FAIL cck_top (not signed off): 27 passed; failed: levels; open: goals; ...

Both partitions' reports now say PASS, so the levels row was removed as
well, and the top's sign-off ran a third time on the same database:

.. code-block:: text

   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 70906 (at most 66500) [open: ...]
   SIGNOFF OPEN cck_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults

Every check that applies passes but the die area goal, which stays open
on its pending row. Setup +11.4 ps at SS and hold +8.5 ps at FF, slew, clocks
(skew 89.0 ps, port skew 18.7 ps, clock slew 38.6 ps at TT) and IR drop
(0.682% on VDD, 0.639% on VSS, against 2.25%) pass; the power of the
checker on the workload reads 152.1 mW with each partition's own run
counted (an estimate: typical-only macro views).

7 Flat timing (cont-62e30f1)
============================

make flat-timing on the final netlists and the sign-off runs' parasitics
of cont-62e30f1:

.. code-block:: text

   flat timing, corner SS, setup, mode func
   design  worst setup slack 5.7 ps  total negative 0.0 ps
   copy       registers  mean_ps   min_ps   max_ps
   top            2121    543.4    522.8    561.5
   u_bank0        4766    505.3    484.2    531.0
   u_bank1        4766    520.7    499.7    546.2
   u_bank2        4766    507.7    486.6    533.1
   u_bank3        4766    507.1    486.1    532.6
   u_ingress      6694    510.2    468.6    565.7
   FAIL  u_ingress ig_* budget: 445.6 ps used of 405 at ig_window[2]
   FAIL  u_bank3 scan_in* budget: 840.9 ps used of 800 at scan_in[7]
   skew    register clock arrivals spread 97.2 ps over 27879 registers, limit 100

   flat timing, corner FF, hold, mode func
   design  worst hold slack 5.0 ps  total negative 0.0 ps
   FAIL  u_bank2 vd_* budget: -38.9 ps used of -35 at vd_ld_line[6]
   FAIL  u_bank3 vd_* budget: -49.5 ps used of -35 at vd_ld_line[6]
   skew    register clock arrivals spread 59.1 ps over 27879 registers, limit 100

The flat design meets setup and hold, and the spread of register clock
arrivals is within the specification's 100 ps at both corners: the
ingress's registers now end at 565.7 ps at SS, where they ended at 578.7
(clean-2d3505b), and the spread is set by the ingress's earliest
registers (468.6 ps) and its latest. The ingress's bk_* outputs (359.7 of
360 ps) and bank 2's in_* inputs (384.3 of 385) are now within their
budgets; four groups are not: the ingress's ig_* inputs from the top's
registers at SS, bank 3's scan_in on the hop from the ingress's chain-end
latches, whose half cycle no budget can give both sides, and banks 2 and
3's vd_* outputs at FF. They stand in signoff/pending. The ig_* path,
read in sta on the same inputs (4 threads), has 308.6 ps of slack; its
source register ig_window[2] stands in the top's east strip (clock at
580.8 ps), and the wire to the ingress's pin in the west crosses the banks
through three BUFx12f wire buffers (40.5, 68.8 and 66.5 ps), so the budget
is missed by the register's place at the top, not by timing. The self-test's bad
input (the ingress's reset net slowed to 300 ps) adds exactly its one
miss:

.. code-block:: text

   FAIL  u_ingress rst_n budget: 691.8 ps used of 626 at rst_n
   flat-timing-selftest: pass (the slowed reset net misses its budget, and nothing else changed)

8 The rest of make signoff (cont-62e30f1)
=========================================

.. code-block:: text

   make signoff at 62e30f1 2026-12-25T16:01:30Z
   partitions-final             pass     156 s
   cck_top-final                pass    2228 s
   cck_top-handoff-views        pass      47 s
   signoff-partitions           FAIL     939 s
   signoff-cck_top              FAIL    1428 s
   flat-timing                  FAIL     174 s
   flat-timing-selftest         pass      86 s
   pin-assignment               FAIL       3 s
   pin-assignment-selftest      pass       4 s
   handoff                      pass      15 s
   handoff-selftest             pass       1 s
   scan-flush-final             pass     447 s
   gate-bench                   pass     238 s
   gate-bench-selftest          pass     212 s
   check-final-cck_bank         pass       6 s
   check-final-cck_ingress      pass      15 s
   check-final-cck_top          pass      18 s
   four-state                   pass       8 s
   four-state-selftest          pass       7 s
   signoff: 15 passed, 4 failed

partitions-final counts only the partitions' final stages, and
cck_top-final the top's clock tree and both ECO rounds on its kept
routing (section 4). The two sign-off steps failed on pending rows under
which nothing failed (sections 5 and 6); flat timing on its four budget
groups (section 7); pin-assignment on the same three line-up checks as
before (336 of 848 event inputs, 1 of 8 scan inputs and 1,021 of 1,260
ingress-to-bank pairs off their partner's track), its pending row. The
routed netlists of the assembled top flush every scan chain and pass the
gate-level bench with the fixed latency of 13 cycles.

``signoff run --only lock`` in the working checkout, each level in a
folder of its own, passes at cck_bank, cck_ingress and cck_top.
runs/signoff.csv was renewed for the slack figures of all three levels by
``signoff run signoff/LEVEL.toml --only slack --record`` on the same final
databases, each in a folder of its own (3 to 8 threads): cck_bank 0.008738
and 0.00939 ns, cck_ingress 0.005122 and 0.005018 ns, cck_top 0.01138 and
0.008472 ns (setup and hold); the figures recorded before came from
earlier runs and had passed the record check within its tolerance.

9 What stays open
=================

- The die area: 70,906 um2 against 66,500, with the ingress strip at
  99.8 um (three attempts at 78.6 um recorded in third-pass.rst, section
  1); its pending row stands.
- Four port groups over their budgets in flat timing (section 7), not yet
  worked on at their cause.
- Pins that face each other across the top's margins and channels but not
  on one track (three line-up checks of make pin-assignment).
- A run of make signoff from an empty build folder at one commit: this
  pass's run continues clean-2d3505b's partitions' first ECO round and
  reused the top's routed database (section 4).
- The top's round-2 stop with ORD-0047 (section 3) was seen once and not
  explained.
