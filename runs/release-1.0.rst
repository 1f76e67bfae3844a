=====================================
Run record: release 1.0
=====================================

This record holds the one run of ``make signoff`` from a clean checkout
that release 1.0 rests on, the ``signoff run --release`` run of every
level on its results, and their comparison with the README's table of
targets and measured results. Slack is in ps at SS (setup) and at the
worst of SS, TT and FF (hold), in mode func with scan, clock gates, 5% OCV
and the SDC's uncertainty. Figures through the memories rest on their
typical-only timing views and are estimates.

Release 1.0 is **not signed off**. Every level ends its sign-off run
SIGNOFF OPEN, with each failure on a row of signoff/pending, and the
``--release`` runs, which accept no open item, end SIGNOFF FAIL on the same
items. The release hands over what is built and checked, with the open
items named (section 5).

1 make signoff from a clean checkout
====================================

``make signoff PARTITION_THREADS=7 THREADS=12`` ran once in a fresh clone of
commit 68b9abc, with an empty build folder and an empty home, from
2026-12-23 21:54 to 2026-12-24 01:38 UTC (3 hours 44 minutes). No commit
was pulled into the clone while it ran. Its summary
(build/signoff/summary.txt), as written::

   make signoff at 68b9abc 2026-12-23T21:54:20Z
   partitions-final             pass    6747 s
   cck_top-final                pass    2506 s
   cck_top-handoff-views        pass      47 s
   signoff-partitions           pass    1084 s
   signoff-cck_top              pass    1571 s
   flat-timing                  FAIL     216 s
   flat-timing-selftest         pass     123 s
   pin-assignment               FAIL       4 s
   pin-assignment-selftest      pass       6 s
   handoff                      pass      18 s
   handoff-selftest             pass       1 s
   scan-flush-final             pass     493 s
   gate-bench                   pass     274 s
   gate-bench-selftest          pass     258 s
   check-final-cck_bank         pass       7 s
   check-final-cck_ingress      pass      15 s
   check-final-cck_top          pass      20 s
   four-state                   pass       8 s
   four-state-selftest          pass       8 s
   signoff: 17 passed, 2 failed

The two failed steps are the two project checks with pending rows:
flat-timing (17 failures at SS: the ingress's setup and 16 port budgets;
9 at FF: port budgets of the hold side) and pin-assignment (39 passed, 3
failed: the three line-up checks). Their figures are those of flat-fff24d4
and of the pin tables recorded in the fourth pass, to the tenth of a ps
and to the pin.

The hand-off folder was built by this run from the clean tree: its
manifest (build/handoff/MANIFEST.tsv, 32 files) names commit 68b9abc, a
clean tree, and the sources of each level's eight stages as at that
commit. The gate-level bench on the routed netlists of the assembled top
gave BENCH PASS with a west-to-east latency of 13 cycles in both its
workload and its reset run, and the scan flush of the routed top with its
partitions' routed netlists passed every chain.

2 Flow figures against the stage-by-stage runs
==============================================

Every stage ran again from the committed files, at other thread counts
than the runs of the earlier passes (seven threads a partition, twelve at
the top). The figures came out the same:

.. table:: Flow figures of the clean run against the recorded runs

   ============================  ======================  ======================
   Figure                        recorded run            make signoff, 68b9abc
   ============================  ======================  ======================
   Bank route, setup / hold FF   +10.3 / +7.6            +10.3 / +7.6
   Bank cells routed             24,032                  24,032
   Ingress route                 -68.1 / +6.1            -68.1 / +6.1
   Ingress ECO stage             -58.1 / +9.5            -58.1 / +9.5
   Ingress ECO: cells, nets      202 changed, 636 nets   202 changed, 636 nets
   Top ECO stage                 +7.9 / +9.2             +7.9 / +9.2
   Top ECO: slew pins            17, 2, 4                17, 2, 4
   Top cells                     9,598                   9,598
   ============================  ======================  ======================

The recorded runs are route-2feb604 (bank and ingress routes),
eco-1ba798b (ingress ECO) and eco-fff24d4 (top ECO). The top had been
routed at 2feb604 on the partitions' earlier views and its stage digests
brought up to date by hand (fourth-pass.rst, section 4); this run built it
from synthesis on the current views and reached the same ECO figures. Its
route stage read -0.3 ps of setup and -1.1 ps of hold at FF on its own
report; the ECO stage read +0.6 ps of hold before its edits, with the
routed parasitics loaded at every corner.

