.. ============================================================================
.. 2026-12-27-partition-survivors.rst
.. Partition mutant survivors with the compaction run
.. ============================================================================

========================================================
Runs C3, C4 and B14: partition survivors with compaction
========================================================

The benches of both partitions run the compaction run since commit 97ad7b3.
Run C3 repeated their mutant check on that commit, each with ``signoff run
signoff/NAME.toml --only mutants -j 2``. Of the survivors before the
compaction run (entry 12, 16, 22, 95 and 99, slice 4, 29, 31 and 96), the run
catches entry 16 and 99 and slice 29 and 96. Five remained::

    survivor 12 (all): rtl/tme_entry.sv:466: '!compact_busy' stuck at 1, in the logic of engine_empty
    survivor 22 (all): rtl/tme_entry_ring.sv:89: u_compact.release_valid stuck at 1 in 'release_valid && release_slot == SLOT_W'(s)', in the logic of u_ring.clear_mask
    survivor 95 (control): rtl/tme_entry_compact.sv:236: 'used >= PTR_W'(2)' stuck at 1, in the logic of u_compact.scan_ready
    survivor 4 (all): rtl/tme_slice_hold.sv:38: u_hold.entry_live[9] inverted (Yosys's $dff, pin Q, bit 1 of 2)
    survivor 31 (all): rtl/tme_slice.sv:79: test_mode stuck at 0 in 'scan_en | test_mode', in the logic of u_hold.g_entry[0].g_field[0].g_half[0].u_gate.test_enable

Move into the slot of the last release
======================================

Mutant 22 drops the release condition from the clear of slot 766 alone. The
verify stage keeps the last committed slot on its release output between
releases, so the clear then fires whenever a post or a move writes the
allocation group of slot 766 while the last commit was slot 766. A receive
placed in slot 766 before any other commit loses its allocation bit, and the
head later passes it. This happens when a match frees the slot after the head
and the head's receive then moves into it, since a free run of one slot gives
the target s + 1 (Specification, section 14.2).

The compaction run now has that case away from the ring's wrap. With the head
at slot 765 on a full ring, the receive in slot 766 is matched with no other
header offered, a post is held, and the head's receive moves into slot 766.
The moved receive must be matched in slot 766 and the post in slot 765. With
the mutant the header on the moved receive gets no match::

    BENCH FAIL at 17738.476 ns: compaction, move into the slot of the last release: moved receive:
      msg 870a handle 00000000 slot 0 status 0 reissues 0 low 0000, expected match handle c0000f00 slot 766 reissues -1

The case adds 7 us of simulated time to the compaction run, which now ends at
205 us.

Survivors without a test
========================

The four other survivors change no pin in the functional mode, for the
reasons below. Where a reason rests on the traffic, a probe bound into a copy
of the bench counted the events on the RTL over all thirteen runs of the
partitions' benches. The probe is not part of the bench.

* Entry 12, engine_empty without the compaction unit's busy term. It differs
  only in a cycle in which the unit is busy while the head equals the tail. A
  move in flight holds the allocation bits of its source and its target, both
  between the head and the tail, so the ring is not empty then. The scan, a
  held move and the chain search are dropped in the cycle after the post
  stops waiting, and a post waits only while the free count is at most the
  posts claimed, seven at most. Tail minus the oldest head snapshot is then at
  least 1,017. The head leads that snapshot by at most one slot a cycle while
  its header is in flight. That header and the up to seven ahead of it each
  make one pass, and one more for each alias, at about ten cycles a pass, and
  an alias needs a receive posted in the header's range. With the head at the
  tail, and at most seven receives matched meanwhile (only the headers ahead
  can commit), there are at most seven such receives, so the lead stays below
  800 slots. The term is therefore redundant, and neither STATUS.empty nor a
  key write can see it. The probe counted 93,473 busy cycles, none with the
  head at the tail.
* Entry 95, the scan's start without its test of tail minus head at two or
  more. The same bound rules out a smaller tail minus head while a post
  waits: with at most nine receives to alias on, the lead stays below 800
  slots, and tail minus head would be above 200. The test therefore always
  holds when the others do. The probe counted 95,196 cycles in which a post waited, with
  tail minus head never below 1,016.
* Slice 4, ``u_hold.entry_live[9]`` inverted at its flop output (entry 1, tag
  table, upper half). The flop then loads its own inverted output, so the bit
  toggles in every cycle in which its entry is not loaded and reads true in
  every second cycle after a load. Loads (cycle 5) and table writes (cycle
  11) fall on odd cycles only, since every request is issued in an even one,
  so the bit reads its loaded value at every snoop. The table clear after
  reset writes in every cycle but comes before any load. The probe counted
  76,025 loads and 59,674 table writes in u_slice0, with no write at the other
  parity from its entry's last load.
* Slice 31, test_mode stuck at 0 in the test enable of the slice's clock
  gates. It differs only while test_mode is 1 and scan_en is 0, which is the
  capture of a scan test. The Interface holds test_mode at 0 in the functional
  mode, the bench drives it so, and in shift scan_en alone opens every gate.
  The RTL has no scan chain, and the scan shift check holds both pins at 1, so
  no run drives that combination. The same change at a single gate's SE pin
  (mutant 8) was proved equivalent.

The top's control survivors 99, 100, 106 and 108 were read again against the
RTL, and the reasons in the record of the compaction layout stand. For 100,
the longer chain search can only hold a move while a header that keeps being
reissued holds the free count's base, and that move's checks wait until every
header in flight at the hold has left, which frees the base and stops
compaction first. Headers are then held a few cycles longer, and section 14
of the Specification gives no cycle count to test that against.

Results
=======

Run C4 repeated C3 on commit 5a82465, which adds the case. The kill rates are
shown below.

==========  =======  ======  ======  ==================
Level       Draw     C3      C4      Survivors after C4
==========  =======  ======  ======  ==================
tme_entry   general  28/30   29/30   12
tme_entry   control  19/20   19/20   95
tme_slice   general  28/30   28/30   4, 31
tme_slice   control  20/20   20/20   none
==========  =======  ======  ======  ==================

Run B14 ran the bench check of every level on the same commit (``--only
bench -j 1``). Every run passes, with every figure as in B13. The runs of each
level take the times below.

==========  =====  ===============  ===============
Level       Items  Compaction run   All runs
==========  =====  ===============  ===============
tme_top     17/17  6.2 s            19.0 s
tme_entry   16/16  6.4 s            18.6 s
tme_slice   16/16  6.4 s            19.1 s
==========  =====  ===============  ===============

Gate-level simulation of both partitions (``--only gatesim -j 2``) passes 26
of 26 items at each on the netlists of run E6 with the new case. The top's
mutant check and the coverage check were not repeated.
