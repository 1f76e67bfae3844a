=====================================================
Run record: ECO runs after release 1.0
=====================================================

These runs follow release 1.0 (release-1.0.rst). Each ran the ECO stage
(flow/lib/stage_eco.tcl) on a copy of the release run's routed database of
its level, in a folder of its own, with the level's edits as named below.
Slack is in ps at SS (setup) and at the worst of SS, TT and FF (hold),
after a new extraction; port skew and slew are the sign-off command's own
figures where a sign-off run is named. Figures through the memories rest
on their typical-only views and are estimates.

1 Bank: the edits with every wire routed again
==============================================

Three ECO runs of the bank's edits in the fourth pass kept the wires of
the untouched nets and stopped in detailed routing on flop pins without
an access point (DRT-1231, fourth-pass.rst, section 3). Run eco-bank-4
made the same edits (a buffer at each of the eight scan_out ports, the
four late leaves of the port registers driven from a new buffer on their
parent's input net, setup by sizing, hold with a 10 ps margin) and then
took the wires of every signal and clock net off, so that the router laid
the whole bank again inside the guides of the routed database and of the
ECO's global route. All 24,162 nets had guides in the database.

.. table:: Bank ECO with the whole level routed again (eco-bank-4, 6 threads)

   ===============================  ==============  ==============
   Figure                           route (kept)    eco-bank-4
   ===============================  ==============  ==============
   Setup WNS at SS                  +10.3           +19.0
   Hold WNS, worst corner           +7.6            +7.3
   Router violations by pass        n/a             9,697, 1,588, 1,117, 90, 4, 4, 0
   Detailed route (min)             62.7 (7 thr.)   93.6, 16.1 of it pin access
   Output ports without a buffer    8               0
   ===============================  ==============  ==============

``signoff run signoff/cck_bank.toml --only clocks,electrical,slack`` on its
final database (own --out) passed slack (36 of 36) and found nothing under
the port_buffers row, which is therefore closed by this stage. Port skew
fell from 57.1 ps (22 of 392 port registers over) to 52.4 ps (2 over): the
verdict registers' leaves now arrive within 5 ps of the mean, and the
latest port registers are the chain-end lockup latches scan_lockup_3 and
scan_lockup_4, at 437.6 ps against a mean of 385.2.

The edit chose its leaves by the rising clock arrival. A lockup latch
opens on the falling edge, whose arrival at these latches runs 36 ps
later through the same tree (401.1 ps rising, 437.9 falling at
scan_lockup_4, read on the routed database), and the edit found the
scan_out latches through no timed path, because the path to the port runs
through the open latch from the flop before it. The committed bank edits
are those of eco-bank-4, with this miss written beside them; port skew
stays open in signoff/pending at 52.4 ps. A run that takes the storage
cell driving each output port by connection, measures latches at the
falling edge and moves leaves later than 35 ps after the mean was started
after this record's figures were taken and is not part of it. Read on the
routed database, that rule picks nine leaves under three parents, among
them the leaves of all eight lockup latches (37 to 55 ps late at the
falling edge), which also clock other registers, so its hold repair and
the whole reroute decide whether it helps.

2 Top: buffers on nets near the slew limit
==========================================

The top keeps four pins over 320 ps after its ECO stage (release-68b9abc).
Two sit on a scan flop's QN net in the top's east strip (ld_seq_q[51] to
an OR3 76 um north, 19.9 fF), and two on repair buffers' nets of 84 um
between two channels, across a bank (wire1654 to wire1653, 55.7 fF); the
wire's own resistance sets their slew, so a stronger driver cannot mend
them.

Run eco-top-slew-1 put a buffer halfway between the driver and the loads
beyond 25 um on each net within 90% of the limit (19 nets). The halfway
points of 13 nets lay over a bank, and the legaliser moved those buffers
into the next channel, beside the far loads, where they only added a
stage: after extraction 10 pins were over the limit (worst 453.5 ps at a
new buffer's input), setup +5.8 ps, hold +9.3 ps.

Run eco-top-slew-2 buffers only nets whose halfway point lies on the top's
own rows (6 nets, all in the east strip) and then makes drivers stronger
again (three more drivers). Its 717 nets routed with no violation in 27.6
minutes at 4 threads.

.. table:: Top ECO runs (flow figures after extraction)

   ==========================  ===============  ===============  ===============
   Figure                      release-68b9abc  eco-top-slew-1   eco-top-slew-2
   ==========================  ===============  ===============  ===============
   Setup WNS at SS             +7.9             +5.8             +6.5
   Hold WNS, worst corner      +9.2             +9.3             +9.5
   Pins over the slew limit    4                10               0
   Cells new or changed        351              370              357
   ==========================  ===============  ===============  ===============

``signoff run signoff/cck_top.toml --only electrical,slack,clocks`` on the
final database of eco-top-slew-2 (own --out) passed slack (30 of 30, setup
+6.5 ps, hold +9.5 ps) and clocks (10 of 10), and found nothing under the
slew row, which is therefore taken out. That run used the release's
partition views; with the bank's new edits (section 1) the bank's views
change, and the top's stages run again on them at the next make signoff.

3 Where this leaves the open items
==================================

The committed flow now carries both ECO edits: the bank's port buffers
and its whole reroute (eco-bank-4), and the top's halfway buffers
(eco-top-slew-2). signoff/pending drops the bank's port_buffers row and
the top's slew row, and the bank's port skew row gives 52.4 ps. Neither
level has had a whole sign-off run on these databases, and no make
signoff from a clean checkout has run on this flow since the release:
those runs come next, and the next make signoff adds about an hour and a
half of detailed routing for the bank. Still open: the bank's port skew
(the lockup latches), the ingress's setup and outline, the die area, flat
timing's port budgets and the pin line-up.
