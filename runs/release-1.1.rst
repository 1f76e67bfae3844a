=====================================
Run record: release 1.1
=====================================

This record holds the one run of ``make signoff`` from an empty build
folder that release 1.1 rests on, the ``signoff run --release`` run of
every level on its results, and their comparison with the README's
tables. The eleventh pass (eleventh-pass.rst) signed off the bank and the
ingress and left the top open on its die area alone, but on a run of make
signoff that was continued on an earlier run's stages (cont-62e30f1).
This run started from nothing in a fresh clone of 4b3d09e, the commit that
the eleventh pass's records land on. Between 62e30f1 and 4b3d09e the flow
changed only in the digests of the top's route, round-2 and final stages
(2708d1b), which now take the partitions' views; the design and the
constraints did not change, and the pending rows under which nothing
failed were removed. Slack is in ps at SS (setup) and at the worst of SS, TT and FF (hold), in mode func with scan, clock
gates, 5% OCV and the SDC's uncertainty; figures through the memories rest
on their typical-only views and are estimates.

1 make signoff from an empty build folder (clean-4b3d09e)
=========================================================

The working checkout was cloned to a fresh folder, ``make deps`` ran, and
``make signoff PARTITION_THREADS=7 THREADS=12`` started on 2026-12-25 at
19:02 UTC with an empty build folder and nothing else heavy beside it,
bar the release runs of section 6: the partitions' at 4 and 3 threads,
each once that partition's final stage had ended, and the top's at 8
threads beside make's last steps. No commit was pulled into the clone while it ran.
Its summary (build/signoff/summary.txt), as written::

   make signoff at 4b3d09e 2026-12-25T19:02:00Z
   partitions-final             pass   12650 s
   cck_top-final                pass    3240 s
   cck_top-handoff-views        pass      47 s
   signoff-partitions           pass     824 s
   signoff-cck_top              pass    1363 s
   flat-timing                  FAIL     175 s
   flat-timing-selftest         pass      79 s
   pin-assignment               FAIL       3 s
   pin-assignment-selftest      pass       4 s
   handoff                      pass      13 s
   handoff-selftest             pass       1 s
   scan-flush-final             pass     383 s
   gate-bench                   pass     211 s
   gate-bench-selftest          pass     228 s
   check-final-cck_bank         pass       8 s
   check-final-cck_ingress      pass      24 s
   check-final-cck_top          pass      21 s
   four-state                   pass       8 s
   four-state-selftest          pass      11 s
   signoff: 17 passed, 2 failed

It ended on 2026-12-26 at 00:23 UTC, 5 hours 21 minutes after it began. The two failed
steps are the two project checks with pending rows: flat timing (four
port groups over their budgets, section 4) and the pin line-up (three of
42 checks, section 5). Every other step passed, the three sign-off runs
among them (section 3).

2 Stage figures against the recorded runs
=========================================

Every stage of both partitions repeated the recorded runs to the tenth of
a ps, at the same thread counts (seven a partition):

.. table:: clean-4b3d09e against the recorded runs, partitions

   ===========================  ======================  ======================
   Figure                       recorded run            clean-4b3d09e
   ===========================  ======================  ======================
   Bank detailed route          -16.1 / +2.1            -16.1 / +2.1
   Bank ECO round 1             42 cells, 84 nets,      42 cells, 84 nets,
                                1 swap, +8.7 / +9.4     1 swap, +8.7 / +9.4
   Bank ECO round 2             nothing to mend         nothing to mend
   Bank final                   +8.7 / +9.4             +8.7 / +9.4
   Ingress detailed route       -69.4 / +3.4            -69.4 / +3.4
   Ingress ECO round 1          374 cells, 1,008 nets,  374 cells, 1,008 nets,
                                3 routes, 196 swaps,    3 routes, 196 swaps,
                                +5.3 / -0.4, 14 slew    +5.3 / -0.4, 14 slew
   Ingress ECO round 2          16 cells, 35 nets,      16 cells, 35 nets,
                                27 swaps, +5.1 / +5.0   27 swaps, +5.1 / +5.0
   Ingress final                +5.1 / +5.0             +5.1 / +5.0
   ===========================  ======================  ======================

