# CCK coherence signature checker

CCK checks the memory ordering of one quadrant of a 32-core server processor's
validation silicon. Every cycle it takes a store commit and a load return from
each of four LLC home slices, eight events in all, and gives each a 4-bit
verdict 13 cycles later: PASS, or the reason the event is wrong (a bad CRC, a
misrouted line, an out-of-order store sequence, or a load that returned a value
older than one its core had already seen). It is built in ASAP7 at 1.0 GHz as a
top level with one ingress partition and four check banks, with 20 SRAM macros.

![Routed top level (cont-62e30f1): ingress on the west, four banks, top logic on the east](runs/pictures/cck_top.final-62e30f1.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the review
findings in [doc/design_review.rst](doc/design_review.rst) and the protocol
models in [doc/models.rst](doc/models.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Status

Release 1.0 (tag v1.0) is **not signed off**. It is the design as built by
one run of `make signoff` from a clean checkout of commit 68b9abc, which
rebuilt every level to GDS, ran `signoff run` at every level and the
project's own checks, and reproduced every figure of the earlier
stage-by-stage runs (runs/release-1.0.rst). Each level ends its sign-off
run SIGNOFF OPEN, every failure on a row of `signoff/pending`, and
`signoff run --release`, which takes no open item, ends SIGNOFF FAIL on
those same items. What stays open: the ingress misses setup by 58.1 ps in
its seen table, and its strip is 99.8 um wide rather than 78.6, so the die
misses its area goal; the bank's late port registers (port skew 57.1 ps)
and its eight scan_out port buffers; four pins over the slew limit at the
top; flat timing, which shows the specification's port budgets too tight
for the levels as built; and pins that face each other across the top's
margins and channels but not on one track. The RTL is frozen at commit
fa4693e (specification, section 19); its simulation-only assertions have
since been qualified by reset, with the synthesized netlists unchanged.

Since the release, seven passes of runs (runs/fifth-pass.rst to
runs/eleventh-pass.rst) have changed the flow. The earlier passes worked on
copies of the release's routed databases; from the seventh on, each level
is built from scratch by the committed flow. The run of `make signoff`
from a clean checkout of d4672c3 built both partitions to their ECO
stages and failed there on the ingress (clean-d4672c3); it was continued
in the same clone at 2d3505b (clean-2d3505b, runs/tenth-pass.rst) and,
with the ECO stage's second round, at 62e30f1 (cont-62e30f1,
runs/eleventh-pass.rst, section 4), on the partitions' first ECO round of
clean-2d3505b. That is a run continued on the clone's earlier stages, not
a whole run from an empty build folder at one commit. Where each level
stands:

- **Bank**: **SIGNOFF PASS** built from a clean checkout by make
  (cont-62e30f1, as clean-2d3505b): `signoff run` passes all 27 checks
  that apply, with setup +8.7 ps at SS and hold +9.4 ps at FF
  (runs/eleventh-pass.rst, section 5).
- **Ingress**: **SIGNOFF PASS** built from a clean checkout by make with
  the ECO stage's second round (cont-62e30f1): all 27 checks that apply
  pass, with setup +5.1 ps at SS, hold +5.0 ps at FF and no pin over the
  slew limit (runs/eleventh-pass.rst, sections 2 and 5). The run within
  make signoff failed only on its two pending rows, under which nothing
  failed any more; with the rows removed, `signoff run` on the same
  database passes.
- **Top**: built on these partitions by the same run: setup +11.4 ps at
  SS and hold +8.5 ps at FF after its second ECO round, no pin over the
  slew limit (section 4). `signoff run` passes every check but the die
  area goal, which is open on its pending row; its run within make signoff
  and a second run failed only on pending rows under which nothing failed
  any more (the slew pin, and the ingress's state), both removed (section
  6).
- Still open: the die area (three attempts recorded); flat timing, which
  meets setup (+5.7 ps), hold (+5.0 ps) and the skew limit (97.2 ps at SS
  against 100) but shows four port groups over their budgets
  (cont-62e30f1, section 7); pins that face each other across the top's
  margins and channels but not on one track; and one run of make signoff
  from an empty build folder at the closing commit.

The ninth to eleventh passes found four things that change how a level
closes. Setup left after the ECO stage's reroute is taken by swapping
cells on the failing paths to a faster threshold, which keeps every
routed wire, so the slack read after it is the one that extraction gives
(the bank: -4.6 to +9.9 ps with one swap, vt-bank9b; the ingress: -119.7
to +5.3 ps with 196, clean-2d3505b). The ingress's first global route took
its critical multi-pin nets round the seen table in its extra iterations;
with 5 iterations rather than 50, its route stage reads -30.0 ps after
repair rather than -161.2, and -69.4 ps routed with 0 violations rather
than -168.3 (it9). And a detailed route that stopped on a pin without an
access point (DRT-1231) must not be run again in its session: the
router keeps that route's violations, and the ninth pass's whole reroute
and clean-d4672c3's third route stayed at exactly the stopped route's
count for 60 iterations. And the ECO stage's edits, judged on estimates,
left misses that only the extracted wires showed (hold -0.4 ps, 14 slew
pins, 109.2 ps of flat clock spread): a second round on those wires,
which mends only what they show, closed all three on the ingress
(eco2-ing, runs/eleventh-pass.rst, section 2).

| Item | State |
|---|---|
| Specification, interface, review table, protocol models | closed |
| RTL at full size, bench and reference model | closed; RTL frozen at fa4693e |
| Mutants and coverage | release run: bank 29 of 30 and 20 of 20 (test=epochs), ingress 29 of 30 and 17 of 20, top 26 of 30 and 17 of 20 (bars 26 and 14; signoff-c1394ee had 28 and 20 at the top); each survivor and why the bench does not catch it in runs/mutants.rst; coverage 100% |
| Synthesis and placement of every level | closed |
| Bank: routing, ECO, GDS, hand-off views, sign-off | **SIGNOFF PASS** built from a clean checkout by make (cont-62e30f1, runs/eleventh-pass.rst, section 5; as clean-2d3505b): 0 router violations, setup +8.7 ps at SS, hold +9.4 ps at FF. Earlier: SIGNOFF PASS on a copy of the release's routing (signoff-bank-6b); in the release (release-68b9abc) SIGNOFF OPEN on port skew (57.1 ps) and 8 scan_out port buffers |
| Ingress: routing, ECO, GDS, hand-off views, sign-off | **SIGNOFF PASS** built from a clean checkout by make with the ECO stage's second round (cont-62e30f1, runs/eleventh-pass.rst, sections 2 and 5): setup +5.1 ps at SS, hold +5.0 ps at FF, no pin over the slew limit, 0 router violations; 99.8 um wide. Earlier: SIGNOFF FAIL on hold (-0.4 ps) and 14 slew pins after one ECO round (clean-2d3505b); SIGNOFF OPEN on setup at -17.5 ps on a copy of the release's routing (signoff-ing-6b); -58.1 ps in the release |
| Top: routing, ECO, GDS, hand-off views | closed to GDS on the partitions built by make (cont-62e30f1, runs/eleventh-pass.rst, section 4): 0 router violations; flow setup +11.4 ps at SS, hold +8.5 ps at FF after the ECO stage's second round, no pin over the slew limit (clean-2d3505b after one round: +11.8 and +8.6 ps, one slew pin) |
| Top: sign-off | SIGNOFF OPEN on the die area goal alone (cont-62e30f1, runs/eleventh-pass.rst, section 6): setup +11.4 ps, hold +8.5 ps, slew, clocks, IR (0.682%) and the partitions' sign-off pass; the run within make signoff failed only on two pending rows under which nothing failed any more, since removed. Before: SIGNOFF FAIL on one slew pin (clean-2d3505b); SIGNOFF OPEN on earlier routings (signoff-top-6b, signoff-top-7) and in the release |
| Flat timing at SS and FF, skew across the hierarchy | run (cont-62e30f1, runs/eleventh-pass.rst, section 7): worst setup +5.7 ps at SS and hold +5.0 ps at FF, skew 97.2 ps at SS and 59.1 ps at FF within 100; against the budgets of the specification, section 15.2, two groups over at SS and two at FF (signoff/pending); its self-test passes. Before: +5.3 and -0.4 ps, skew 109.2 ps (clean-2d3505b); -15.9 and +2.5 ps, skew 96.6 ps (flat-6b) |
| Static IR drop | bank 0.485% and ingress 0.439% against 0.75%; top 0.682% (VDD) and 0.639% (VSS) against 2.25% (cont-62e30f1) |
| Four-state reset simulation of the RTL, scan flush of placed netlists | closed |
| Final floorplan and scan checks of the routed levels | pass at every level (release-68b9abc); the routed top with its partitions' netlists flushes every chain |
| make signoff from a clean checkout | run at 68b9abc (release-68b9abc, runs/release-1.0.rst): 17 of 19 steps pass, and the two others fail on pending rows. Run at d4672c3 (clean-d4672c3, runs/tenth-pass.rst, section 1): failed in the ingress's ECO stage, and continued in the same clone at 2d3505b (clean-2d3505b, sections 3 to 6) and at 62e30f1 (cont-62e30f1, runs/eleventh-pass.rst, section 8: 15 of 19 steps pass; the partitions' and the top's sign-off failed only on pending rows since removed, flat timing and the pin line-up on open items); earlier runs at 6081ce4 and bfa13b3 failed or were stopped (runs/seventh-pass.rst, runs/ninth-pass.rst). No run from an empty build folder at one commit has finished since the release |
| Pin tables, hand-off folder, integration notes | pin tables and their check (fails three line-up checks, signoff/pending), make handoff with its manifest (built from the clean checkout at 68b9abc), doc/integration.rst |
| Release 1.0 | tagged v1.0 on the commit that records the release run; not signed off: `signoff run --release` ends SIGNOFF FAIL at every level on the open items (runs/release-1.0.rst) |

## Targets and measured results

Each figure names the run that produced it; run names are in the run table
(runs/runs.rst). release-68b9abc is the one run of make signoff from a clean
checkout of commit 68b9abc that release 1.0 rests on (runs/release-1.0.rst);
where an earlier run gave the same figure it is named beside it. The sixth
pass's runs (signoff-bank-6b, signoff-ing-6b, signoff-top-6b, flat-6b;
runs/sixth-pass.rst) ran the changed flow stage by stage on copies of the
release's databases, at the commit that records them, and are given beside
the release's figures where they differ. Timing is at SS (setup) and FF
(hold) in mode func with scan, clock gates, 5% OCV and 30 ps setup
uncertainty. Figures that rest on the memories' typical-only views are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS | bank built from a clean checkout: sign-off setup +8.7 ps at SS, hold +9.4 ps at FF (on a copy of the release's routing: +16.8 and +6.5; release: +10.3, +7.6) | cont-62e30f1 (as clean-2d3505b); signoff-bank-6b; release-68b9abc |
| | | ingress built from a clean checkout with two ECO rounds: sign-off setup +5.1 ps at SS, hold +5.0 ps at FF (one round: +5.3, -0.4; on a copy of the release's routing: -17.5 and +2.5; release: -58.1, +8.5) | cont-62e30f1; clean-2d3505b; signoff-ing-6b; release-68b9abc |
| | | top on the partitions built by make: sign-off setup +11.4 ps at SS, hold +8.5 ps at FF; flat: +5.7 ps at SS, +5.0 ps at FF (cont-62e30f1). One ECO round: +11.8, +8.6; flat +5.3, -0.4 (clean-2d3505b). On earlier partitions: +11.9, +10.0; flat -15.9, +2.5 (signoff-top-6b, flat-6b); release: +7.9, +9.2; flat -53.7, +6.6 | cont-62e30f1; clean-2d3505b; signoff-top-6b, flat-6b; release-68b9abc |
| Latency | fixed, at most 15 cycles | 13 cycles, also counted on the routed netlists of the assembled top | release-68b9abc: signoff bench at every level and make gate-bench |
| Throughput | 8 events a cycle | 8000 events a kilocycle | release-68b9abc: signoff bench |
| Cells, bank | 20,000 estimate | 24,032 routed (20,149 synthesized) | release-68b9abc (as route-2feb604) |
| Cells, ingress | 25,000 estimate (32,000 corrected) | 43,513 after the ECO stage (32,705 synthesized; release: 42,480) | signoff-ing-6b; release-68b9abc |
| Cells, top own logic | 9,000 estimate (5,000 corrected) | 9,598 after the ECO stage (4,917 synthesized) | release-68b9abc (as eco-fff24d4) |
| Utilization | banks 52%, ingress 54% at start | bank 57.7% routed; ingress 45.4% routed and 45.5% after the ECO stage, at 99.8 um (54% at 78.6 um did not route, runs/third-pass.rst section 1) | route-2feb604; release-68b9abc |
| Top outline | about 1.5 to 1, channels at most 10 um; die at most 66,500 um2 | 334.5 x 212.0 um (1.58), 70,906 um2, 8.064 um channels; the area goal is missed (signoff/pending) | floorplan, commit 2feb604; release-68b9abc |
| SLVT share | at most 25% | bank 0.0%, ingress 0.1%, top own logic 0.6% routed | release-68b9abc (check-final) |
| Scan | eight chains per partition | eight per level; flush of placed and routed netlists passes, the assembled top included | check-floorplan, scan-flush at 2feb604; scan-flush-final in release-68b9abc |
| Skew across the hierarchy | within 100 ps | flat: register clock arrivals spread 97.2 ps at SS and 59.1 ps at FF; bank alone 74.6 ps, ingress alone 106.2 ps, top 89.0 ps by the sign-off command's clock_skew. Before: 109.2 and 78.0 ps flat (clean-2d3505b), 96.6 and 69.3 ps (flat-6b) | cont-62e30f1; clean-2d3505b; flat-6b |
| Static IR drop | 0.75% per partition, 2.25% top | bank 0.485% (3.4 mV), ingress 0.439% (3.1 mV); top 0.682% (4.8 mV); map of an earlier run in runs/pictures/cck_top.ir.png | cont-62e30f1 (signoff-top-6b: 0.683% on VDD, 0.640% on VSS) |
| Power | about 150 to 175 mW for the checker (estimate) | checker 152.1 mW on the workload by the top's run, the ingress counted; bank 28.3 mW, ingress 35.5 mW (estimates: typical-only macro views) | cont-62e30f1, as clean-2d3505b (the release counted 151.7 mW) |
| Coverage | 90% of lines and branches | 100% and 100% | signoff coverage, commit 56ef301; passes in release-68b9abc |
| Flat timing at SS and FF | boundary paths within budget | run; worst setup +5.7 ps and hold +5.0 ps; against the budgets of the specification, section 15.2, the ingress's ig_* and bank 3's scan_in over at SS, banks 2 and 3's vd_* at FF | cont-62e30f1; clean-2d3505b; flat-6b |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs, for each level,
`signoff run --only lock,design,bench`, the mutation and coverage checks of
the top, the four-state reset run and its bad input, the flow through
placement of cck_bank with its floorplan and scan checks, `signoff run
--early` on the bank and the ingress, and the check of the top's supply
source points with its bad input. Its last line counts the steps that passed
and failed. The top's early run needs the partitions' routed hand-off views,
so CI leaves it out and `make signoff` covers the top.

| Command | What it does |
|---|---|
| `make ci` | the landing checks |
| `make signoff` | every level rebuilt to GDS, hand-off views, `signoff run` at every level, flat timing, routed scan flush, final floorplan checks, four-state run; build/signoff/summary.txt lists each step |
| `make bench` | the testbench's runs in Verilator (`make bench-64` at BANK_LINES = 64) |
| `make model` | the two Murphi models (needs `rumur`, outside CI) |
| `make LEVEL-place` | synthesis, floorplan and placement of a level (also `-synth`, `-floorplan`) |
| `make LEVEL-cts`, `-route`, `-eco`, `-final` | clock tree, routing, the ECO stage on the routed database in two rounds (round 1: the level's edits in flow/LEVEL/eco.tcl, where the ingress and the top route only the touched nets again and the bank every net on its guides; round 2, on round 1's extracted wires: the level's mends in flow/LEVEL/eco2.tcl where it has them, then slew and hold, touched nets only; in both, setup left after the reroute is taken by threshold swaps that keep every wire, applied by flow/lib/vt_swap.py), and GDS with netlist and parasitics |
| `make LEVEL-handoff-views` | hand-off LEF and Liberty per corner, one session a corner, written without input drivers |
| `make handoff`, `handoff-selftest` | the hand-off folder (below); each view is checked against the database it came from and the top's GDS for empty or undefined cells. Its bad input is a GDS with an empty and an undefined cell |
| `make pin-assignment`, `pin-assignment-selftest` | pin tables of every level from the routed databases, checked for edges, the four R0 bank instances of one abstract, and pins that face each other on one track. Its bad inputs mirror a bank, add a second bank abstract and move pins |
| `make signoff-LEVEL` | `signoff run` on a routed level into build/signoff/LEVEL |
| `make flat-timing`, `flat-timing-selftest` | timing across both levels at SS and FF from the sign-off runs' netlists and parasitics, with each scan hop split into cells and wires; its bad input slows the ingress's reset net past its budget |
| `make check-floorplan`, `check-final` | placed or routed design against the floorplan, utilization, SLVT share, pin sides and scan targets |
| `make four-state` | Icarus run from X with X-filled macros: no control output unknown after reset |
| `make scan-flush`, `scan-flush-final` | shifts patterns through every chain of the placed, or routed, netlists |
| `make gate-bench`, `gate-bench-selftest` | the bench's workload and reset runs in Verilator on the routed netlists of the assembled top, which must give BENCH PASS and a latency of 13 cycles. Its bad input holds one verdict bit back a cycle |
| `make power-sources` | the top's supply source points against scripts/power_sources.py |
| `make pictures` | layout pictures for runs/ |

### Hand-off folder

`make handoff` fills build/handoff/ with one folder for each of cck_top,
cck_ingress and cck_bank, and MANIFEST.tsv, which gives every file's size
and SHA-256, the commit it was built from and any working-tree change.

| File | Contents |
|---|---|
| LEVEL.gds | layout; the top's holds the partitions' own GDS |
| LEVEL.lef | abstract, with obstructions over the whole outline on the routing and cut layers that hold a shape |
| LEVEL_SS.lib, _TT.lib, _FF.lib | timing model of each corner |
| LEVEL.v, LEVEL.spef | routed netlist and its parasitics (one rule set serves every corner) |
| LEVEL.func.sdc, LEVEL.shift.sdc | constraints of the two modes |
| LEVEL.pins.csv | pin table: bus, direction, layer, edge, position and box |
| flat_timing_SS.rpt, flat_timing_FF.rpt | in cck_top: timing across both levels, with the boundary table |

The integration notes are in [doc/integration.rst](doc/integration.rst).

Tools used from the machine: `signoff` (the project's sign-off; only SIGNOFF
PASS is signed off, and what it has not passed is listed in
`signoff/pending`), Yosys with read_slang, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make deps` installs the Debian packages `rumur`, for the
models, and `tcl`, whose `tclsh` reads the outline for
`scripts/power_sources.py`. Build output goes to `build/`, which is never
committed. A detailed route of the ingress takes up to 22 GB and one of the
bank up to 12 GB; make signoff runs the two side by side, and on a machine
of 47 GB a third route beside them was killed for memory (clean-bfa13b3).

Two things seen of the command are worth knowing. The top's ir and power
checks take each partition's power from that partition's own sign-off
folder, and with the folder absent a scratch ir run counted the partitions
at nothing and passed with no note; the partitions' runs must therefore
stand beside the top's. Its drop solver feeds a partition's current into the
partition's supply pins at their centre line, which is why the top's grid
has a dense M7 column there (specification, section 17).
