=========================================================================
Run record: twelfth pass, the top's clock balance and boundary budgets
=========================================================================

Release 1.1 (clean-4b3d09e, runs/release-1.1.rst) left flat timing with
four port groups over their budgets (specification, section 15.2): the
ingress's ig_* at SS (445.6 of 405 ps), bank 3's scan_in at SS (840.9 of
800 ps), and banks 2 and 3's vd_* at FF (-38.9 and -49.5 of -35 ps); and
the pin line-up with 3 of 42 checks failing. This pass worked on the top
alone, on clean-4b3d09e's partitions, whose flow stages it did not
change. Each top run below was started by make in a scratch clone holding
a copy of clean-4b3d09e's build folder, with the thread count given. Slack
is in ps at SS (setup) and at the worst of SS, TT and FF (hold), in mode
func; figures through the memories rest on their typical-only views and
are estimates.

1 The partitions' insertion as the top counts it (p12-views)
============================================================

The flat timing of clean-4b3d09e was read again by a scratch STA session
that loads the design as make flat-timing does and reports the clock
arrival at each partition's clock buffer and the paths through the three
budget misses. The top's registers sat after the partitions' at both
corners (mean register clock arrival, flat timing of clean-4b3d09e):

.. table:: Mean register clock arrival in flat timing, clean-4b3d09e (ps)

   ==========  ===========  ===========
   Copy        SS           FF
   ==========  ===========  ===========
   top         543.4        318.3
   u_bank0-3   505.3-520.7  294.5-313.4
   u_ingress   510.2        302.4
   ==========  ===========  ===========

yet the top's balance had read them equal at the route stage (at SS: top
610.1, partitions 614.8 to 621.4, each a partition's clock pin arrival
plus the insertion of its own clock report). A bank's registers sat
about 350 ps after its clock pin in flat timing at SS (bank 3: mean 507.1
less a pin arrival of 156.9 ps, midway between early and late), against
385.7 ps in the bank's clock report. That report counts from the driving
cell that the bank's SDC puts on its clock port (a BUFx4f), and the top,
which counts its own buffer at the pin already, counted a driver twice.

The hand-off view session of each partition now also writes the mean
register arrival from the clock pin with no driver on it (it has none,
since the views are written without drivers), one file a corner beside
the view, and the top's balance reads those. The partition views were
written again by make from clean-4b3d09e's routed partitions; the views
compared with clean-4b3d09e's (the bank's Liberty at SS and FF, the
ingress's at SS and TT, both LEF files and two trial views) were the same
to the byte:

.. table:: Partition insertion by the two measures (ps)

   =========  ========================  ========================
   Partition  Own clock report           From the pin, no driver
              SS / TT / FF               SS / TT / FF
   =========  ========================  ========================
   bank       385.7 / 280.4 / 222.2      344.8 / 258.1 / 208.5
   ingress    324.0 / 239.5 / 193.9      286.7 / 220.5 / 182.3
   =========  ========================  ========================

2 First attempt on ig_*: the registers beside the ingress's pins
================================================================

The path of ig_window[2] in flat timing at SS: the register in the top's
east strip, clocked at 580.8 ps, 136.1 ps to its output, an inverter,
three BUFx12f wire buffers across the die (about 230 ps of cells and wire
to the ingress's pin), then the ingress's port buffer; 308.6 ps of setup
slack, 445.6 ps used of the ingress's 405 ps budget.

The 27 registers, with the 27 inverters between them and the pins, were
put in a placement region beside the ingress's ig_* pins, which stand on
its east edge level with the middle channel:

- p12-region (8 threads; with the M5 and M6 straps of section 4): a
  region over the vertical channel at the pins and the middle channel's
  west 24 um. Placement and the clock tree came out as before, but the
  route stage's global route left 29 overflowing g-cells, all in the
  middle channel at x = 128 to 134 um, among the ingress-to-top buses
  (tp_*) and the ig_window nets; on its parasitics the top's clock
  branches read 657.7 to 728.5 ps at SS against 581.8 to 612.9 ps in
  clean-4b3d09e, and the balance added 32 delay buffers. Stopped in its
  ECO stage;
- p12-region-b (6 threads; the same with the insertion of section 1): 45
  overflowing g-cells, branches 610.4 to 684.5 ps, and the route stage's
  repair stopped on its buffer count (RSZ-0060);
- p12-channel (4 threads, two runs: with the straps of section 4 and
  without): the region in the vertical channel only, 14 um up from the
  middle channel. Global placement diverged in both (GPL-0305).

The middle channel's buses fill its horizontal tracks (the route stage
already keeps less in reserve on M4 and M6 there), and the channel has no
room for the registers' own wires. This attempt is given up. The ig_*
paths now keep their registers in the strip, and the ECO stage swaps the
register, the inverter and the wire buffers of each bit to their SLVT
twins (same footprint), with the top's registers no longer late
(section 1).

