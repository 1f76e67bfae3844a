==========================================
CCK coherence signature checker: review
==========================================

1 Scope
=======

The architecture of the checker was reviewed before design work against the
requirements and the architecture alone: concrete cases were worked through
it, and each fault reported is one that a case shows. A second review of the
architecture added five cases. Each finding below was fixed in the
specification, or is a detection limit that the specification now states, and
each is covered by the test or run named in the last column.

2 Findings
==========

The table gives each finding's failing case, its severity, the fix and what
covers it. Bench runs are named by their plusargs.

.. table:: Review findings

   ====  ==================================================  ========  ==================================================  ===========================================
   No.   Failing case                                        Severity  Fix                                                 Covered by
   ====  ==================================================  ========  ==================================================  ===========================================
   R1    Sequences and versions wrap: a writer that stores   high      Sequences judged by distance behind the writer's    bench test=wrap, test=epochs; bank Murphi
         8,300 times elsewhere makes an old seen entry look            diagonal; seen entries and updates 2^13 or more     model at 3-bit sequences and versions
         newer, and a line stored 16,385 times aliases an              behind are dropped; an epoch bit per field clears
         old field's version to age 1.                                 fields two epochs old (specification 5.2, 5.3,
                                                                       6.2, rule O6).
   R2    The vector RAMs' valid bits are not cleared by      high      Valid and epoch bits are flops beside the version   bench test=reset; make four-state
         reset: a pre-reset field turns a legal load into              counter, cleared by reset (specification 6.1).      (Icarus, X-filled macros, a load in
         STALE, and power-up X reaches the verdict.                                                                        the first accepted cycle)
   R3    A lagging read of an older sequence of the same     high      A returned sequence older than the field's          bench test=review (cases R3a, R3b);
         writer (seq 40 read after seq 41 was stored, not              predates it and is STALE only when that writer is   messages Murphi model
         yet seen) gives UNWRITTEN.                                    marked or a marked writer's version is at least
                                                                       the field's (specification 6.3).
   R4    Macro power is Liberty's clock energy plus the      high      Macro clocks gated by access; power and IR budget   signoff power and ir checks: bank 0.485%
         specification's figure; drop exceeds the top's                count both; IR split 0.75% per partition and        drop, 27.8 mW (signoff-1922d63); top not
         share.                                                        2.25% in the top (specification 17).                yet run
   R5    An eight-way version max and the verdict cannot     medium    No max tree: ages behind the line's counter in one  routed sign-off of cck_bank, setup +16.8
         close in one cycle at SS.                                     cycle, eight age compares side by side in the       ps (signoff-1922d63); bench test=review
                                                                       next (specification 6.3, 13).                       (case R5)
   R6    An agent's own same-cycle store is not seen by its  medium    The load's own agent's field always counts as       bench test=review (case R6); messages
         load, so a stale read of its own line passes.                 seen (rule O2).                                     Murphi model
   R7    A misrouted store advances another line's counter.  medium    ADDRESS decided in the ingress; events with CRC,    bench test=review (case R7)
                                                                       TYPE, ADDRESS, WRITER or UNTRACKED do not touch
                                                                       the vector (specification 4.3).
   R8    BANK_LINES known only to the bank: at 64 two lines  medium    BANK_LINES in cck_pkg, imported by every level; a   bench test=window, also at BANK_LINES = 64
         share an entry.                                               line is tracked when its index is below it.
   R9    The trace freeze point depends on traffic, and a    medium    Freeze defined in cycles (F = 13); trace reads      bench test=trace
         live trace read collides with a store.                        served only while frozen.
   R10   The error record cannot hold its event.             medium    124-bit record with full line and word, read over   bench test=review (case R10)
                                                                       two registers.
   R11   A store in the same cycle as a load makes the       high      The diagonal sent with a load includes the stores   bench test=review (case S1)
         load's diagonal stale, so a writer's new field                of its own cycle; the row does not (rule O2).
         looks seen and gives a false STALE.
   R12   After reset, a core's load of its own old word      high      Only stores write the diagonal; a writer's first    bench test=review (case S2)
         sets the diagonal low, and thousands of correct               store after reset is accepted; load updates for a
         stores then get SEQUENCE.                                     writer with no valid diagonal are dropped.
   R13   A load older than the agent's own store passes      medium    The last-writer vector cannot date this word. The   bench test=review (case S3, and L1 shapes
         when the word's writer has stored again.                      outcome is PASS, stated as detection limit L1.      b to d); messages Murphi model
   R14   A one-cycle reset lets a verdict from before the    medium    Every level takes its reset from a flop of the      bench test=reset (case S4)
         reset out, because the top leaves reset one cycle             same depth, so all enter and leave reset on one
         before the partitions.                                        edge (specification 12).
   R15   A store with a bad CRC is both written to the       low       Every enabled data store is written to the trace    bench test=trace (case S5)
         trace and left out of it, by two of the rules.                whatever its verdict; TYPE events and packets are
                                                                       not (specification 4.3).
   ====  ==================================================  ========  ==================================================  ===========================================
