.. ============================================================================
.. models.rst
.. Murphi models of the ordering and replay rules
.. ============================================================================

=============================
vaporetto-tme Protocol Models
=============================


1 Models
========

The ordering and replay rules of the Specification, section 3 (Partitions), section
4 (Cycle Plan) and section 5 (Hazards and Ordering Rules), are checked by two Murphi
models before the RTL is relied on. The message model lets the units exchange their
messages in every order that the channels allow, and a message that its receiver
does not expect in its present state is an error. The pipeline model steps the
slices, the merge and the entry cycle by cycle with all their tables, and it holds
only the stalls and bypasses that the specification states.

Both models carry a reference that applies every request at its acceptance at the
pins, as in the Specification, section 2. A post takes the next slot in acceptance
order, and a header takes the oldest live post that it matches. Each result of the
model is compared with the reference when it is made, including the number of
reissues.

The two models are listed below.

==============  ====================  =====================================================
Model           File                  Holds
==============  ====================  =====================================================
message         model/tme_messages.m  ingress order, issue, ring and allocation, replay
                                      buffer, epochs, reservations, verify, result
                                      credits, with every channel free to reorder
pipeline        model/tme_pipeline.m  cycles 3 to 11 of every request, bucket rows, bitmaps,
                                      row hold and snoop, post bypass, first two candidates,
                                      previous winner, reservations, verify, replay,
                                      allocation bitmap, ring pointers, ready flops, a post
                                      held at the pins, slot compaction (scan, tail step,
                                      moves, chains, drops and the bucket filter)
==============  ====================  =====================================================

``make model`` builds both with rumur, compiles each verifier with
``gcc -O2 -mcx16`` and runs it on two threads with a time-out of 300 s. The target
fails when a model reports an error, runs out of time or cannot be built or run.
``make model-tools`` installs rumur. The runs are outside CI. ``make model`` also runs
the pipeline model in its burst configuration (section 3.2), which it makes from the
same file by replacing ten constants, and in the redirect configuration of section
5, which a sed script makes from it.


2 Message Model
===============

2.1 Units and messages
----------------------

The entry, the slices with the merge, and the east result queue are the units. The
lookup of a header in the slices and the merge is one step, and a post's command
sets its valid bit in the same way. The channels are first in, first out, and each
holds two messages. The messages are listed below with the states in which they are
unexpected.

==============  ================  ==========================================  ==========================================
Message         Path              Delivery                                    Error when
==============  ================  ==========================================  ==========================================
command         entry to slices   in issue order, never ahead of a commit or  post to a live slot
                                  epoch notice sent before it
winner          merge to slice    in lookup order, reserves the slot and is   reservation of a slot that is not live or
                and entry         verified by the entry in the same step      is reserved, winner for no header, winner
                                                                              for a header other than the oldest
commit          entry to slices   in verify order                             commit of a slot that is not live, not
                                                                              reserved or reserved in another epoch
epoch notice    entry to slices   in verify order, drops every reservation    none
                                  of another epoch
result          entry to east     at verify, into a reserved place            result without a place
credit          east to entry     any time after the result is taken          none (a conserved count)
==============  ================  ==========================================  ==========================================

A lookup skips a winner of its own epoch that is still on its way to its slice,
which is the general form of the previous-winner rule. A commit clears the valid
bit, the reservation and the allocation bit in one step, which keeps the order of
the hardware (valid bit in cycle 10, allocation bit in cycle 11). The head advances
over clear allocation bits at any time.

2.2 Size
--------

The ring has four slots. The ingress queue holds two requests in acceptance order.
The replay buffer has two entries and two result credits exist. The epoch has one
bit, so it wraps after two aliases. Every header carries key 1, and a post carries
key 1 (a match) or key 2 (a hash alias, equal in every bucket).

2.3 Left out
------------

The bucket rows, the row hold, the bypass and the cycle timing are left to the
pipeline model. The slices are one unit with one reservation flag per slot.
Wildcards, the hash and the register port are not modelled.


3 Pipeline Model
================

3.1 Cycle plan as held
----------------------

The model follows the cycle plan of the Specification, section 4, from the command
register (cycle 2) to the table write (cycle 11). Every request is issued on an even
cycle, so one model step runs an even and an odd cycle, one after the other. The
actions of each cycle are shown below.

=====  ======================================================================
Cycle  Action in the model
=====  ======================================================================
2      issue of a pending reissue, or else of the older queue head, where a
       header needs a credit and a replay entry and a post nothing more
4      SRAM read address presented (even cycle only)
5      SRAM data, post bypass of the posts in cycles 7, 9 and 11, wildcard OR,
       valid AND, reservation mask, row hold loaded, and for a post its valid
       and wildcard bits written
6      first two set bits from the local start in ring order
7      merge: the second candidate where the first equals the winner of the
       header in cycle 9 of the same epoch, range check, least age
