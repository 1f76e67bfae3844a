================================
Run record: placement of levels
================================

1 Ingress seen table
====================

The first placement of cck_ingress missed setup by 182 ps on 739 endpoints.
The worst path ran from the load agent at E3 through the seen table's aging
subtract against the forwarded diagonal, the entry select and the newest-wins
compare into the entry registers, about 28 cells::

   Startpoint: ld_agent_e3
   Endpoint:   u_seen...g_off_diagonal.seq_q
   slack (VIOLATED)  -182

The fix was made in the RTL, not in the flow. The store-against-diagonal and
store-against-store compares moved one cycle earlier (E2), with forwarding of
the previous cycle's stores, so E3 keeps only the accept and the diagonal
write, and the loads' updates and aging are made at E4 against diag_t. The
ports' timing is unchanged.

.. table:: cck_ingress before and after

   ===============  ==========  =========
   Run              WNS (ps)    TNS (ps)
   ===============  ==========  =========
   place-first      -182        n/a
   place-fa4693e    +7.6        0.0
   ===============  ==========  =========

The ingress keeps the least margin of the three levels. Its worst path now
runs from the forwarded diagonal's select (u_seen.win_q) to an off-diagonal
entry register, 19 cells.

2 Bank and top
==============

The bank meets with +105.6 ps. Its worst path runs from a field's valid bit
through the masked 14-bit subtract and the one-hot select of the writer's
distance into the E9 register (u_judge.writer_distance_e9). The top's first
placement missed by 121 ps (TNS -773.9 ps); the run at commit fa4693e meets
with +61.6 ps, its worst path from the delayed configuration address through
the register read mux into out_cfg_data. What changed between the two top
runs was not recorded.

.. table:: Placed timing at commit fa4693e

   ===========  ==========  =========  ===========  =======  ======
   Level        WNS (ps)    TNS (ps)   Utilization  Cells    SLVT
   ===========  ==========  =========  ===========  =======  ======
   cck_bank     +105.6      0.0        52.0%        19,799   0%
   cck_ingress  +7.6        0.0        53.3%        35,535   0%
   cck_top      +61.6       0.0        81.7%        6,845    0%
   ===========  ==========  =========  ===========  =======  ======

3 What the top's figure leaves out
==================================

The partition views were written from placed partitions without clock
trees. They carry an ideal clock path (1.44 ns in the bank, 313 ps in the
ingress) and clock pin loads of 462 fF and 2.6 pF, so paths that leave a
partition look about 300 ps earlier than they will be. Slack across the
partition boundaries is therefore not judged by this run, and waits for views
from clocked partitions.

4 Checks that ran
=================

make check-floorplan passed at every level (20, 20 and 19 checks: die,
utilization, macro orientation and position, keep-outs, pin sides and layers,
supply pin layers, routing layers, chain count and coverage). Run with a bad
setting (CHECK_SETTINGS="scan_chains 7 memory_gap 4.0" on cck_bank) it failed
memory_gaps, scan_chains and scan_coverage and exited 2, and with a missing
database it failed its input check and exited 2.

Each level's repair now ends in the flow's guards, which stop the flow on an
SDC command that matches nothing, an unconstrained endpoint, a supply pin off
its net, or a macro that is unplaced, outside the core or overlapping
another. Their first run on the placed bank failed::

   [ERROR FLW-0023] 2010 supply pins are not connected.

The repair buffers added after the power grid had never been joined to VDD
and VSS. Each level's repair step now ends with global_connect, and the
guards pass on all three levels. A trial SDC naming a port that does not
exist stopped the guard with STA-0366 ("port 'nosuchport*' not found").

The scan flush (make scan-flush) traced and shifted all eight chains of each
level. On the top it found every scan_out port with two drivers in the
netlist written from the database: the stitching had moved each port onto its
chain's tail but left the port's old net under the port's name, feeding the
first flop of the top's own segment. The stitching now renames that net; the
rerun gave the same slack at every level, and the flush passes.

Not run: clock trees, hold, routing, mode shift in the flow, IR drop.