3 Sign-off runs
===============

The last lines of the three runs of make signoff (build/signoff/LEVEL)::

   SIGNOFF OPEN cck_bank (not signed off): 25 passed; open: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN cck_ingress (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN cck_top (not signed off): 26 passed; open: electrical, levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults

Then ``signoff run signoff/LEVEL.toml --release`` on the same results,
each into a folder of its own (build/signoff-release/LEVEL), the
partitions at four threads and the top at eight. The last lines::

   SIGNOFF FAIL cck_bank (not signed off): 25 passed; failed: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL cck_ingress (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL cck_top (not signed off): 26 passed; failed: electrical, levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults

The release bars take no pending row, so each item that stands open in
the first runs fails in the second, and nothing else does. The lock
comparison is not applicable in the clone, which has no copy of the
locked limits beside it; ``signoff lock`` passes in the working checkout.

The open items, with the figures the runs give:

.. table:: Open items at release 1.0

   ============  ===============================  ==============================================
   Level         Item                             Figure
   ============  ===============================  ==============================================
   cck_bank      clocks: port skew, func, SS      57.1 ps against 50 (22 of 392 port registers)
   cck_bank      electrical: port buffers         8 scan_out ports without a buffer
   cck_ingress   slack: setup, func, SS           -58.1 ps, 197 of 13,659 endpoints
   cck_top       electrical: slew, both modes     4 pins over 320 ps, worst 327.8 ps
   cck_top       goals: die area                  70,906 um2 against 66,500
   cck_top       levels                           both partitions are not signed off
   all           flat timing                      setup -53.7 ps; 16 budgets at SS, 9 at FF
   all           pin assignment                   3 line-up checks
   ============  ===============================  ==============================================

4 Comparison with the README
============================

Each measured figure of the README's table of targets was read against
the reports of this run: build/signoff/LEVEL/report.json for the
sign-off figures, build/checks/flat_timing for flat timing and
build/checks/gate_bench for the latency on the routed netlists.

.. table:: README figures against the release run

   ===============================  ==========================  ==========================
   README figure                    README                      release run
   ===============================  ==========================  ==========================
   Bank setup / hold                +10.3 / +7.6                +10.3 / +7.6
   Ingress setup / hold             -58.1 / +8.5                -58.1 / +8.5
   Top setup / hold                 +7.9 / +9.2                 +7.9 / +9.2
   Flat setup SS / hold FF          -53.7 / +6.6                -53.7 / +6.6
   Latency, routed netlists         13 cycles                   13 cycles
   Throughput                       8000 a kilocycle            8000 a kilocycle
   Cells bank / ingress / top       24,032 / 42,480 / 9,598     24,032 / 42,480 / 9,598
   Utilization bank / ingress       57.7% / 45.4% (routed)      57.7% / 45.5% (after ECO)
   Die area                         70,906 um2                  70,906 um2
   Skew across the hierarchy        90.5 / 69.7 ps              90.5 / 69.7 ps
   Bank / ingress skew alone        84.6 / 43.5 ps              84.6 / 43.5 ps
   IR drop bank / ingress / top     0.485 / 0.523 / 0.683%      0.485 / 0.523 / 0.683%
   Power checker / bank / ingress   151.7 / 28.4 / 34.9 mW      151.7 / 28.4 / 34.9 mW
   ===============================  ==========================  ==========================

The README gives the ingress's utilization after routing (route-2feb604,
45.4%); the release run's sign-off reads it after the ECO stage's 202
changed cells, 45.5%, which the README now gives beside it. Power and IR
figures rest on the memories' typical-only views and are estimates.

5 What release 1.0 leaves open
==============================

The open items of section 3 stand in signoff/pending with their reasons
and in the README's status. In short: the ingress misses setup in its seen
table and its strip is wider than planned, which sets the die area; the
bank's late port registers and scan_out buffers wait on an ECO whose
detailed route stopped three times on pins without an access point; the top keeps four pins over the slew limit; flat
timing shows the specification's port budgets too tight for the levels as
built; and the pins that face each other across the top's margins and
channels are not all on one track.