8      reservation loaded if the header's epoch is current
9      verify with squash, no match, commit or alias, where an alias advances
       the epoch, moves the oldest entry's start and replays every entry
10     commit clears the valid bit and the reservation, then cycle 8 may load
       a new one
11     table write of the held rows with one bit set or cleared, snooped into
       every held row of cycles 5 to 10, and a commit's allocation bit cleared
=====  ======================================================================

In every cycle the head advances over one clear allocation bit and a reservation of
another epoch is dropped. Reads in cycle 4 of a request fall on even cycles and
writes in cycle 11 on odd cycles, so each SRAM port serves one access per cycle.

Slot compaction follows the Specification, section 14. A post that the ready flop
refuses stays at the pins and is offered again in every step. While it waits for a
slot, the compaction unit either steps the tail back in an odd cycle, or scans for a
move, holds it, and then reads, hashes and issues it. The scan reads the bitmap in the
even cycle in which it starts and gives its move one step later, and headers are
issued in that step. The held move knows its source's keys from then on, so that only
headers whose buckets can hit the source wait for it. The actions of a move are shown
below, with its cycles numbered from its issue in cycle 2 as for a post.

========  ===================================================================
Cycle     Action of a move in the model
========  ===================================================================
0         move held since an earlier step, source read again from the entry
          store when no header that can hit it is in cycles 2 to 11 or in
          the replay buffer and no tail step is due, and checked to be
          allocated with the target free and before the tail, post_ready
          low for the hash cycle
1         hash of the read keys
2         issue ahead of the queue heads, target allocated, store written,
          the reference moved to the target
5         target slice: row hold loaded, valid and wildcard bits set. Source
          slice: row hold loaded, valid bit cleared
7, 9, 11  target bypassed into lookups as a post
11        both slices write their rows, target bit set and source bit
          cleared, both writes snooped, source's allocation bit cleared, then
          the next allocated slot below the source moves to the slot before
          the last target, or a new scan
========  ===================================================================

A tail step drops a scan in progress, a held move and a chain between two moves, and
so does a step in which no post waits for a slot. One header may issue in the slot
right after a move's issue or a tail step, and in no later slot.

The reference follows a moved receive to its target, so every result is still
compared with the receive that the reference chose. It learns a post's slot at the
post's issue, because the tail may have stepped back since the post was taken.

3.2 Size
--------

Two slices of two slots give a ring of four. Each slice has three tables (source,
tag, context) of two buckets, one half each, so a row is two bits. The replay buffer
has two entries and two result credits exist. The epoch has one bit. Every header is
(source 1, tag 1). Each queue holds one request. A post is one of four kinds, shown
below.

====  ================  ======================================================
Post  Keys              Role
====  ================  ======================================================
B     (1, 1)            matches
C     (2, 1)            hash alias, source keys 1 and 2 share bucket 1
W     (any, 1)          matches through the any_src bitmap
Y     (0, 0)            lies in the other source and tag buckets
====  ================  ======================================================

The case of the Design Review, case 12, cannot arise at this size. It needs a free
run of two slots after the source whose last slot, the target, lies in another slice,
which two slices of two slots never give. With four slices of one slot the case takes
the following form. The source X is at the head in slot 0, slots 1 and 2 are free and
slot 3 holds a receive, so the held move targets slot 2. Once slot 3 is freed, the
tail must step back three times, to slot 1, before a younger post can take slot 1.

The burst of three tail steps sets the queue sizes. Compaction runs only while a post
waits and the free count is no larger than the number of posts queued. The free count
before the third step is 2, so two posts must be queued then while a third waits at
the pins. A post at the head of the queue would take the tail slot at once, so a held
header must stand ahead of the queued posts at every step, and each step lets one
header through. After the first step the waiting post is taken as soon as the
let-through header leaves the queue, and it goes ahead of a header accepted in the
same cycle, so all three headers must be queued before the first step. The queue
therefore needs three header places and two post places, and five places in all,
because the two kinds of place are separate. In the standard configuration a post can
only be offered in the step after the last one was taken, so no post waits in the
even cycle between them, compaction pauses and the held headers go through.

The burst configuration changes the constants shown below, and the rest of the model
is the same text. Its posts are B and C only. A taken post may have the next one
waiting behind it at once (BACK_TO_BACK), as post_valid held high at the pins gives.
One result credit keeps one header in flight, which is enough to reach the case (run
M7 of section 5). With two credits the run exceeds the 300 s of ``make model``. The
reference queue then holds at most four headers, three queued and one in flight. The
post wait check is off, because the deeper queues hold a post for longer than the
check's loop of 126 cycles can follow. OFFER_WHEN_FULL, which offers a post while the
post queue is full, is false in both configurations because the case does not need it
(section 6.3). It is kept so that runs M3 and M4 can be repeated.

