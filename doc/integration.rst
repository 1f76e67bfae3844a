=====================================================
CCK coherence signature checker: integration notes
=====================================================

1 The design
============

CCK checks the memory ordering of one quadrant of the validation silicon. It
takes eight events a cycle on its west edge from the quadrant's four LLC home
slices and gives each a 4-bit verdict on its east edge 13 cycles later, with
no backpressure. It is one block, cck_top, on one clock, clk, at 1.0 GHz,
built in ASAP7 from one ingress partition (u_ingress) and four instances of
one check bank (u_bank0 to u_bank3), with 20 memory macros inside the
partitions. Its function, ports and registers are given in the design
specification and the interface description. These notes give what chip
integration needs beyond them: the hand-off views, the timing at the
boundaries, the clock, reset and scan as built, and the supply.

Every figure names the run that made it. The runs are listed in the run
table (runs/runs.rst). Figures marked as estimates rest on the memories'
typical-only views (section 8).

2 Hand-off views and pin map
============================

2.1 Hand-off folder
-------------------

make handoff fills one folder per level (cck_top, cck_ingress, cck_bank)
with the files below, and writes MANIFEST.tsv beside them. The manifest
gives each file's size and SHA-256, the commit checked out when it was
written, every working-tree change, every source of the build that differs
from that commit, and the results of flat timing.
``scripts/handoff.py verify FOLDER`` checks a received copy against it.

.. table:: Hand-off files of one level

   ==========================  ================================================
   File                        Contents
   ==========================  ================================================
   LEVEL.gds                   layout; the top's holds each partition's own
                               GDS, checked to have no empty or undefined cell
   LEVEL.lef                   abstract, obstructions on routing and cut layers
   LEVEL_SS.lib, _TT, _FF      timing model, one corner each
   LEVEL.v                     routed netlist
   LEVEL.spef                  parasitics; the kit has one extraction rule
                               set, so the one file serves every corner
   LEVEL.func.sdc, .shift.sdc  constraints of the two modes
   LEVEL.pins.csv              pin table: layer, edge, position and box
   flat_timing_SS.rpt, _FF     cck_top only: timing across both levels
   ==========================  ================================================

The top's LEF and Liberty describe the whole checker as one block. The
memories are drawn in every GDS as abstracts from their LEF (pins, supply
rails and outline), because the kit ships them without layout. The chip's
GDS must take the memories' real layouts in their place, and their DRC and
LVS are not covered by the checker's sign-off.

2.2 Outline and placement
-------------------------

The die is 334.512 x 211.968 um (70,906 um2). The outline derivation and the
layers are in the specification, section 16. The partition instances are
placed as below, all in orientation R0 (floorplan at commit 2feb604).

.. table:: Partition placement

   =========  ===========  ==================  ==================
   Instance   Master       Origin (um)         Size (um)
   =========  ===========  ==================  ==================
   u_ingress  cck_ingress  3.888, 4.032        99.792 x 203.904
   u_bank0    cck_bank     111.744, 163.008    199.584 x 44.928
   u_bank1    cck_bank     111.744, 110.016    199.584 x 44.928
   u_bank2    cck_bank     111.744, 57.024     199.584 x 44.928
   u_bank3    cck_bank     111.744, 4.032      199.584 x 44.928
   =========  ===========  ==================  ==================

The top's own logic fills the east strip from x = 319.392 um. The top routes
signals on M2 to M7 and uses M7 to M9 for its supply, with bumps on M9
(section 7).

2.3 Pin map
-----------

The pins of cck_top lie on three edges, as summarised below from its pin
table (make pin-assignment on the final databases of eco-1ba798b, the bank
as routed at 2feb604, and eco-fff24d4). The exact place of every pin is in
cck_top.pins.csv in the hand-off folder, and the ports are described in the
interface description, section 2.

