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
then fixed as shown, and the Specification describes the fixed design. A third review,
of the slot compaction change (Specification, section 14), added cases 12 to 22, and
cases 23 to 25 followed from its bench. The change is in the RTL, and its bench cases
are written in the runs named in the last column.

Severity is high for a wrong result, a lost request or a hang, and medium for a
missed target with correct results. The third review also rated as high a miss of the
latency bound and a break of the outline locked at freeze (cases 14 and 15), and as
low a wrong example or wording that hides no fault of the design.

The runs named in the last column are those of the Specification, section 11.2, and
the models and bench cases are those of the Protocol Models document, whose section 5
gives the model runs M1 to M7. The burst configuration keeps one header in flight,
so that it passes within the 300 s of make model (run M6). Every bench run named for
cases 1 to 11 passes on the current RTL (run B2 of the run table), and the four-state
simulation passes. The placed timing of case 7 is setup at SS with ideal clocks (run
P1). The crossings check needs the routed netlist and has not run. Case 10 was open
in the frozen RTL, whose long_lived run failed as expected; with slot compaction that
run passes (runs B12 and B13) and every level signs off (run E6). The workload run of case 9 carries
aliases that arise from its job mix under the reset and random keys. Its rate with
them missed 2.0 under random keys with the full H3 hash (2.010, run B9) and is 1.999
with the hash of the Specification, section 2.4 (run B10).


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
9     Issue already uses every even cycle, so   medium    The hash takes each field's low byte      workload (FIGURE
      each alias costs issue slots. A workload            unchanged (Specification, section 2.4),   cycles_per_request with FIGURE
      in which about 10% of headers alias runs            so ranks, tags and contexts that differ   reissues), and registers (key
      at about 2.2 cycles per request.                    only there never alias, whatever the      bits [7:0] read zero)
                                                          keys. An alias still costs issue slots,
                                                          because every younger header must be
                                                          squashed, so a rate above 2.0 caused by
                                                          reissues stays a listed miss.
10    One long-lived receive keeps its slot,    high      Closed by slot compaction                 long_lived, an extra run of
      and once the tail comes round to it,                (Specification, section 14), built and    the testbench, which passes
      new posts are held while 1,023 slots                signed off at every level (run E6). The   (runs B12 and B13), and the
      are free (Specification, sections 5.6               ring stays, because the merge takes a     run compaction
      and 5.7).                                           slot's age from its distance to the
                                                          head.
11    A header accepted after a post could      high      Requests are issued in acceptance order,  order (a header accepted after
      overtake it at an arbiter that                      post first within a cycle. A post is      a post)
      alternates between the two queues, and              accepted only with a reserved slot, so
      then miss it.                                       that a post waiting for a slot never
                                                          blocks the headers behind it.
12    Slots 0 to 1,019 hold receives (X at      high      A scan in progress, a held move and a     pipeline model in its burst
      1,019), 1,020 and 1,021 are free, and E             chain between two moves are dropped at    configuration (run M6), which
      and G sit in 1,022 and 1,023. A waiting             every tail step and whenever compaction   fails without the drop (runs
      post starts a scan, which holds the move            stops, and the unit scans again           M4 and M7), and bench case 19
      of X to 1,021. Headers issued during the            (Specification, section 14.7, rule 11).   (compaction)
      scan free 1,022 and 1,023, the tail
      steps back four times while four held
      headers go through one after each step,
      and four posts queued behind them fill
      1,020 to 1,023. The post in 1,021 is
      matched and the next post waits. The
      held move still passes its read check,
      so X lands behind the younger post in
      1,020, which then wins a header that
      matches both.
13    With 1,024 receives posted a post waits,  high      Rule 8 alone states the hold. Headers     pipeline model (run M2: the
      and a header that matches slot 500 is               are held only while the unit holds a      scan takes a step in which
      accepted. The scan finds no free slot,              move or can step the tail, and they are   headers issue, deadlock and
      and the model findings of section 14                issued during a scan and while the unit   post wait checks), and bench
      held new headers from the first scan, so            waits for a match. Sections 2.3 and 5.7   case 20 (compaction)
      the header is never issued and no slot              state the exception.
      is ever freed.