=================  ========  ======
Constant           Standard  Burst
=================  ========  ======
SLICES             2         4
SLOTS_PER_SLICE    2         1
RESULT_CREDITS     2         1
POST_KINDS         4         2
HEADER_PLACES      1         3
POST_PLACES        1         2
INGRESS_DEPTH      2         5
BACK_TO_BACK       false     true
EXPECTED_DEPTH     3         4
WAIT_CYCLES        110       127
=================  ========  ======

3.3 Left out
------------

The ingress register and the hash cycle are folded into the queues, which keep
headers and posts in acceptance order. A new post is offered only while the post
queue has a free place or while a post is held. The engine reads no post data before
the transfer, so the kind of a held post is chosen in the step that takes it, and a
refused post is offered as one kind only. The compaction scan takes one step,
because the whole ring is one group of 16 slots, so a scan that misses a slot freed
behind it is not modelled. The source is read when the move is held and again when it
issues, and the store's single port, the odd cycle of the first read and the flag of
the slot before the tail are not modelled. Tail steps, moves and chains are modelled,
but key writes and resets in mid-move are not, since the model has neither the
register port nor resets. The message model does not hold compaction.

Every range and constant of the pipeline model stays below 128. With a larger one,
rumur 2025.02.02 chose a 16-bit value type but kept 8-bit raw values, and its verifier
then stopped at the first loop with a negative step, reporting that the step ran the
wrong way. The ready flops are loaded after the issue of the even cycle. Results
leave the east queue as they arrive and return their credit at once, so the result
back-pressure and the credit return flops are held only in the message model. The
row hold is kept with each request instead of in four entries indexed by cmd_id,
which is the same because an entry is reused exactly eight cycles later. A slice
has one reservation register. Any-tag posts, more than one context value and more
than one header key are left out, and so are the register port, resets and clock
gates.

At most two headers are in flight, and one in the burst configuration. There,
compaction meets one header in flight at a time, so collisions between two headers in
flight (previous winner, reservations, an alias that squashes a younger header) are
checked only in the standard configuration, which holds every compaction rule as
well. The burst configuration also holds only posts B and C and has no post wait
check. A copy of each model with three replay entries and three credits was run
once (section 5), because that size takes too long for ``make model``.


4 Properties
============

The checks that both models make are listed below. A deadlock is a state from which
the accepted headers can no longer all be answered.

===========  ======================================================  ==========================
Property     Check                                                   Model
===========  ======================================================  ==========================
ownership    a post never enters a live or allocated slot, a commit  both
             clears only a live slot that its own header reserved,
             two headers never win one slot, a move enters only a
             free slot of another slice from a live one, before the
             tail and after its source, a valid slot is allocated,
             and no two receives share a slot
data         with no request in cycles 3 to 11, every bucket row     pipeline
             holds exactly the bits of the live posts hashed there,
             and the valid bits equal the allocation bits
order        every result (status, slot, reissue count) equals the   both
             reference, in header acceptance order, and the live
             receives lie in the ring in acceptance order
             (pipeline)
no lost      the live slots and their keys equal the reference once  both
update       every header is answered
deadlock     pipeline: from every state, with no new request and     both
             every result taken, a header is answered within 100
             cycles. message: from every state a state with every
             header answered is reachable, and no state is stuck
post wait    from every state in which a post is held with fewer     pipeline
             receives posted than the capacity, with no new header,
             the post is taken within 110 cycles (not in the burst
             configuration)
credits      each credit is held once, and the east queue never      both
             overflows
ring         tail - head and tail - base never exceed the capacity   both
===========  ======================================================  ==========================


5 Run Figures
=============

The runs are listed below, each with a set of 1 GiB. M1 gives the figures of ``make
model`` recorded when slot compaction was first added to the pipeline model (commit
1095e35), before the drops, the scan step, the chain rule and the bucket filter of
section 6.3. M2 and M3 are ``make model`` with the present model, in the standard
configuration and in the burst configuration as first set (two result credits,
OFFER_WHEN_FULL true and a reference queue of five), and M3 was run again with a
longer time-out. M4 and M5 are copies of that burst configuration and of the standard
configuration in which neither a tail step nor a pause in compaction drops a held
move, while a scan in progress and a chain between two moves are still dropped. M6 is
``make model`` with the burst configuration of section 3.2, and M7 is its copy without
the drop, made in the same way. The times are those of one run on a loaded machine
and vary with its load. The state size is given in bits.