.. table:: Pins of cck_top by edge

   =====  =====  ======  ======================================================
   Edge   Pins   Layers  Ports
   =====  =====  ======  ======================================================
   west   848    M6      ev_st_*, ev_ld_*, ev_timestamp
   east   222    M4, M6  out_verdict, out_err_valid, out_err_record,
                         out_cfg_valid, out_cfg_data
   south  19     M5      clk, rst_n, scan_en, scan_in[7:0], scan_out[7:0]
   north  0      --      none
   =====  =====  ======  ======================================================

The clock pin is at x = 107.724 um on the south edge, at the foot of the
vertical channel between the ingress and the banks, with rst_n and scan_en
beside it. The west pins face the home slices and the east pins the trace
buffer across the quadrant.

3 Port budgets
==============

3.1 The top
-----------

The checker's ports are timed against the budgets below. They count from
the mean clock arrival at the top's registers (specification, section
14.4). Every input is driven by a BUFx2_ASAP7_75t_R and every output loaded
with 10 fF.

.. table:: Budgets of cck_top (ps)

   ===========  ====  ===========  ===========  =====
   Ports        Dir   Func max     Shift max    Min
   ===========  ====  ===========  ===========  =====
   ev_*         in    350          350          0
   rst_n        in    350          350          0
   scan_in      in    400          4,000        0
   out_*        out   500          500          0
   scan_out     out   400          4,000        0
   ===========  ====  ===========  ===========  =====

scan_en is a static mode pin, held by case analysis (0 in func, 1 in
shift), so it carries no budget. The chip must therefore switch it with the
clock stopped or allow it several cycles to settle.

3.2 The partitions
------------------

Each partition is constrained by the budgets below, taken from its two SDC
files. They were derived from the routed floorplan (specification, section
15.2): each is the largest share that flat timing measured outside the
partition, with a margin, checked against the partition's own timing. The
last two columns give the worst use of each group in flat timing at SS
against the maximum and at FF against the minimum, over the four banks
where the group is a bank's (release-68b9abc, on which the budgets were
derived). A use above the maximum, or below the minimum, misses the budget.

.. table:: Partition port budgets and their use (ps)

   =========  =========  ===  ========  =========  =====  =====  ==========  ==========
   Partition  Ports      Dir  Func max  Shift max  Func   Shift  Used at SS  Used at FF
                                                   min    min
   =========  =========  ===  ========  =========  =====  =====  ==========  ==========
   ingress    ev_*       in   480       480        -15    -15    455.0       -10.4
   ingress    ig_*       in   405       405        0      0      380.7       120.7
   ingress    rst_n      in   626       626        0      0      336.5       132.0
   ingress    scan_in    in   510       4,110      -15    -15    492.0       -10.5
   ingress    bk_*       out  360       360        0      0      334.7       33.0
   ingress    tp_*       out  605       605        0      0      580.0       81.9
   ingress    scan_out   out  252       252        0      0      236.6       39.1
   bank       in_*       in   385       385        0      0      358.4       22.9
   bank       rst_n      in   626       626        0      0      427.4       140.5
   bank       scan_in    in   800       5,300      450    4,950  859.7       502.9
   bank       vd_*       out  245       245        -35    -35    220.5       -27.8
   bank       scan_out   out  275       275        -30    -30    261.3       -20.8
   =========  =========  ===  ========  =========  =====  =====  ==========  ==========

The SDCs set the drivers and loads below. The drivers are left out when the
partition's own Liberty views are written, because the timing model would
count them into every arc, so the Liberty carries no driver on the clock
or any other input.

.. table:: Drivers and loads of the partition SDCs

   =========  ===========================  ========================================
   Partition  Ports                        Driver or load
   =========  ===========================  ========================================
   ingress    clk                          BUFx4f_ASAP7_75t_R, pin Y
   ingress    ev_*, scan_in                BUFx2_ASAP7_75t_R, pin Y
   ingress    ig_*, rst_n                  SDFHx1_ASAP7_75t_R, pin QN
   ingress    bk_*                         3 fF
   ingress    tp_*, scan_out               4 fF
   bank       clk                          BUFx4f_ASAP7_75t_R, pin Y
   bank       rst_n, in_*                  SDFHx1_ASAP7_75t_R, pin QN
   bank       scan_in                      DLLx1_ASAP7_75t_R, pin Q
   bank       vd_*                         5 fF
   bank       scan_out                     4 fF
   =========  ===========================  ========================================

