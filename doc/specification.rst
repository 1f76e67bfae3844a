=======================================================
CCK coherence signature checker: design specification
=======================================================

1 The design
============

The coherence signature checker (CCK) watches one quadrant of the server
processor's validation silicon: eight cores (agents 0 to 7) and four LLC home
slices (slices 0 to 3). Four checkers sit on the die, one per quadrant. Every
cycle each home slice presents one store commit and one load return on the
west edge, so up to eight events enter per cycle. Every event leaves the east
edge as a 4-bit verdict exactly 13 cycles later. There is no backpressure, so
every stage accepts one event per slot per cycle.

Stores from the watched cores carry 64-bit signature words that name the
writer and its sequence number. A load return carries the signature word that
the line held. The checker keeps, for each agent, the newest sequence it has
seen from each writer, and for each tracked line the version order of the
writers' last stores. A load that returns a value older than one its agent has
already observed is flagged STALE, within the detection limits of section 8.

The checker is one clock domain, clk, at 1.0 GHz. It is built as three levels:
the top, cck_top, with one ingress partition and four check banks.

2 Levels, instances and memories
================================

The partitions are hardened once and instantiated at the top without
parameter overrides. The bank abstract serves all four placements, unmirrored.

.. table:: Levels and instances

   ===========  ============  =======================  ===================================
   Level        Module        Instances                Memories
   ===========  ============  =======================  ===================================
   top          cck_top       the chip's quadrant      none
   ingress      cck_ingress   u_ingress                4 x fakeram_256x64 (cck_trace_ram)
   bank         cck_bank      u_bank0 (north) to       4 x fakeregfile_128x64
                              u_bank3 (south)          (cck_vector_ram) each
   ===========  ============  =======================  ===================================

The sizing parameter is BANK_LINES, the number of tracked lines per bank,
declared once in the package cck_pkg. Its accepted range is 64 to 128. The
value in use is given in section 16 with the cell counts that set it.

Every memory sits behind a wrapper that keeps the macro's own port names
inside it. cck_trace_ram wraps the single-port fakeram_256x64. cck_vector_ram
wraps fakeregfile_128x64 (one read port, one write port with a bit mask).
Each wrapper gates the macro's clock pins with its access through
cck_clock_gate, which instantiates ICGx1_ASAP7_75t_R with its test enable on
scan_en.

3 Events and the signature word
===============================

3.1 Event streams
-----------------

Each slice s drives a store stream and a load stream. A stream carries in one
cycle a valid bit, a 2-bit type, a 3-bit agent, a 34-bit line address and a
64-bit data word. The streams share one 16-bit timestamp. Port names and bit
positions are in the interface description, section 2.

.. table:: Event types

   =====  ============  ====================================================
   Code   Name          Legal on
   =====  ============  ====================================================
   0      data          every stream
   1      config write  the store stream of slice 0 only
   2      config read   the store stream of slice 0 only
   3      reserved      none
   =====  ============  ====================================================

An event of an illegal type gets the verdict TYPE.

3.2 Slots
---------

The eight events of one cycle are numbered by slot. Slots 0 to 3 are the
stores of slices 0 to 3 and slots 4 to 7 the loads of slices 0 to 3. The
verdicts leave in this order on out_verdict, slot 0 in bits 3 to 0.

3.3 Signature word
------------------

.. table:: Signature word

   ========  =========  ===============================================
   Bits      Field      Meaning
   ========  =========  ===============================================
   63:61     writer     agent that committed the store
   60:47     sequence   the writer's 14-bit store sequence
   46:16     address    line address bits 30 to 0
   15:0      crc        CRC-16 of bits 63 to 16
   ========  =========  ===============================================

The CRC is CRC-16/CCITT with polynomial 0x1021 and seed 0xFFFF, computed over
bits 63 to 16 taken from bit 63 down, with no reflection and no final XOR.

3.4 Lines, slices and the window
--------------------------------

Lines interleave over the slices by line address bits 1 and 0, so a line's
home slice is line[1:0]. A bank indexes its lines by line[8:2]. The window
base register (WINDOW) holds line[33:9] of a 512-line block (32 KB). A line
is tracked when line[33:9] equals the window base and its index line[8:2] is
below BANK_LINES. The tracked window is therefore 4 x BANK_LINES lines of
64 B, 32 KB at BANK_LINES = 128.

4 Verdicts
==========

4.1 Codes
---------

.. table:: Verdict codes

   =====  ==========  ======  ================================================
   Code   Name        Error   Meaning
   =====  ==========  ======  ================================================
   0      NONE        no      empty slot, or checking disabled
   1      PASS        no      the event is consistent
   2      UNTRACKED   no      data event outside the window
   3      CONFIG      no      legal configuration packet
   4      CRC         yes     the signature word fails its CRC
   5      TYPE        yes     reserved type, or a configuration type on a
                              stream other than slice 0's stores
   6      ADDRESS     yes     word address bits differ from line[30:0], or
                              line[1:0] differs from the slice
   7      WRITER      yes     store whose word's writer is not its agent
   8      SEQUENCE    yes     store not newer than its writer's newest
   9      STALE       yes     load returns a value older than one its agent
                              has observed, within the limits of section 8
   10     UNWRITTEN   yes     load returns a value that the line never held
                              from that writer, within the limits of
                              section 8
   =====  ==========  ======  ================================================

Codes 11 to 15 are never produced. A verdict is an error when its code is 4
or more.

4.2 Priority
------------

CTRL.enable gates data events only. Configuration packets and events of an
illegal type are judged while checking is disabled. An event gets the first
verdict that applies, in this order:

