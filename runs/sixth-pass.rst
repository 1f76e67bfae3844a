=====================================================
Run record: sixth pass, lockup latches, skew, budgets
=====================================================

These runs follow the fifth pass (fifth-pass.rst). Each ECO run ran the
ECO stage (flow/lib/stage_eco.tcl) on a copy of the release run's routed
database of its level (release-68b9abc), in a folder of its own, with the
level's edits of this commit and the port budgets of section 3. The views,
the top and the sign-off runs were then run stage by stage on those
results in one folder. Slack is in ps at SS (setup) and at the worst of
SS, TT and FF (hold), after a new extraction; port skew, slew and the
verdicts are the sign-off command's own. Figures through the memories rest
on their typical-only views and are estimates. No make signoff from a
clean checkout has run on this commit.

1 Bank: lockup latches at the falling edge
==========================================

The fifth pass left the bank's port skew at 52.4 ps against 50: its edit
chose late port registers by the rising clock arrival, while the scan_out
ports' chain-end lockup latches open on the falling edge, which reaches
them up to 36 ps later, and no timed path starts at them. The edit now
also takes the storage cell behind each output port by connection (through
at most two buffers), measures a latch at the falling edge, and moves the
leaves of port registers later than 35 ps after the mean (15 ps under the
limit, for the shifts of the whole reroute, up to 7 ps in eco-bank-4).

On the release's routed bank it found the eight lockup latches 37.1 to
55.2 ps after the mean at the falling edge, and the verdict registers 55.4
to 58.8 ps after it, on nine leaves under three level-3 buffers; each of
the three got a new BUFx12 on its input net driving its late leaves.

.. table:: Bank ECO runs (flow figures after extraction)

   ===============================  ==============  ==============  ==============
   Figure                           route (kept)    eco-bank-4      eco-bank-5
   ===============================  ==============  ==============  ==============
   Setup WNS at SS                  +10.3           +19.0           +16.8
   Hold WNS, worst corner           +7.6            +7.3            +6.5
   Leaves moved                     n/a             4               9
   Router violations by pass        n/a             9,697 to 0      9,654, 1,505,
                                                    in 7 passes     1,245, 92, 1,
                                                                    1, 0
   Detailed route (min)             62.7 (7 thr.)   93.6 (6 thr.)   64.8 (8 thr.)
   Port skew, sign-off (ps)         57.1            52.4            36.5
   ===============================  ==============  ==============  ==============

The whole ``signoff run signoff/cck_bank.toml`` on eco-bank-5's final
database, with the budgets of section 3 (run signoff-bank-6, own folder,
4 threads, 25 min), passed 26 groups; the only failure was the pending row
for port skew, which found nothing under it ("nothing fails under the
pending row ... remove the row"): port skew 36.5 ps, 0 of 392 port
registers over, the latest scan_lockup_4 at 421.6 ps against a mean of
385.1. Setup +16.8 ps at SS, hold +6.5 ps at FF, IR drop 0.485%, power
28.4 mW (estimate), mutants 29 of 30 and 20 of 20, DRC, LVS, equivalence
and gate-level simulation pass. The row is removed; a second whole run
with the row gone is in section 6.

2 Ingress: clock skew on the seen table's update paths
======================================================

The ingress misses setup by 58.1 ps after the fourth pass's ECO (sizing on
the extracted wires). Its worst path runs from diag[84] through the seen
table's update into an entry register, and its launch clock arrives at
351.8 ps against the capture's 295.6 ps: the 56 ps of skew between the
diagonal registers' leaves and the entries' is the whole miss. The tree
levels are 38 to 44 ps apart at SS (read on the routed database: the
diagonal registers' leaf at 326 ps, its parent at 282, the level above at
244).

The failing endpoints of the routed database were grouped by the leaf
that launches them and the leaf that captures them (24 and 112 leaves).
The diagonal registers' leaves have 96 to 235 ps of setup slack on the
paths into them; the seen table's entry registers sit behind the rows'
clock gates, and their leaves launch failing paths as well as capture
them (the row 3 gate's leaf launches -68.1 ps with -28.2 ps on the paths
into it), so they can't move either way. The registers that capture the
diagonal paths outside the entries have 50 to 800 ps on their own paths.

