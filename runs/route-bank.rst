==============================================
Run record: clock tree and routing of cck_bank
==============================================

1 Clock tree
============

The bank's tree (RVT BUFx4 to BUFx12, BUFx12 root, clock wires estimated on
M5) was built on the placed database, with each register file's clock gate
hung on the register tree as a sink, so the macro clock pins arrive with the
flops.

.. table:: Clock tree of cck_bank

   ======  ==============  ===================  =============
   Corner  Insertion (ps)  Register latency     Skew (ps)
   ======  ==============  ===================  =============
   SS      440.1           372.5 to 515.2       142.7
   FF      237.3           193.6 to 277.4       83.8
   ======  ==============  ===================  =============

The memory clock pins arrive at 438 to 481 ps at SS. Three other settings of
the tree builder gave no lower skew (143 to 197 ps). The eight memory clock
gates (ICGx1) drive their macro clock pins with a 381 ps slew against the
320 ps limit; they need a larger gate before the tree is built.

2 Repair and global route
=========================

The table below gives the worst and total negative slack in ps with SS and
FF loaded together.

.. table:: Slack of cck_bank after the tree

   ============================  =========  =================  =========  ================
   Point                         SS setup   SS hold            FF setup   FF hold
   ============================  =========  =================  =========  ================
   tree built, before repair     +26.8      -103.0 / -14,447   +175.6     -61.7 / -15,829
   after the tree's repair       +9.4       +20.5              +133.9     +8.7
   global route, before repair   -8.0       +20.1              +124.0     -26.7 / -108.9
   global route, after repair    +0.2       +20.1              +129.3     +8.2
   ============================  =========  =================  =========  ================

Hold repair after the tree added 2,984 hold buffers (4.7% of the area),
mostly on scan-in hops between flops on different gated branches, and 159
more at global route. Utilization rose to 56.9% with 23,909 cells, 0.3% of
them SLVT. Global routing ended with no overflow after three extra
iterations, at 35.7% usage overall and 53% on M2. ASAP7 has no antenna diode
cell, so no antenna repair was made (GRT-0246).

3 Detailed route, stopped
=========================

Detailed routing did not converge within the time it was given and was
stopped in its third pass::

   pass 1   8,969 violations   19.5 min
   pass 2   1,578 violations   28.8 min
   pass 3   1,429 violations   at 50%, stopped

Most violations were end-of-line keep-outs and shorts on M2 and spacing on
M3. The likely causes are M2 crowding at 57% utilization and the 3,150 hold
buffers that the 143 ps skew brought, where scan chains cross between gated
branches of the tree. The next run is to be judged at global route with a
lower skew target or chains stitched within one branch, and a higher M2
capacity reduction or a lower placement density. No routed database, GDS or
timing sign-off exists yet for any level.