The recorded runs are clean-2d3505b (both partitions through ECO round 1;
tenth-pass.rst), eco2-ing (the ingress's round 2; eleventh-pass.rst,
section 2) and cont-62e30f1 (the final stages). Each cell gives setup at
SS and hold at FF, from the stage's own summary; round 1's figures are
after its threshold swaps. The two routes of round 1 that stopped on a
pin without an access point (DRT-1231) stopped on the same two pins as in
clean-2d3505b (tp_timestamp[6]'s SE and u_seen.own_q[52]'s SI), and the
third route ran clean. The bank's final database is the same to the byte
as cont-62e30f1's; the ingress's differs in bytes, with the same
reports and the same threshold swaps. The detailed routers' times: bank
61 minutes for its route and 70 for round 1; ingress 57, 67 and 49
minutes. partitions-final took 3 hours 31 minutes.

The top, built on these partitions at twelve threads, repeated the
recorded runs too:

.. table:: clean-4b3d09e against the recorded runs, top

   ===========================  ======================  ======================
   Figure                       recorded run            clean-4b3d09e
   ===========================  ======================  ======================
   Global route, setup          -74.2                   -74.2
   Detailed route               +12.0 / +5.0            +12.0 / +5.0
   ECO round 1                  362 cells, 9 removed,   362 cells, 9 removed,
                                620 nets, 1 slew pin,   620 nets, 1 slew pin,
                                +11.8 / +8.6            +11.8 / +8.6
   ECO round 2                  1 cell, 2 nets,         1 cell, 2 nets,
                                +11.4 / +8.5, no slew   +11.4 / +8.5, no slew
   Final                        +11.4 / +8.5            +11.4 / +8.5
   ===========================  ======================  ======================

The recorded runs are clean-2d3505b (route and round 1) and cont-62e30f1
(round 2 and final). The global route's total negative slack read
-169.1 ps against -170.1: clean-2d3505b's top was routed on the
ingress's hand-off views after its round 1, this one on those after its
round 2. From the detailed route on, every report is the same. The top's detailed
router took 10 minutes, round 1's 13 and round 2's 15.

3 Sign-off runs
===============

The last lines of make signoff's three sign-off runs (build/signoff/LEVEL;
the partitions side by side at seven threads, 824 s; the top at twelve,
1,363 s)::

   SIGNOFF PASS cck_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS cck_ingress: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN cck_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults

The top's one open item is its pending row::

   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 70906 (at most 66500) [open: the die is 334.5 x 212.0 um (70,906 um2) against 66,500, ...]

Every figure in the three reports (report.json) is the same as in
cont-62e30f1's reports, bar the time the RTL simulation took: setup
+8.7, +5.1 and +11.4 ps at SS, hold +9.4, +5.0 and +8.5 ps at FF (bank,
ingress, top); IR drop 0.485%, 0.439% and 0.682%; the command's
clock_skew 74.6, 106.2 and 89.0 ps; port skew 33.1, 32.9 and 18.7 ps;
power 28.3 mW, 35.5 mW and 152.1 mW for the checker (estimates:
typical-only macro views). The clock reports of the three final stages
(final_clock.rpt), on which the integration notes' clock tables rest, are
the same to the byte. The lock comparison is not applicable in the
clone, which has no copy of the locked limits beside it; ``signoff run
--only lock`` in the working checkout compares them (section 6).

4 Flat timing
=============

make flat-timing on the final netlists and the sign-off runs'
parasitics gave the reports of cont-62e30f1 to the character
(eleventh-pass.rst, section 7):

