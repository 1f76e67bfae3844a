==================================================
CCK coherence signature checker: protocol models
==================================================

1 The models
============

Two Murphi models check what the design specification says about the order
of events and about the bank pipeline. They model the specification, not the
RTL. The message model, cck_messages, carries stores and loads as messages
through the ingress, the banks and a scoreboard that knows the true history
of every line. The pipeline model, cck_bank_pipeline, steps one bank edge by
edge with 3-bit sequences and versions and compares every verdict with the
specification's rule computed on unbounded integers.

Both are run by ``make model``. Each model is translated by rumur, compiled
with ``cc -O2 -mcx16`` and run with four threads, with deadlock detection set
to stuck states. The target fails when a model finds an error, leaves a cover
point unreached, crashes or gives no result within 300 s. Build output, the
generated verifier and its log (``<model>.out``, which holds any error trace)
are placed in build/model.

The message model stops on the first stale read that the checker misses
outside the detection limits of the specification, section 8. The model
first found three such cases (section 4). The specification now states them
as shapes (b) to (d) of case L1, and each has a switch in the model,
ALLOW_INTERMEDIATE_SIGHT, ALLOW_OVERWRITTEN_SIGHT and ALLOW_UNHELD_OLDER,
which is true in the committed model. Setting a switch to false brings its
trace back.

2 Message model
===============

2.1 Contents
------------

Every cycle the agents commit stores on the two slices, and the memory then
returns a word to each load. The memory may return any signature word of a
watched writer, so legal values, stale values and values that the line never
held all occur. The cycle then runs atomically through the ingress, the
banks and the scoreboard. The parts of the model are listed below.

.. table:: Parts of the message model

   ============  =================================================================
   Part          Contents
   ============  =================================================================
   history       each line's stores in version order, each writer's newest
                 sequence, and for each agent the newest sequence of each
                 writer that it has loaded
   ingress       seen table with diagonal, store judgement against the diagonal
                 of earlier cycles, row and diagonal sent with each load, load
                 updates and the horizon clear (specification, section 5)
   messages      one store and one load message per slice and cycle, queued to
                 the bank of the line's home slice
   banks         version counter, valid and epoch bits and last-writer fields
                 of each line, and the load rule (specification, section 6)
   scoreboard    the verdict of every slot, checked against the true history
   ============  =================================================================

The ingress takes the slots of a cycle in slot order and again in reverse
order, and both passes must leave the same seen table and send the same
messages (collisions C5 and C6). A bank is a small state machine per cycle
(open, stored, loaded). A message that its state does not expect, a message
for a line of another slice, a verdict that the ingress never sends and a
second verdict for one slot are errors.

An agent has *seen* a store when it is the store's writer, or when it has
loaded, in an earlier cycle, a word of the same writer whose sequence is at
or above the store's. A load is legal when the line held its word at a
version at or above every version of the line that the agent has seen. A
stale read returns a held word below that version. The first illegal word
ends the run, as the first error freezes the trace.

2.2 Size
--------

The model is the smallest in which requests of two agents collide on the
same line, slice, seen entry and diagonal. Its sizes are given below.

.. table:: Sizes of the message model

   =========================  ================================================
   Item                       Value
   =========================  ================================================
   agents, also writers       2
   lines                      2, on slices 0 and 1, or both on slice 0 (chosen
                              at reset)
   stores per writer          3, sequences 1 to 3
   versions per line          up to 6
   words the memory returns   writer 0 or 1, sequence 1 to 3
   sequence and version       14 bits, horizon 2^13
   state                      1014 bits
   =========================  ================================================

2.3 Properties
--------------

The model checks the properties below. Rumur fails the run when a cover
point is never reached, so every collision in the table is exercised.

