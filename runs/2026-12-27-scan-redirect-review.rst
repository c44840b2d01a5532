.. ============================================================================
.. 2026-12-27-scan-redirect-review.rst
.. Scan redirect ECO after the review of the change
.. ============================================================================

==============================================================
Runs B16 and C6: scan redirect after the review of the change
==============================================================

The review of the scan redirect (Specification, section 15) reported four
faults. Two of them are in the RTL of the patch (Design Review, cases 27 and
29), and two are not (cases 28 and 30). Case 26 does not reach the pins. Runs
B16 and C6 are the bench, coverage and mutants of both ECO configurations on
the patched copy that make eco-sources builds from the rebased branch.

Cause
=====

The reach of the patch counted the group read in the cycle of a release as
read. Its free slots are found only in the next cycle, so a release in that
group redirected the scan past a free slot before it, and the chain then
made a move for every receive between the two. With slot 33 free and slot 45
freed while group 2 was read, the bench of the compaction run, run on the
unfixed patch, gave:

::

    BENCH FAIL at 87341.515 ns: compaction, commit in the group being read: post waited 624 cycles for a slot, over W = 508 (j 33        , 0 reissues)
    BENCH FAIL at 87430.395 ns: compaction, commit in the group being read: receive between the two free slots: msg 945c handle c0004472 slot 41 status 1 reissues 0 low 0000, expected    match handle c0004472 slot 40 reissues -1

A held move whose source was matched by a header issued before the hold went
back to the idle state, and the unit scanned again from the head. With the
redirected move of slot 320 into 321 and a second header on slot 320:

::

    BENCH FAIL at 119728.276 ns: compaction, commit on a held source: post waited 4523 cycles with the held source matched, 4509 without

Fix
===

The reach now counts only the groups read before the current cycle, and a
commit's release in the group being read is cleared in the bits that the
find takes in the next cycle. A match of any held move's source starts the
search for the next source below it, as the chain always did. The slot
before the tail no longer redirects the scan, since the tail step takes it.
The table below gives the waits of the two cases before and after.

==========================================  =============  =============
Case                                        Unfixed patch  Fixed (B16)
==========================================  =============  =============
commit in the group being read (j = 33)     624            472 to 476
commit on a held source, slot 321 alone     4,509          4,509
commit on a held source, 320 matched        4,523          4,499
==========================================  =============  =============

The waits over one scan period with the receive after the head freed lie
between 29 and 30 cycles. With the restart of a scan delayed by one cycle
(the top's mutant 93, applied by hand to the fixed RTL) they spread from 29
to 32, which the new spread check catches. The unfixed runs and the run with
mutant 93 were simulations of the bench on a local copy, not sign-off runs.

Bench
=====

Both configurations pass (run B16): the top's bench with 17 of 17 items in
109 s, the entry's with 15 of 15 in 106 s. The compaction run took 12.1 s and
all twelve runs about 31 s together. The figures are those of section 15.7 of
the Specification:

::

    bench_cycles_per_request_compaction=16.013 bench_post_wait_cycles_first_move=30
    bench_post_wait_cycles_longest_chain=14379 bench_cycles_per_request=1.999
    bench_cycles_per_request_one_pass=1.997 bench_latency_cycles=13
    bench_compaction_latency_cycles=61

The scan's 65th read found slot 1,008 behind the head at slot 1,022 in 14,211
cycles against W = 14,247 (1,010 moves), and slot 0, freed before the post
with the head at slot 1,023, was found through the wrap in 23 cycles.