The edit (flow/cck_ingress/eco.tcl) therefore drives each launching leaf
whose incoming paths have at least 60 ps one level higher (its input moved
from its parent's net to the parent's input net, about 40 ps earlier),
and puts one or two delay buffers (23 ps each) ahead of each capturing
leaf whose registers' own paths keep 20 ps after the delay. A port
register stays within 35 ps of the mean arrival either way. Sizing and
hold repair follow, as before.

.. table:: Ingress ECO runs (flow figures after extraction)

   ===============================  ==============  ==============  ==============
   Figure                           route (kept)    eco-1ba798b     eco-ing-skew
   ===============================  ==============  ==============  ==============
   Port budgets                     first           first           section 3
   Leaves one level higher          n/a             0               9
   Delay buffers ahead of leaves    n/a             0               106
   Cells new or changed             n/a             202             1,132
   Hold buffers                     n/a             23              950
   Nets routed again                n/a             636             2,298
   Detailed route (min)             n/a             57.2 (4 thr.)   38.0 (6 thr.)
   Setup WNS at SS                  -68.1           -58.1           -17.5
   Setup TNS at SS                  -6,033.0        -3,294.4        -183.7
   Hold WNS, worst corner           +6.1            +9.5            +2.5
   ===============================  ==============  ==============  ==============

The 950 hold buffers come from the new minimum budgets (section 3): the
event and scan inputs may now change 15 ps before the ingress's mean clock
arrival, which left 797 endpoints under the 10 ps margin of the repair.

The edit moved nine launching leaves one level up, the diagonal
registers' among them, and put 106 delay buffers ahead of 90 capturing
leaves, fewer than asked where a port register would have passed the port
skew. It left 15 launching leaves whose incoming paths lacked the room
(launching -68.1 to -13.2 ps, with -28.2 to +42.7 ps on the paths into
them), most of them the row gates' leaves. The worst path is now inside
the seen table::

   Startpoint: u_seen.g_row[7].g_entry[4].g_off_diagonal.seq_q[2]$_DFF_P_
   Endpoint:   u_seen.entry_newer_q[3]$_DFF_P_
   clock network delay, launch 347.5, capture 318.6
   data arrival 1271.9, required 1254.5, slack -17.5 (VIOLATED)

Its launch leaf belongs to row 7's clock gate and captures failing paths
itself, so skew can't take the 29 ps between the two leaves. A second run
of the same edits on eco-ing-skew's database (eco-ing-skew-2, an
experiment: the stage reads the routed database, not its own output) moved
one leaf and added two delay buffers, routed 121 nets with no violation in
38.8 minutes, and read -15.5 ps (TNS -91.4 ps) with hold +8.5 ps; the
flow keeps the single pass.

The whole ``signoff run signoff/cck_ingress.toml`` on eco-ing-skew
(signoff-ing-6, own folder, 4 threads, 22 min) passed 25 groups, with
slack open on the setup row (-17.5 ps, 43 of 13,659 endpoints) and the
record failing on that figure against the recorded -58.1 ps; hold +2.5 ps,
clocks (port skew included), slew, IR drop, DRC, LVS, equivalence,
gate-level simulation and mutants pass. The record was renewed with
``--only slack --record`` (section 6).

3 Port budgets from the routed floorplan
========================================

The first budgets (specification, section 15.1) count no inverter after a
flop's QN, no port buffer, no wire inside the sending partition and no
difference between the levels' clock arrivals, so flat timing in the
release run found most groups over them while every boundary path met
its timing (a bank's in_* used 237 to 358 ps against 91). The budgets are
now the largest share measured outside each partition in release-68b9abc,
with a margin, checked against each partition's own timing under the new
SDC with ``signoff run --only slack`` on the release's databases (own
--out):

* Bank, budgets as committed but scan_in at 880 ps: one group fails,
  setup -60.8 ps on 8 endpoints from scan_in[1] into load_e7[37]/SI. The
  first scan flops sit behind a clock gate whose branch, with the early
  derate, arrives 77 ps before the register that the SDC counts from, so
  the bank meets setup inside at most 819 ps. The budget is 800; the
  ingress-to-bank-3 hop, which uses 859.7 ps through up to four repeaters
  along the south margin, misses it and meets setup by 27.9 ps in flat
  timing. Every other bank group, the new minimums included, passed.
* Ingress, budgets as committed: setup unchanged (-58.1 ps, inside the
  seen table); hold -6.5 ps on 132 endpoints at FF from scan_in into the
  first scan flops, because the scan inputs' minimum went from 0 to -15 ps.
  The ECO stage's hold repair works on the new minimum (section 2).