14    A scan ends with a move held two cycles   high      None within 17 cycles. Section 10.1       pipeline model with the bucket
      after header G issued, and header H was             counts a post waiting for a slot as       filter (run M2), and bench
      accepted with G, with nothing older                 contention, with a bound of 25 + 14 q     case 21 (compaction, FIGURE
      waiting, no alias and res_ready high. H             cycles (at most 81). While a move waits   compaction_latency_cycles)
      waits for G to leave the pipeline and               for the headers before it, only headers
      for the move, and gives its result in 24            whose buckets can hit the source are
      cycles (25 inside a chain, 18 behind a              held (bucket filter).
      tail step), past the bound of 17.
15    About 1,700 more cells in the entry need  high      Every outline stays as frozen. The entry  placement, routing and sign-
      495 to 610 um2 more core at 54%, which              must place and route at about 59% (54.7%  off of the entry and the slice
      would widen the entry by 2.2 to 2.6 um              at floorplan), the floorplan scripts and  with the change, and make
      and the die past its locked 401.760 um.             the utilization check take the frozen     check-levels, to be run with
      The three new ports have no budgets.                outline with a written reason, and the    the RTL
                                                          ports are budgeted with the RTL
                                                          (Specification, section 14.5).
16    With 600 receives ahead of the free slot  medium    A broken chain continues from the next    pipeline model (run M2: chain
      and a match of the next source after                allocated slot below its source without   continuation, post wait
      each move, the read fails and the unit              a scan. The let-through header takes      check), and bench case 22
      rescans from the head (up to 66 cycles              only the slot right after a move. W is    (compaction)
      each time), 10,851 cycles against the               stated with res_ready high, 10 cycles
      stated 8,498. A header let through late             per reissue, the odd phase and a second
      delays every later read (13,233 cycles).            scan, and what starts a scan is stated
      The bound took 8 cycles per reissue and             (W = 165 + 14 j).
      left out result credits and the odd
      phase.
17    With 1,023 receives posted and the only   medium    W is stated for no reissue, with 10       bench case 23 (compaction,
      free slot at 1,022, a post waits about              cycles for each reissue, and its largest  FIGURE post_wait_cycles)
      14,400 cycles while a slot is free. The             value is given (j = 1,022, 14,473
      stated bound held a reissue count r with            cycles). The rule is stated as met in
      no limit, so it gave no number.                     its bounded form only.
18    One long-lived receive sits at the head,  medium    None. Any compaction that keeps age in    bench case 24 (compaction,
      the others are matched oldest first, and            ring order needs a move for each post in  FIGURE cycles_per_request_comp
      each header is followed by a post. Every            this workload. The miss is listed in the  action), a listed miss
      post then needs a move, about 20 cycles             Specification, section 10.3. Chains
      for each header and post, or 10 per                 issued back to back were not modelled
      request against 2.0, and inside a long              and are not adopted.
      chain headers run at one seventh of the
      rate for up to 14,308 cycles. The miss
      was not listed.
19    After one tail step the n-th post no      medium    Sections 2.1, 2.3 and 11 and the          bench cases 25 (compaction)
      longer takes slot n mod 1,024, and after            Interface document are amended. The       and 26 (reset_alone)
      a move the slot in a result depends on              reference checks the slot only up to the
      when compaction ran. The reference model            first compaction after a match reset,
      cannot predict the slot field, and                  and every match through its unique
      long_lived still checks that posts are              handle. long_lived is replaced by the
      held. No bench case covers compaction or            run compaction once the change is built,
      a reset in mid-move.                                and cases 14 to 27 are added.
20    The move register is given as 138 bits    medium    The register is 152 bits. The release     synthesis and placement of the
      but holds the 128-bit word and 24 bucket            shares the clear address through a        entry with the change (runs E4
      bits. The estimate leaves out the                   multiplexer, s stays in the move          and E6)
      release's input on the allocation                   register, the selects use the scan's
      bitmap's clear address, the carry of s              multiplexer, and the slot before the
      to cycle 11 and the bit selects for s,              tail has a flag. The estimate is 1,870
      t, s - 1 and the slot before the tail.              cells (Specification, section 14.5).
