.. ============================================================================
.. design_review.rst
.. Review findings on the plan and their cover
.. ============================================================================

===========================
vaporetto-tme Design Review
===========================


1 Review
========

Before design work began, the plan was reviewed by reviewers who had no part in it
and who worked from the requirements and the plan alone. They worked concrete cases
through it, recomputed its budgets, and reported only faults that they could show
with a failing case. Twelve reports reduced to nine distinct findings, listed as
cases 1 to 9. A second review of the revised plan added cases 10 and 11. The plan was
then fixed as shown, and the Specification describes the fixed design.

Severity is high for a wrong result, a lost request or a hang, and medium for a
missed target with correct results. The runs named in the last column are those of
the Specification, section 11.2, and the models are those of the Protocol Models
document. Every bench run named here passes on the current RTL (run B2 of the
run table), and the four-state simulation passes. The placed timing of case 7 is
setup at SS with ideal clocks (run P1). The crossings check needs the routed
netlist and has not run. Case 10 is open, and its run fails as expected. The
workload run of case 9 carries aliases that arise from its job mix under the
reset and random keys, and its rate with them misses 2.0 (run B9).


2 Findings
==========

The findings are listed below.

====  ========================================  ========  ========================================  ==============================
No.   Failing case                              Severity  Fix, or reason for none                   Covered by
====  ========================================  ========  ========================================  ==============================
1     With 1,024 posts the ring is full and     high      Head, tail, start and limit carry a wrap  full_ring, and the message
      head equals tail, so every header sees              bit, so a full ring has a limit age of    model at the smallest size
      a limit age of 0 and gets no match.                 1,024.                                    that fills
      Nothing is freed and post_ready stays
      low. An alias on slot 1,023 retries from
      slot 0 and never ends.
2     Header H aliases in cycle 9 on the same   high      Reservations carry their header's epoch.  order (forced alias with a
      edge at which H2, issued two cycles                 An alias drops every reservation of an    younger matching header two
      later, reserves slot 41. Only H's                   older epoch, including one that arrives   cycles behind), and the
      reservation is dropped, so the replayed             later.                                    pipeline model
      H2 skips slot 41, and slot 41 is never
      freed.
3     On an empty ring slot 0 still reads free  high      An allocation bitmap is set at a post's   order (a post then a matching
      for two or three cycles after post P0               issue and cleared when the commit's       header, on an empty ring and
      takes it, so the head passes it. A                  table write is presented. The head        after a drain), and the
      matching header then gets no match, and             advances over clear bits only.            pipeline model
      P0 is lost.
4     A header issued six cycles after a post   high      The bypass covers posts issued 2, 4 and   order (a post and a header on
      reads before the post's write takes                 6 cycles earlier, and the row hold takes  one row at spacings of 2 to
      effect, but the bypass ends when that               a write presented in cycle 5.             10 cycles), and the pipeline
      write is presented. The header misses                                                         model
      the post, and its own write-back drops
      the post's bit.
5     Clock gates are closed during reset, so   high      Every clock gate is held open while its   reset_together (random start,
      the valid bitmap keeps its power-up                 domain's reset is asserted.               bitmaps checked), and the
      state. A stray valid bit is never                                                             four-state simulation
      matched or freed, and the ring hangs.
6     A match reset clears the read data        high      The crossing's address, write-data and    reset_csr_cycles, and the
      while the register side samples it, and             read-data registers have no reset and     crossings check
      a register reset clears the address and             change only while both flags are low.
      data while the match side uses them.                Each reset's minimum length covers the
                                                          other side's synchronizer.
7     A station on the winner path moves the    high      The read (cycle 4), reservation (cycle    placed timing of the loop
      reservation to cycle 9 and the write to             8) and write (cycle 11) are fixed, with   paths at SS, kept as a run
      cycle 12. A header four cycles later                their wires budgeted. Stations go only    record, and the pipeline model
      wins the same slot, and the write lands             before cycle 4 or after cycle 9.
      on a read cycle of the SRAM.
8     An idle engine with an older post whose   medium    None within 17 cycles, because a reissue  latency (FIGURE
      tag hashes alike gives the result in                needs a second lookup. The bound is       latency_cycles), and alias
      cycle 20 after one reissue and 28 after             stated for headers resolved in one pass,  (FIGURE
      two, past the bound of 17.                          and the cost of a reissue is stated and   reissue_latency_cycles)
                                                          measured.
9     Issue already uses every even cycle, so   medium    None, because every younger header must   workload (FIGURE
      each alias costs issue slots. A                     still be squashed. The rate is stated     cycles_per_request with
      workload in which about 10% of headers              for traffic resolved in one pass, the     FIGURE reissues)
      alias runs at about 2.2 cycles per                  workload counts every issue slot, and a
      request.                                            rate above 2.0 caused by reissues is a
                                                          listed miss that calls for a design
                                                          change.
10    One long-lived receive keeps its slot,    high      Open. The design keeps the ring, because  long_lived, an extra run of
      and once the tail comes round to it,                the merge takes a slot's age from its     the testbench, listed as a
      new posts are held while 1,023 slots                distance to the head, and a slot reused   miss
      are free (Specification, sections 5.6               out of ring order would break that age.
      and 5.7).
11    A header accepted after a post could      high      Requests are issued in acceptance order,  order (a header accepted after
      overtake it at an arbiter that                      post first within a cycle. A post is      a post)
      alternates between the two queues, and              accepted only with a reserved slot, so
      then miss it.                                       that a post waiting for a slot never
                                                          blocks the headers behind it.
====  ========================================  ========  ========================================  ==============================
