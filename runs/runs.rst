=====================================
CCK coherence signature checker: runs
=====================================

1 Run table
===========

Every run that decided something is listed below, failed ones too. Slack is
at SS in mode func with scan, clock gates, 5% OCV and 30 ps setup
uncertainty; placement runs are on ideal clocks, and the bank's routing run
gives hold at FF and the global-route overflow. The DRC count of the stopped
detailed route is the router's own violation count. Area is the placed
cell area, macros included. Figures that rest on the macros' typical-only
views are estimates.

.. table:: Runs

   ===============  ===========  ==========  ========  ========  =====  ========  =======  ===========
   Run              Level        Stage       WNS (ps)  TNS (ps)  Hold   Overflow  DRC      Utilization
   ===============  ===========  ==========  ========  ========  =====  ========  =======  ===========
   synth-first      all          synthesis   n/a       n/a       n/a    n/a       n/a      n/a
   sizing           cck_bank     synthesis   n/a       n/a       n/a    n/a       n/a      n/a
   place-first      cck_ingress  placement   -182      n/a       n/a    n/a       n/a      n/a
   place-first      cck_top      placement   -121.0    -773.9    n/a    n/a       n/a      82.2%
   place-fa4693e    cck_bank     placement   +105.6    0.0       n/a    n/a       n/a      52.0%
   place-fa4693e    cck_ingress  placement   +7.6      0.0       n/a    n/a       n/a      53.3%
   place-fa4693e    cck_top      placement   +61.6     0.0       n/a    n/a       n/a      81.7%
   mutants-first    cck_top      function    n/a       n/a       n/a    n/a       n/a      n/a
   mutants-56ef301  cck_top      function    n/a       n/a       n/a    n/a       n/a      n/a
   route-first      cck_bank     global rt.  +0.2      0.0       +8.2   0         n/a      56.9%
   route-first      cck_bank     detail rt.  n/a       n/a       n/a    0         1,429    56.9%
   cts-94b581c      cck_bank     clock tree  +6.5      0.0       +4.0   n/a       n/a      57.1%
   route-1922d63    cck_bank     global rt.  +3.5      0.0       +9.1   0         n/a      57.3%
   route-1922d63    cck_bank     detail rt.  +18.1     0.0       +3.6   0         0        57.3%
   signoff-1922d63  cck_bank     sign-off    +16.8     0.0       -1.5   n/a       72       57.3%
   route-26069d5    cck_ingress  global rt.  -38.8     -1,000    -1.8   35,713    n/a      n/a
   route-26069d5    cck_ingress  detail rt.  -124.7    -47,112   -3.1   35,713    35,410   57.7%
   signoff-26069d5  cck_ingress  sign-off    -124.7    -47,110   -3.1   n/a       1,963    57.7%
   cts-26069d5      cck_top      clock tree  -261.8    -1,433    -20.3  n/a       n/a      n/a
   cts-ae5ded3      cck_top      clock tree  -51.4     -53.2     +9.9   n/a       n/a      82.0%
   route-ae5ded3    cck_top      global rt.  n/a       n/a       n/a    3,957     n/a      82.0%
   route-b8d7a10    cck_ingress  global rt.  -164.6    -28,417   +10.0  0         n/a      45.3%
   route-505d2d7    cck_ingress  global rt.  -46.6     -1,018    +8.9   0         n/a      45.1%
   signoff-fdf31a5  cck_bank     sign-off    +16.8     0.0       -1.5   n/a       72       57.3%
   route-505d2d7    cck_ingress  detail rt.  -64.6     -9,941    -4.6   0         0        45.3%
   signoff-90a0d67  cck_ingress  sign-off    -64.6     -9,941    +0.7   n/a       38       45.3%
   cts-5ed215f      cck_top      clock tree  -12.4     -22.7     +9.6   n/a       n/a      83.0%
   route-5ed215f    cck_top      global rt.  -144.2    -1,284    -56.7  0         n/a      83.0%
   route-c1394ee    cck_top      global rt.  -88.7     -338.8    +9.5   0         n/a      83.1%
   route-c1394ee    cck_top      detail rt.  -23.6     -60.5     -9.4   0         0        83.1%
   signoff-c1394ee  cck_top      sign-off    -23.6     -60.6     -8.3   n/a       300      83.1%
   flat-c1394ee     all          flat STA    -71.7     -9,086    -10.5  n/a       n/a      n/a
   gr78-e61999a     cck_ingress  global rt.  -125.0    -70,158   -14.9  33,507    n/a      53.9%
   gr78-region      cck_ingress  global rt.  -117.4    -9,290    -2.3   98,965    n/a      53.9%
   gr78-m7          cck_ingress  global rt.  -146.0    -15,311   -10.8  0         n/a      53.9%
   route-2feb604    cck_bank     detail rt.  +10.3     0.0       +7.6   0         0        57.7%
   signoff-2feb604  cck_bank     sign-off    +10.3     0.0       +7.6   n/a       0        57.7%
   route-2feb604    cck_ingress  global rt.  -55.7     -233.8    +9.5   0         n/a      45.4%
   route-2feb604    cck_ingress  detail rt.  -68.1     -6,033    +6.1   0         0        45.4%
   signoff-2feb604  cck_ingress  sign-off    -68.1     -6,033    +6.1   n/a       0        45.4%
   route-2feb604    cck_top      global rt.  +0.7      0.0       +9.9   0         n/a      82.7%
   route-2feb604    cck_top      detail rt.  -0.3      -0.3      -2.2   0         0        82.7%
   signoff-2feb604  cck_top      sign-off    -0.3      -0.3      +1.4   n/a       0        82.7%
   flat-2feb604     all          flat STA    -66.5     -5,341    -1.9   n/a       n/a      n/a
   eco-20b645b      cck_ingress  ECO         -222.4    n/a       +8.7   n/a       0        n/a
   eco-sizing       cck_ingress  ECO         -198.3    -10,275   +9.5   n/a       0        45.5%
   eco-1ba798b      cck_ingress  ECO         -58.1     -3,294    +9.5   n/a       0        45.5%
   eco-bank-1..3    cck_bank     ECO         n/a       n/a       n/a    n/a       stopped  n/a
   signoff-1ba798b  cck_ingress  sign-off    -58.1     -3,294    +8.5   n/a       0        45.5%
   signoff-fff24d4  cck_bank     sign-off    +10.3     0.0       +7.6   n/a       0        57.7%
   eco-fff24d4      cck_top      ECO         +7.9      0.0       +9.2   n/a       0        82.7%
   release-68b9abc  cck_bank     sign-off    +10.3     0.0       +7.6   n/a       0        57.7%
   release-68b9abc  cck_ingress  sign-off    -58.1     -3,294    +8.5   n/a       0        45.5%
   release-68b9abc  cck_top      sign-off    +7.9      0.0       +9.2   n/a       0        82.7%
   release-68b9abc  all          flat STA    -53.7     -2,896    +6.6   n/a       n/a      n/a
   eco-bank-4       cck_bank     ECO         +19.0     0.0       +7.3   n/a       0        n/a
   eco-top-slew-1   cck_top      ECO         +5.8      n/a       +9.3   n/a       0        n/a
   eco-top-slew-2   cck_top      ECO         +6.5      0.0       +9.5   n/a       0        n/a
   eco-bank-5       cck_bank     ECO         +16.8     0.0       +6.5   n/a       0        n/a
   signoff-bank-6b  cck_bank     sign-off    +16.8     0.0       +6.5   n/a       0        57.7%
   eco-ing-skew     cck_ingress  ECO         -17.5     -183.7    +2.5   n/a       0        n/a
   eco-ing-skew-2   cck_ingress  ECO         -15.5     -91.4     +8.5   n/a       0        n/a
   signoff-ing-6b   cck_ingress  sign-off    -17.5     -183.7    +2.5   n/a       0        45.8%
   top-6a           cck_top      detail rt.  -109.3    -387.4    +0.5   0         0        n/a
   top-6a           cck_top      ECO         +8.9      0.0       +10.2  n/a       0        n/a
   top-6b           cck_top      detail rt.  -80.1     -166.0    +0.2   0         0        n/a
   top-6b           cck_top      ECO         +11.9     0.0       +10.0  n/a       0        n/a
   signoff-top-6b   cck_top      sign-off    +11.9     0.0       +10.0  n/a       0        82.7%
   flat-6b          all          flat STA    -15.9     -66.6     +2.5   n/a       n/a      n/a
   clean-6081ce4    cck_bank     sign-off    +17.8     0.0       +4.3   n/a       0        n/a
   clean-6081ce4    cck_ingress  global rt.  -460.8    -35,821   +6.8   336       n/a      42.9%
   gr8-rows         cck_ingress  global rt.  -190.8    -18,037   +9.6   0         n/a      42.9%
   gr8-round2       cck_ingress  global rt.  -190.3    n/a       +10.0  0         n/a      42.9%
   route-ing-7      cck_ingress  detail rt.  -135.2    -12,472   +1.7   0         0        45.8%
   eco-ing-7        cck_ingress  ECO         -112.9    -6,632    -47.0  n/a       0        46.0%
   bank8            cck_bank     detail rt.  -16.1     -16.1     +2.1   0         0        n/a
   bank8            cck_bank     ECO         -3.3      -3.3      +9.4   n/a       0        n/a
   bank8-so         cck_bank     sign-off    -3.3      -3.3      +9.4   n/a       n/a      n/a
   eco-top-slew-4   cck_top      ECO         +12.3     n/a       +10.2  n/a       0        n/a
   eco-top-slew-5   cck_top      ECO         +12.5     n/a       +9.4   n/a       0        n/a
   signoff-top-7    cck_top      sign-off    +12.5     0.0       +9.4   n/a       0        n/a
   gr8-steps        cck_ingress  global rt.  -190.8    -18,037   +9.6   30        n/a      42.9%
   a0-gr            cck_ingress  global rt.  -394.8    -23,175   +9.3   41        n/a      42.9%
   a1-gr            cck_ingress  global rt.  -95.4     -10,314   -11.5  7         n/a      43.1%
   a0-full          cck_ingress  global rt.  -282.9    -23,979   -75.3  0         n/a      42.9%
   a1-full          cck_ingress  global rt.  -152.5    -21,066   -83.5  0         n/a      43.1%
   ing-e40db7a      cck_ingress  global rt.  -161.2    -18,234   +7.2   6         n/a      43.1%
   e1-sizing        cck_ingress  global rt.  -105.0    -33,256   +4.1   7         n/a      43.1%
   e4-iter0         cck_ingress  global rt.  -161.2    -18,234   +7.2   6         n/a      43.1%
   f5-critical      cck_ingress  global rt.  -161.2    -18,234   +7.2   6         n/a      43.1%
   ing-e40db7a-pst  cck_ingress  detail rt.  -168.3    -15,449   +2.9   n/a       0        46.2%
   p1-norout        cck_ingress  global rt.  n/a       n/a       n/a    n/a       n/a      n/a
   bank9-eco        cck_bank     ECO         -4.6      n/a       +9.4   n/a       0        n/a
   clean-bfa13b3    cck_bank     detail rt.  -16.1     -16.1     +2.1   0         0        n/a
   clean-bfa13b3    cck_bank     ECO         +8.7      0.0       +9.4   n/a       0        n/a
   clean-bfa13b3    cck_bank     final       +8.7      0.0       -4.0   n/a       n/a      n/a
   vt-bank9         cck_bank     ECO         +9.9      0.0       +9.4   n/a       n/a      n/a
   vt-bank9b        cck_bank     final       +9.9      0.0       +9.4   n/a       n/a      n/a
   gr9-nets         cck_ingress  global rt.  -322.4    -35,295   -55.5  0         n/a      43.1%
   it9              cck_ingress  global rt.  -30.0     -89.0     +10.3  138       n/a      43.1%
   it9-7            cck_ingress  global rt.  -30.0     -89.0     +10.3  138       n/a      43.1%
   it9-route        cck_ingress  detail rt.  -69.4     -4,332    +3.4   n/a       0        46%
   bank10-eco       cck_bank     ECO         +8.7      0.0       +9.4   n/a       0        n/a
   bank10-so        cck_bank     sign-off    +8.7      0.0       +9.4   n/a       n/a      n/a
   ieco-it9         cck_ingress  ECO         n/a       n/a       n/a    0         7,764    n/a
   clean-d4672c3    cck_bank     detail rt.  -16.1     -16.1     +2.1   0         0        n/a
   clean-d4672c3    cck_bank     final       +8.7      0.0       +9.4   n/a       n/a      n/a
   clean-d4672c3    cck_ingress  detail rt.  -69.4     -4,332    +3.4   n/a       0        n/a
   clean-d4672c3    cck_ingress  ECO         n/a       n/a       n/a    0         8,704    n/a
   pa-probe         cck_ingress  ECO         n/a       n/a       n/a    n/a       n/a      n/a
   clean-2d3505b    cck_ingress  ECO         +5.3      0.0       -0.4   0         0        n/a
   clean-2d3505b    cck_ingress  sign-off    +5.3      0.0       -0.4   n/a       n/a      n/a
   clean-2d3505b    cck_bank     sign-off    +8.7      0.0       +9.4   n/a       n/a      n/a
   clean-2d3505b    cck_top      detail rt.  +12.0     0.0       +5.0   0         0        n/a
   clean-2d3505b    cck_top      sign-off    +11.8     0.0       +8.6   n/a       n/a      n/a
   clean-2d3505b    flat         sign-off    +5.3      0.0       -0.4   n/a       n/a      n/a
   eco2-ing         cck_ingress  ECO 2       +5.1      0.0       +5.0   0         0        n/a
   eco2-top-a       cck_top      ECO 2       n/a       n/a       n/a    0         0        n/a
   eco2-top-b       cck_top      ECO 2       n/a       n/a       n/a    0         0        n/a
   cont-62e30f1     cck_top      ECO 2       +11.4     0.0       +8.5   0         0        n/a
   cont-62e30f1     cck_bank     sign-off    +8.7      0.0       +9.4   n/a       n/a      n/a
   cont-62e30f1     cck_ingress  sign-off    +5.1      0.0       +5.0   n/a       n/a      n/a
   cont-62e30f1     cck_top      sign-off    +11.4     0.0       +8.5   n/a       n/a      n/a
   cont-62e30f1     flat         sign-off    +5.7      0.0       +5.0   n/a       n/a      n/a
   clean-4b3d09e    cck_bank     sign-off    +8.7      0.0       +9.4   n/a       n/a      n/a
   clean-4b3d09e    cck_ingress  ECO 2       +5.1      0.0       +5.0   0         0        n/a
   clean-4b3d09e    cck_ingress  sign-off    +5.1      0.0       +5.0   n/a       n/a      n/a
   clean-4b3d09e    cck_top      ECO 2       +11.4     0.0       +8.5   0         0        n/a
   clean-4b3d09e    cck_top      sign-off    +11.4     0.0       +8.5   n/a       n/a      n/a
   clean-4b3d09e    flat         sign-off    +5.7      0.0       +5.0   n/a       n/a      n/a
   p12-region       cck_top      global rt.  n/a       n/a       n/a    29        n/a      n/a
   p12-region-b     cck_top      global rt.  n/a       n/a       n/a    45        n/a      n/a
   p12-channel      cck_top      placement   n/a       n/a       n/a    n/a       n/a      n/a
   p12-verdicts     cck_top      clock tree  n/a       n/a       n/a    n/a       n/a      n/a
   p12-top          cck_top      route       -62.4     -62.4     +0.8   0         n/a      n/a
   p12-top          cck_top      ECO 1       +16.1     0.0       +7.8   0         0        n/a
   p12-top-grid0    cck_top      ECO 1       +24.4     0.0       +3.3   0         n/a      n/a
   cont-5ce24cb     cck_top      sign-off    +16.1     0.0       +7.8   n/a       0        82.8%
   cont-5ce24cb     flat         sign-off    +5.7      0.0       +5.0   n/a       n/a      n/a
   signoff-top-5ce  cck_top      sign-off    +16.1     0.0       +7.8   n/a       0        82.8%
   ===============  ===========  ==========  ========  ========  =====  ========  =======  ===========