In flat timing of the levels at 5ce24cb (cont-5ce24cb, runs/twelfth-pass.rst,
section 5) every boundary path meets its budget at FF, and three paths
use more than theirs at SS: bank 3's store verdicts (vd_*, 291.2 of 245
ps), whose capture registers stand north of the bank towards the
out_verdict register; the scan hop from the ingress's chain ends to bank
3 (825.8 of 800 ps), which runs 95 to 150 um along the south margin and
which no budget can give both levels, since the bank meets setup inside a
scan_in budget of at most 819 ps (specification, section 15.2); and one
ingress-to-bank-2 path, 3.7 and 2.4 ps over the ingress's bk_* and the
bank's in_* budget. Each still meets setup (by 42.8 ps and more). The
boundary paths are listed in flat_timing_SS.rpt and flat_timing_FF.rpt in
the hand-off folder.

4 Clock
=======

Each partition builds its own tree from its clock pin. The top drives each
partition's pin by a short trunk of its own from the clock port and balances
its own registers, by delay buffers at SS, to each partition's pin arrival
plus the partition's insertion measured from its clock pin with no driver
on it, which the partition's hand-off view session writes beside each
corner's view (specification, section 14.1). The partition's own clock
report counts from its SDC's driving cell and reads 13 to 41 ps more. The two tables below hold every clock figure
of these notes, so that they can be brought up to date in one place.
Insertion is the mean clock arrival at a level's registers, measured from
its own clock pin. The tables give the partitions of clean-4b3d09e
(runs/release-1.1.rst), built by one run of make signoff from an empty
build folder, and the top built again on them at 5ce24cb with the
balance above, by make signoff continued at that commit (cont-5ce24cb,
runs/twelfth-pass.rst, section 5). The insertion from the pin was
written by the partitions' hand-off view sessions from clean-4b3d09e's
routed partitions (p12-views, the same run's section 1). Earlier trees
are in earlier runs' records.

.. table:: Clock arrival and insertion (ps)

   ==========================================  ===========  ======  ===========  ======================================
   Figure                                      SS           TT      FF           Run
   ==========================================  ===========  ======  ===========  ======================================
   bank insertion from its pin, no driver      344.8        258.1   208.5        p12-views (cck_bank_CORNER_clock.txt)
   bank insertion, its own report              385.7        280.4   222.2        clean-4b3d09e (final_clock.rpt)
   ingress insertion from its pin, no driver   286.7        220.5   182.3        p12-views
   ingress insertion, its own report           324.0        239.5   193.9        clean-4b3d09e (final_clock.rpt)
   top insertion at its own registers          533.3        394.4   315.9        cont-5ce24cb (final_clock.rpt)
   arrival at the u_bank0 to u_bank3 clk pins  202.6-218.5  --      --           cont-5ce24cb (latest of the corners)
   arrival at the u_ingress clk pin            278.6        --      --           cont-5ce24cb (latest of the corners)
   flat mean arrival, top registers            532.6        --      315.6        cont-5ce24cb (flat timing)
   flat mean arrival, bank registers           534.6-549.2  --      314.6-320.8  cont-5ce24cb (flat timing)
   flat mean arrival, ingress registers        549.3        --      320.9        cont-5ce24cb (flat timing)
   ==========================================  ===========  ======  ===========  ======================================

Skew and clock slew are given in the table below, with their limits.

.. table:: Skew and clock slew (ps)

   =========================================  ==================  =====  ============================
   Figure                                     Value               Limit  Run
   =========================================  ==================  =====  ============================
   skew across the hierarchy, SS / FF         97.2 / 56.3         100    cont-5ce24cb (flat timing)
   skew within the bank                       74.6                --     clean-4b3d09e (clock_skew)
   skew within the ingress                    106.2               --     clean-4b3d09e (clock_skew)
   skew within the top's own registers        79.7                --     cont-5ce24cb (clock_skew)
   port register skew, bank, SS / TT / FF     33.1 / 20.0 / 17.8  50     clean-4b3d09e
   port register skew, ingress, SS / TT / FF  32.9 / 23.2 / 18.5  50     clean-4b3d09e
   port register skew, top, SS / TT / FF      13.1 / 10.2 / 8.5   50     cont-5ce24cb
   clock slew at TT, bank / ingress / top     48.7 / 30.4 / 39.4  60     clean-4b3d09e; top cont-5ce24cb
   =========================================  ==================  =====  ============================

The skew within a partition is the sign-off command's clock_skew, which
includes the skew that the ECO stage gives on purpose to failing paths;
the specification's limit of 100 ps is on the spread across the
hierarchy, which flat timing measures over every register.

The checker's clock insertion seen from its clk pin is therefore about
530 to 550 ps at SS and 315 to 321 ps at FF (cont-5ce24cb). The chip's clock
tree must deliver clk to the south pin with that insertion allowed for on
the paths between the checker and the home slices and the trace buffer,
whose budgets (section 3.1) count from the top registers' mean arrival.
The clock tree is built of LVT buffers, and clock gates (ICGx1) pass the
clock in mode shift through their test enable, scan_en.

5 Reset
=======

There is one reset, rst_n, synchronous and active low, on the south edge.
It is registered once in the top, and that copy is registered again in each
partition and in the top's own logic, so every level enters and leaves
reset on the same edge. The chip must deliver rst_n synchronous to clk
within its 350 ps budget. The checker has no synchronizer for an
asynchronous source.

A reset alone, with no configuration packet, leaves the checker ready to
check: CTRL.enable is 1 and WINDOW is 0. It clears the seen table, the
version counters, the valid and epoch bits, the trace write pointers, the
frozen state, the held error record and the registers, and leaves the
contents of the vector and trace memories as they were. The timing of reset
is given below for rst_n sampled low at rising edge r and high again at
edge q.

.. table:: Reset timing

   ======================================  ==========================================
   Event                                   Edge
   ======================================  ==========================================
   every flop with a reset cleared         r + 2
   first event accepted at the west flops  q + 2 (events sampled at q + 1 or earlier
                                           are dropped)
   first verdict of an accepted event      13 cycles after it is sampled
   ======================================  ==========================================

A one-cycle reset clears every pipeline stage on the same edge, so nothing
of an event from before the reset comes out after it. The rest of the reset
rules, including the trace entries of stores just before a reset, are in
the specification, section 12.

6 Scan
======

6.1 Chains
----------

Every flop is a scan flop (SDFHx1). The checker has eight chains, from
scan_in[i] to scan_out[i] on the south edge, each running through the
ingress, bank 3, bank 2, bank 1 and bank 0, and then through the top's own
segment (specification, section 14.2). The lengths below are those of the
routed netlists, from the routed scan flush at 2feb604 (scan-flush-final),
which shifts patterns through every chain of the assembled top and compares
them.

.. table:: Scan segments and chains (flops)

   ======================  ===========  ==================
   Segment                 Per chain    Flops in all
   ======================  ===========  ==================
   ingress                 832 or 833   6,660
   each bank               552 or 553   4,422
   top's own logic         260 or 261   2,082
   whole chain             3,300-3,306  26,430
   ======================  ===========  ==================

The scan flop's QN output inverts, so a chain may invert as a whole. On the
assembled top, chains 1 and 5 invert and the other six do not. No flop is
left off a chain.

6.2 Lockup latches and shift
----------------------------

A DLLx1 lockup latch stands at each partition's scan_out pin and opens on
the falling edge, so a partition's last bit reaches the next partition half
a cycle late, against the skew between the two levels' trees. Further
lockup latches sit inside each level wherever a chain passes from one
gated clock branch to another (scan_branch_lockup_*). A chain of the
assembled top passes 17 to 343 lockup latches in all, its five chain-end
latches included. The top's chains end at the tester with no
chain-end latch.

Shift runs at 100 MHz with scan_en high, and scan_in and scan_out are timed
at 40% of the shift period (4.0 ns). The longest chain holds 3,306 flops,
so one load or unload takes 3,306 shift cycles, 33.1 us at 100 MHz. The
memories are not on the chains and have no test access of their own.

6.3 Against a wrapped-core test access
--------------------------------------

The background reading describes core-based test, in which each embedded
core sits in a test wrapper with boundary cells on its terminals, a bypass,
and a test access mechanism between the wrappers (SoC Design Flow & Tools:
SoC Testing, sections Core Test Wrapper and IEEE P1500 Standard for
Embedded Core Test). CCK is tested the other way, as one flat design whose
chains are linked from partition to partition, like the daisy-chain
architecture of the same document (section Test Access Mechanism). The
differences that matter to integration are below.

.. table:: CCK scan and a wrapped-core access

   ======================  ==================================  =======================================
   Aspect                  Wrapped core                        CCK
   ======================  ==================================  =======================================
   partition boundary      wrapper cell on every terminal,     no wrapper; every partition port is a
                           with inward and outward modes       flop on both sides and on a chain
   wires between blocks    outward-facing (ExTest) patterns    flat patterns between the port flops
   one block alone         inward-facing (InTest) patterns     not possible; patterns are made on the
                           through its own wrapper             assembled netlist
   chain length            each core's own, or a bypass        3,300 to 3,306 through all six segments
   test control            wrapper instructions, often behind  scan_en and clk only, no instruction
                           a TAP                               register and no TAP
   cost in area            a cell on each of thousands of      none beyond the scan flops and lockup
                           terminals                           latches
   ======================  ==================================  =======================================

The flat scheme costs nothing at the boundaries, because every partition
port is registered on both sides, but patterns must be generated on the
whole checker and every pattern shifts through all 3,306 flops of a chain.
A wrapper on the 3,977 signal pins of the five partition instances would
allow each partition's patterns to be reused and the banks to be tested in
parallel, at the cost of a wrapper cell at each pin and a wrapper control.

7 Power
=======

7.1 Supply and bumps
--------------------

The checker takes one supply, VDD and VSS at 0.7 V, through bumps on M9
over its own area. The pads are 16 um square and stand in pairs, VDD west
and VSS east of each column, 1 um apart. Seven columns and five rows give
35 pads on each rail. Each pad feeds every M9 strap of its rail that lies
wholly under it, at five points 3 um apart, so each rail has 525 source
points. The points are generated by scripts/power_sources.py from the
outline and are listed under [power] in the sign-off configuration of
cck_top, and make power-sources checks that the two agree. The grid below
the bumps is described in the specification, section 17.

.. table:: Bump columns and rows (um)

   ======  ================================================================
   Axis    Centres
   ======  ================================================================
   x       53.784 (ingress centre line), 93.222, 132.660, 172.098,
           211.536 (bank centre line), 251.536, 291.536
   y       25.984, 65.984, 105.984, 145.984, 185.984
   ======  ================================================================

7.2 Power and drop
------------------

The power below is on the bench's workload (test=workload, all eight
streams valid every cycle), mode func, at TT. These figures are estimates,
because the memories' power comes from their typical-only views and makes
more than half of the total (87.1 of 151.6 mW).