====  ============================  =======  ========  =========  ===========  =====  =====  ==========
Run   Model                         Threads  Time-out  States     Rules fired  Time   State  Result
====  ============================  =======  ========  =========  ===========  =====  =====  ==========
M1    tme_messages                  2        300 s     2,029,880  6,217,424    32 s   261    no error
M1    tme_pipeline                  2        300 s     3,231,112  11,976,448   230 s  744    no error
M2    tme_messages                  2        300 s     2,029,880  6,217,424    33 s   261    no error
M2    tme_pipeline                  2        300 s     3,333,696  12,242,304   282 s  751    no error
M3    tme_pipeline, burst           2        300 s     unknown    unknown      300 s  857    timed out
M3    tme_pipeline, burst           2        1,800 s   2,243,984  9,967,544    339 s  857    no error
M4    tme_pipeline, burst, no drop  1        1,800 s   2,538,743  10,985,887   777 s  857    order fails
M5    tme_pipeline, no drop         1        1,800 s   3,480,912  12,799,984   560 s  751    no error
M6    tme_messages                  2        300 s     2,029,880  6,217,424    32 s   261    no error
M6    tme_pipeline                  2        300 s     3,333,696  12,242,304   268 s  751    no error
M6    tme_pipeline, burst           2        300 s     994,864    4,152,256    127 s  847    no error
M7    tme_pipeline, burst, no drop  1        900 s     1,032,337  4,117,668    265 s  847    order fails
M8    tme_pipeline, redirect        2        300 s     217,984    689,200      18 s   757    no error
M9    redirect, assert at redirect  2        300 s     5,972      11,843       1 s    757    assertion
M10   redirect, no redirect         2        300 s     219,072    692,304      14 s   757    no error
M11   tme_messages                  2        300 s     2,029,880  6,217,424    24 s   261    no error
M11   tme_pipeline                  2        300 s     3,333,696  12,242,304   238 s  751    no error
M11   tme_pipeline, burst           2        300 s     994,864    4,152,256    113 s  847    no error
M11   tme_pipeline, redirect        2        300 s     217,984    689,200      14 s   757    no error
M12   redirect, assert below src    2        300 s     217,984    689,200      15 s   757    no error
M13   M12 with two result credits   2        900 s     694,976    2,300,480    56 s   757    no error
====  ============================  =======  ========  =========  ===========  =====  =====  ==========

M2 gives the same states and rules as the standard configuration gave before the
constants OFFER_WHEN_FULL and BACK_TO_BACK were added, since both are false there.
The standard configuration takes 282 s of its 300 s limit in M2 and 268 s in M6.

The burst configuration as first set does not finish within the 300 s of ``make
model`` (M3). The verifier's last progress line before the time-out gave 1,630,000
states explored at 221 s. With a time-out of 1,800 s the same verifier found no error
in 339 s. With OFFER_WHEN_FULL false, which the case of section 6.3 does not need, it
still took 334 s on two threads (2,240,336 states, no error). The queue sizes cannot
be cut, because the case sets them (section 3.2). With two header places, four places
in all and a reference queue of four, the configuration took 241 s on two threads
(1,618,760 states, 6,885,896 rules, no error), and its copy without the drop found no
error on one thread (1,952,696 states, 8,100,584 rules, 569 s), so that size no longer
reaches the case. One result credit with the queues of the case gives 994,864 states
and 4,152,256 rules, which took 137 s on two threads in a first run and 127 s in M6.
Its copy without the drop still fails (M7), so the cut keeps the case. M4, M5 and M7
run on one thread. A first run of M4 with 300 s ended without a result, so M4 and M5
were given 1,800 s, and M5 needed 560 s.

M8 to M10 check the scan redirect of the Specification, section 15. The
released model takes a scan in one step, because its ring of four slots is one
group of 16 (section 3.3), so a commit never meets a running scan there. The
redirect configuration, which ``make model`` builds from the same file with
model/scan_redirect.sed, reads one age a step from the head instead, so that a
scan of a full ring takes three steps, and adds the redirect: a release of a slot
that the scan has read, before any free slot that it has found, holds the move of
the receive before it into it. It keeps one result credit and posts B and C, the
smallest size at which one header in flight commits during a scan while a post
waits. M8 is that configuration under ``make model``. M9 is a copy with an
assertion at the redirect, which fails as intended, so the redirect is reached.
M10 is a copy in which no release redirects the scan.

M8 holds every property of section 4 with the post wait check at 110 cycles.
Both M8 and M10 pass with the wait check at 84 cycles and fail at 80, so at this
size the redirect does not lower the longest wait. The longest wait comes from
up to nine reissues of 10 cycles each, against at most two scan steps that the
redirect saves. The bound of the Specification, section 15.6, therefore rests on
its cycle plan and on the bench, and M8 to M10 gave no counterexample and no new
bench case. The redirect's cases in the bench (a commit in each cycle of a scan,
at the ring's wrap, behind a tail step, during a chain and with a reissue, and
the resets in mid-redirect) are written from the specification.