21    The example of a post behind 1,023        low       The longest chain is given as j = 1,022,  bench case 23 (compaction)
      receives with one free slot (j = 1,023)             with the free slot at 1,022.
      cannot occur, because that slot is the
      one before the tail, which a tail step
      reclaims.
22    cmd_head is called unconnected although   low       Each statement is corrected in sections   bench case 27 (registers), and
      section 3.2 gives it a head snapshot.               7.3 and 14. The path takes the shape of   placed timing of the entry
      The target's bypass leaves out cycle 11.            the verify path and is to be timed at     with the change
      Rule 7 restates the key-write rule of               placement, with the hash one cycle later
      section 2.4 differently. The reset list             if it fails.
      of section 7.3 and rule 6 leave out the
      compaction unit and rst_pass_n. The path
      from the store through the post hash
      into the move register has no budget.
23    A header of other buckets, let through    high      The source's valid bit is cleared in the  compaction (commit in the
      by the bucket filter while a move waits,            move's cycle 6. Commits fall in odd       move's cycle 5): a header of
      is issued six cycles before the move and            cycles only, and no lookup reads the      other buckets issued 10, 8, 6
      commits a slot in the source's slice in             bitmap in an even cycle, so every header  and 4 cycles ahead of a move
      its cycle 11, which is the move's cycle             sees the same bitmap as with a clear in
      5. The commit and the source's clear                cycle 5 (Specification, section 14.4).
      then need the valid bitmap's one clear
      port in the same cycle.
24    post_ready is registered, so in the       medium    A post waits while the free count of the  long_lived, and compaction
      cycle after a tail step has raised the              current cycle is no larger than the       (case 14, tail step)
      free count it is still low. Read as                 posts accepted and not yet issued, as
      post_ready low, a post still waits in               the pipeline model has it
      that cycle, and the tail steps back a               (Specification, section 14.1).
      second time: the post of the long_lived
      run takes slot 1,022 in place of 1,023.