.. table:: Power on the workload (estimate)

   ==========================  ========  =============  =====================
   Level                       Power     Of it, macros  Run
   ==========================  ========  =============  =====================
   bank, each of four          28.4 mW   19.6 mW        signoff-2feb604
   ingress                     34.9 mW   8.8 mW         signoff-2feb604
   top's own logic and clock   3.3 mW    --             signoff-check-2feb604
   checker                     151.6 mW  87.1 mW        signoff-check-2feb604
   ==========================  ========  =============  =====================

The checker draws about 217 mA at 0.7 V. Static drop is shared as 0.75% of
the supply inside each partition and 2.25% in the top. The worst drop of
each level is below.

.. table:: Static IR drop

   =======  ======================  ======================  =====================
   Level    VDD                     VSS                     Run
   =======  ======================  ======================  =====================
   bank     0.485%, 3.40 mV         0.444%, 3.11 mV         signoff-2feb604
   ingress  0.523%, 3.66 mV         0.443%, 3.10 mV         signoff-2feb604
   top      0.683%, 4.78 mV         0.640%, 4.48 mV         signoff-check-2feb604
   =======  ======================  ======================  =====================

The top's drop is taken from the bump points to each partition's M6 supply
pins, with the partition's power fed in at the pins' centre line. A
partition and the top together therefore drop at most 1.21% (ingress and
top, VDD) of the 3.0% that the two shares allow. The chip's own grid and
package are outside these figures.

