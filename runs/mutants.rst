==========================
Run record: mutation check
==========================

1 First run
===========

The first mutation run on cck_top (signoff run --only mutants, eight bench
runs) caught 16 of 30 mutants in the draw over all modules, against a bar of
26, and 14 of 20 in control logic, against a bar of 14::

   FAIL  mutants  1 of 2 items passed, 463 s
         fail all: 53.333 % (at least 85), 16 of 30 caught (1 others proved equivalent)

Most survivors sat in the bank's per-line logic and in data that the bench
never varied. The bench loaded no line after a reset but the few it had
written, so a line whose clock gate missed its reset term went unseen. The
version counters of most lines never passed a few dozen stores, so a stuck
counter bit above them changed nothing. The trace words and error records
carried lines and sequences with few bits set, so stuck data bits in the
trace read-out and the record path changed nothing either.

2 Better tests
==============

The bench was extended from the specification, with the RTL unchanged.

* test=reset writes every line of every bank with three writers before a
  reset and loads every line after it, expecting UNWRITTEN.
* test=trace and test=storm use a random window base, random high line bits
  and random starting sequences on every slice, and read back all 256 entries
  of every trace; every error verdict is placed on every slot.
* test=wrap takes one random line of every bank through an epoch change.
* test=seen (new) meets loads of one agent and writer in one cycle and in
  consecutive cycles, with sequences over the whole 14-bit range.
* test=lines (new) gives every line of every bank 2,080 stores, so every
  version counter passes bit 11.

.. table:: Mutation runs on cck_top

   ==================  ============  ================  ====================
   Run                 Bench runs    All (bar 26/30)   Control (bar 14/20)
   ==================  ============  ================  ====================
   first               8             16                14
   extended, 8 runs    8             20                15
   extended, 10 runs   10            26                17
   ==================  ============  ================  ====================

The bench's ten runs take about 11 s of Verilator time together. Line and
branch coverage of the RTL is 100% (703 of 703 lines, 79 of 79 branches).

3 Survivors
===========

The survivors of the last run, with the reason each is not caught, are
listed below.

.. table:: Survivors

   ============  ==================================================  ==================================================
   Mutant        Change                                              Reason
   ============  ==================================================  ==================================================
   0             bank 0, RAM 2 write clock gate enable stuck at 1    The register file writes only while its write
                                                                     enable is high, so extra clock pulses on an idle
                                                                     port show at no port.
   5             the ingress's load_error_any stuck at 1             The top's error delay line then loads every
                                                                     cycle; its last stage is read only when it holds
                                                                     the same data either way. The proof timed out.
   21, 22        writer 1's epoch bit of one line stuck at 1         Shows only at that line's first epoch change,
                                                                     after 2^13 stores to that one line; every line
                                                                     through an epoch change needs about 33 s.
   94, 100, 108  one counter bit of one line stuck at 1 (control)    The counter skips values and every age order
                                                                     holds; the fault shows only when the early
                                                                     epoch change drops a field, after about 8,000
                                                                     stores to that one line.
   ============  ==================================================  ==================================================