25    The free count is taken from the head     medium    W gains a term of 7 cycles for that       compaction, with every wait's
      snapshot of the oldest header in the                header, once a wait, as the terms of      bound raised by the 7 cycles
      replay buffer. A header issued in the               the Specification, section 14.6, list     (all waits of run B12 lie
      slot after a move's release records the             it.                                       under the old bound too)
      old head and holds the free count for               The RTL is unchanged.
      7 cycles, so the waiting post is taken
      11 cycles after the release where W
      allowed 4. Seen in the run compaction
      (run B12) in about 15 of 608 releases.
====  ========================================  ========  ========================================  ==============================


3 Scan Redirect on Release
==========================

Case 26 was found while the bound of the scan redirect (Specification, section 15)
was derived. A review of the change, written apart from it, then added cases 27 to
30 and the wording that section 15 now carries. Cases 31 and 32 were found later by
directed trials of the bound. None of them changes a result or the order of
receives. The bench cases named are those of the Specification, section 15.7, and
each run named in the last column passes on the RTL.

====  ========================================  ========  ========================================  ==============================
No.   Failing case                              Severity  Fix, or reason for none                   Covered by
====  ========================================  ========  ========================================  ==============================
26    The reach counts ages from the head at    low       None needed. Such a move is never         compaction (head steps during
      the scan's start and a release's age                issued: it waits for the headers issued   a scan: a stale-reach move is
      from the current head. Headers in flight            before the hold, which are the ones that  held and dropped, no receive
      keep the free count's base, so the head             keep the base, and the free count rises   moves), run B17
      can step twice during one scan while the            in the cycle after the last of them
      post still waits, and a release just                leaves, so the wait ends and the move is
      past the reach then reads as behind the             dropped two cycles before its checks
      scan and holds a move.                              complete (Specification, section 15.3).
27    Slot 33 is free before the post is        medium    The reach counts only the groups read     compaction (commit in the
      offered on a full ring with the head at             before the current cycle, and a release   group being read: 33 moves
      slot 0, and a header frees slot 45 in               in the group being read is cleared in     with slot 40 kept, 472 to 476
      the cycle in which the scan reads group             the sampled bits, so that the find sees   cycles, and slot 61 alone in
      2. The group counted as read, but its               it with the group's other free slots and  865 against 929 without the
      free slot 33 was not yet found, so the              closes the first free run. A find of a    clear), which fails without
      release held the move of slot 44 into 45            free slot before r wins over the          the fix, run B17
      and the chain passed slot 33. The post              redirect.
      waited 624 cycles against W = 508, and
      the receive posted into slot 40 moved to
      slot 41.
28    With the head past the first slot of its  low       None in the RTL, which reads groups       compaction (free slot ahead of
      group on a full ring, the free slots of             until the span from the head to the slot  the scan at the ring's wrap:
      the head's group that lie before the                before the tail is covered, a 65th read   slot 1,008 behind the head at
      head were held to be never read by a                of the head's group in this case. The     slot 1,022, 1,010 moves in
      scan of 64 groups, so a post would wait             Specification, sections 14.2 and 14.6,    14,211 cycles against W =
      while such a slot is free.                          now gives 65 groups and 67 cycles for     14,247, then slot 1,010 passed
                                                          such a scan.                              by the first read), run B17
29    A redirected move's source is matched by  medium    A match of a held move's source starts    compaction (commit on a held
      a header issued before the hold. The                the search for the next source below it,  source: 4,499 cycles against
      unit then scanned again from the head,              as in a chain, with the target kept, for  4,509 with slot 321 alone,
      and W of section 15.6 has no term for a             found and redirected moves alike. The     4,523 without the fix), run
      rescan. Each later header that matched              match saves a move and the search costs   B17
      the next held source in the same way                less.
      added one more scan.
30    A scan, and so a redirect, would run      low       None in the RTL. The unit leaves its      compaction (wait that ends
      while a move is in flight if the post's             flight state only at the move's release,  during a move's flight: a tail
      wait ended and began again during the               whatever post_valid and the free count    step in the flight takes the
      flight, and would reload the move                   do, and a scan starts only from the idle  first post and the second
      register's source before the move's                 state. A sender may not drop post_valid   waits before the release), run
      release, which then clears the wrong                before its transfer (Interface, section   B17
      slot's allocation bit.                              2), so a wait ends only when the free
                                                          count rises.
31    Posts into slots 1,022 and 1,023 of a     medium    A release in the last slot of the scan's  compaction (release past the
      ring holding 1,022 receives are accepted            range or beyond it redirects the scan,    scan's end: 14,309 to 14,324
      just before a post that must wait, so               since the scan can find no move into      cycles against W; 14,425 to
      its scan loads a range that ends at                 either (Specification, section 15.2).     14,439 without the fix, and
      slot 1,021 or 1,022. A header then frees                                                      five of six points failing
      slot 1,022. The scan never reads a slot                                                       with a redirect only beyond
      past its range and cannot move into its                                                       the range), runs B18 and B19
      last slot, and a release there did not
      redirect it, so the move waited for the
      next scan and the post waited up to 24
      cycles past W at j = 1,022.
32    On release 1.2, a header frees a slot     medium    The scan redirect holds the move into     compaction (releases either
      that the scan has passed and a second               the first slot at its release, and the    side of the scan: 127 to 679
      header, 1 to 7 cycles later, one ahead              RTL holds it (Specification, sections     cycles, 8,973 to 13,299 on
      of it. The scan finds the second slot,              14.6 and 15.2).                           release 1.2's RTL), runs B18
      and the chain moves every receive below                                                       and B23
      it: 12,143 cycles against W = 746 for
      slots 41 and 864.
====  ========================================  ========  ========================================  ==============================

The third draw of the entry's mutants (runs C9 and C11) left two faults of the
compaction unit that no bench case reached, and the compaction run now has a
case for each. Neither found a fault in the RTL.

* Tail step with the post queued behind a header. The slot before the tail is
  freed on a full ring and eight results are left at the port, so that a ninth
  header has no result credit and holds the first post, taken by a tail step,
  in the post queue while a second post waits. Without the reload of the flag
  of the slot before the tail, the tail steps back over slot 1,022 and the
  first post takes the slot of the receive posted there.
* Head step just before a scan. The head steps from slot 15 to slot 16 as the
  post's scan starts, and a header frees slot 24 after the first read. With
  the reach counted from the head of the cycle before the start, the release
  is left behind the scan and no header is held for the move of slot 23.