8 Memory views
==============

The two memory macros, fakeram_256x64 (four in the ingress) and
fakeregfile_128x64 (four in each bank), come with a typical timing view
only and a LEF with no layout. The constraints therefore derate their cells
by 10% early and late, against 5% for the standard cells, at every corner.
Every figure that passes through a memory is an estimate: the setup and
hold slack of paths into and out of the macros, the partitions' Liberty
arcs through them, the power (section 7.2) and the drop that follows from
it. The macros' clock energy, 1.345 pJ on each edge of a clock pin, is why
every macro clock pin is gated by its access (specification, section 17).

9 Open items
============

At release 1.1 the bank and the ingress are signed off, and the top is
not, on its die area alone; flat timing's port budgets and the pin
line-up stay open as well. Release 1.1's run, clean-4b3d09e
(runs/release-1.1.rst), is make signoff from an empty build folder at
4b3d09e, and gave the figures of cont-62e30f1 below to the tenth of a ps.
The items open at release 1.0 are listed
below from the pending list of the sign-off configuration and the project
status, with the runs that found them; release-68b9abc, the make signoff
run from a clean checkout of the release (runs/release-1.0.rst), gave the
same figures. The fifth and sixth passes (runs/fifth-pass.rst,
runs/sixth-pass.rst) ran the changed flow stage by stage on copies of the
release's databases, with whole sign-off runs at every level; their state
is given beside each item. A make signoff from a clean checkout of
6081ce4, the sixth pass's closing commit, did not rebuild the design: the
ingress's route stage stopped at global route and the rebuilt bank failed
clock slew (clean-6081ce4, runs/seventh-pass.rst). The seventh pass
changed the flow at both causes and at the top's slew, judged by
stage-by-stage runs; the ingress's setup from scratch stays open, and no
make signoff from a clean checkout has run on that flow yet. The eighth
pass (runs/eighth-pass.rst) fixed the route stage's overflow gate after
repair, placed the ingress's E4 row and diagonal registers at their
drivers and mended the hold endpoints that repair leaves; the ingress's
route stage from scratch still stopped at its floor (-161.2 ps after
repair at global route, ing-e40db7a). The ninth pass
(runs/ninth-pass.rst) takes setup left after the ECO stage's reroute by
threshold swaps that keep every routed wire, and gives the ingress's first
global route 5 extra iterations rather than 50, after which its route
stage reads -30.0 ps after repair and -69.4 ps routed with 0 violations
(it9); its ECO stage on that route stopped in a whole reroute with 7,764
violations (ieco-it9). The tenth pass (runs/tenth-pass.rst) found the
cause: a detailed route that stops on a pin without an access point
leaves its violations in the router for any later route in the same
session. With a stopped route continued in a new session, the ingress
built from a clean checkout routes its ECO edits with 0 violations and
reads +5.3 ps of setup at SS after 196 threshold swaps, with hold -0.4 ps
at FF and 14 pins over the slew limit still open (clean-2d3505b). In the
same run the bank built from a clean checkout is SIGNOFF PASS, and the
top on those partitions reads +11.8 ps of setup and +8.6 ps of hold at
sign-off, with one pin 3.4 ps over the slew limit; flat timing reads +5.3
and -0.4 ps, skew 109.2 ps at SS against 100, and six port groups over
their budgets. The eleventh pass (runs/eleventh-pass.rst) gave the ECO
stage a second round on the extracted wires of its first, which mends
only what they show: far loads of nets over the slew limit, drivers,
hold, and in the ingress the leaves whose registers' clock arrives more
than 45 ps after the mean (the seen table's row 2, behind cloned leaves,
had set the flat spread). Continued on the same clone (cont-62e30f1), the
ingress is SIGNOFF PASS at +5.1 ps of setup and +5.0 ps of hold, the bank
SIGNOFF PASS, and the top SIGNOFF OPEN on its die area alone, at +11.4
and +8.5 ps; flat timing reads +5.7 and +5.0 ps with a skew of 97.2 ps at
SS, and four port groups over their budgets (signoff/pending). The
twelfth pass (runs/twelfth-pass.rst) rebuilt the top on release 1.1's
partitions with the balance of section 4, a hold repair against the
banks' output budget and its straps in step with the ingress's; continued
at 5ce24cb (cont-5ce24cb) the partitions are SIGNOFF PASS again and the
top reads +16.1 ps setup and +7.8 ps hold; flat timing meets every budget
at FF and misses three paths at SS (section 3), and the pin line-up fails
on the ingress-to-bank pairs alone.