M11 is ``make model`` after the review of the scan redirect, which took 7 min 2 s in all.
The redirect configuration now also holds the rule that a match of a held move's
source moves the nearest allocated slot below it into the same target, as the
chain does, with no new scan. Its stepped scan reads the bitmap as it stands in
each step and compares a release only with the ages read in earlier steps, which
is the RTL's clear of a release in the group being read. M12 is a copy with an
assertion where a held source is matched, and M13 that copy with two result
credits. Neither fails, so the new rule is never reached: the model holds one
header key, and a header of one key never matches a receive older than the one
that the header before it matched. That rule is checked on the bench only (commit
on a held source, Specification, section 15.7).

Copies of both models with three replay entries and three credits were run once
before compaction was added (8,894,544 states in 176 s and 4,258,736 states in 248 s,
no error) and have not been run with it.


6 Findings
==========

6.1 Stale reservation after an epoch wrap
-----------------------------------------

A reservation that is only masked while its epoch equals the current one, and is
never cleared, returns to force when the epoch counter wraps. With a one-bit epoch
the pipeline model found it with the sequence below.

1. Posts C in slot 0 (slice 0) and slot 1 (slice 1), then a header.
2. The header aliases on slot 0, which is reserved in slice 0 with epoch 0, and the
   epoch becomes 1. The retry aliases on slot 1, and the epoch returns to 0.
   The header gets no match. The reservation of slot 0 is still in slice 0.
3. Post B in slot 2 and a second header. Slot 0 is masked, so the header reissues
   once instead of twice.

Slot 0 stays masked from every lookup, so a header that matches it would take a
younger post instead. The model has one header key and does not show that case.

With the 3-bit epoch the same fault needs eight aliases in a row, none of which
reserves or commits in the slice of the first. The fix is the one of the
Specification, section 5.4: a slice clears every reservation whose epoch differs
from the current epoch. Both models do so and pass.

6.2 Rules confirmed
-------------------

No other fault was found in the rules. Each rule holds in the models that contain
it at the sizes above, and removing any one of them gives a counterexample
(section 8).

6.3 Slot compaction
-------------------

The compaction rules of the Specification, section 14, were written together with
the pipeline model, and the counterexamples below changed them.

In the first version, compaction only moved receives. A header matched the youngest
receive of a ring whose tail had come round to the head, and the only free slot lay
just before the tail. The scan found it as the free run after the head's run of
receives, and every receive from the head had to move forward by one slot before
the post was taken, one move after the other. The wait grew with the number of live
receives, past the bound of the model. The tail now steps back over a free slot just
before it, and a move is made only for a free run that ends at an allocated slot.

In the second version, new headers were held only while a move was being read. They
were issued while a move was in flight, took the old head as their snapshot, aliased
on hash aliases and were replayed, so the free count's base stayed behind the slots
that the move freed for as long as such headers kept coming. New headers are now held
while the unit holds a move or can step the tail, with one header let through in the
slot right after each move or step of the tail.

In the third version, a held move was kept until its read check. The burst
configuration as first set, with two result credits and OFFER_WHEN_FULL true, failed
with the drop removed (run M4) after 2,538,743 states on the order invariant, with
the move of the Design Review, case 12, at the size of the model: the receive in slot
0 moved to slot 2 behind a younger receive in slot 1. The trace has 27 steps, each one
firing of the traffic rule (two cycles) or of the drain rule (cycles with no new
request). X is the post C taken first, and K is the header (1, 1). The steps that
matter are listed below.

======  ===========================================================================
Step    Event
======  ===========================================================================
1-6     X takes slot 0 and three posts B take slots 1 to 3. Three headers K match
        the posts B, and slots 1 and 2 are released.
7       A post B is refused, because tail minus head is 4, and waits at the pins.
8, 9    The scan finds the move of X from slot 0 to slot 2, and the unit holds it.
9-11    Three headers K are accepted and held, because they can hit X's buckets.
12, 13  Slot 3 is released and the tail steps back to 3.
14      One held header is let through, and a post C is accepted behind the other
        two, with the next post B waiting behind it.
22      The tail steps back to 2, over the held move's target.
23, 24  The second held header is let through, the tail steps back to 1, the
        third is let through, and the post C takes slot 1.
25      A post B takes slot 2.
27      Headers K match the posts B in slots 2 and 3. With slot 2 released, the
        held move passes its read check (X allocated, slot 2 free and before the
        tail), and X moves to slot 2, behind the younger post C in slot 1.
======  ===========================================================================

A scan in progress, a held move and a chain between two moves are now dropped at every
tail step and whenever compaction stops. With one place in each queue the same copy
found no error (run M5), because a burst of three tail steps needs posts queued behind
three held headers (section 3.2). The copy of the burst configuration before its cut
also found no error with both new constants false (1,997,824 states in 550 s) and with
OFFER_WHEN_FULL alone (2,507,456 states in 762 s), and it failed on the same invariant
with BACK_TO_BACK alone (2,493,354 states in 745 s), each on one thread. The case
therefore needs a post waiting at the pins in the cycle after each post is taken,
which keeps compaction running through the burst. The model also reads no held move
while the tail can still step back, as the Specification, section 14.2, requires.