The twelfth pass's runs (twelfth-pass.rst), all of the top on
clean-4b3d09e's partitions, each started by make in a scratch clone:
p12-region (8 threads) put the configuration registers that feed the
ingress in a region at its pins and the middle channel's west end, and
was stopped in its ECO stage after its global route overflowed there;
p12-region-b (6 threads) did the same with the new partition insertion
and stopped in its route stage's repair (RSZ-0060); p12-channel (4
threads, two runs) held them in the vertical channel only, and global
placement diverged; p12-verdicts (8 and 6 threads, three runs) held the
vd_* capture registers beside their banks, and its clock stage's hold
buffers did not fit (DPL-0036) or its global route did not converge.
p12-top (6 threads) is the top kept, and p12-top-grid0 (6 threads) the
same with the grid's own strap offsets, stopped after its first ECO
round. cont-5ce24cb is make signoff continued on p12-top's clone at
5ce24cb (the partitions' rows are clean-4b3d09e's, re-signed with the
same figures). The first detailed route's WNS is the route stage's; the
utilization is the sign-off command's. signoff-top-5ce
(signoff-top-5ce24cb in the records) is the top's sign-off run again in
that clone once its figures were recorded.

The release 1.1 runs (release-1.1.rst): clean-4b3d09e is make signoff
from an empty build folder in a fresh clone of 4b3d09e, which built every
level from synthesis and gave the figures of the tenth and eleventh
passes' runs to the tenth of a ps; its rows are the ingress's and the
top's second ECO round, the sign-off runs of every level and flat timing.
The release bars' runs on its results (``signoff run --release``) gave the
same figures. Hold is the worst of SS, TT and FF.

