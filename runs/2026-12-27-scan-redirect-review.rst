.. ============================================================================
.. 2026-12-27-scan-redirect-review.rst
.. Scan redirect ECO after the review of the change
.. ============================================================================

========================================================================
Runs B16, B17 and C6 to C9: scan redirect after the review of the change
========================================================================

The review of the scan redirect (Specification, section 15) reported four
faults. Two of them are in the RTL of the patch (Design Review, cases 27 and
29), and two are not (cases 28 and 30). Case 26 does not reach the pins. Runs
B16 and B17 are the bench of both ECO configurations, and C6 to C9 their
coverage and mutants, on the patched copy that make eco-sources builds from
the rebased branch.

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

Both configurations pass in run B16 (top 17 of 17 items in 109 s, entry 15 of
15 in 106 s) and again in run B17 on the final patch, which adds the cases of
the mutants section below (top in 132 s, entry in 125 s). In B17 the compaction
run simulates 396 us against its watchdog of 560 us and takes 13.9 s, and all
twelve runs take 29.8 s together. The figures of both runs are equal and are
those of section 15.7 of the Specification:

::

    bench_cycles_per_request_compaction=16.013 bench_post_wait_cycles_first_move=30
    bench_post_wait_cycles_longest_chain=14379 bench_cycles_per_request=1.999
    bench_cycles_per_request_one_pass=1.997 bench_latency_cycles=13
    bench_compaction_latency_cycles=61

The scan's 65th read found slot 1,008 behind the head at slot 1,022 in 14,211
cycles against W = 14,247 (1,010 moves), and slot 0, freed before the post
with the head at slot 1,023, was found through the wrap in 23 cycles.

Coverage and mutants
====================

Run C6, on the patch of the first fix, passes coverage and mutants on both
configurations. The top's mutants 93 (no restart in the cycle after a scan
ends) and 94 (the scan wraps from group 63 to group 8), which the redirect had
hidden since run C5, are caught again by the compaction run.

Run C7 drew the entry's mutants again with --seed 2 and --seed 3, to reach more
of the new logic. The second draw passes. The third failed at 22 of 30, and two
of its survivors lay in the scan:

::

    note: survivor 0 (all): .../tme_entry_compact.sv:284: 'commit_release && scan_reading' stuck at 0, in the logic of u_compact.release_read
    note: survivor 31 (all): .../tme_entry_compact.sv:329: the value after 'end else if (state == SCAN) begin' stuck at 0 in 'if (scan_start || scan_restart) begin', in the logic of u_compact.found_first

The read-group case had its release in the same group as an earlier free
slot, whose find hid a lost release. It now also frees slot 61 alone, in the
cycles around the read of group 3. The wrap case now frees slot 1,010, before
the head at slot 1,023, with slot 0, so that a first group searched whole moves
the receive in slot 1,009. Both mutants, applied by hand to the fixed RTL, fail
the new cases (929 cycles against W = 901, and a post still waiting past W).
In run C9 the same draw catches 24 of 30, and both are caught.

The table below gives the mutant figures.

=====  =========  ========  ========  ========  ========  ==================================
Run    Draw       Top       Top       Entry     Entry     Survivors
                  general   control   general   control
=====  =========  ========  ========  ========  ========  ==================================
C6     default    30 of 30  16 of 20  29 of 30  19 of 20  top 99, 100, 105, 107; entry 12, 95
C7     seed 2     not run   not run   29 of 30  19 of 20  entry 18, 93
C7     seed 3     not run   not run   22 of 30  18 of 20  entry 0, 11, 14, 16, 17, 24, 25, 31, 93, 107
C8     default    30 of 30  16 of 20  29 of 30  19 of 20  top 99, 100, 105, 107; entry 12, 95
C9     seed 3     not run   not run   24 of 30  18 of 20  entry 11, 14, 16, 17, 24, 25, 93, 107
=====  =========  ========  ========  ========  ========  ==================================

The survivors of the default draw lie in logic that the ECO leaves as released
and are those of runs C2 and C4. The third draw still misses the bar of 26 with
six general survivors: four outside the compaction unit (a clock gate's test
pin, a bit of the ring's set address, the alias start slot of the replay buffer
and a reset value of the issue stage) and two in the unit's released logic (the
reload of the flag of the slot before the tail after a tail step, and the head
position loaded at a scan's start). They have no case yet. Coverage is 98.4% of
lines and 97.7% of branches at the top and 98.2% and 97.7% at the entry, in C6
and in C8. The layout ECO, gate-level simulation and the [frozen] table of the
ECO configurations have not been run.