.. table:: Open items

   =========  ==============================================================  =======================
   Level      Item                                                            Run
   =========  ==============================================================  =======================
   bank       port register skew 57.1 ps against 50 (closed since: 36.5 ps)   release-68b9abc;
                                                                              closed: signoff-bank-6b
   bank       8 scan_out ports meet the chain-end latch with no buffer        release-68b9abc;
              (closed since by the ECO stage)                                 closed: eco-bank-4
   ingress    setup -58.1 ps at SS on 197 endpoints in the seen table (since  release-68b9abc;
              -17.5 ps on 43, after the ECO stage's clock skew, on the        signoff-ing-6b;
              release's routing; from a clean checkout the route stage        gr8-rows, eco-ing-7;
              stops at -190.8 ps, and past that floor -112.9 ps setup and     ing-e40db7a;
              -47.0 ps hold after the ECO stage; with the E4 registers at     closed:
              their drivers it stops at -161.2 ps; closed since: SIGNOFF      cont-62e30f1
              PASS at +5.1 ps setup, +5.0 ps hold)
   bank       clock slew 103.1 ps at TT on 19 pins when rebuilt from a clean  clean-6081ce4;
              checkout (since: 48.7 ps, 0 pins; setup then -3.3 ps on one     bank8-so
              path)
   top        slew over 320 ps on 4 pins at SS, in both modes (0 on the       release-68b9abc;
              release's routing after the ECO stage, 3 on the sixth pass's;   signoff-top-6b;
              closed since: 0 with the split buffers on the top's rows)       closed: signoff-top-7
   top        die 70,906 um2 against 66,500 (ingress 99.8 um wide, not 78.6)  release-68b9abc
   top        the partitions are not signed off (closed since: both SIGNOFF   release-68b9abc;
              PASS)                                                           closed: cont-62e30f1
   checker    flat setup -53.7 ps at SS inside the ingress (since: -15.9 ps;  release-68b9abc;
              closed since: +5.7 ps, hold +5.0 ps, skew 97.2 ps)              flat-6b;
                                                                              closed: cont-62e30f1
   checker    port groups over their budgets: most groups at the release,     release-68b9abc;
              against the first budgets; four at release 1.1 (the ingress's   clean-4b3d09e;
              ig_* and bank 3's scan_in at SS, banks 2 and 3's vd_* at FF);   cont-5ce24cb
              now none at FF and three paths at SS (bank 3's vd_* and
              scan_in, one ingress-to-bank-2 path by 3 ps)
   checker    pins facing each other across the top's margins and channels    release-68b9abc;
              are not all on one track (1,358 of 2,116 pairs off; now the     cont-5ce24cb
              ingress-to-bank pairs alone, 1,021 of 1,260)
   =========  ==============================================================  =======================