The eleventh pass's runs (eleventh-pass.rst): eco2-ing is the ECO stage's
second round on clean-2d3505b's round-1 ingress (7 threads, by hand with
make's command line), with 27 threshold swaps after its reroute.
eco2-top-a is the first try of the second round on clean-2d3505b's top (4
threads), which routed with 0 violations and then stopped with ORD-0047
before its reports; eco2-top-b the committed round on the same database
(3 threads), which ran through; neither is the top that was signed off.
cont-62e30f1 is make signoff continued in the tenth pass's clone at
62e30f1 on the partitions' first ECO round of clean-2d3505b: the top's
second ECO round, the sign-off runs (the partitions' and the top's as
rerun with the pending rows that nothing failed under removed), and flat
timing.

The tenth pass's runs (tenth-pass.rst): clean-d4672c3 is make signoff
in a clean clone of d4672c3; its bank rows are the route and the final
stage, its ingress rows the route and the ECO stage, whose third route in
one session stayed at the count at which the second had stopped (the
router's count of violations given). pa-probe ran that ECO stage's edits
on the same routed ingress and pin access in place of the router (2
threads). clean-2d3505b is make signoff continued in that clone at
2d3505b: the ingress's ECO stage (routed in three sessions, then 196
threshold swaps) and sign-off, the bank's and the top's sign-off, the
top's route, and flat timing (its row gives the flat design's worst
setup at SS and hold at FF). Hold is the worst of SS, TT and FF.

