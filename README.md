# CCK coherence signature checker

CCK checks the memory ordering of one quadrant of a 32-core server processor's
validation silicon. Every cycle it takes a store commit and a load return from
each of four LLC home slices, eight events in all, and gives each a 4-bit
verdict 13 cycles later: PASS, or the reason the event is wrong (a bad CRC, a
misrouted line, an out-of-order store sequence, or a load that returned a value
older than one its core had already seen). It is built in ASAP7 at 1.0 GHz as a
top level with one ingress partition and four check banks, with 20 SRAM macros.

![Routed top level: ingress on the west, four banks, top logic on the east](runs/pictures/cck_top.route.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the review
findings in [doc/design_review.rst](doc/design_review.rst) and the protocol
models in [doc/models.rst](doc/models.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Status

The design is **not signed off**. Every level now has a routed database
with no router violations, a GDS and a sign-off run in both modes at every
corner, and flat timing has run at SS and FF; every miss stands in
`signoff/pending`. The bank misses sign-off by small margins. The ingress
was widened from 78.6 to 99.8 um, because its seen table's wiring
overflowed M3 and M5 at the planned width, and misses setup by 64.6 ps. The
top's clock tree feeds the partitions' clock pins from the port by a trunk
of their own and is balanced again on the global routes (runs/second-pass.rst,
sections 1 and 6); the top misses sign-off mainly on static IR drop (7.6%
against 2.25%), port buffers and hold at its west inputs. Skew across the
hierarchy is 84.1 ps at SS and 63.4 ps at FF in flat timing. The RTL is
frozen at commit fa4693e (specification, section 19).

| Item | State |
|---|---|
| Specification, interface, review table, protocol models | closed |
| RTL at full size, bench and reference model | closed; RTL frozen at fa4693e |
| Mutants and coverage | bank 29 of 30 and 20 of 20 (test=epochs), top 28 of 30 and 20 of 20, coverage 100% |
| Synthesis and placement of every level | closed |
| Bank: clock tree, routing, GDS, hand-off views | closed to GDS: 0 router violations |
| Bank: sign-off | SIGNOFF OPEN: hold at FF -1.5 ps on two scan-in paths, slew, port buffers, clock-pin slew at TT, 72 M4 DRC markers at a register file (signoff/pending); figures recorded in runs/signoff.csv |
| Ingress: routing, GDS, sign-off | SIGNOFF OPEN: 99.8 um wide, 0 router violations; setup -64.6 ps on 511 endpoints, slew, port buffers, two clock pins at TT, 38 M4 markers at a trace RAM (signoff/pending); hold, LVS and routing pass; figures recorded |
| Top: clock tree, routing, GDS, hand-off views | closed to GDS: 0 router violations, flow setup -23.6 ps at SS and hold -4.5 ps at FF after fill |
| Top: sign-off | SIGNOFF FAIL in its run, made before its misses were listed: setup -23.6 ps on scan hops, hold -8.3 ps at the west inputs, IR drop 4.8% and 7.6%, 861 port buffers, slew, 300 M4 DRC markers, LEF obstruction layers, partitions not signed off, record (signoff/pending) |
| Flat timing at SS and FF, skew across the hierarchy | run: worst setup -71.7 ps, worst hold -10.5 ps, skew 84.1 and 63.4 ps; its boundary budget table is not yet a faithful measure (signoff/pending) |
| Static IR drop | bank 0.485% and ingress 0.626% against 0.75%; top 4.82% (VDD) and 7.58% (VSS) against 2.25%, open |
| Four-state reset simulation of the RTL, scan flush of placed netlists | closed |
| Scan flush of routed netlists | bank, ingress and the assembled top pass on all eight chains |
| make signoff from a clean checkout | run once at 26069d5 (runs/first-pass.rst, section 7), before this pass's fixes; the runs of this pass were made stage by stage |

## Targets and measured results

Each figure names the run that produced it; run names are in the run table
(runs/runs.rst). Timing is at SS (setup) and FF (hold) in mode func with
scan, clock gates, 5% OCV and 30 ps setup uncertainty. Figures that rest on
the memories' typical-only views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS | bank routed: sign-off setup +16.8 ps at SS, hold -1.5 ps at FF (two scan-in paths) | signoff-fdf31a5 |
| | | ingress routed: sign-off setup -64.6 ps at SS, hold +0.7 ps at FF | signoff-90a0d67 |
| | | top routed: sign-off setup -23.6 ps at SS, hold -8.3 ps at TT; flat: -71.7 ps at SS, -10.5 ps at FF | signoff-c1394ee, flat-c1394ee |
| Latency | fixed, at most 15 cycles | 13 cycles; gate-level runs of the bank's netlists pass | signoff bench at 517155c; signoff gatesim, bank, 8761e33 |
| Throughput | 8 events a cycle | 8000 events a kilocycle | signoff bench, commit 517155c |
| Cells, bank | 20,000 estimate | 24,017 routed (20,149 synthesized) | route-1922d63 |
| Cells, ingress | 25,000 estimate (32,000 corrected) | 42,833 routed (32,705 synthesized) | route-505d2d7 |
| Cells, top own logic | 9,000 estimate (5,000 corrected) | 9,661 routed (4,917 synthesized) | route-c1394ee |
| Utilization | banks 52%, ingress 54% at start | bank 52.9% placed, 57.3% routed; ingress 42.5% placed at 99.8 um (54% at 78.6 um did not route) | route-1922d63, route-505d2d7 |
| Top outline | about 1.5 to 1, channels at most 10 um | 332.8 x 212.0 um (1.57), 8.064 um | floorplan, commit b8d7a10 |
| SLVT share | at most 25% | bank 0.4%, ingress 0.1% routed | route-1922d63, route-505d2d7 |
| Scan | eight chains per partition | eight per level; flush of placed netlists passes | check-floorplan, scan-flush |
| Skew across the hierarchy | within 100 ps | flat: register clock arrivals spread 84.1 ps at SS, 63.4 ps at FF; bank alone 92.1 ps, ingress alone 57.9 ps (sign-off clock_skew) | flat-c1394ee, signoff-fdf31a5, signoff-90a0d67 |
| Static IR drop | 0.75% per partition, 2.25% top | bank 0.485% (3.4 mV), ingress 0.626% (4.4 mV); top 4.82% VDD, 7.58% VSS (53.1 mV) | signoff-fdf31a5, signoff-90a0d67, signoff-c1394ee |
| Power | about 150 to 175 mW for the checker (estimate) | checker 148.4 mW on the workload; bank 27.8 mW (19.6 mW of it macros), ingress 34.0 mW (estimates: typical-only macro views) | signoff-c1394ee, signoff-fdf31a5, signoff-90a0d67 |
| Coverage | 90% of lines and branches | 100% and 100% | signoff coverage, commit 56ef301 |
| Flat timing at SS and FF | boundary paths within budget | run; boundary slacks positive except the half-cycle scan hops (-71.7 ps); budget shares not yet measured faithfully | flat-c1394ee |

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
| `make LEVEL-cts`, `-route`, `-final` | clock tree, routing, and GDS with netlist and parasitics |
| `make LEVEL-handoff-views`, `handoff-LEVEL` | hand-off LEF and Liberty per corner (one session a corner), and the hand-off folder build/handoff/LEVEL (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff-LEVEL` | `signoff run` on a routed level into build/signoff/LEVEL |
| `make flat-timing`, `flat-timing-selftest` | timing across both levels at SS and FF from the sign-off runs' netlists and parasitics; its bad input slows the ingress |
| `make check-floorplan`, `check-final` | placed or routed design against the floorplan, utilization, SLVT share, pin sides and scan targets |
| `make four-state` | Icarus run from X with X-filled macros: no control output unknown after reset |
| `make scan-flush`, `scan-flush-final` | shifts patterns through every chain of the placed, or routed, netlists |
| `make power-sources` | the top's supply source points against scripts/power_sources.py |
| `make pictures` | layout pictures for runs/ |

Tools used from the machine: `signoff` (the project's sign-off; only SIGNOFF
PASS is signed off, and what it has not passed is listed in
`signoff/pending`), Yosys with read_slang, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make deps` installs the Debian packages `rumur`, for the models, and `tcl`, whose `tclsh` reads the outline for `scripts/power_sources.py`.
Build output goes to `build/`, which is never committed.