The flat-timing check reads the budgets from the SDC; its parser took no
negative minimum and now does.

4 Top on the new partitions
===========================

The partitions' hand-off views were written from eco-bank-5 and
eco-ing-skew, one corner a session, and the top ran stage by stage at 8
to 10 threads.

4.1 From the clock tree on the release's placement (top-6a)
-----------------------------------------------------------

.. table:: Top on the new partitions (flow figures at SS and FF)

   ===============================  ==============  ==============
   Figure                           release         top-6a
   ===============================  ==============  ==============
   Clock tree: setup / hold         +13.4 / +10.0   +13.4 / +9.9
   Route: setup / hold              -0.3 / -1.1     -109.3 / +0.5
   ECO: setup / hold                +7.9 / +9.2     +8.9 / +10.2
   ===============================  ==============  ==============

The routed top missed setup by up to 109.3 ps on six half-cycle scan hops
from bank 0's chain-end latches into the first flops of the top's own
segment. bank 0's clock pin was reached at 344.0 ps at SS against 230.2 in
the release: six delay buffers stood ahead of its group buffer, four more
than in the release. The route stage balances the groups on global-route
parasitics in rounds (FLW-0054): bank 0 read 575.4 ps in the first round
and got two buffers, read 539.4 ps in the second (36 ps earlier, where the
other groups given one buffer each read about 26 ps later), and got four
more in the third. Measured on the extracted wires, bank 0 stood 116.6 ps
after the top's own registers, and the other four groups 19.3 to 39.3 ps
after them; the route stage's estimate had put the top's registers 75 ps
later than the extraction did. The cause inside the route stage's
estimate was not found.

The top's ECO edits now start by measuring the groups on the extracted
wires, as the route stage counts them, and take delay buffers out of a
group that is late (or add some to one that is early) by a buffer's 28 ps
or more: here four from bank 0 and one from each other group. The slew
and sizing edits and hold repair follow as before.

``signoff run signoff/cck_top.toml`` on top-6a (signoff-top-6a, own
folder, 8 threads) passed slack (setup +8.9, hold +10.2 ps), clocks, IR,
LVS, equivalence, gate-level simulation and mutants. It failed slew, on 3
pins at SS (worst wire2569/A at 381.1 ps against 320, the net from bank
0's scan_out[2] whose halfway point lies over bank 0, which the slew edit
leaves to its driver), and macros:lef/cck_ingress: the top's database held
the ingress's trial abstract, whose obstructions end at 203.063 um, while
the hand-off abstract written after the ECO ends them at 203.315 um,
where the ECO's cells now reach. The record also failed on power (116.9
mW against 151.7): the ingress's whole run had ended SIGNOFF FAIL on its
own record at that time, and the top counts only partitions whose runs
pass or stand open.

4.2 From the floorplan, with outline obstructions (top-6b)
----------------------------------------------------------

The abstracts now obstruct the whole outline on each routing and cut layer
that holds a shape (flow/lib/views.tcl), so that the trial and hand-off
abstracts of a partition are equal whatever the ECO adds; the bank's
already did. The trial and hand-off views were written again, compared
equal for both partitions, and the top ran again from its floorplan.

.. table:: Top from its floorplan on the new views (top-6b, 10 threads)

   ===============================  ==============  ==============
   Figure                           top-6a          top-6b
   ===============================  ==============  ==============
   Clock tree: setup / hold         +13.4 / +9.9    +10.6 / +9.9
   Route: setup / hold              -109.3 / +0.5   -80.1 / +0.2
   Groups on the extracted wires:   116.6, 19.3,    114.3, 17.0,
   bank 0, 1, 2, 3, ingress after   29.4, 29.8,     26.8, 27.1,
   the top's registers              39.3            36.6
   Delay buffers taken out          8               8
   ECO route (min), violations      17.7, 0         15.8, 0
   Final: setup / hold              +8.9 / +10.2    +11.9 / +10.0
   Pins over the slew limit         3               3
   ===============================  ==============  ==============

The route stage's rounds did the same as in top-6a (bank 0 575.4, 539.4
and 629.9 ps), so the ECO stage's new edit, not the route stage, sets the
groups on this flow; finding why the estimate moves after delay buffers
go in stays open.