The ninth pass's runs (ninth-pass.rst): clean-bfa13b3 is make signoff
in a clean clone of bfa13b3, stopped after the ingress's route stage was
killed for memory; its bank rows are the route, the ECO stage with the
threshold swap in its first form and the final stage's extraction, which
read the wires that form took off. vt-bank9 and vt-bank9b are the swaps
on bank9-eco's database, in the first form and as the stage now applies
them, the latter through the final stage. gr9-nets is the ingress's first
global route on ing-e40db7a's clock-tree database, before repair (2
threads); it9 and it9-7 the route stage with 5 extra iterations at 4 and 7
threads, after repair, and it9-route it9's detailed route. bank10-eco is
the ECO stage as changed on clean-bfa13b3's routed bank, and bank10-so the
sign-off command's clocks, slack and electrical groups alone on its final
database; ieco-it9 is the ECO stage on it9's routed database, whose whole
reroute stopped with the router's count of violations given. Hold is the worst of SS, TT and FF.

The eighth pass's runs (eighth-pass.rst) are the ingress's route stage
and variants of it, judged at global route after repair: gr8-steps ran the
stage step by step on gr8-rows's clock-tree database; a0-gr and a1-gr ran
it from a build of ea68894 without and with the E4 registers at their
drivers (4 threads for the route stage), a0-full and a1-full with a whole
global route after repair; ing-e40db7a is make at e40db7a (7 threads),
stopped at the stage's floor, and e1-sizing and e4-iter0 are variants of
its repair on the same database, f5-critical of both its global routes; ing-e40db7a-pst (ing-e40db7a-past in the record) is its route stage past the floor in scratch, p1-norout a placement without the routability mode whose first global route was stopped after 66 min, and bank9-eco the ECO stage with a 15 ps sizing margin on bank8's routed database. Their overflow column counts the
congestion report of the route after repair, and their hold column is
the worst of SS, TT and FF.

