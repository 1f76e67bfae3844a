===============================================================
Run record: eighth pass, the ingress's route stage from scratch
===============================================================

The seventh pass (seventh-pass.rst) left the ingress's route stage
stopping at its global-route floor when the level is built from scratch:
repair at global route read 0.0 ps in its own estimate, and -190.8 ps once
the repaired nets were routed again (gr8-rows). This pass measured where
that loss is made, fixed what the measurements showed, and judged each fix
at global route. Slack is in ps at SS (setup) and at the worst of SS, TT
and FF (hold), in mode func; figures through the memories rest on their
typical-only views and are estimates. The runs ran in folders of their own
outside the repository, from the route stage's inputs of the run named, at
the thread count given (the global router's result depends on it).

1 Where repair at global route loses its gain (gr8-steps)
=========================================================

The route stage's steps were run one by one on gr8-rows's clock-tree
database (4 threads), with the slack read after each:

.. table:: gr8-steps: the route stage's repair, step by step

   ====================================================  ========  =======
   Step                                                  Setup     Hold
   ====================================================  ========  =======
   global route                                          -124.8    -0.0
   repair_design (slew and capacitance)                  -75.7     -0.0
   repair_timing -setup (resizer's own estimate)         0.0       -3.7
   repair_timing -hold                                   0.0       +10.0
   detailed placement, incremental global route          -190.8    +9.6
   ====================================================  ========  =======

The same run read every net's global-route length before and after the
incremental route (``report_wire_length -global_route``). 3,516 nets
changed; the total grew from 674,779 to 686,478 um, and the nets that grew
most are repair buffers' long nets that the incremental route took round
the seen table: net7756 from 123.7 to 373.4 um, net5499 (the worst path's
last net, into ld_row_e4[7]) from 122.0 to 355.1 um, net8516 from 108.9 to
309.5 um. The worst path ends on that net with 633.6 ps of slew at the
register's D pin.

Two findings follow.

* **The overflow gate after repair read a file the router never wrote.**
  The router keeps the congestion report named by the session's first
  global route; the incremental route wrote its 30 overflowing g-cells
  (GRT-0115, "finished with congestion") there, and the gate, reading the
  file named for the repair, logged 0. The gate now counts both files
  (flow/lib/route.tcl, ``check_overflow``). The route stage of gr8-rows
  had logged "0 overflowing g-cells in route_congestion_repair.rpt" right
  after GRT-0115 while route_congestion.rpt held 30; the gate now reads 6
  on ing-e40db7a (section 3), and with its limit set to 5 on those
  reports it stops the stage (FLW-0032), as it should on a bad input.
* **The detours don't follow from the layer adjustments.** Setting every
  adjustment to 0 for the incremental route gave the same figures to the
  tenth of a ps (-190.8 ps on gr8-rows's database, set after
  ``-start_incremental``; -394.8 ps on a0-gr's, set before it): within one
  session the router keeps the capacities of its
  first route. A whole new global route after repair, in place of the
  incremental one, gave -282.9 ps and hold -75.3 ps (a0-full) and
  -152.5 ps and -83.5 ps (a1-full), and is not used.

2 Ingress: E4 row and diagonal registers at their drivers (a1-gr)
=================================================================

The worst paths of gr8-rows end on ld_row_e4, the seen table's selected
rows registered once at E4 and again in each bank's band at E5 with no
logic between. The placer put the E4 registers beside their E5 copies: in
the routed scratch run ld_row_e4[7] stood at y = 166.3 um beside
bk_ld_row[7] (168.8 um), while the cell that drives its D pin stood at
y = 55.1 um, so the 111 um wire lay on the side of the path that carries
the row multiplexer's logic. After global placement, flow/cck_ingress/
place.tcl now moves each ld_row_e4 and diag_e4 register to the cell that
drives its D pin (592 registers), and detailed placement legalises them;
the long wire then runs from E4 to E5, where the whole cycle is free.

Judged at global route on the committed flow otherwise unchanged (HEAD
ea68894), from synthesis at 7 threads, with the route stage's steps run
at 4 threads:

.. table:: The move judged at global route (4 threads)

   ======  ============  ===========  ==============  ========  ============
   Run     E4 registers  Clock tree   After repair    Overflow  Worst end
   ======  ============  ===========  ==============  ========  ============
   a0-gr   as placed     +3.5 / +9.8  -394.8 / +9.3   41        ld_row_e4
   a1-gr   at drivers    +0.2 / +9.7  -95.4 / -11.5   7         entry_newer
   ======  ============  ===========  ==============  ========  ============

The clock-tree column is the CTS stage's setup and hold, the next two
are setup and hold after repair and the overflowing g-cells of the
incremental route after it. On a1-gr the
worst paths move into the seen table (entry_newer_q, old_covered_q), and
hold repair stopped with one scan input at -12.2 ps (RSZ-0064, after 294
endpoints repaired), under the stage's hold floor of -10 ps. Each
endpoint that hold repair leaves failing, with 30 ps of setup to spare,
now gets a BUFx2 at its own pin, for up to three rounds
(flow/lib/repair.tcl, ``mend_hold_endpoints``).

3 Ingress route stage at e40db7a (ing-e40db7a)
==============================================

Commit e40db7a holds the two fixes above and the overflow gate.
``make cck_ingress-final THREADS=7`` in a clone of it, from a1-gr's
synthesis and floorplan (their digests unchanged), rebuilt placement and
clock tree (identical to a1-gr's: +0.2 ps, hold +9.7 ps) and stopped in
the route stage:

.. code-block:: text

   [INFO FLW-0031] Global route: 0 overflowing g-cells in route_congestion.rpt.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   [INFO FLW-0111] Hold mend round 1: 1 endpoints failing, 1 buffered at their pins.
   [INFO FLW-0111] Hold mend round 2: 1 endpoints failing, 1 buffered at their pins.
   [INFO FLW-0031] Global route: 6 overflowing g-cells in route_congestion.rpt and route_congestion_repair.rpt.
   [ERROR FLW-0030] Global route: setup -161.2 ps, hold 7.2 ps; detailed routing not started.

The hold mend did its work (hold +7.2 ps, against -11.5 on a1-gr), and
the gate read the incremental route's 6 overflowing g-cells. Setup stopped
the stage: -322.4 ps before repair and -161.2 ps after it, against -95.4
ps on a1-gr, which ran the same stage on the same clock-tree database at 4
threads rather than 7. The global router's result, and with it the
repair's, depends on the thread count by that much; the flow pins 7 for
the partitions in make signoff, and this is the figure it gives. The worst
path before repair starts at a seen-table entry register whose output net
carries 55.7 fF (463 ps of slew) and ends on entry_newer_q[2].

Two more changes were judged on the same database at 7 threads, and
neither is kept:

.. table:: Repair at global route on ing-e40db7a's clock-tree database (7 threads)

   ===========  ==============================================  ======  =======  ====
   Run          Change                                          Setup   TNS      Hold
   ===========  ==============================================  ======  =======  ====
   ing-e40db7a  none (the committed stage)                      -161.2  -18,234  +7.2
   e1-sizing    setup repair by sizing alone (no buffers)       -105.0  -33,256  +4.1
   e4-iter0     no congestion iterations in the incremental     -161.2  -18,234  +7.2
                route
   f5-critical  both global routes with                         -161.2  -18,234  +7.2
                -critical_nets_percentage 10
   ===========  ==============================================  ======  =======  ====

Sizing alone touches fewer nets and reads 56 ps better on the worst path,
but twice the total negative slack, and still under the floor; with no
congestion iterations the incremental route gives the same result to the
tenth of a ps, so its detours are not made in that phase; and the
router's priority for timing-critical nets changed neither route (the
first read -322.4 ps as before). The ingress's
setup from scratch therefore stays open at -161.2 ps after repair at
global route, and the stage stops at its -100 ps floor.

The placement after the route stage's repair, drawn by
flow/lib/picture.py from ing-e40db7a's global-route database
(pictures/cck_ingress.gr-e40db7a.png), still has the sparse middle with
cells heaped north, south and east of it that the first full pass's
pictures show; its cause was not worked on in this pass.

The route and ECO stages were run past the floor in scratch (floor set to
-250 there, 7 threads) to measure what detailed routing and the ECO stage
make of this placement (ing-e40db7a-past):

.. table:: ing-e40db7a-past (7 threads; slack after extraction)

   ==========================  =======  =======  ====
   Stage                       Setup    TNS      Hold
   ==========================  =======  =======  ====
   global route, after repair  -161.2   -18,234  +7.2
   detailed route              -168.3   -15,449  +2.9
   ==========================  =======  =======  ====

The detailed route ended with 0 violations in 68.5 min, at 46.2%
utilization and 44,144 cells. Its worst families start at the diagonal
registers (diag into st_old_newer_e2 and old_covered_q, -168.3 and -163.3
ps) and at the entry registers into ld_row_e4 (-92.9 ps, 82 paths), so the
E4 row registers no longer lead. The ECO stage on this database had not
finished when this record was written; its figures are not given here.

One more placement was tried on ing-e40db7a's synthesis: global placement
timing-driven without the routability mode (p1-norout), which packed the
cells into the middle of the strip without the sparse centre (clock tree
+3.5 ps, hold +8.8 ps). Its first global route was still in its extra
iterations (15 of 50) after 66 min, against 10 min for the committed
placement, and was stopped: that placement does not route.

4 Bank: ECO sizing to a margin (bank9-eco)
==========================================

The ECO stage's setup sizing was run to a margin of 15 ps on bank8's
routed database (the ECO stage of e40db7a, 3 threads), since bank8 had
read +6.3 ps on the edited estimates and -3.3 ps after the whole detailed
route and extraction:

.. code-block:: text

   cells_new_changed  45
   nets_rerouted      89
   route_minutes      203.9
   route_violations   0
   setup_hold_before  -16.1 2.1 (routed parasitics)
   setup_hold_edited  22.3 10.2 (estimates on the changed nets)
   setup_hold_after   -4.6 9.4 (extracted again)
   slew_pins          0 before, 0 after the edits, 0 extracted again

The margin gained nothing: the whole reroute moved the worst path by 27 ps
against the estimate, and setup ended at -4.6 ps (-3.3 ps in bank8). The
margin is set back to 0 in flow/lib/stage_eco.tcl. The bank's setup from
scratch stays open at a few ps on one path; the cause, that the ECO stage
routes the whole bank again (its router stops on pins without access
otherwise, seventh pass) and so moves every net, is not fixed.

5 Partition timing views
========================

The sign-off help now warns that a partition's timing view written with
several corners loaded gets the slow corner's delays in its fast view. The
flow was read for this, not run again: flow/flow.mk writes each corner's
view (trial and hand-off) in an OpenROAD session of its own
(VIEW_CORNER), flow/lib/setup.tcl loads only that corner's Liberty, and
the partitions' SDCs set no driving cell on any input when a view is
written. The signoff pending list has no row whose reason starts with
'tool:' to try again.
