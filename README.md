# CCK coherence signature checker

CCK checks the memory ordering of one quadrant of a 32-core server processor's
validation silicon. Every cycle it takes a store commit and a load return from
each of four LLC home slices, eight events in all, and gives each a 4-bit
verdict 13 cycles later: PASS, or the reason the event is wrong (a bad CRC, a
misrouted line, an out-of-order store sequence, or a load that returned a value
older than one its core had already seen). It is built in ASAP7 at 1.0 GHz as a
top level with one ingress partition and four check banks, with 20 SRAM macros.

![Placed top level: ingress on the west, four banks, top logic on the east](runs/pictures/cck_top.place.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the review
findings in [doc/design_review.rst](doc/design_review.rst) and the protocol
models in [doc/models.rst](doc/models.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Status

The design is **not signed off**. The first full pass has taken the bank
and the ingress to GDS and through `signoff run`, and their misses stand in
`signoff/pending`. The bank routes clean and misses sign-off by small
margins. The ingress does not route: its seen table's wiring overflows M3
and M5 in the middle of the level (runs/first-pass.rst, section 4), and it
is carried to its GDS with 35,410 router violations. The top's clock-tree
stage stops in its hold repair (section 6 of that record), so the top has
no routed database yet, and flat timing has not run. The RTL is frozen at
commit fa4693e (specification, section 19).

| Item | State |
|---|---|
| Specification, interface, review table, protocol models | closed |
| RTL at full size, bench and reference model | closed; RTL frozen at fa4693e |
| Mutants and coverage of the top | closed at the landing checks (coverage 100%, mutants 26 of 30 and 17 of 20) |
| Mutants of the bank's own draw | open: 22 of 30 (bar 26), survivors in single lines' epoch logic and counter bits 10 to 12 |
| Synthesis and placement of every level | closed, on ideal clocks |
| Bank: clock tree, routing, GDS, hand-off views | closed to GDS: 0 router violations, SS setup +18.1 ps, FF hold +3.6 ps (flow, extracted) |
| Bank: sign-off | open: hold at FF -1.5 ps on two scan-in paths, slew, port buffers, clock-pin slew at TT, 72 M4 DRC markers at a register file, mutants, record (signoff/pending) |
| Ingress: routing, GDS, sign-off | open: GDS with 35,410 router violations after 35,713 overflowing edges at global route in the seen table's band; sign-off setup -124.7 ps, hold -3.1 ps; the floorplan needs more room |
| Top: clock tree against the partitions, routing, GDS | open: the clock groups balance within 7 ps at SS (965 to 973 ps), but hold repair stops at its buffer limit; no routed top |
| Flat timing at SS and FF, skew across the hierarchy | open: needs the top's sign-off run (scripts/flat_timing.tcl is ready) |
| Static IR drop | bank 0.485% against 0.75%; top not yet run |
| Four-state reset simulation of the RTL, scan flush of placed netlists | closed |
| Scan flush of routed netlists | bank and ingress pass on their routed netlists; top open |
| make signoff from a clean checkout | run once; partitions to GDS and sign-off, top stops at its clock tree (runs/first-pass.rst, section 7) |

## Targets and measured results

Each figure names the run that produced it; run names are in the run table
(runs/runs.rst). Timing is at SS (setup) and FF (hold) in mode func with
scan, clock gates, 5% OCV and 30 ps setup uncertainty. Figures that rest on
the memories' typical-only views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS | bank routed: sign-off setup +16.8 ps at SS, hold -1.5 ps at FF (two scan-in paths) | signoff-1922d63 |
| | | ingress routed: sign-off setup -124.7 ps at SS, hold -3.1 ps at FF | signoff-26069d5 |
| | | top placed: +61.6 ps (ideal clocks); no routed top | place-fa4693e |
| Latency | fixed, at most 15 cycles | 13 cycles; gate-level runs of the bank's netlists pass | signoff bench at 517155c; signoff gatesim, bank, 8761e33 |
| Throughput | 8 events a cycle | 8000 events a kilocycle | signoff bench, commit 517155c |
| Cells, bank | 20,000 estimate | 24,017 routed (20,149 synthesized) | route-1922d63 |
| Cells, ingress | 25,000 estimate (32,000 corrected) | 42,861 routed (32,705 synthesized) | route-26069d5 |
| Cells, top own logic | 9,000 estimate (5,000 corrected) | 4,917 synthesized | synthesis, commit fa4693e |
| Utilization | banks 52%, ingress 54% at start | bank 52.9% placed, 57.3% routed; ingress 57.7% routed | route-1922d63, route-26069d5 |
| Top outline | about 1.5 to 1, channels at most 10 um | 311.6 x 212.0 um (1.47), 8.064 um | floorplan, commit fa4693e |
| SLVT share | at most 25% | bank 0.4%, ingress 0.1% routed | route-1922d63, route-26069d5 |
| Scan | eight chains per partition | eight per level; flush of placed netlists passes | check-floorplan, scan-flush |
| Skew across the hierarchy | within 100 ps | bank alone 92.1 ps, ingress alone 53.6 ps (sign-off clock_skew); top clock groups within 7 ps at SS and 68 ps at FF before repair; flat figure not yet run | signoff-1922d63, signoff-26069d5, cts of cck_top at 26069d5 |
| Static IR drop | 0.75% per partition, 2.25% top | bank 0.485% (3.4 mV), ingress 0.624%; top not yet run | signoff-1922d63, signoff-26069d5 |
| Power | about 150 to 175 mW for the checker (estimate) | bank 27.8 mW on the workload, 19.6 mW of it macros (estimate: typical-only macro views) | signoff-1922d63 |
| Coverage | 90% of lines and branches | 100% and 100% | signoff coverage, commit 56ef301 |
| Flat timing at SS and FF | boundary paths within budget | not yet run | |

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
`$FLOW_HOME`. `make deps` installs the Debian package `rumur` for the models.
Build output goes to `build/`, which is never committed.
