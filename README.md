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

The design is **not signed off**. The RTL, the testbench, the protocol models
and every level's flow through placement are in place, and the landing checks
pass. The full `signoff run` has not been made at any level yet, so nothing is
listed in `signoff/pending`; its items are open until that run.

| Item | State |
|---|---|
| Specification, interface, review table, protocol models | closed |
| RTL at full size, bench and reference model, mutants, coverage | closed for the landing checks |
| Synthesis and placement of every level at -50 ps or better | closed, on ideal clocks |
| Clock trees, hold, routing, GDS, views after routing | open; the bank has a tree and a global route, its detailed route did not converge |
| Full sign-off, flat timing, skew, IR drop, power | open |
| Four-state reset simulation of the RTL, scan flush of placed netlists | closed |
| Scan flush of routed netlists | open |
| RTL freeze | not declared |

## Targets and measured results

Each figure names the run that produced it. Placement figures are at SS in
mode func with scan, clock gates, 5% OCV and 30 ps uncertainty, on ideal
clocks, and rest on a typical-only SRAM view, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS | placed WNS +105.6 ps bank, +7.6 ps ingress, +61.6 ps top | placement, commit fa4693e |
| Latency | fixed, at most 15 cycles | 13 cycles | signoff bench, commit 517155c |
| Throughput | 8 events a cycle | 8000 events a kilocycle | signoff bench, commit 517155c |
| Cells, bank | 20,000 estimate | 20,149 at BANK_LINES = 81 | synthesis, commit fa4693e |
| Cells, ingress | 25,000 estimate (32,000 corrected) | 32,705 | synthesis, commit fa4693e |
| Cells, top own logic | 9,000 estimate (5,000 corrected) | 4,917 | synthesis, commit fa4693e |
| Utilization at start | banks 52%, ingress 54% | 52.0%, 53.3% | placement, commit fa4693e |
| Top outline | about 1.5 to 1, channels at most 10 um | 311.6 x 212.0 um (1.47), 8.064 um | floorplan, commit fa4693e |
| SLVT share | at most 25% | 0% of cells at placement | placement, commit fa4693e |
| Scan | eight chains per partition | eight per level (check-floorplan) | placement, commit fa4693e |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | signoff mutants, commit 56ef301 |
| Coverage | 90% of lines and branches | 100% and 100% | signoff coverage, commit 56ef301 |
| Skew within 100 ps, hold at FF | | bank alone after its tree: skew 142.7 ps at SS (over), 83.8 ps at FF; hold +8.2 ps at FF at global route; other levels not yet run | runs/route-bank.rst |
| Static IR drop | 0.75% per partition, 2.25% top | not yet run | |
| Flat timing at SS and FF | boundary paths within budget | not yet run | |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs, for each level,
`signoff run --only lock,design,bench`, the mutation check of the top, the
flow through placement of cck_bank with its floorplan and scan check, and
`signoff run --early` on every level, the coverage check, the four-state
reset run and the bank's scan flush. Its last line counts the steps that
passed and failed.

| Command | What it does |
|---|---|
| `make ci` | the landing checks |
| `make bench` | the testbench's runs in Verilator (`make bench-64` at BANK_LINES = 64) |
| `make model` | the two Murphi models (needs `rumur`, outside CI) |
| `make cck_bank-place` | synthesis, floorplan and placement of a level (also `-synth`, `-floorplan`) |
| `make cck_bank-cts`, `-route`, `-final` | the bank's clock tree, routing, and its GDS and netlist |
| `make check-floorplan` | placed design against the floorplan and scan targets |
| `make four-state` | Icarus run from X with X-filled macros: no control output unknown after reset |
| `make scan-flush` | shifts patterns through every chain of the placed netlists |
| `make pictures` | layout pictures for runs/ |

Tools used from the machine: `signoff` (the project's sign-off; only SIGNOFF
PASS is signed off), Yosys with read_slang, OpenROAD, Verilator, KLayout and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make deps`
installs the Debian package `rumur` for the models. Build output goes to
`build/`, which is never committed.