1. NONE, for an empty slot, or for a data event while CTRL.enable is 0.
2. TYPE.
3. CONFIG, for a legal configuration packet. No other check applies to it.
4. CRC.
5. ADDRESS.
6. UNTRACKED.
7. For a store: WRITER, then SEQUENCE, else PASS.
8. For a load: UNWRITTEN, then STALE, else PASS (section 6).

4.3 What each verdict updates
-----------------------------

The table below is the only source of side effects. "Seen table" means the
seen-table update of section 5.3, which is still subject to its own
conditions. "Vector" means the line's version counter, field and valid and
epoch bits in the bank.

.. table:: Updates by verdict

   ===========  =====  ==========  ======  =====
   Verdict      Kind   Seen table  Vector  Trace
   ===========  =====  ==========  ======  =====
   NONE         any    no          no      no
   CONFIG       store  no          no      no
   TYPE         any    no          no      no
   CRC          store  no          no      yes
   CRC          load   no          no      n/a
   ADDRESS      store  yes         no      yes
   ADDRESS      load   yes         no      n/a
   UNTRACKED    store  yes         no      yes
   UNTRACKED    load   yes         no      n/a
   WRITER       store  no          no      yes
   SEQUENCE     store  no (1)      yes     yes
   PASS         store  yes         yes     yes
   PASS         load   yes         no      n/a
   STALE        load   yes         no      n/a
   UNWRITTEN    load   yes         no      n/a
   ===========  =====  ==========  ======  =====

(1) A SEQUENCE store is never newer than the diagonal, so it cannot change it.

Every data-type store that is enabled is written to its slice's trace,
whatever its verdict, CRC included, so the store that froze the trace is in
it. TYPE events and configuration packets are not written.

5 Ingress function
==================

5.1 Checks
----------

The ingress registers all eight streams at the west pins and then, for each
event, checks the type, the CRC of a data word, its address (word bits 46 to
16 against line[30:0], and line[1:0] against the slice), the window, and for a
store the writer (word bits 63 to 61 against the agent). Configuration packets
are passed to the top.

5.2 Seen table and diagonal
---------------------------

The seen table holds, for each agent a and writer w, a valid bit and a 14-bit
sequence seen[a][w]. The diagonal entry seen[w][w] is writer w's own newest
store sequence, called diag[w]. Sequences are 14 bits and wrap. Every
sequence is judged by its distance behind the writer's diagonal:

    dist(w, s) = (diag[w] - s) mod 2^14