3 The verdict registers beside their banks (p12-verdicts)
=========================================================

With the top's registers brought earlier, the vd_* paths that use most of
a bank's setup budget at SS get less: bank 3's store verdict
(st_verdict_q[15]) stood 4 wire buffers north of the bank, towards the
out_verdict register it feeds (233.7 ps of 245 in clean-4b3d09e). The 240
registers that capture vd_* (and the reset gates in front of them) were
put in four regions in the channel between each bank and the strip:

- with section 2's region as well (8 threads): placement and the clock
  tree came out well (branches 385.6 to 436.4 ps at SS), its global route
  was still removing overflow after 26 extra iterations and was stopped;
- alone (6 threads, two runs: with the straps of section 4 and without):
  the top's clock branches read 554.1 to 604.1 ps at SS after the tree
  (429.8 to 477.4 without the regions), the clock stage's hold repair
  found 755 endpoints and added 1,468 buffers, and detailed placement
  failed (DPL-0036): the buffers could not all be placed in the 6 um
  channel regions.

This attempt is given up; the vd_* budgets at SS are read in section 5
without it.

4 The top kept (p12-top, 6 threads)
===================================

The top is built as in clean-4b3d09e with:

- the partitions' insertion of section 1 in the clock balance (route
  stage and ECO stage);
- the ECO stage's hold repair on the 240 registers that capture vd_*,
  with 27 ps more hold uncertainty than the SDC's 8 ps for the while: a
  bank's outputs change about 70 ps after its mean register clock at FF,
  and its SDC only promises 35 ps plus the 8 ps uncertainty, so the top's
  hold slack on these paths must be at least 70 - 35 - 8 = 27 ps for the
  budget to hold whatever the bank's own delay;
- the ingress-to-bank-3 scan hops' 19 repeaters and the ig_* paths' 132
  cells swapped to SLVT in the ECO stage;