The burst configuration of section 3.2, with one result credit, still reaches the
case. Its copy without the drop (run M7) fails on the same invariant after 1,032,337
states, with a trace of 22 steps and the same move of X from slot 0 to slot 2 behind
a younger post C in slot 1. Three headers are held when the tail first steps back,
and two posts wait behind the last of them before the third step.

The scan now takes a step in which headers are issued, a chain goes on past a matched
receive from the next allocated slot below its source, and a held move holds only the
headers whose buckets can hit its source. Run M2 passes with all of these, and the
post wait check holds at 110 cycles. A lower limit was not run with these rules. At
the model's size the terms of the Specification, section 14.6, give 31 + 14 j + 10 r
cycles (a scan of one step, taken twice when a slot is freed behind it, and a header
queue of one place), with j at most 2 and r at most 9 (three headers, each aliased by
up to three receives C), so at most 149 cycles.

Copies of the model before these changes, with an assertion at a tail step, at a
chained move and at a lookup that sees a move through the bypass, each failed within
about 185,000 states, so that model reached all three. Copies of the present model
with an assertion at a header issued while a move is held and a post waits, at a held
move dropped by a tail step and at a chained move failed after 216,071, 183,455 and
185,972 states on one thread, so the bucket filter, the drop and the chain are
reached. A chain that passes over a matched receive needs j of at least 3, which a
ring of four never gives, so that part of the chain rule is not reached by either
configuration.


7 Decisions
===========

The models needed the following choices, which the specification must state.

1. A reservation lives from the end of its header's cycle 8 to the end of cycle 10,
   or until the epoch changes. One register per slice is enough only if a
   reservation loaded in cycle 8 wins over the drop by a commit in the same cycle.
   With the drop first, the three-header copy fails (section 8). Two entries
   with a drop that compares the commit index, as in the slice RTL, are equally
   safe.
2. A reservation of another epoch is cleared, not only masked (section 6.1).
3. The new epoch must reach the slices in cycle 10 of the aliasing header, before
   the squashed header's reservation in its cycle 8 and before the first reissued
   lookup. The epoch wires therefore carry no station. When an epoch notice is
   overtaken by a later command, the message model finds a wrong reissue count.
4. A post writes, rather than ORs, the any_src and any_tag bits of its slot in its
   cycle 5, so that a reused slot never keeps the wildcards of its last post.
5. The replay buffer keeps each head snapshot with its wrap bit, because the
   allocator's free count compares it with the tail.
6. A post is taken only while the posts accepted and not yet issued are fewer than
   the free slots counted from the oldest head snapshot in flight. hdr_ready and
   post_ready are flops loaded after the issue of the same cycle.
7. A header takes a result credit at its first issue only, and a reissue takes
   none.
8. A header is reissued exactly once for every older live post in its buckets
   whose keys differ, so reissues[17:14] of every result can be predicted by the
   testbench's reference.
9. Headers resolve in issue order, so an aliasing header is always the oldest
   replay entry (asserted in both models).
10. An alias in cycle 9 of a header squashes the commands issued up to that
    header's cycle 8. They are all verified by its cycle 17, and the next alias
    comes in its cycle 19 at the earliest. Only the reservations live longer, so
    only they need the drop of decision 2, and a one-bit epoch in the models
    covers the 3-bit epoch of the design.
11. A move issues only when no header that can hit its source is between its issue
    and its cycle 11 or in the replay buffer, and no such header issues from the read
    to the move's issue. Without this rule, in its first form that waited for every
    header, the model finds a wrong reissue count (section 8).
12. The move's target lies in another slice than its source, so that each slice
    makes one read in cycle 4 and one write in cycle 11 for the move, and the source
    slice clears its valid bit in cycle 5, the cycle in which the target slice sets
    its own.
13. The read checks again that the source is allocated and the target is free and
    before the tail, because commits may have changed the bitmap since the scan.
    The check cannot see a younger post between the source and the target, so a
    tail step, which lets such a post in, drops the held move (decision 17).
14. The tail steps back only in an odd cycle with the replay buffer empty, so no
    header in flight has a limit beyond the new tail.
15. post_ready is low in the cycle of a move's read, because the post H3 unit hashes
    the moved receive in the next cycle.
16. The reference learns each post's slot at its issue and follows every move, so
    that results are compared by receive and not by the slot it was posted into.
17. A scan in progress, a held move and a chain between two moves are dropped at
    every tail step and in every cycle in which no post waits for a slot (section
    6.3).