``signoff run signoff/cck_top.toml --record`` on top-6b (signoff-top-6b,
own folder, 8 threads, 53 min) ended SIGNOFF OPEN: 25 groups passed,
macros among them (the outline abstracts agree with the layout), setup
+11.9 ps, hold +10.0 ps, IR drop 0.683% on VDD and 0.640% on VSS against
2.25% (map: runs/pictures/cck_top.ir.png, made by scripts/ir_map.py from
this run's solver output), clock slew 39.9 ps, port skew 17.9 ps. Open on
their pending rows: slew (3 pins, worst wire2579/A 370.8 ps), the die
area, and levels, where the ingress's run, SIGNOFF OPEN, judges its GDS
as not signed off. The top's power figure, 116.9 mW, counts only the
partitions whose runs pass, so it leaves out the ingress (35.2 mW in
signoff-ing-6b); the checker's power is about 152 mW by adding the two
(estimate, typical-only macro views). The record was renewed with this
figure and the others of the run.

5 Flat timing
=============

``make flat-timing``'s script (scripts/flat_timing.tcl, run by hand with
the same settings) on the final netlists of eco-bank-5, eco-ing-skew and
top-6b and the parasitics of their sign-off runs (flat-6b):

.. table:: Flat timing (flat-6b against release-68b9abc)

   ===================================  ===================  ===================
   Figure                               release-68b9abc      flat-6b
   ===================================  ===================  ===================
   Worst setup at SS (ps)               -53.7 (ingress)      -15.9 (ingress)
   Worst hold at FF (ps)                +6.6                 +2.5
   Register clock spread, SS / FF       90.5 / 69.7          96.6 / 69.3
   Worst scan hop slack at SS (ps)      +19.5                +23.5
   Port groups over their budgets       most (first          SS: 3, FF: 2
                                        budgets)             (section 15.2)
   Verdict                              FAIL                 FLAT-TIMING FAIL (4)
                                                             at SS, (2) at FF
   ===================================  ===================  ===================

The worst setup path is the ingress's own (the row-7 entry into
entry_newer_q[3], as in its sign-off run). The groups over the new budgets
are the ingress's tp_* (691.5 ps used of 605) and ig_* (431.9 of 405) and
bank 3's scan_in (859.7 of 800, the hop named in section 3) at SS, and
bank 1's vd_* (-41.7 of -35) and scan_out (-31.6 of -30) at FF. The
budgets came from the release's top; on top-6b the levels' mean register
clocks spread from 519.1 ps (bank 1) to 565.6 ps (the top's registers) at
SS, against 540.8 to 560.0 in the release, so the groups between the top's
registers and a partition moved by about that much. The top's ECO measures
a group by the partition's own insertion report, which put bank 1 36 ps
later than flat timing does; the skew across the hierarchy stays within
100 ps at both corners, with 3.4 ps to spare at SS. The ingress's own
clock skew is now 102.3 ps by the sign-off command's measure (43.5 ps in
the release), as its ECO intends.

6 Sign-off verdicts
===================

The last lines of the whole runs of this pass, in folders beside the
repository's build (so the lock comparison found no locked limits there
and did not apply; ``signoff run --only lock`` in the repository passes at
every level)::

   SIGNOFF PASS cck_bank: 26 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, goals, faults, record                  (signoff-bank-6b)
   SIGNOFF OPEN cck_ingress (not signed off): 26 passed; open: slack; not
     applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
                                                             (signoff-ing-6b)
   SIGNOFF OPEN cck_top (not signed off): 25 passed; open: electrical,
     levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults,
     record                                                  (signoff-top-6b)

signoff-bank-6b is the bank's second whole run, after the port skew row
was removed, with ``--record``; signoff-ing-6b the ingress's second, after
``--only slack --record`` renewed its slack figures (its first,
signoff-ing-6, failed only on the record); signoff-top-6b ran with
``--record``. runs/signoff.csv holds the figures of these three runs.

7 What is open
==============

* The ingress's setup, -17.5 ps inside the seen table (three attempts).
* The top's slew, 3 pins on this routing (three attempts).
* The die area (three attempts, third-pass.rst, section 1).
* Flat timing: the ingress's setup, and five port groups against the new
  budgets (section 5).
* The pin line-up across the top's margins and channels, not worked on in
  this pass.
* The route stage's clock group estimate, which moves after delay buffers
  go in (section 4.1); the ECO stage corrects the groups on the extracted
  wires.
* No make signoff from a clean checkout has run on this flow; every figure
  here comes from stage-by-stage runs on copies of the release's
  databases, and a clean run lays every level again with the new budgets.