.. table:: Properties of the message model

   ===================  =========================================================
   Property             Check
   ===================  =========================================================
   no false error       a legal store and a legal load get PASS
   stale read caught    a stale read gets STALE, except in case L1, where it
                        must get PASS
   read-own-write       a held word older than the agent's own store gets STALE
                        when that store is the newest the load sees, for
                        example in the cycle before or in the same cycle and
                        slice
   unheld word          a word the line never held gets UNWRITTEN or STALE,
                        except in case L2
   order O1             the bank takes the store of a cycle before its load and
                        holds exactly the line's history, same-cycle store
                        included
   order O2             the row sent with a load equals the agent's sightings of
                        earlier cycles, and the diagonal equals each writer's
                        newest store of this cycle
   order O3             each store advances its line's counter by one, and the
                        store reaches its home slice's bank only
   slot order           both passes of the ingress agree (C5, C6)
   no deadlock          every state has a successor (stuck detection)
   covers               C1, C4, C5, C6, C7, C8, L1, L2, read-own-write, stale
                        read caught
   ===================  =========================================================

2.4 Left out
------------

Configuration packets, the trace, the error record, reset in flight and the
ingress checks (CRC, TYPE, ADDRESS, UNTRACKED, WRITER) are left out. Writers
are legal, so no store gets SEQUENCE, and case L4 is not exercised. Three
agents are needed for a third writer to be marked while another is returned,
and that case is not reached. Sequences do not wrap, since a writer stores at
most three times, so the horizon is checked only through words ahead of the
diagonal (case L2). The contents of a line from before its first watched store
are not modelled, because such a word carries no signature. The pipeline is
not modelled here. The bank takes nothing from the ingress but the cycle's
messages, so running a whole cycle at once loses no order.

3 Pipeline model
================

3.1 Contents
------------

The model holds one bank's flops and vector RAM and moves every stage on one
clock edge at a time. A store enters at E6. At E7 it increments the counter
and sets its valid and epoch bits, clearing fields two epochs old. Its RAM
write lands at E8. A load enters at E6, and the register file samples its
read address at E7. At E8 the load takes the counter and the valid bits and
the read data after the bypass, and is judged. The timing is summarised
below for a store and a load of cycle t.

.. table:: Timing of a store and a load of cycle t

   ======  ===============================  =====================================
   Edge    Store of cycle t                 Load of cycle t
   ======  ===============================  =====================================
   E6      input flops                      input flops
   E7      counter, valid and epoch bits    RAM read (write of cycle t - 1
                                            lands on the same edge)
   E8      RAM write lands                  counter, valid bits, bypass of the
                                            stores of cycles t and t - 1, verdict
   ======  ===============================  =====================================

The register file returns an unknown value in the written field when a read
and a write of one address meet on one edge, as its behavioural model does.
The model makes that field undefined, so reading it anywhere is an error.
The bypass takes only stores of the load's line whose verdict updates the
vector.

A load's agent, returned word and row change no state before the verdict.
At E8 the model therefore judges every choice of them, each agent and writer,
each word within the horizon and each row entry from invalid to three behind
the diagonal. The reference is the rule of the specification, section 6,
applied when the events enter, with exact ages behind the counter and exact
lags behind the diagonal. Its epoch bit is bit 2 of the unbounded counter.

Sequences are held relative to their writer's diagonal, which is kept at zero,
because the rule compares sequences only by their distance behind the
diagonal. A field four or more behind stays four behind instead of wrapping
on, since every verdict that compares it is unspecified (case L2).

3.2 Size
--------

The sizes of the pipeline model are given below.