A sequence s is *newer* than s' (both of writer w) when dist(w, s) <
dist(w, s'). Distances of 2^13 or more lie beyond the horizon (rule O6).

5.3 Updates
-----------

The seen table takes up to eight updates per cycle.

Stores write only the diagonal. An enabled data store with good CRC and a
legal type whose word's writer w equals its agent, of sequence s:

* is accepted when diag[w] is invalid (the writer's first store after reset),
  and sets diag[w] = s, valid;
* is accepted when (s - diag[w]) mod 2^14 lies in 1 to 2^13 - 1, and sets
  diag[w] = s;
* gets SEQUENCE otherwise, including s equal to diag[w], and changes nothing.

Stores of one writer on several slices in one cycle are each judged against
the diagonal of earlier cycles, not against each other. The newest accepted
one sets the diagonal, where s' is newer than s when (s' - s) mod 2^14 lies in
1 to 2^13 - 1, and equal sequences go to the lower slot. Where the first
stores of a writer after reset leave no newest one (two 2^13 apart, or three
in a cycle), the lowest slot's sets the diagonal. The diagonal of cycle t,
diag_t, is the diagonal after the stores of cycle t.

Loads write only entries off the diagonal. An enabled data load with good CRC
and a legal type, by agent a, returning a word of writer w and sequence s,
updates seen[a][w] when all of these hold:

* w differs from a;
* diag_t[w] is valid;
* (diag_t[w] - s) mod 2^14 is below 2^13.

The entry then takes s if it was invalid or if s is newer than it, judged
against diag_t. Where several loads of one cycle hit one entry, the newest
sequence wins.

After the updates of cycle t, every valid off-diagonal entry seen[a][w] with
(diag_t[w] - seen[a][w]) mod 2^14 of 2^13 or more is cleared.

5.4 Row and diagonal sent with each load
----------------------------------------

A load of cycle t by agent a is sent to its bank with:

* its agent's row, seen[a][0..7], as it stands after every update of cycles
  before t and none of cycle t (rule O2). An entry whose distance behind
  diag_t is 2^13 or more is sent as invalid. The row's own entry seen[a][a]
  is not used by the bank;
* the diagonal diag_t, which includes the stores of cycle t.

5.5 Trace
---------

Each slice has a 256-entry trace of its store words in one fakeram_256x64,
written circularly. Slice s's write pointer starts at 0 after reset and
advances by one, modulo 256, with every write. Section 10 gives the freeze
and read-out.

6 Bank function
===============

6.1 State
---------

Each bank serves the slice of its number. For each of its BANK_LINES lines it
holds, in flops, a 14-bit version counter C and, for each writer x, a valid
bit V[x] and an epoch bit E[x]. In its four vector RAMs it holds, for each
line and writer x, a 28-bit field F[x] of a 14-bit sequence and a 14-bit
version. Writer x's field lies in RAM x/2, bits 27 to 0 for even x and bits
55 to 28 for odd x. Bits 63 to 56 of each RAM word are not used. Reset clears
C, V and E. The RAM contents are never cleared, and a field is only read
where its V bit is set.

6.2 Stores
----------

A store whose verdict updates the vector (PASS or SEQUENCE), of writer w and
sequence s, on line index i:

1. increments C[i] by one, modulo 2^14;
2. writes F[w] = {s, C[i] after the increment} with the RAM's bit mask;
3. sets V[w] and sets E[w] to bit 13 of the new counter;
4. when bit 13 of the counter changes with this increment, clears V[x] for
   every other writer x whose E[x] equals the new bit 13.

Step 4 removes every field two epochs old, so no valid field is 2^14 or more
versions behind its line's counter, and its age (C - version) mod 2^14 is
exact. Back-to-back stores to one line advance its counter every cycle.

6.3 Loads
---------

A load whose ingress verdict is still open is judged in the bank. Let the load
be by agent a, of line index i, returning writer w and sequence s, with row R
and diagonal D. The load sees the line's state after every store of earlier
cycles and after the store of its own slice in its own cycle (rule O1).

A writer x is *marked* (its field counts as seen by agent a) when V[x] is set
and either x = a, or R[x] is valid and

    (D[x] - F[x].sequence) mod 2^14  >=  (D[x] - R[x]) mod 2^14

that is, the field's sequence is not newer than the one agent a has seen from
x. The age of a valid field is (C - F[x].version) mod 2^14; a smaller age is a
newer version.

The verdict is:

* UNWRITTEN when V[w] is clear, when (D[w] - s) mod 2^14 is 2^13 or more
  (a sequence beyond the horizon, or ahead of the writer's newest store), or
  when s is newer than F[w].sequence;
* when s equals F[w].sequence, STALE if some marked x has an age smaller than
  F[w]'s, else PASS;
* when s is older than F[w].sequence, STALE if w is marked or some marked
  x other than w has an age at most F[w]'s, else PASS.

"Newer" and "older" here use the distance behind D[w] of section 5.2.

7 Ordering rules
================

The rules below decide every collision. Section 5 of the interface
description lists each collision with its outcome.

.. table:: Ordering rules

   ====  ======================================================================
   Rule  Statement
   ====  ======================================================================
   O1    Within one slice, events are ordered by cycle, and in one cycle the
         store precedes the load.
   O2    A load of cycle t is checked against its agent's row with every
         update of cycles before t and none of cycle t, against the diagonal
         with the stores of cycle t, and its own agent's field of the line
         always counts as seen.
   O3    Stores to one line come from its one home slice, and each that
         updates the vector advances the line's version by exactly one,
         back to back included.
   O4    A configuration write takes effect for events that enter 14 or more
         cycles after the packet. Events that enter earlier see the old value.
   O5    Lines interleave by line[1:0], and a bank indexes its lines by
         line[8:2]. An event whose line[1:0] differs from its slice gets
         ADDRESS in the ingress and updates no bank.
   O6    Sequences and versions are exact within a horizon of 2^13 stores of a
         writer and 2^13 stores to a line. Beyond it see section 8.
   ====  ======================================================================

8 Detection limits
==================

The checker keeps, per line, only the last store of each writer. The cases
below are outside what it can judge, and their verdicts are as stated.

.. table:: Detection limits

   ====  ======================================================================
   Case  Outcome
   ====  ======================================================================
   L1    The bank keeps only each writer's last store to the line, so a load
         is dated against those stores alone. A stale read gets PASS when no
         marked field is newer than the returned word or, for a word older
         than its writer's last store, when no marked field is at least as
         new as that store. This covers: (a) writer w's older word read after
         w stored again, when the agent has seen only its own older store
         (writer 1 sequence 10 at version 1, agent 0 at version 2, writer 1
         sequence 11 at version 3, then agent 0's load of writer 1 sequence
         10); (b) the agent saw one of w's intermediate stores but not the
         last (writer 0 stores sequences 1 and 2, agent 1 reads 2, writer 0
         stores 3, agent 1 reads 1); (c) the agent saw a version that has
         since been overwritten (writer 0 sequence 1 at version 1, writer 1
         sequence 1 at version 2, agent 0 reads writer 1's word, writer 1
         stores sequence 2 at version 3, agent 0 reads writer 0 sequence 1);
         (d) a word that the line never held, whose sequence is older than
         its writer's last store to the line (writer 0 stores line 0 with
         sequence 1 and line 1 with sequence 2, agent 1 reads line 1 and
         gets writer 0 sequence 1).
   L2    A sequence that lags its writer's diagonal by 2^13 or more. A seen
         entry or load update so far behind is dropped, and a load that
         returns such a sequence, or one ahead of the diagonal, gets
         UNWRITTEN. A bank field whose sequence lags so far is compared by
         the same modulo arithmetic, and the marks it gives are not
         specified.
   L3    A line that receives 2^14 or more stores while one writer's field
         stays valid cannot occur (section 6.2, step 4). Step 4 clears a
         field 2^13 + 1 to 2^14 stores to the line after it was written, and
         a load of its word then gets UNWRITTEN.
   L4    Stores of one writer on several slices in one cycle are not
         compared with each other (section 5.3).
   L5    A bank holds each line's state by its index alone. After WINDOW
         moves without a reset, a load of a word stored before the move gets
         a verdict that is not specified.
   L6    The checker knows only the events that it judged since reset with
         checking enabled. A word stored before the reset or while checking
         was disabled is judged as one the line never held. A writer's store
         is judged against the newest of its stores that the checker
         accepted (section 5.3), so after 2^13 - 1 to 2^14 - 1 unseen stores,
         counted modulo 2^14, its stores get SEQUENCE until their sequences
         lie 1 to 2^13 - 1 ahead of that one again.
   ====  ======================================================================

9 Configuration
===============

Configuration packets travel in band on slice 0's store stream. A packet is a
store event of type config write or config read. Its data word holds the
register address in bits 55 to 48 and the write data in bits 47 to 0. The
other fields of the event are ignored, and the packet's own verdict is
CONFIG. The registers are listed in the interface description, section 3.

A write changes the register when the packet reaches the merge stage of the
top. Events that enter 14 or more cycles after the packet see the new window
and enable (rule O4). A read returns its data on out_cfg_data in the same
cycle as the packet's verdict, with out_cfg_valid set. A read returns the
register as it stands after every packet of earlier cycles, and, for the
error record, after the verdicts of every event of earlier cycles.

10 Trace freeze and read-out
============================

The four traces freeze together at the first error verdict after reset or
after a clear. Let the first erroring event enter in cycle n. Stores that
enter in cycle n + 13 or later are not written (F = 13); stores that enter
before cycle n + 13 are written as usual. Several errors before the freeze
takes effect change nothing.

A clear (CTRL bit 1 written with 1) drops the held first-error record and
unfreezes. The clear acts at the packet's merge stage, before the verdicts of
its own cycle, so an error in the packet's own cycle becomes the new held
record and freezes the trace again. Stores that enter 13 or more cycles after
the clear packet are written again. The write pointers are not moved by a
clear, so each trace continues from where it stopped.

The trace RAMs are never cleared, so a read of an entry that was not written
since power-up returns the RAM's power-up contents. A config read of
TRACE_DATA names the slice in write data bits 9 to 8 and the entry in bits 7
to 0. It returns the entry as every store that entered before the packet's
cycle left it, when the trace is frozen for the stores that enter in the
packet's own cycle, and the trace status word otherwise. TRACE_STATUS always
returns the status word. The status word holds the frozen bit and the four
write pointers as they stand after every store that entered before the
packet's cycle.

11 Error record
===============

Every cycle the top picks the lowest erroring slot among the eight verdicts
and drives its record on out_err_record with out_err_valid set. With no error
in the cycle both are zero. The first error after reset or after a clear is
also held, readable through ERROR_LOW and ERROR_HIGH, until the next clear.

.. table:: Error record

   =========  ==========  ============================================
   Bits       Field       Meaning
   =========  ==========  ============================================
   123:121    slot        slot of section 3.2
   120:117    verdict     the error verdict
   116:114    agent       the event's agent
   113:80     line        the event's line address
   79:16      data        the event's data word
   15:0       timestamp   ev_timestamp in the cycle the event entered
   =========  ==========  ============================================

A STALE or UNWRITTEN load passed its CRC and ADDRESS checks, so its word is
rebuilt at the top from its writer, sequence and line address with a fresh
CRC. Every other error's record is carried from the ingress.

12 Reset
========

rst_n is synchronous and active low. It is registered once in the top, and
the registered copy is registered again inside each partition and inside the
top's own logic, so every level enters and leaves reset on the same edge.

Let rst_n be sampled low at rising edge r. Every flop with a reset is cleared
at edge r + 2. Let rst_n be sampled high again at edge q (after being low at
edge q - 1). The west input flops accept the first event at edge q + 2, and
an event sampled at edge q + 1 or earlier is dropped. No event is accepted
while any stage behind the west flops is in reset. A reset of one cycle
(rst_n low at edge r only) clears every pipeline stage on the same edge, so no
verdict, error record or trace write of an event from before the reset comes
out after it.

Whether a store sampled in the 13 edges up to edge r reaches its trace is not
specified, since a freeze or its release may still be in flight, so the
entries that such stores would take are not compared after a reset.

Reset clears the seen table, the version counters, the valid and epoch bits,
the write pointers, the frozen state, the held error record and the
registers. After reset CTRL.enable is 1 and WINDOW is 0. The vector and trace
RAMs are not cleared.

13 Pipeline and latency
=======================

The latency is 13 cycles. An event sampled on the west pins at rising edge n
has its verdict on out_verdict from just after edge n + 12 until edge n + 13,
where the trace buffer samples it. Every partition port is registered on both
sides. Edge numbers below count from the west flops, E1 = n.

.. table:: Pipeline

   =====  =======  ========================================================
   Edge   Level    Work up to this edge
   =====  =======  ========================================================
   E1     ingress  west input flops
   E2     ingress  CRC, window, type, address and writer checks; each store
                   compared with the diagonal and with the stores of the
                   previous cycle
   E3     ingress  stores accepted, diag_t, SEQUENCE verdicts, trace RAM access
   E4     ingress  load updates and aging of the seen table, rows selected
   E5     ingress  output flops in each bank's band
   E6     bank     input flops
   E7     bank     version counter read-modify-write, vector read address
   E8     bank     vector read data and bypass of the stores in flight
   E9     bank     distances behind the diagonal and field ages
   E10    bank     mark compares and age compares side by side
   E11    bank     verdict into the output flops
   E12    top      input flops
   E13    top      merge, error record, east output flops
   =====  =======  ========================================================

The seen table's work is spread over E2 to E4 with forwarding of the
previous cycle's stores, so rule O2 holds at every edge. Verdicts decided in
the ingress travel with their event through the bank, so every verdict has
the same latency.

14 Clocking, reset distribution, scan and modes
===============================================

14.1 Clock
----------

There is one clock, clk, entering on the south edge. It runs at 1.0 GHz in
mode func and at 100 MHz in mode shift. There is no asynchronous domain and
no divided clock. The top's clock trunk rises from the south pin along the
vertical channel between the ingress and the banks, where each partition's
clock pin sits. Each partition builds its own tree, and the top's tree
balances its own flops against each partition's insertion delay, so that the
skew across the hierarchy stays within 100 ps in flat timing.

At the top, a buffer at the clock pin drives the trunk, and one buffer
beside each partition's clock pin drives that pin alone. The top's own
registers and clock gates hang on a second buffer at the clock pin, below
which the tree builder builds their tree. The partitions are kept off that
tree, because the builder would otherwise match each partition's insertion
with latency buffers ahead of the top's registers and place the partitions'
pins behind its own levels, nearly doubling the insertion. Delay buffers
ahead of the early groups then bring the top's registers and each partition
(pin arrival plus insertion) to one latency at SS.

A partition's insertion, as the top counts it, is the mean arrival at its
registers measured from its clock pin with no driver on that pin, which
the session that writes its hand-off view at each corner records beside
the view. The partition's own clock report counts from the driving cell
that its SDC puts on the clock port (a BUFx4f); the top, which already
counts its own buffer at the pin, would count a driver twice. For the
partitions of clean-4b3d09e the two measures are (the second from their
hand-off views written again, runs/twelfth-pass.rst, section 1):

.. table:: Partition insertion by the two measures (ps)

   =========  ======================  =====================
   Partition  Own clock report         From the pin, no
              SS / TT / FF             driver SS / TT / FF
   =========  ======================  =====================
   bank       385.7 / 280.4 / 222.2    344.8 / 258.1 / 208.5
   ingress    324.0 / 239.5 / 193.9    286.7 / 220.5 / 182.3
   =========  ======================  =====================

Balanced on the first measure, the top's registers arrived 23 to 38 ps
after the banks' at SS and 5 to 24 ps after them at FF in flat timing of
clean-4b3d09e.

Clock gates are ICGx1_ASAP7_75t_R cells behind cck_clock_gate. Their test
enable is scan_en, so every gate passes the clock in mode shift. Each macro
clock pin is gated by its access, because the macros' clock energy dominates
the power (section 17).

14.2 Scan
---------

Every flop is a scan flop (SDFHx1, whose QN output makes each chain invert).
Each partition has eight chains, stitched by location, with a lockup latch
(DLLx1) at each chain's end. The top's own logic has eight more. Top chain i
runs from scan_in[i] through the ingress, bank 3, bank 2, bank 1 and bank 0,
then the top's own segment, to scan_out[i]. The partitions' scan ports are
declared in their RTL, with scan_out tied low until the flow stitches the
chains.

14.3 Modes
----------

The modes are below. Scan I/O is timed at 40% of the shift period.

.. table:: Modes

   =====  =======  =========  ============================================
   Mode   scan_en  Period     Timed paths
   =====  =======  =========  ============================================
   func   0        1.0 ns     every functional path, port budgets
   shift  1        10.0 ns    scan chains, scan_in and scan_out at 4.0 ns
   =====  =======  =========  ============================================

14.4 Timing targets
-------------------

Setup is signed off at SS (0.63 V, 100 C) and hold at SS, TT and FF, with 5% OCV
on cells and nets, 10% on the macros (which have a typical view only), 30 ps
setup and 8 ps hold uncertainty. The top's west inputs have 350 ps of input
delay, because the home slices abut, and its east outputs 500 ps of output
delay, because the trace buffer sits across the quadrant. Every top port is
driven by a BUFx2_ASAP7_75t_R and loaded with 10 fF. RVT is the first
threshold flavour (flops), then LVT. The clock tree is built of LVT buffers,
which cut the bank's insertion at SS after placement from 438 to 359 ps.
SLVT is held to at most 25% of the cells.

15 Partition port budgets
=========================

15.1 First derivation
---------------------

Every partition port is registered on both sides, so the first budgets held
only a flop's clock-to-output, the top-level wire and the receiving flop's
setup, counted from the mean clock arrival at the partition's registers at
SS: the clock-to-output of an SDFHx1 (RVT, 2.5 fF) is 90 ps and its setup
48 ps, a lockup latch (DLLx1) adds 70 ps after the falling edge, the top's
wires were read on the placed top, and the scan links between partitions
were taken as buffered (150 ps). Every minimum was 0 ps except a bank's
scan_in, whose data comes from the previous level's chain-end latch and so
changes no earlier than half a period less 50 ps for the skew between the
two levels' trees (450 ps in mode func, 4,950 ps in mode shift).

Flat timing on the routed top (run release-68b9abc) showed that most groups
use more than those budgets outside the partition, while every boundary
path met its setup and hold: a bank's in_* used 237 to 358 ps against 91.
The first derivation counts no inverter after a flop's QN, no port buffer,
no wire inside the sending partition from its register to its pin, and no
difference between the two levels' clock arrivals. The minimums miss for
the last reason: the top's registers and a partition's chain-end latches
can clock up to 28 ps before the receiving copy's mean at FF.

15.2 Budgets from the routed floorplan
--------------------------------------

The budgets below are the largest share that flat timing measured outside
the partition in release-68b9abc (at SS for a maximum, at FF for a minimum,
over the four banks where the group is a bank's), with a margin of 15 to
30 ps. Each was then checked against the partition's own timing with its
SDC: a budget is only usable if the partition still meets setup and hold
inside it. Two groups can't have both:

* A bank's scan_in in mode func. The hop from the ingress's chain ends to
  bank 3 runs about 90 to 150 um along the south margin through up to four
  repeaters and uses 859.7 ps, while a bank's first scan flops sit behind a
  clock gate whose branch, with the early derate, arrives 77 ps before the
  register that the SDC counts from, so that the bank meets setup inside a
  budget of at most 819 ps. The budget is 800 ps, which
  the bank-to-bank hops (696 to 717 ps) meet, and the ingress-to-bank-3 hop
  misses it by 59.7 ps with 27.9 ps of setup slack on the path itself.
* The ingress's scan_in minimum. Flat timing measured -10.5 ps; the ingress
  met hold inside 0 ps by 8.5 ps and misses it at -15 ps by 6.5 ps before
  its hold repair, which the budget now asks of it.

.. table:: Input and output budgets (ps)

   ==========  ==============  ===========  ==========  ===========  ==================================
   Partition   Ports           Max          Min         Measured     Derivation
                               func/shift   func/shift  SS / FF
   ==========  ==============  ===========  ==========  ===========  ==================================
   ingress     ev_*            480          -15         455.0/-10.4  top input delay 350, port buffer
                                                                     and west margin; margin 25 / 5
   ingress     bk_* (out)      360          0           334.7/33.0   channel, bank port buffer and
                                                                     input register; margin 25
   ingress     tp_* (out)      605          0           580.0/81.9   middle channel to the top strip,
                                                                     buffered; margin 25
   ingress     ig_*            405          0           380.7/120.7  top flop and middle channel;
                                                                     margin 25
   ingress     rst_n           626          0           336.5/132.0  top reset flop 194, reset tree
                                                                     432 (first derivation)
   ingress     scan_in         510 / 4110   -15         492.0/-10.5  top scan input at 40% of the
                                                                     period, margin 18; min margin 5
   ingress     scan_out (out)  252          0           236.6/39.1   south margin to bank 3, its port
                                                                     buffer and first scan flop
   bank        in_*            385          0           358.4/22.9   ingress register, port buffer,
                                                                     strip wire and channel; margin 27
   bank        vd_* (out)      245          -35         220.5/-27.8  east channel into the top strip;
                                                                     margin 25 / 7
   bank        rst_n           626          0           427.4/140.5  top reset flop 194, reset tree
                                                                     432 (first derivation)
   bank        scan_in         800 / 5300   450 / 4950  859.7/502.9  half period, latch 70, hop 230;
                                                                     misses bank 3's hop, see above
   bank        scan_out (out)  275          -30         261.3/-20.8  bank 0 to the top strip, buffered;
                                                                     margin 14 / 9
   ==========  ==============  ===========  ==========  ===========  ==================================

The shift maximum of a scan input is the functional one less the
functional period's 40% plus the shift period's (400 to 4,000 ps at the
ingress, 500 to 5,000 ps at a bank); every other budget is the same in both
modes. Each level's constraints carry these figures, and flat timing across
both levels holds every boundary path to them.

16 Floorplan and sizes
======================

16.1 Sizes from the first synthesis
-----------------------------------

The first synthesis at BANK_LINES = 128 gave 27,390 bank cells, against the
planned 20,000. Each tracked line costs about 156 cells (17,397 cells at 64
lines), and BANK_LINES = 81 comes nearest the planned size at 19,955 cells, so the
window holds 4 x 81 lines of 64 B (20,736 B). The ingress came to about
32,400 cells, against a planned 25,000, and the top's own logic to about
4,900, against 9,000. The planned sizes are corrected to those figures, so
the checker holds about 117,000 cells and 20 macros. The runs that gave each
figure are listed in the run records.

.. table:: Planned cells by level

   =====================  ========  ===========
   Level                  Planned   First synthesis
   =====================  ========  ===========
   bank (each of four)    20,000    19,955
   ingress                32,000    32,350
   top, own logic         5,000     4,917
   =====================  ========  ===========

16.2 Outlines
-------------

The outlines follow the data flow from west to east. Partition origins sit on
multiples of 0.432 um in x and 0.192 um in y, so their M4 to M6 tracks line up
with the top's.

.. table:: Outlines

   ===========  ================  ===============  =========================================
   Block        Size (um)         Utilization      Place
   ===========  ================  ===============  =========================================
   top die      334.5 x 212.0     not set          1.58 to 1
   ingress      99.8 x 203.9      43% at start     full-height west strip, 3.9 um in
   bank         199.6 x 44.9      52% at start     four stacked, bank 0 north, 8.064 um apart
   top logic    15.1 x 212.0      not set          east strip, 8.064 um east of the banks
   ===========  ================  ===============  =========================================

The ingress was first drawn 78.6 um wide, at the planned 54%. Its slices'
events meet in the seen table at the middle of the strip, so its wires run
north and south, and its global route overflowed 35,713 edges on M3 and M5
in the table's band (run route-26069d5). At 99.8 um wide the same netlist
routes globally with no overflow, so the top die is 1.58 times as wide as
tall rather than 1.47, and 70,906 um2 against the 66,500 um2 that the
starting utilizations give. Two more layouts of the 78.6 um strip were
judged at global route (runs/third-pass.rst, section 1). With the seen table
and its logic held in a region at the middle of the strip, the overflow
grew from 33,507 to 98,965 edges. With M7 open to the ingress's signals the
strip routed with no overflow, which shows that its north-south demand
exceeds M3 and M5, but partitions must stay on M1 to M6. The wider strip is
therefore kept.

The top's west margin is 3.9 um, so that the buffers of its 848 event inputs
stand at their pins outside the ingress's halo.

The ingress is cut into four slice bands, each level with its bank. Its trace
RAMs stand in a column at its west edge, one in each band, mirrored so that
their pins face east to the logic, and the west pins cross over them on M6.
The seen table sits in the middle of the strip, and each band's output flops
sit at the east edge in front of its bank. The bank's four macros form a row
at its east end, flush with its south edge, unmirrored so that their pins
face west to the logic, with 5.1 um in front of each for pins and hold
buffers. All the bank's logic lies west of them, and the east pins cross over
the row on M6. The west edge of a bank takes its 316 inputs on M4 and M6,
and its east edge 60 outputs.

The clock pin of each partition faces the vertical channel between the
ingress and the banks, where the top's clock trunk rises from the south pin.
A bank's scan_in is on its south edge and its scan_out on its north edge. The
ingress sends its configuration, error and timestamp buses to the top through
the middle channel between bank 1 and bank 2.

16.3 Layers
-----------

Partitions route signals on M2 to M6, with power straps on M5 and M6 and
block power pins on M6. The macros' M4 supply pins are reached from M5. The
top routes signals up to M7, with M7 straps joining the partitions' M6 pins
and an M8 and M9 mesh fed at bump points on M9.

17 Power and IR drop
====================

The budget counts each macro's Liberty clock energy, 1.345 pJ on each edge of
every clock pin, plus 1.5 mW for each fakeregfile_128x64 and 2 mW for each
fakeram_256x64. Ungated, a register file would draw about 7 mW and a trace RAM
about 5 mW, 132 mW for the 20 macros. Each macro clock pin is therefore gated
by its access. Under the sustained workload every bank reads its four
register files each cycle but writes only the one that holds the storing
writer's field, and each trace RAM is written every cycle, so the macros draw
about 97 mW. With about 60 mW of logic and clock, the checker draws about
160 mW on 0.071 mm2, 2.3 W/mm2. These are estimates from a typical-only
macro view and have not yet been measured on the layout.

17.1 Drop shares and loads
--------------------------

Static IR drop is shared as 0.75% of the supply inside each partition and
2.25% in the top, because the drops of the levels add. At 0.7 V the top's
share is 15.75 mV. The sign-off analysis of the top treats each partition as
one load. The power of the partition's own sign-off run is fed into each of
its M6 supply pins at the centre line of the pins, and the top's wiring must
carry it from there to the bumps. The loads of run signoff-c1394ee (148.4 mW
at 0.7 V) are listed below.

.. table:: Loads on each rail

   ==================  ========  ========  ====  ============
   Load                Power     Current   Pins  Per pin
   ==================  ========  ========  ====  ============
   bank, each of four  27.8 mW   39.7 mA   8     5.0 mA
   ingress             34.0 mW   48.6 mA   38    1.3 mA
   top logic           3.3 mW    4.6 mA    --    --
   total               148.4 mW  212 mA    --    --
   ==================  ========  ========  ====  ============

A bank's 39.7 mA thus enters on one vertical line, at the bank's centre
(x = 209.8 um in the outline of signoff-c1394ee), at eight points 5.4 um
apart.

17.2 First grid
---------------

The first top grid had M7 straps of 0.544 um every 10.8 um and M8 and M9
pairs of 1.6 um every 20 um, with a bump of each rail every 40 um in a
checkerboard and three source points on one strap under each pad. Run
signoff-c1394ee read 4.82% (33.8 mV) on VDD and 7.58% (53.1 mV) on VSS, and
run ir-0, in which the same grid was rebuilt on a copy of the routed top,
read the same. Every bank pin had a via to each M7 strap of its rail (19 on
VDD, 18 on VSS), but the nearest stood 2.34 um (VDD) and 3.18 um (VSS) from
the centre line. The 0.288 um pin has 1.32 ohm/um, so each pin lost 7 to
18 mV (VDD) and 9 to 22 mV (VSS) before its first via. The rest was lost in
spreading 40 mA from one line over straps that covered 8% of M8 and M9, to
bumps whose nearest column stood 4.2 um (VDD) and 12.6 um (VSS) from the
line. Both distances are larger for VSS, which is why it dropped half as much
again as VDD.

17.3 Grid
---------

The top grid now puts vias of both rails close to each partition's centre
line and spreads the current on dense M8 and M9, which carry no signals.
Its straps are listed below.

.. table:: Top grid straps above M6

   ======  ========  ========  ==========  ==================================================
   Layer   Width     Spacing   Pair pitch  Place
   ======  ========  ========  ==========  ==================================================
   M7      0.544 um  0.072 um  1.232 um    seven pairs on each partition's centre line, VDD
                                           0.308 um west and VSS 0.308 um east of it
   M7      0.544 um  0.288 um  10.8 um     elsewhere over the partitions, centred 5.4 um off
                                           the line, and in the channels and the strip
   M8      1.5 um    1.0 um    5.0 um      whole core
   M9      1.5 um    1.0 um    5.0 um      whole core, a pair straddling the bank centre line
                                           with VDD 1.25 um west of it
   ======  ========  ========  ==========  ==================================================

M8 and M9 are thus 60% covered. The 1.0 um spacing is the deck's rule for
M8 and M9 edges of 1 um or longer. Vias from M6 to M7 use a cut pitch of
0.078 um (28 cuts under a 0.544 um strap) and vias from M8 to M9 0.114 um
(169 cuts). Over a bank, M7 is covered about 14%, and the top's own M7
signals (2.5 mm in signoff-c1394ee) keep the rest.

17.4 Bumps
----------

The 16 um pads stand in pairs, VDD west and VSS east of a column, 1 um
apart. One column lies on the ingress centre line and one on the bank
centre line, columns are spread evenly between them at most 40 um apart, and
further columns follow every 40 um for as long as their pads fit on the die.
Rows stand 40 um apart, centred on the die, so each rail's bumps are at most
40 um apart in both directions. Each pad feeds every M9 strap of its rail
that lies wholly under it, at five points 3 um apart, which the sign-off
configuration of the top lists as its supply sources. The outline gives 7
columns and 5 rows, 35 pads and 525 points on each rail, and 6.1 mA for an
average bump.

17.5 Hand budget
----------------

The worst path runs from a bank pin to the pad rows of the bank column. The
pin's current splits over the column's vias, so the nearest via takes about
half of it. The M7 column and the three M9 straps under each pad carry the
bank's line load of 0.75 mA/um (39.7 mA per 53 um of bank pitch) to the pad
points, over at most 14 um between the outer points of two rows. Together
they are 8.3 um of metal at 0.401 ohm a square, 0.048 ohm/um. The budget of
this path is given below.

.. table:: Drop from a bank pin to its bumps (estimate)

   ==============================================  ============  =======  ======
   Element                                         Resistance    Current  Drop
   ==============================================  ============  =======  ======
   M6 pin, 0.308 um from the centre line to a via  0.41 ohm      2.5 mA   1.0 mV
   V6 array, 28 cuts of 8.2 ohm                    0.29 ohm      2.5 mA   0.7 mV
   M7 column strap to M8, 1.25 um on average       0.92 ohm      0.7 mA   0.6 mV
   V7 and V8 arrays, 133 and 169 cuts              0.10 ohm      5.0 mA   0.5 mV
   column to the pad points, 14 um                 0.048 ohm/um  10 mA    3.5 mV
   total                                                                  6.3 mV
   ==============================================  ============  =======  ======

The estimate of 6.3 mV (0.90%) leaves 9.5 mV of the top's share. The drop
runs below are each made on a copy of the routed top with the top's own
supply wiring replaced, and list the worst instance of each rail.

.. table:: Static IR drop of the top

   ===============  ===========================================  =================  =================
   Run              Grid and bumps                               VDD                VSS
   ===============  ===========================================  =================  =================
   signoff-c1394ee  first grid and bumps                         4.82%, 33.8 mV     7.58%, 53.1 mV
   ir-0             first grid, rebuilt                          4.82%, 33.8 mV     7.58%, 53.1 mV
   ir-2             M8 and M9 as above, no M7 column             3.24%, 22.7 mV     3.22%, 22.5 mV
   ir-1             as above, columns every 40 um from the bank  0.67%, 4.68 mV     0.63%, 4.42 mV
                    line only
   ir-3             as above                                     0.67%, 4.68 mV     0.63%, 4.38 mV
   ===============  ===========================================  =================  =================

In ir-2 the nearest vias stood 5.0 and 5.8 um from the centre line, and the
M6 pin alone took about three quarters of the drop (15 to 20 mV). In ir-3 the
worst points were banks 3 (VDD) and 0 (VSS), and the ingress dropped 1.5 mV
and 1.9 mV. Note
that the copies keep the old signal routing, so 8 signal segments on M7
overlap the new straps, which the drop analysis does not see. The figures
remain estimates until the top is built again with this grid and its own
sign-off run is made. A real partition draws its current over its whole
area, so its drop at the top is expected to be lower than the sign-off
model gives.

18 Verification
===============

The reference model, the testbench and the two Murphi models were written
from this specification, not from the RTL. The model keeps sequences and
versions as unbounded integers, so a fault in the modulo arithmetic shows as
a mismatch. The bench checks every verdict, error record and read at the
fixed latency. Its runs are below.

.. table:: Bench runs

   ==============  ============================================================
   Run             Contents
   ==============  ============================================================
   test=workload   all eight streams valid every cycle with collisions; gives
                   the throughput and latency figures and the power activity
   test=review     directed cases of the review findings and limit L1
   test=reset      reset alone in traffic, a one-cycle reset, the first
                   accepted cycle, every line of every bank cleared
   test=config     register writes and reads, K on both sides, enable
   test=trace      freeze with full, half and no traffic, read-out, clear
   test=storm      every slot erroring, verdict priority
   test=wrap       sequence wrap, and an epoch change of one line in every bank
   test=window     window edges at BANK_LINES - 1 and BANK_LINES
   test=seen       loads of one agent and writer in one cycle and in
                   consecutive cycles, sequences over the whole 14-bit range
   test=lines      2,080 stores to every line of every bank, so each version
                   counter passes bit 11, with loads of old fields
   test=epochs     2 x 8,192 stores and seven more to every line of every
                   bank, so each version counter changes epoch twice, with
                   every writer's last word loaded at each change (make
                   bench and the bank's sign-off, 1.33 million cycles)
   ==============  ============================================================

The bank's mutant draw leaves one survivor that no bench can catch:
u_judge.row_distance[13] stuck at 0. The ingress sends another writer's row
entry as valid only when it is less than 2^13 behind the diagonal (section
5.4), so bit 13 of that distance is 0 for every valid entry that reaches
the bank. test=epochs makes two epoch changes per line, and with two an
epoch bit stuck at 0 stays unseen for the old writer and for the second
change's writer, and one stuck at 1 for the first change's writer. A third
change would close that for about half as much run time again.

make bench also runs test=reset and test=workload from random flop and
memory values (+verilator+rand+reset+2 with seed 7), and the sign-off of
every level runs test=reset in the same way. A module's own reset register
powers up at a random value too, so the RTL's assertions are judged only
after a clock edge at which that register was low. This is simulation-only
code, which synthesis does not read.

The same bench runs at BANK_LINES = 64 (make bench-64). Two scripts of the
project cover what the bench cannot: make four-state runs the elaborated RTL
in Icarus from unknown flops and macro contents and fails if out_verdict,
out_err_valid, out_cfg_valid or scan_out is unknown after reset, and make
scan-flush shifts patterns through every chain of the placed netlists. The Murphi models are
described in the document on protocol models, and are run by make model.

19 RTL freeze
=============

The RTL is frozen at commit fa4693e: no file under rtl/ has changed since,
and the first full pass through routing and sign-off (recorded in the run
records) called for no RTL change. From the freeze on, an RTL change needs a
reason from a run report, a review finding or a failing test, named in its
commit message, and the coverage check (90% of lines and of branches) runs
in CI beside the bench and the mutation check.
