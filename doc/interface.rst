===================================================
CCK coherence signature checker: interface
===================================================

1 Overview
==========

This description gives what is seen at the ports of cck_top and of its
partitions, the registers, and the outcome of every collision. It is written
to be verified from. Terms and rules (verdicts, O1 to O6, the horizon) are
those of the design specification.

All ports are synchronous to the rising edge of clk. Inputs are sampled at the
edge, and outputs change just after it. A bus packed by slice holds slice 0 in
its low bits.

2 Ports of cck_top
==================

2.1 West edge: event streams
----------------------------

The ports below carry the store commits (ev_st_*) and load returns
(ev_ld_*) of the four home slices.

.. table:: West ports

   =============  =====  =========================================================
   Port           Width  Meaning
   =============  =====  =========================================================
   ev_st_valid    4      store valid, bit s for slice s
   ev_st_type     8      type of section 3.1 of the specification, bits 2s+1:2s
   ev_st_agent    12     agent, bits 3s+2:3s
   ev_st_line     136    34-bit line address, bits 34s+33:34s
   ev_st_data     256    64-bit data word, bits 64s+63:64s
   ev_ld_valid    4      load valid, as ev_st_valid
   ev_ld_type     8      as ev_st_type
   ev_ld_agent    12     as ev_st_agent
   ev_ld_line     136    as ev_st_line
   ev_ld_data     256    as ev_st_data
   ev_timestamp   16     timestamp shared by all eight streams
   =============  =====  =========================================================

A stream's fields other than valid are ignored while valid is 0. There is no
ready or stall: every valid event is taken.

2.2 East edge: verdicts and read data
-------------------------------------

The ports below are driven from flops.

.. table:: East ports

   ==============  =====  ========================================================
   Port            Width  Meaning
   ==============  =====  ========================================================
   out_verdict     32     eight 4-bit verdicts, slot k in bits 4k+3:4k
   out_err_valid   1      the cycle has at least one error verdict
   out_err_record  124    record of the lowest erroring slot, zero without error
   out_cfg_valid   1      the cycle carries a configuration read's data
   out_cfg_data    64     read data, zero when out_cfg_valid is 0
   ==============  =====  ========================================================

An event sampled at edge n has its verdict, and its share of out_err_* and
out_cfg_*, on these ports from just after edge n + 12 until edge n + 13.

2.3 South edge: clock, reset and scan
-------------------------------------

The ports below complete the top's port list.

.. table:: South ports

   ========  =====  ==============================================================
   Port      Width  Meaning
   ========  =====  ==============================================================
   clk       1      the one clock, 1.0 GHz in mode func, 100 MHz in mode shift
   rst_n     1      synchronous reset, active low (specification, section 12)
   scan_en   1      scan enable: 0 in mode func, 1 in mode shift
   scan_in   8      scan chain inputs
   scan_out  8      scan chain outputs
   ========  =====  ==============================================================

Top chain i runs from scan_in[i] through the ingress, bank 3, bank 2, bank 1,
bank 0 and the top's own segment to scan_out[i]. The scan flops' QN output
makes each chain invert between flops. In mode func scan_en is 0 and the scan
ports carry nothing.

3 Registers
===========

3.1 Packet format
-----------------

A configuration packet is a store on slice 0 with type 1 (write) or 2 (read).

.. table:: Configuration packet data word

   ======  =========  ================================================
   Bits    Field      Meaning
   ======  =========  ================================================
   63:56   ignored
   55:48   address    register address
   47:0    wdata      write data, or the argument of a TRACE_DATA read
   ======  =========  ================================================

3.2 Register map
----------------

The registers below are the only ones. A write to another address is
ignored, and a read of another address returns zero. A write to a read-only
register is ignored.

.. table:: Registers

   =======  ============  ======  ==========================================================
   Address  Name          Access  Contents
   =======  ============  ======  ==========================================================
   0x00     CTRL          RW      bit 0 enable (reset 1); bit 1 clear, acts when written
                                  with 1 and reads 0; other bits read 0
   0x01     WINDOW        RW      bits 24:0 window base, line[33:9] (reset 0); other
                                  bits are ignored and read 0
   0x03     TRACE_STATUS  RO      the trace status word (section 3.3)
   0x04     ERROR_LOW     RO      held first-error record bits 63:0
   0x05     ERROR_HIGH    RO      bit 63 a record is held; bits 62:60 read 0; bits 59:0
                                  record bits 123:64
   0x10     TRACE_DATA    RO      wdata bits 9:8 slice, bits 7:0 entry: the trace entry
                                  while frozen, else the trace status word; other
                                  argument bits are ignored
   =======  ============  ======  ==========================================================

A CTRL write with bit 1 set also writes bit 0, so a clear keeps checking
enabled only when bit 0 is 1. ERROR_LOW and ERROR_HIGH read zero while no
record is held.

3.3 Trace status word
---------------------

The status word is returned by TRACE_STATUS, and by TRACE_DATA while the
trace is live.

.. table:: Trace status word

   ======  ===========  =====================================================
   Bits    Field        Meaning
   ======  ===========  =====================================================
   63      frozen       the trace is frozen for stores of the packet's cycle
   62:32   zero
   31:0    pointers     slice s's write pointer in bits 8s+7:8s
   ======  ===========  =====================================================

A write pointer names the entry that the slice's next store will take, so
the newest entry is one below it, modulo 256.

4 Partition ports
=================

4.1 cck_ingress
---------------

The ingress has the top's west ports with the same names, and the ports
below. Each ``bk_`` bus is packed by bank, bank b in the low bits first, and goes
to u_bank<b>. All outputs leave flops, and all inputs enter flops.