.. code-block:: text

   flat timing, corner SS, setup, mode func
   design  worst setup slack 5.7 ps  total negative 0.0 ps
   FAIL  u_ingress ig_* budget: 445.6 ps used of 405 at ig_window[2]
   FAIL  u_bank3 scan_in* budget: 840.9 ps used of 800 at scan_in[7]
   skew    register clock arrivals spread 97.2 ps over 27879 registers, limit 100

   flat timing, corner FF, hold, mode func
   design  worst hold slack 5.0 ps  total negative 0.0 ps
   FAIL  u_bank2 vd_* budget: -38.9 ps used of -35 at vd_ld_line[6]
   FAIL  u_bank3 vd_* budget: -49.5 ps used of -35 at vd_ld_line[6]
   skew    register clock arrivals spread 59.1 ps over 27879 registers, limit 100

The flat design meets setup and hold with the spread of register clock
arrivals within 100 ps at both corners; four port groups use more than
their budgets of the specification, section 15.2, and stand in
signoff/pending. Read from the FF report's table of arrivals (not traced
path by path), the two vd_* misses go with the banks' clock arrivals: the
mean register clock of banks 2 and 3 is 302.7 and 294.5 ps at FF against
318.3 ps at the top's registers that capture vd_*, while banks 0 and 1
(308.9 and 313.4 ps) stay within the budget.
The self-test's bad input (the ingress's reset net slowed to 300 ps) adds
its one miss and nothing else, as before.

5 The rest of make signoff
==========================

pin-assignment passed 39 of its 42 checks and failed the same three
line-up checks as before::

   FAIL  lineup ev_*                    848 pairs across the top's west margin: 336 off their partner's track, worst 1.664 um at u_ingress/ev_ld_data[99]
   FAIL  lineup scan_in                 8 pairs across the top's south margin: 1 off their partner's track, worst 0.096 um at u_ingress/scan_in[2]
   FAIL  lineup bk_* in_*               1260 pairs across the vertical channel: 1021 off their partner's track, worst 1.152 um at u_bank3/in_ld_row[46]