.. table:: Sizes of the pipeline model

   ==========================  =================================================
   Item                        Value
   ==========================  =================================================
   writers, also agents        2
   lines                       line 0 with its state, line 1 with stores only
   sequence and version        3 bits, horizon 4, epoch bit is counter bit 2
   stores                      none, PASS (moves the writer's diagonal) or an
                               error that leaves the vector alone, every cycle
   loads                       line 0, one in flight, each judged for 80 choices
                               of agent, writer, word and row
   state                       206 bits
   ==========================  =================================================

3.3 Properties
--------------

The model checks the properties below. The cover points show that the
counter wraps, that the epoch clears fields, that valid fields four or more
versions old occur and that every verdict and bypass is reached.

.. table:: Properties of the pipeline model

   =========================  ====================================================
   Property                   Check
   =========================  ====================================================
   verdict                    the pipelined verdict equals the reference, except
                              where a compared sequence lags by 4 or more (L2)
   fields                     each field the load takes has the reference's valid
                              bit, age and sequence
   colliding write            the load never uses the unknown field of a write
                              that meets its read
   t - 2 store                the write of the store two cycles before the load
                              has landed before the read
   counter                    the counter equals the number of updating stores,
                              so back-to-back stores advance it every cycle
   horizon                    no valid field is 8 or more versions old, in the
                              reference and in the field the load takes
   no deadlock                every state has a successor (stuck detection)
   =========================  ====================================================

3.4 Left out
------------

Loads of line 1 are not judged, because its stores meet the bank exactly as
line 0's do. Line 1 serves to move the writers' diagonals and to put foreign
stores in the stages, where the bypass must ignore them. SEQUENCE stores are
left out, because for the line they write they act as PASS stores. Stores
that do not update the vector are dropped at E8, where only the bypass reads
the stage and never takes them. One load is in flight at a time, which loses
nothing because loads change no state. Words ahead of the diagonal and ingress
verdicts carried by loads are not modelled. Stages E9 to E11 only compute on
the data taken at E8 and are left out.

4 Results
=========

The runs below were made on this machine with four threads. Times are the
verifier's own.

.. table:: Runs

   ==================  =================================  =========  ===========  ======  ====================================
   Model               Switches                           States     Rules fired  Time    Result
   ==================  =================================  =========  ===========  ======  ====================================
   cck_bank_pipeline   none                               327,779    3,027,948    50 s    no error
   cck_messages        none                               15         17           0 s     case 4.1 found
   cck_messages        UNHELD_OLDER                       783        9,911        0 s     case 4.2 found
   cck_messages        UNHELD_OLDER, INTERMEDIATE_SIGHT   829        12,095       0 s     case 4.3 found
   cck_messages        all three                          79,083     5,421,201    57 s    no error
   cck_messages        all three, L2 asserted             79,083     5,421,201    62 s    no error
   ==================  =================================  =========  ===========  ======  ====================================

Traces 4.1, 4.2 and 4.3 are now shapes (d), (b) and (c) of case L1 in the
specification, and the bench runs each as a directed case that expects PASS.
The traces below were cut down from the model's traces and replayed in the
model. Every store and load is on slice 0 unless stated, each agent's
sequences count from 1, and a cycle not listed is idle.

4.1 A word the line never held passes
-------------------------------------

Writer 0 stores sequence 1 to line 0 and sequence 2 to line 1, and agent 1
then loads line 1 and gets writer 0's sequence 1. Line 1 never held that
word. The bank takes it for an older word of writer 0, which agent 1 has not
seen, and gives PASS. Section 4.1 of the specification defines UNWRITTEN as a
word that the line never held, but the rule of section 6.3 gives UNWRITTEN
only for a clear valid bit or a sequence newer than the field, and section 8
does not list the case. The switch is ALLOW_UNHELD_OLDER.

.. table:: Trace 4.1

   =====  ===========================================================  =======
   Cycle  Events                                                       Verdict
   =====  ===========================================================  =======
   0      agent 0 stores line 0 (slice 0) and line 1 (slice 1),        PASS
          sequences 1 and 2
   1      agent 1 loads line 1 (slice 1), returns writer 0 sequence 1  PASS
   =====  ===========================================================  =======

4.2 An older word after an intermediate store was seen
------------------------------------------------------

Writer 0 stores line 0 three times. Agent 1 loads sequence 2 and later
sequence 1. The read is stale, since agent 1 has seen sequence 2, and the
verdict is PASS. Case L1 does not cover it, because the agent has seen a
newer store of writer 0, though not its last one. The switch is
ALLOW_INTERMEDIATE_SIGHT.

.. table:: Trace 4.2

   =====  ====================================================  =======
   Cycle  Events                                                Verdict
   =====  ====================================================  =======
   0      agent 0 stores line 0, sequence 1                     PASS
   1      agent 0 stores line 0, sequence 2                     PASS
   2      agent 1 loads line 0, returns writer 0 sequence 2     PASS
   3      agent 0 stores line 0, sequence 3                     PASS
   4      agent 1 loads line 0, returns writer 0 sequence 1     PASS
   =====  ====================================================  =======

4.3 A last store after the agent saw an overwritten one
-------------------------------------------------------

Agent 0 stores line 0, agent 1 stores it, agent 0 loads agent 1's word, and
agent 1 stores again. Agent 0 then loads its own first word. The read is
stale, since agent 0 saw version 2, and the verdict is PASS. The returned
word is its writer's last store, so case L1 does not apply. The version that
agent 0 saw is lost when its writer stores again. The switch is
ALLOW_OVERWRITTEN_SIGHT.

.. table:: Trace 4.3

   =====  ====================================================  =======
   Cycle  Events                                                Verdict
   =====  ====================================================  =======
   0      agent 0 stores line 0, sequence 1 (version 1)         PASS
   1      agent 1 stores line 0, sequence 1 (version 2)         PASS
   2      agent 0 loads line 0, returns writer 1 sequence 1     PASS
   3      agent 1 stores line 0, sequence 2 (version 3)         PASS
   4      agent 0 loads line 0, returns writer 0 sequence 1     PASS
   =====  ====================================================  =======

The model also finds traces 4.2 and 4.3 with the store and the load of one
cycle on one slice, in three cycles each.

5 Decisions
===========

The specification left the points below open. The models take the choice
given in each row.

.. table:: Decisions

   ====  ==========================================================================
   No.   Decision
   ====  ==========================================================================
   D1    Seeing a store of a writer means seeing each earlier store of that writer
         (its sequence order), and an agent sees its own stores at once. Loads of
         one cycle do not see each other (C7).
   D2    Case L1 is read strictly. "w's newer store" is any store of w to the line
         after the returned word, and "a version at least as new" is at least as
         new as the first of them. Under this reading trace 4.2 lies outside L1.
   D3    Case L2 is judged by the distance of section 5.2. A word ahead of its
         writer's diagonal has a distance of 2^13 or more. The model first took
         its verdict as unspecified and found the bank giving PASS (agent 1 loads
         writer 0's sequence 3 after writer 0's first store). The specification
         now gives UNWRITTEN for it, and the model asserts that.
   D4    Two accepted stores of one writer in one cycle are ordered by each
         other's distance, (s - s') mod 2^14 from 1 to 2^13 - 1, also when the
         diagonal was invalid before the cycle.
   D5    The load's read is the edge where the register file samples the read
         address (E7), so a store's write lands at E8. Then only the stores of
         cycles t and t - 1 need a bypass, as collision C3 states, and the model
         checks that the write of cycle t - 2 has landed. If the write lands two
         edges after the read (E9), the bypass of cycle t - 2 is required, and
         the model then fails with a store to line 0 in cycle t - 2, none in
         cycle t - 1 and a load of line 0 in cycle t.
   D6    The load takes the counter, valid and epoch bits after the E7 update of
         its own cycle's store and before that of the next, so they need no
         bypass.
   D7    Section 6.3 says "at most" for the age of a marked writer other than w.
         Two writers' fields of one line never share a version, so "smaller"
         gives the same verdicts. The pipeline model passes with either.
   ====  ==========================================================================