18. A held move is not read while the slot before the tail is free and tail minus
    head is at least 2, because the tail step comes first and drops it.
19. The scan reads the bitmap when it starts and gives its move a step later, and
    headers issue meanwhile, so the move found can be stale and the read check
    must catch it.
20. A chain goes on from the nearest allocated slot below its last source, into the
    slot before the last target, or the one before that where it lies in the
    source's slice. No scan is needed when a let-through header matches the next
    receive of the chain.
21. The header let through after a move or a tail step takes the issue slot right
    after it, or none.
22. The held move knows its source's keys, and holds only the headers whose buckets
    can hit them (bucket filter). A header that has resolved with no match is not
    waited for.
23. Requests wait in one queue in acceptance order, with separate places for
    headers and posts, so that posts can queue behind held headers. The reference
    gives each waiting post its place in that queue and learns its slot at its
    issue.


8 Counterexamples
=================

Each rule was removed in a copy of a model, which was run once. The results are
listed below with the number of states explored up to the failure. Every copy
failed. In the copies that count free slots from the head, the look-ahead of the
pipeline model's traffic rule was changed in the same way.

==================================================  ========  =======================================  ========
Rule removed                                        Model     First failure                            States
==================================================  ========  =======================================  ========
bypass of the post 6 cycles older                   pipeline  matched a post other than the oldest     2,830
snoop into the row hold loaded in cycle 5           pipeline  tables do not hold the live posts        889
previous winner at the merge                        pipeline  two headers own one slot                 6,645
reservation in cycle 8 (moved to cycle 9)           pipeline  winner is not allocated                  139
epoch check on a reservation that arrives late      pipeline  reissue count differs                    920
drop of reservations of another epoch               pipeline  reissue count differs                    24,869
head advance over allocation bits (valid instead)   pipeline  result status differs                    15
wrap bit on the limit                               pipeline  result status differs                    9,266
issue in acceptance order (headers first)           pipeline  result status differs                    12
free count from the oldest snapshot (head instead)  pipeline  matched a post other than the oldest     433,499
new reservation before the commit's drop            pipeline  commit of a slot reserved by another     163,649
(three headers)                                               header
wrap bit on the limit                               message   result status differs                    18,281
post taken only with a reserved slot                message   deadlock                                 13,460
epoch check on a reservation that arrives late      message   reservation of a reserved slot           3,815
epoch notice ahead of later commands                message   reissue count differs                    13,453
skip of winners on their way to the slice           message   reservation of a reserved slot           868
head advance over allocation bits (valid instead)   message   result status differs                    1,459
free count from the oldest snapshot (head instead)  message   result status differs                    626,362
move's read with no header in flight                pipeline  reissue count differs                    68,893
row write of the move's source (bit left set)       pipeline  tables do not hold the live posts        59,288
valid clear of the move's source in cycle 5         pipeline  read of an undefined entry in the        57,803
                                                              tables check (stale valid bit)
tail step (moves only, first version)               pipeline  post waited past the bound               943,491
hold of new headers during a move in flight         pipeline  post waited past the bound               10,111,533
(second version)
==================================================  ========  =======================================  ========

The three compaction rules at the top of these rows were removed from copies of the
final model, each run once on three threads. The last two rows are the
counterexamples of section 6.3, found by earlier versions of the model that carried a
wait counter in the state, with limits of 40 and 100 steps.

Each counterexample becomes a bench case at full size, listed below. Requests are
one every two cycles unless stated, K is a header key, and C is a post whose keys
differ from K but whose three buckets equal those of K. The check is the step of
the run whose label appears in its log and in any failure message. Every result is
compared with the reference of the testbench. A directed case (1 to 6, 11 and 13)
also fails when a request is not accepted at exactly its planned cycle, or when a
reissue count differs from the expected column. Case 6 runs first after reset, so
that its posts take slots 0 to 9. Cases 14 to 27 cover slot compaction and are
written with its RTL, in the run compaction, which replaces long_lived, and in the
runs reset_alone and registers.

===  ===============================================================  ======================================  ==============  ====================================
#    Stimulus                                                         Expected                                Run             Check
===  ===============================================================  ======================================  ==============  ====================================
1    three posts with key K, then a header K                          the header matches the first post       order           three posts then a header
2    post Q (K) in slot s, three posts in other slices, post P (K)    H matches Q, the last header matches P  order           row snoop
     in slot s + 4, two posts in other slices, header H (K) six
     cycles after P, then a header K
3    one post K, then two headers K back to back                      first matches, second gets no match     order           one post and two headers
4    post K, header K, post K, header K                               each header matches its own post        order           post and header twice
5    post C with header K, a post in other buckets, then post K with  first: no match with 1 reissue,         alias           late reservation
     header K                                                         second: post K with 1 reissue