The edges, the four R0 bank instances of one abstract and the
bank-to-bank scan links pass. The hand-off folder was built from the
clean tree: its manifest (build/handoff/MANIFEST.tsv, 32 files) names
commit 4b3d09e and a clean tree, each view was checked against the
database it was written from, and the top's GDS holds 256 cells, none
empty or undefined, with both partitions' own layouts merged in. The
routed netlists of the assembled top flush every scan chain (eight
chains, lengths 3,300 to 3,306, 0 bits wrong; each partition's too), and
the gate-level bench on them gave BENCH PASS in its workload and its reset run, each with a
west-to-east latency of 13 cycles. check-final passed at every level
(SLVT share 16 of 23,941 cells in the bank, 270 of 43,789 in the ingress,
38 of 9,499 in the top's own logic). The layout pictures of the three
final databases, drawn by flow/lib/picture.py, are the same to the byte
as runs/pictures/cck_bank.final-2d3505b.png,
cck_ingress.final-62e30f1.png and cck_top.final-62e30f1.png, so no new
picture was added; the top's IR drop map (runs/pictures/cck_top.ir.png,
make ir-map) was drawn again from this run's sign-off.

6 The release bars (signoff run --release)
==========================================

``signoff run signoff/LEVEL.toml --release`` ran on make signoff's results
in the clone, each level into a folder of its own
(build/signoff-release/LEVEL): the bank at four threads from 21:38 UTC,
once its final stage had ended, the ingress at three from 22:34, beside
the top's flow, and the top at eight from 00:14, once make's sign-off of
the top had ended. The release bars take no pending row. The last lines::

   SIGNOFF PASS cck_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS cck_ingress: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL cck_top (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, faults

with the top's one failure::

   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 70906 (at most 66500) [open: the die is 334.5 x 212.0 um (70,906 um2) against 66,500, ...]

The partitions pass under the release bars with the figures of make's
runs (section 3); the mutants caught are 29 of 30 and 20 of 20 control
mutants in the bank, 29 of 30 and 17 of 20 in the ingress (bars 85% and
70%), and lines and branches are covered in full. The top fails under the release bars on its die area alone, the item
that stands open in make's run, and on nothing else; its mutants caught
are 26 of 30 and 17 of 20. Every figure of the three release reports is
that of make's runs, bar the time the RTL simulation took. The runs took
20, 23 and 29 minutes.

``signoff run --only lock`` in the working checkout at the commit that
records this run, each level into a folder of its own, passes at
cck_bank, cck_ingress and cck_top. The sign-off configuration
(signoff/LEVEL.toml) is the same there as in the clone, so the runs above
were held to the locked limits.

7 Comparison with the README
============================

Each measured figure of the README's table of targets was read against
the reports of this run: build/signoff/LEVEL/report.json for the
sign-off figures, the check-final log for cells and the SLVT share,
build/checks/flat_timing for flat timing and build/checks/gate_bench for
the latency on the routed netlists.

.. table:: README figures against clean-4b3d09e

   ===============================  ==========================  ==========================
   README figure                    README                      clean-4b3d09e
   ===============================  ==========================  ==========================
   Bank setup / hold                +8.7 / +9.4                 +8.7 / +9.4
   Ingress setup / hold             +5.1 / +5.0                 +5.1 / +5.0
   Top setup / hold                 +11.4 / +8.5                +11.4 / +8.5
   Flat setup SS / hold FF          +5.7 / +5.0                 +5.7 / +5.0
   Latency, routed netlists         13 cycles                   13 cycles
   Throughput                       8000 a kilocycle            8000 a kilocycle
   Cells bank / ingress / top       23,941 / 43,789 / 9,499     23,941 / 43,789 / 9,499
   Utilization bank / ingress       57.6% / 46.0%               57.6% / 46.0%
   SLVT bank / ingress / top        0.1% / 0.6% / 0.4%          0.1% / 0.6% / 0.4%
   Die area                         70,906 um2                  70,906 um2
   Skew across the hierarchy        97.2 / 59.1 ps              97.2 / 59.1 ps
   Bank / ingress / top skew        74.6 / 106.2 / 89.0 ps      74.6 / 106.2 / 89.0 ps
   IR drop bank / ingress / top     0.485 / 0.439 / 0.682%      0.485 / 0.439 / 0.682%
   Power checker / bank / ingress   152.1 / 28.3 / 35.5 mW      152.1 / 28.3 / 35.5 mW
   Mutants bank / ingress / top     29, 29, 26 of 30            29, 29, 26 of 30
   Coverage, lines and branches     100% / 100%                 100% / 100%
   ===============================  ==========================  ==========================

Before this run the README gave cells and utilization from release 1.0's
run and earlier stage runs (24,032, 43,513 and 9,598 cells; 57.7% and
45.5%), and the SLVT share from release 1.0 (0.0%, 0.1%, 0.6%); those
rows now give this run's figures. Power and IR figures rest on the
memories' typical-only views and are estimates.

8 What stays open
=================

- The die area: 70,906 um2 against 66,500, with the ingress strip at
  99.8 um; three attempts at 78.6 um are recorded (third-pass.rst, section
  1), and the pending row stands. It is the top's only open sign-off item.
- Four port groups over their budgets in flat timing (section 4): the
  ingress's ig_* and bank 3's scan_in at SS, banks 2 and 3's vd_* at FF.
  Their causes are read (the ig_* source registers' place at the top; the
  scan hop's half cycle; the banks' clock arrivals at FF), and no attempt
  at a fix has been run.
- Pins that face each other across the top's margins and channels but not
  on one track (three line-up checks, section 5).
- The top's round-2 stop with ORD-0047, seen once in the eleventh pass
  (eleventh-pass.rst, section 3), was not seen in this run, and its cause
  was not found.