- the top's M5 and M6 straps in step with the ingress's (offsets 4.188 and
  4.545 um from the top's core instead of 0.3 and 0.513), so that a track
  the ingress leaves free of its straps is free of the top's too.

.. table:: p12-top by stage

   ==========  =====================================================  ===========  =====
   Stage       Clock (ps at SS)                                       Setup (SS)   Hold
   ==========  =====================================================  ===========  =====
   clock tree  groups 542.1-548.9, own 548.5; 467 hold buffers        n/a          n/a
   route       groups 596.5-604.2, own 592.3; 0 overflowing g-cells   -62.4        +0.8
   ECO 1       on the extracted wires partitions 557.3-572.1, own      +16.1        +7.8
               532.0: one delay buffer out of each group; 726 hold
               buffers on 366 endpoints, 974 cells new or changed,
               1,561 nets routed again in 20.5 min, 0 violations
   ECO 2       nothing to mend; eco.odb kept                          +16.1        +7.8
   final       9,813 placed cells of the top's own (sign-off)           +16.1        +7.8
   ==========  =====================================================  ===========  =====

The route stage's worst path is the half-cycle scan hop from bank 0's
chain-end latch into the top's segment (-62.4 ps), which with the top's
registers no longer late has 35 ps less; the ECO stage's sizing took it.
A second run with the grid's own strap offsets (p12-top-grid0, 6 threads)
read +24.4 / +3.3 ps after its first ECO round and was stopped there.

The pin line-up check (make pin-assignment's script) run on p12-top's
floorplan database with clean-4b3d09e's routed partitions passed 41 of 42
checks: the 848 event inputs and 8 scan inputs each on their partner's
track; the 1,260 ingress-to-bank pairs still fail (1,021 off track), since
both partitions place those pins.

5 make signoff continued at 5ce24cb (cont-5ce24cb)
==================================================

The flow changes of sections 1 and 4 were committed (5ce24cb), and make
signoff was continued on p12-top's clone at that commit
(``make signoff PARTITION_THREADS=7 THREADS=12``): the partitions' and the
top's flow stages were found up to date by their digests (2 s and 7 s),
so the levels are clean-4b3d09e's partitions and p12-top.

.. table:: cont-5ce24cb, the tool's lines

   =====================  ======  =========================================================
   Step                   Result  Line
   =====================  ======  =========================================================
   signoff-partitions     pass    SIGNOFF PASS cck_bank: 27 passed; SIGNOFF PASS cck_ingress:
                                  27 passed
   signoff-cck_top        FAIL    SIGNOFF FAIL cck_top (not signed off): 27 passed; failed:
                                  record; open: goals
   flat-timing            FAIL    FLAT-TIMING FAIL (4) at SS; FLAT-TIMING PASS at FF
   flat-timing-selftest   pass    the slowed reset net misses its budget, and nothing else
                                  changed
   pin-assignment         FAIL    41 passed, 1 failed
   handoff, self-tests    pass
   scan-flush-final       pass    the routed top with its partitions' netlists flushes
                                  every chain
   gate-bench, self-test  pass    latency counted on the routed netlists of the assembled top
   check-final, 3 levels  pass    top: 202 of 9,813 cells SLVT (2.1%)
   four-state, self-test  pass
   summary                        signoff: 16 passed, 3 failed
   =====================  ======  =========================================================

The top's record check failed on two figures that the new top changes,
cell area (1,566.6 against 1,534.8 um2 recorded) and wire length
(178,134 against 174,010 um): the figures were recorded from this run's
database by ``signoff run --only size,routing,slack,power --record`` and
``--only placement,structure --record`` (cell area, wire length, setup
0.01606 ns, hold 0.007837 ns, power 152.15 mW). Then ``signoff run`` at the top
again, in the same clone with those figures (signoff-top-5ce24cb, 8
threads): SIGNOFF OPEN cck_top (not signed off): 28 passed; open: goals;
the goals stay open on the die area alone (signoff/pending).
``signoff run --release`` was not run on this top. The top's other figures: setup
+16.1 ps at SS, hold +7.8 ps at FF, IR drop 0.682% on VDD and 0.639% on
VSS (the map, pictures/cck_top.ir.png, drawn again from this run), skew
79.7 ps (clock_skew), clock slew 39.4 ps, port skew 13.1 ps, power
152.15 mW, 9,813 placed cells. Its layout is
pictures/cck_top.final-5ce24cb.png.

.. table:: Flat timing, clean-4b3d09e against cont-5ce24cb (ps)

   ===================================  =========================  ================
   Figure                               clean-4b3d09e              cont-5ce24cb
   ===================================  =========================  ================
   worst setup at SS / hold at FF (ps)  +5.7 / +5.0                +5.7 / +5.0
   register clock spread SS / FF (ps)   97.2 / 59.1                97.2 / 56.3
   mean arrival at SS: top              543.4                      532.6
   mean arrival at SS: banks            505.3-520.7                534.6-549.2
   mean arrival at SS: ingress          510.2                      549.3
   ingress ig_* at SS (budget 405)      445.6                      269.4
   banks' vd_* at FF (budget -35)       -38.9, -49.5 (banks 2, 3)  -13.8 to -23.1
   bank 3 scan_in at SS (budget 800)    840.9                      825.8
   bank 3 vd_* at SS (budget 245)       233.7                      291.2
   ingress bk_* at SS (budget 360)      359.7                      363.7
   bank 2 in_* at SS (budget 385)       384.3                      387.4
   groups over budget                   2 at SS, 2 at FF           4 at SS, 0 at FF
   ===================================  =========================  ================

What the figures say:

- ig_* is closed: the SLVT cells and the top's registers no longer late
  took 176 ps off the share.
- The vd_* hold budget is closed at every bank by the ECO stage's repair
  against it (726 hold buffers).
- Bank 3's scan_in gained 15 ps from the SLVT repeaters and stays 25.8 ps
  over: its path is the ingress's chain-end latch (clocked 91.5 ps after
  bank 3's mean at SS in clean-4b3d09e), the ingress's port buffer, the
  top's four repeaters and bank 3's port buffer; what is left lies in the
  partitions (section 6).
- Bank 3's vd_* at SS went over: the store verdict registers stand north
  of bank 3 towards out_verdict, as before, and the banks' registers now
  arrive with the top's rather than 36 ps before them, so the path has
  that much less (section 3's regions would have taken the long wire
  off this path).
- The ingress-to-bank-2 path (bk_diag[170] into in_diag[105]) uses 3.7
  and 2.4 ps more than the two budgets that count it from each side; it
  had 0.3 and 0.7 ps to spare in clean-4b3d09e.

6 Open, and what comes next
===========================

- Bank 3's vd_* at SS: the store verdict registers (st_verdict_q and
  ld_verdict_q of slice 3) held beside bank 3 without the hold buffers
  landing in the same region: a region wide enough for the clock stage's
  buffers, or the verdict pins of out_verdict on the east edge level with
  the bank that makes them, so that the placer keeps the registers there.
- Bank 3's scan_in at SS: the ingress's chain-end latches driven from an
  early point of its tree, or its scan_out pins moved east along its south
  edge towards bank 3's scan_in pins; both are ingress changes.
- The ingress-to-bank pin line-up (1,021 of 1,260 pairs) and the 3 ps on
  the ingress-to-bank-2 path: both partitions place those pins on M4 and
  M6, each off its own M6 straps, which fall at different heights in each
  bank band; with both sides' bus pins on M4, which carries no strap in
  either partition, the pairs can share one track.
- Every figure of this pass rests on a continued run; make signoff from
  an empty build folder has not been run at 5ce24cb.