6    posts C in slot 0 and in the slots 1, 2, 3, 5, 6, 7 and 9,       first header: no match with 8           alias           epoch wrap
     posts in other buckets in slots 4 and 8, a header K, then a      reissues, second header: slot 0
     header with the keys of slot 0
7    a post K and a header K in the same cycle on an empty ring,      the header matches the post             order           post then header at spacing 0
     and again after a drain                                                                                                  (first pair), after a drain
8    1,024 posts, the last with key K, then a header K, and an        the header matches, and the alias on    full_ring       alias on the youngest slot,
     alias on the youngest slot of a full ring                        the youngest slot ends in no match                      youngest slot
9    a post K and a header K accepted in the same cycle               the post comes first and is matched     order           post then header at spacing 0
10   a header held in flight by aliases while matches free the        every result equals the reference       order           header held in flight
     oldest slots and posts refill the ring
11   a header commits slot s in its cycle 10 while the header two     each header takes a different post,     alias           commit and reservation in one slice
     cycles behind reserves slot s + 4 in its cycle 8, and a third    and every result equals the reference
     header follows four cycles behind the second
12   a full ring, one more post offered, then a header K matching     post_ready stays low until the match,   full_ring       refused post while headers flow,
     the oldest post                                                  then the post is taken                                  oldest slot
13   post C, then two headers K back to back                          both get no match with 1 reissue        alias           two headers on one alias
14   1,024 posts of distinct keys, a post P held at the pins, then a  P is taken into slot 1,023 within 172   compaction      tail step
     header matching the receive in slot 1,023                        cycles of the header
15   1,024 posts, a header matching the receive in slot 1, a post P   one move (slot 0 to 1), P taken within  compaction      headers held during a move
     held, then headers K back to back while three posts C alias K    186 + 10 r cycles, at most one header
                                                                      issued between the move and P
16   as case 15 with the held post offered while two headers K are    every reissue count equals the          compaction      move after headers in flight
     in flight and aliasing                                           reference, and the moved receive is
                                                                      matched once, at slot 1
17   a move from slot 0 to slot 1, the ring filled again so that a    the header takes the new receive with   compaction      source row cleared
     new receive with the moved receive's buckets takes slot 0, then  no reissue
     a header matching the new receive only
18   a move from slot 0 to slot 1, then two headers matching the      the first gets slot 1, the second no    compaction      source valid bit cleared
     moved receive                                                    match
19   posts in slots 0 to 1,021 (C in 1,019, B elsewhere), 1,020 and   after the tail burst no move of slot    compaction      held move after a tail burst
     1,021 matched, a post held, headers matching 1,022 and 1,023     1,019 is made from the old scan, and
     issued during the scan, four headers K and four posts (C first)  every result equals the reference
     queued behind them, a header matching the post in 1,021,
     another post held, then a header K
20   1,024 posts, a post P held, then a header matching the receive   the header is answered, and P is taken  compaction      header during a scan
     in slot 500                                                      within 172 + 14 x 500 cycles
21   a move held with one header K accepted with the last header      each result within 25 + 14 q cycles,    compaction      latency while a post waits
     issued before it, one just after the let-through slot of a       prints FIGURE
     chain and one behind a tail step, each with q = 0 to 4 headers   compaction_latency_cycles, and the
     ahead, then the same with a header whose buckets differ from     header of other buckets issued before
     the source's                                                     the move
22   600 receives ahead of a free slot, a post P held, a header       P taken within 172 + 14 x 600 cycles,   compaction      match in a chain
     matching the next source after each move, and a header offered   no scan inside the chain
     two cycles after each let-through slot
23   receives in slots 0 to 1,021 and 1,023, slot 1,022 freed by a    P taken within 14,480 cycles, prints    compaction      longest chain
     match, a post P held                                             FIGURE post_wait_cycles
24   one receive in slot 0 that is never matched, then 2,000 pairs    every result equals the reference,      compaction      long-lived receive
     of a header matching the oldest other receive and a post         prints FIGURE
                                                                      cycles_per_request_compaction (no
                                                                      limit, a listed miss)
25   posts and matches before and after a tail step and a move, with  slot fields equal the reference up to   compaction      slot field after compaction
     a unique handle for every post                                   the first compaction, handles equal it
                                                                      throughout
26   rst_match_n asserted in the read cycle and each cycle 2 to 11    after a match reset the bitmaps are     reset_alone     reset during compaction
     of a move, and in the cycle of a tail step, then rst_csr_n and   clear and the next post takes slot 0,
     rst_pass_n in the same cycles                                    the other resets change nothing
27   a key write with CTRL.enable 0 while a move is held and while    refused, STATUS.key_refused set, the    registers       key write during compaction
     one is in flight                                                 keys unchanged
===  ===============================================================  ======================================  ==============  ====================================
