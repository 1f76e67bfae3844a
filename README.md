# CCK coherence signature checker

CCK checks the memory ordering of one quadrant of a 32-core server processor's
validation silicon. Every cycle it takes a store commit and a load return from
each of four LLC home slices, eight events in all, and gives each a 4-bit
verdict 13 cycles later: PASS, or the reason the event is wrong (a bad CRC, a
misrouted line, an out-of-order store sequence, or a load that returned a value
older than one its core had already seen). It is built in ASAP7 at 1.0 GHz as a
top level with one ingress partition and four check banks, with 20 SRAM macros.

![Routed top level at 5ce24cb (cont-5ce24cb): ingress on the west, four banks, top logic on the east](runs/pictures/cck_top.final-5ce24cb.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the review
findings in [doc/design_review.rst](doc/design_review.rst) and the protocol
models in [doc/models.rst](doc/models.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Status

Release 1.1 (tag v1.1) is the design as built by one run of `make signoff`
from an empty build folder in a fresh clone of commit 4b3d09e
(clean-4b3d09e, runs/release-1.1.rst), which rebuilt every level to GDS,
ran `signoff run` at every level and the project's own checks, and
repeated every figure of the stage-by-stage runs of the tenth and
eleventh passes. `signoff run --release` then ran at every level on its
results.

Since the release, the top's flow has changed (runs/twelfth-pass.rst): it
balances its clock on each partition's insertion measured from the clock
pin with no driver on it, repairs hold on the registers that capture the
banks' outputs against the banks' output budget, swaps two boundary paths'
cells to SLVT, and lays its M5 and M6 straps in step with the ingress's.
The partitions' flow is unchanged. The top was built again on the
release's partitions and `make signoff` was continued at 5ce24cb on them
(cont-5ce24cb, runs/twelfth-pass.rst, section 5); `make signoff` from an
empty build folder has not been run since the release. Where each level
stands at this commit:

- **Bank**: **signed off**. `signoff run` and `signoff run --release` end
  SIGNOFF PASS, all 27 checks that apply passing: setup +8.7 ps at SS,
  hold +9.4 ps at FF (clean-4b3d09e, runs/release-1.1.rst, sections 3
  and 6; SIGNOFF PASS again in cont-5ce24cb).
- **Ingress**: **signed off**. `signoff run` and `signoff run --release`
  end SIGNOFF PASS, all 27 checks that apply passing: setup +5.1 ps at SS,
  hold +5.0 ps at FF, no pin over the slew limit, after the ECO stage's
  two rounds (clean-4b3d09e, sections 2, 3 and 6; SIGNOFF PASS again in
  cont-5ce24cb).
- **Top**: **not signed off**. `signoff run` ends SIGNOFF OPEN with every
  check that applies passing but the die area goal, which is open on its
  pending row (70,906 um2 against 66,500, three attempts recorded): setup
  +16.1 ps at SS, hold +7.8 ps at FF, IR drop 0.682% against 2.25%
  (signoff-top-5ce24cb, runs/twelfth-pass.rst, section 5, after its
  figures were recorded from cont-5ce24cb). `signoff run --release` has
  not been run on this top; at release 1.1 it ended SIGNOFF FAIL on the
  die area alone.
- Still open: the die area; flat timing, which meets setup (+5.7 ps), hold
  (+5.0 ps) and the skew limit (97.2 ps at SS, 56.3 ps at FF, against
  100) and every budget at FF, but shows three paths over their budgets at
  SS (four port groups): bank 3's verdicts and scan inputs and one
  ingress-to-bank-2 path by 3 ps (runs/twelfth-pass.rst, section 5); and
  the ingress-to-bank pins, which face each other across the vertical
  channel but not on one track. Each stands in `signoff/pending`.

Release 1.0 (tag v1.0, runs/release-1.0.rst) was built the same way at
commit 68b9abc and signed off no level. Between the two releases, seven
passes of runs (runs/fifth-pass.rst to runs/eleventh-pass.rst) changed the
flow; the RTL is frozen at commit fa4693e (specification, section 19), and
its simulation-only assertions have since been qualified by reset, with
the synthesized netlists unchanged.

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
(eco2-ing, runs/eleventh-pass.rst, section 2). The twelfth pass found
that the top's clock balance counted a driver twice: a partition's own
clock report counts from its SDC's driving cell on the clock port, and
the top added it to a pin arrival that already holds the top's own
buffer, so its registers sat 23 to 38 ps after the partitions' at SS in
flat timing; read from the pin with no driver (the bank's 344.8 ps rather
than 385.7 at SS), the levels' means now lie within 17 ps of each other
(runs/twelfth-pass.rst, section 1).

| Item | State |
|---|---|
| Specification, interface, review table, protocol models | closed |
| RTL at full size, bench and reference model | closed; RTL frozen at fa4693e |
| Mutants and coverage | clean-4b3d09e under the release bars: bank 29 of 30 and 20 of 20 control mutants (test=epochs), ingress 29 of 30 and 17 of 20, top 26 of 30 and 17 of 20 (bars 26 and 14; signoff-c1394ee had 28 and 20 at the top); each survivor and why the bench does not catch it in runs/mutants.rst; coverage 100% |
| Synthesis and placement of every level | closed |
| Bank: routing, ECO, GDS, hand-off views, sign-off | **SIGNOFF PASS**, and PASS under the release bars (clean-4b3d09e, runs/release-1.1.rst, sections 3 and 6): 0 router violations, setup +8.7 ps at SS, hold +9.4 ps at FF; the same figures as cont-62e30f1 and clean-2d3505b. In release 1.0 (release-68b9abc) SIGNOFF OPEN on port skew (57.1 ps) and 8 scan_out port buffers |
| Ingress: routing, ECO, GDS, hand-off views, sign-off | **SIGNOFF PASS**, and PASS under the release bars (clean-4b3d09e, sections 2, 3 and 6): setup +5.1 ps at SS, hold +5.0 ps at FF, no pin over the slew limit, 0 router violations, after the ECO stage's two rounds; 99.8 um wide. The same figures as cont-62e30f1 (runs/eleventh-pass.rst, sections 2 and 5). In release 1.0, setup -58.1 ps |
| Top: routing, ECO, GDS, hand-off views | closed to GDS on release 1.1's partitions with the flow of 5ce24cb (p12-top, runs/twelfth-pass.rst, section 4; cont-5ce24cb): 0 router violations; flow setup +16.1 ps at SS, hold +7.8 ps at FF after the ECO stage, no pin over the slew limit. Release 1.1's top (clean-4b3d09e): +11.4 and +8.5 ps |
| Top: sign-off | SIGNOFF OPEN on the die area goal alone (signoff-top-5ce24cb, runs/twelfth-pass.rst, section 5): setup +16.1 ps, hold +7.8 ps, slew, clocks, IR (0.682%) and the partitions' sign-off pass; in cont-5ce24cb itself SIGNOFF FAIL on the record of figures, which the new top changed, and then recorded. At release 1.1, SIGNOFF OPEN, and FAIL under the release bars, on the die area alone; in release 1.0, SIGNOFF OPEN on slew, the partitions' state and the die area |
| Flat timing at SS and FF, skew across the hierarchy | run (cont-5ce24cb, runs/twelfth-pass.rst, section 5): worst setup +5.7 ps at SS and hold +5.0 ps at FF, skew 97.2 ps at SS and 56.3 ps at FF within 100; every budget of the specification, section 15.2, met at FF, and three paths over at SS: bank 3's vd_* (291.2 of 245 ps) and scan_in (825.8 of 800), and one ingress-to-bank-2 path (3.7 and 2.4 ps over the two budgets that count it) (signoff/pending); its self-test passes. At release 1.1 (clean-4b3d09e): two groups over at SS and two at FF; in release 1.0: setup -53.7 ps, 16 groups over at SS and 9 at FF |
| Static IR drop | bank 0.485% and ingress 0.439% against 0.75% (clean-4b3d09e); top 0.682% (VDD) and 0.639% (VSS) against 2.25% (cont-5ce24cb, as clean-4b3d09e) |
| Four-state reset simulation of the RTL, scan flush of placed netlists | closed |
| Final floorplan and scan checks of the routed levels | pass at every level (clean-4b3d09e); the routed top with its partitions' netlists flushes every chain |
| make signoff from a clean checkout | run once from an empty build folder at 4b3d09e (clean-4b3d09e, runs/release-1.1.rst, section 1): 17 of 19 steps pass, and the two others, flat timing and the pin line-up, fail on their pending rows. Run at 68b9abc for release 1.0 (release-68b9abc, runs/release-1.0.rst). Not run from an empty build folder at 5ce24cb: continued there on release 1.1's partitions (cont-5ce24cb, runs/twelfth-pass.rst, section 5), with the results in this table. Runs between the releases failed, were stopped or were continued on earlier stages (runs/seventh-pass.rst to eleventh-pass.rst) |
| Pin tables, hand-off folder, integration notes | pin tables and their check (41 of 42 pass in cont-5ce24cb; the ingress-to-bank pairs are not on one track, signoff/pending), make handoff with its manifest (cont-5ce24cb; built from the clean checkout at 4b3d09e for release 1.1), doc/integration.rst |
| Releases | 1.1: tagged v1.1 on the commit that records its run (runs/release-1.1.rst); bank and ingress signed off, the top not (die area). 1.0: tagged v1.0 (runs/release-1.0.rst); no level signed off |

## Targets and measured results

Each figure names the run that produced it; run names are in the run table
(runs/runs.rst). clean-4b3d09e is the one run of make signoff from an
empty build folder at commit 4b3d09e that release 1.1 rests on
(runs/release-1.1.rst); where the stage-by-stage runs before it gave the
same figure, they are named beside it, and release 1.0's figure
(release-68b9abc) is given where it differs. cont-5ce24cb is make signoff
continued at 5ce24cb on release 1.1's partitions with the top built again
(runs/twelfth-pass.rst, section 5); the top's and flat timing's figures
are its. Timing is at SS (setup) and
FF (hold) in mode func with scan, clock gates, 5% OCV and 30 ps setup
uncertainty. Figures that rest on the memories' typical-only views are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS | bank: sign-off setup +8.7 ps at SS, hold +9.4 ps at FF (release 1.0: +10.3, +7.6) | clean-4b3d09e (as cont-62e30f1, clean-2d3505b); release-68b9abc |
| | | ingress, after the ECO stage's two rounds: sign-off setup +5.1 ps at SS, hold +5.0 ps at FF (release 1.0: -58.1, +8.5) | clean-4b3d09e (as cont-62e30f1); release-68b9abc |
| | | top: sign-off setup +16.1 ps at SS, hold +7.8 ps at FF; flat: +5.7 ps at SS, +5.0 ps at FF (release 1.1: +11.4, +8.5; release 1.0: +7.9, +9.2; flat -53.7, +6.6) | cont-5ce24cb; clean-4b3d09e; release-68b9abc |
| Latency | fixed, at most 15 cycles | 13 cycles, also counted on the routed netlists of the assembled top | clean-4b3d09e: signoff bench at every level and make gate-bench |
| Throughput | 8 events a cycle | 8000 events a kilocycle | clean-4b3d09e: signoff bench |
| Cells, bank | 20,000 estimate | 23,941 routed (20,149 synthesized) | clean-4b3d09e (sign-off and check-final) |
| Cells, ingress | 25,000 estimate (32,000 corrected) | 43,789 routed, after the ECO stage (32,705 synthesized) | clean-4b3d09e |
| Cells, top own logic | 9,000 estimate (5,000 corrected) | 9,813 placed, after the ECO stage (4,917 synthesized); release 1.1: 9,499; 111,136 synthesized logic cells in the whole checker, every partition copy counted (the sign-off command's all_levels_cells) | cont-5ce24cb; clean-4b3d09e |
| Utilization | banks 52%, ingress 54% at start | bank 57.6% and ingress 46.0% routed, the ingress at 99.8 um (54% at 78.6 um did not route, runs/third-pass.rst section 1) | clean-4b3d09e |
| Top outline | about 1.5 to 1, channels at most 10 um; die at most 66,500 um2 | 334.5 x 212.0 um (1.58), 70,906 um2, 8.064 um channels; the area goal is missed (signoff/pending) | floorplan, commit 2feb604; clean-4b3d09e |
| SLVT share | at most 25% | bank 0.1% (16 cells), ingress 0.6% (270) (clean-4b3d09e), top own logic 2.1% (202; 38 at release 1.1, before the ECO stage's swaps on two boundary paths) routed | cont-5ce24cb (check-final) |
| Scan | eight chains per partition | eight per level; flush of placed and routed netlists passes, the assembled top included | check-floorplan, scan-flush at 2feb604; scan-flush-final in clean-4b3d09e |
| Skew across the hierarchy | within 100 ps | flat: register clock arrivals spread 97.2 ps at SS and 56.3 ps at FF; bank alone 74.6 ps, ingress alone 106.2 ps (clean-4b3d09e), top 79.7 ps by the sign-off command's clock_skew | cont-5ce24cb |
| Static IR drop | 0.75% per partition, 2.25% top | bank 0.485% (3.4 mV), ingress 0.439% (3.1 mV) (clean-4b3d09e); top 0.682% (4.8 mV) on VDD and 0.639% on VSS; map in runs/pictures/cck_top.ir.png | cont-5ce24cb (as clean-4b3d09e) |
| Power | about 150 to 175 mW for the checker (estimate) | checker 152.2 mW on the workload by the top's run, the ingress counted; bank 28.3 mW, ingress 35.5 mW (estimates: typical-only macro views) | cont-5ce24cb; partitions clean-4b3d09e (release 1.0: 151.7 mW) |
| Coverage | 90% of lines and branches | 100% and 100% at every level | clean-4b3d09e (release bars) |
| Mutants | the sign-off command's bars, 26 of 30 and 14 of 20 | bank 29 of 30 and 20 of 20 control mutants, ingress 29 of 30 and 17 of 20, top 26 of 30 and 17 of 20; each survivor in runs/mutants.rst | clean-4b3d09e (release bars) |
| Flat timing at SS and FF | boundary paths within budget | run; worst setup +5.7 ps and hold +5.0 ps; against the budgets of the specification, section 15.2, every group met at FF; at SS bank 3's vd_* and scan_in over, and one ingress-to-bank-2 path over its bk_* and in_* budgets by 3 ps (signoff/pending) | cont-5ce24cb |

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