The seventh pass's runs (seventh-pass.rst): clean-6081ce4 is make
signoff in a clean clone of 6081ce4 (the bank's row is its sign-off run,
the ingress's its route stage, stopped at global route); gr8-rows,
gr8-round2, route-ing-7 and eco-ing-7 ran the ingress's route and ECO
stages from that run's synthesis and placement with the rows between the
RAMs trimmed (route-ing-7 past the route stage's floor, in scratch);
bank8 ran the bank from that run's placement with the clock leaves moved,
and bank8-so is the sign-off command's clocks, slack and electrical groups
alone on its final database;
eco-top-slew-4 and -5 are the top's ECO stage on top-6b's routed
database, and signoff-top-7 the sign-off command on eco-top-slew-5. Their
hold column is the worst of SS, TT and FF, and the global-route runs'
utilization is the placed one.

The sixth pass's runs (sixth-pass.rst) ran stage by stage on copies of
the release's routed databases with the budgets of the specification,
section 15.2: eco-bank-5 and eco-ing-skew are the ECO stage on the bank
and the ingress (eco-ing-skew-2 a second pass on the latter's output,
not part of the flow), top-6a the top from its clock tree on the
release's placement and top-6b from its floorplan, each with the ECO
stage; the signoff runs are whole runs of the sign-off command on those
results, and flat-6b is flat timing on them.

Runs from cts-94b581c on give hold at FF after extraction where routed, and
the sign-off run's DRC column counts the deck's markers outside the classes
that stock blocks break too. The ingress's global-route overflow counts
edges (10,056 g-cells), in the clean run of make signoff (first-pass.rst,
section 7). signoff-26069d5 is the sign-off run of cck_ingress in that run,
and signoff-1922d63 is the sign-off run of cck_bank on the database of
route-1922d63, with the configuration of commit 1922d63.

The top's global-route overflow at route-ae5ded3 counts g-cells (4,287
edges); cts-ae5ded3 and route-ae5ded3 ran on the 78.6 um ingress's views.
The ingress's runs at b8d7a10 and 505d2d7 differ in placement density
(0.48 and 0.58), and their utilization is after the clock tree.
signoff-fdf31a5 is the bank's whole run with test=epochs, which recorded
runs/signoff.csv, and signoff-90a0d67 the ingress's run on route-505d2d7.
flat-c1394ee is make flat-timing on those three sign-off runs' netlists and
parasitics. route-5ed215f stopped in hold repair at its buffer limit (its hold column
is before repair); route-c1394ee balanced the top's clock again on the
global routes (second-pass.rst, sections 6 and 7).

The gr78 runs are global routes of the 78.6 um ingress with ten congestion
passes and no non-default rules on the clock nets, before repair; their
overflow counts edges and their utilization is the placed one
(third-pass.rst, section 1). The runs at 2feb604 give hold as the worst of
SS, TT and FF, and their utilization is after routing, before fill.
signoff-check-2feb604 is the top's ir, power and levels checks alone, run
after the ingress's recorded run, because the top's whole run read no
ingress run while that one emptied its folder.

The eco runs are the ECO stage on route-2feb604 (fourth-pass.rst): hold is
the worst of SS, TT and FF after a new extraction, and the DRC column is the
router's count. eco-sizing ran the stage of 20b645b with the edits that keep
the wires; the three bank runs stopped in detailed routing (DRT-1231), and
the bank's sign-off signoff-fff24d4 is on its routed database as kept.

The release-68b9abc runs are the sign-off runs and flat timing of make
signoff in a clean clone of commit 68b9abc (release-1.0.rst), which built
every level again from synthesis and gave the figures of the runs above to
the tenth of a ps. The eco-bank-4 and eco-top-slew runs are the ECO stage on
copies of the release's routed databases (fifth-pass.rst): hold is the
worst of SS, TT and FF after a new extraction and the DRC column is the
router's count.

The mutation runs caught 16 of 30 and 14 of 20 mutants first, and 26 of 30
and 17 of 20 at commit 56ef301 (bars 26 and 14). The top's utilization counts
the five partitions as macros. Its slack
covers the top's own paths only, because the partition views were written
from partitions without clock trees (section 3 of the placement record).

2 Records
=========

* Sizing at the first synthesis: sizing.rst
* Placement of every level: placement.rst
* First mutation run: mutants.rst
* Clock tree and routing of cck_bank, first try: route-bank.rst
* First full pass, clock trees to GDS and sign-off: first-pass.rst
* Top clock tree, wider ingress, top GDS: second-pass.rst
* Closure pass on the misses of sign-off: third-pass.rst
* ECO stage on the routed databases: fourth-pass.rst
* make signoff from a clean checkout and release 1.0: release-1.0.rst
* ECO runs after the release (bank routed again whole, top slew buffers): fifth-pass.rst
* Lockup latches, ingress clock skew, budgets from the routed floorplan, top on the new partitions: sixth-pass.rst
* make signoff from a clean checkout of 6081ce4, rows between the trace RAMs, clock leaves, top slew buffers: seventh-pass.rst
* the ingress's repair at global route, E4 registers at their drivers, hold mend, overflow gate, ECO sizing margin: eighth-pass.rst
* threshold swaps on the routed wires, make signoff at bfa13b3 stopped, the ingress's first global route with 5 extra iterations: ninth-pass.rst
* the ECO stage's stopped routes, make signoff from clean checkouts of d4672c3 and on at 2d3505b: tenth-pass.rst
* the ECO stage's second round on the extracted wires, the ingress's late clock leaves, make signoff on at 62e30f1: eleventh-pass.rst
* make signoff from an empty build folder at 4b3d09e and release 1.1: release-1.1.rst
* the top's clock balance on the partitions' insertion from the pin, budget repairs, straps in step with the ingress, make signoff on at 5ce24cb: twelfth-pass.rst