.. table:: Ingress ports besides the west ports

   ===============  =====  ====  =========================================================
   Port             Width  Dir   Meaning
   ===============  =====  ====  =========================================================
   clk              1      in    clock
   rst_n            1      in    reset, registered once in the top
   scan_en          1      in    scan enable
   scan_in          8      in    scan chain inputs
   scan_out         8      out   scan chain outputs
   bk_st_verdict    16     out   store verdict so far, 4 bits a bank
   bk_st_writer     12     out   store writer
   bk_st_seq        56     out   store sequence
   bk_st_index      28     out   store line index, line[8:2]
   bk_ld_verdict    12     out   load verdict so far, 3 bits a bank (codes 0 to 6);
                                 PASS means the bank judges it
   bk_ld_agent      12     out   load agent
   bk_ld_tag        100    out   load line[33:9]
   bk_ld_index      28     out   load line index, line[8:2]
   bk_ld_writer     12     out   writer of the returned word
   bk_ld_seq        56     out   sequence of the returned word
   bk_ld_row        480    out   the agent's row, writer x's entry {valid, sequence}
                                 in bits 15x+14:15x of a bank's 120
   bk_diag          448    out   diag_t, writer x in bits 14x+13:14x of a bank's 112
   tp_cfg_valid     1      out   a configuration packet
   tp_cfg_write     1      out   1 for a write, 0 for a read
   tp_cfg_address   8      out   register address
   tp_cfg_wdata     48     out   write data
   tp_cfg_rdata     64     out   answer to a TRACE_STATUS or TRACE_DATA read
   tp_err_valid     1      out   some slot has an error decided in the ingress
   tp_err_slot      3      out   lowest such slot
   tp_err_verdict   4      out   its verdict
   tp_err_agent     3      out   its agent
   tp_err_line      34     out   its line address
   tp_err_data      64     out   its data word
   tp_timestamp     16     out   the event's timestamp
   ig_enable        1      in    CTRL.enable
   ig_window        25     in    WINDOW
   ig_freeze        1      in    a first error is held
   ===============  =====  ====  =========================================================

The ``bk_`` and ``tp_`` outputs of an event sampled at the west pins at edge n change
just after edge n + 4.

4.2 cck_bank
------------

Every bank has the ports below. Inputs arrive from the ingress one edge
after the ingress's output flops, and outputs go to the top.

.. table:: Bank ports

   ==============  =====  ====  ==========================================================
   Port            Width  Dir   Meaning
   ==============  =====  ====  ==========================================================
   clk             1      in    clock
   rst_n           1      in    reset, registered once in the top
   scan_en         1      in    scan enable
   scan_in         8      in    scan chain inputs
   scan_out        8      out   scan chain outputs
   in_st_verdict   4      in    store verdict so far
   in_st_writer    3      in    store writer
   in_st_seq       14     in    store sequence
   in_st_index     7      in    store line index
   in_ld_verdict   3      in    load verdict so far (codes 0 to 6)
   in_ld_agent     3      in    load agent
   in_ld_tag       25     in    load line[33:9]
   in_ld_index     7      in    load line index
   in_ld_writer    3      in    writer of the returned word
   in_ld_seq       14     in    sequence of the returned word
   in_ld_row       120    in    the agent's row
   in_diag         112    in    diag_t
   vd_st_verdict   4      out   store verdict
   vd_ld_verdict   4      out   load verdict
   vd_ld_agent     3      out   load agent
   vd_ld_line      32     out   load line[33:2]
   vd_ld_writer    3      out   writer of the returned word
   vd_ld_seq       14     out   sequence of the returned word
   ==============  =====  ====  ==========================================================

The ``vd_`` outputs of an event sampled at the west pins at edge n change just
after edge n + 10.

5 Collisions
============

The table below gives the outcome wherever two requests meet on one line,
one seen-table entry, one trace RAM or one register.

.. table:: Collisions and outcomes

   ===  ===========================================  ==============================================
   No.  Collision                                    Outcome
   ===  ===========================================  ==============================================
   C1   store and load of one slice and line in one  The store acts first (O1). The load sees the
        cycle                                        new counter, field and valid bits.
   C2   stores to one line in consecutive cycles     Each advances the counter by one (O3).
   C3   a load of cycle t and a store of its line    The load sees both stores; the bank bypasses
        in cycle t or t - 1                          the RAM writes still in flight.
   C4   a writer's store on slice s1 and a load of   diag_t includes the store; the row does not
        its word on slice s2 in cycle t              hold updates of cycle t (O2).
   C5   stores of one writer on several slices in    Each is judged against the diagonal of earlier
        one cycle                                    cycles; the newest accepted one sets it.
   C6   several loads updating one seen entry in     The newest sequence, against diag_t, wins.
        one cycle
   C7   a load's own seen update and the same        The load is judged without its own update and
        agent's loads in the same cycle              without those of other loads of cycle t.
   C8   a load by agent a of writer a's word         No seen update (only stores write the
                                                     diagonal); a's own field always counts as seen.
   C9   a configuration write and events that        Events entering 14 or more cycles after the
        follow it                                    packet see the new value (O4).
   C10  configuration packets back to back           Each acts in order, one per cycle.
   C11  a configuration read and a write of an       The read returns the value after every packet
        earlier cycle                                of earlier cycles.
   C12  a trace read and stores of the same slice    A read is served only while frozen, when no
                                                     store is written; otherwise the status word.
   C13  an error in cycle n and later stores         Stores entering in cycle n + 13 or later are
                                                     not written (F = 13).
   C14  a clear and an error in the packet's cycle   The clear acts first; that error is held and
                                                     freezes again.
   C15  several errors in one cycle                  The lowest slot gives out_err_record and the
                                                     held record.
   C16  reset and events in flight                   Every event not yet out is dropped (section
                                                     12 of the specification).
   ===  ===========================================  ==============================================
