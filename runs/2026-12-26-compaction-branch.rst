.. ============================================================================
.. 2026-12-26-compaction-branch.rst
.. Slot compaction in RTL on its branch
.. ============================================================================

========================================
Run B11: slot compaction on its branch
========================================

Slot compaction (Specification, section 14) is written in RTL and in the
testbench on the branch wip-compact, which starts from release 1.0 (commit
1a09836) and does not yet carry the hash of section 2.4. The branch is not
merged, because its layout has not been built: every level changes (the
entry's compaction unit, the command station's clear, the slice's clear
path), so the next `make signoff` rebuilds all three.

What the branch holds:

- rtl/tme_entry_compact.sv: the scan of the allocation bitmap in groups of
  16, the tail step and its flag, the move choice with the other-slice rule,
  chains, the source's read in an odd cycle, its hash into the move register,
  the checks before issue, the drops at every tail step and when compaction
  stops, and the header hold of rule 8 with its bucket filter, in the issue
  logic.
- The ports cmd_move and cmd_head from the entry, the command station's post
  to the target's slice and clear (cmd_clear) to the source's, and the
  slice's clear path to the valid bitmap and the row write.
- In the testbench, a reference model that follows a moved receive, the run
  compaction with cases 14 to 25 of the Protocol Models document and the
  fill orders, and cases 26 and 27 in the runs reset_alone and registers.

Run B11 ran the bench check at the branch's commit 17eaa2f in a clean clone::

    signoff run signoff/tme_top.toml --only bench -j 1 --out /var/cache/tme/b11_out

    PASS  bench        17 of 17 items passed, 200 s
            note: the runs took 70 s in all; over 40 s makes gatesim and mutants slow

The extra run long_lived, which fails on main (Design Review, case 10), was
run by hand on the same bench binary and passes::

    0.000 ns  test long_lived seed 1 clk_match 1.111 ns
    10380.323 ns  test long_lived done
    BENCH PASS

=====================================  ===========  ==========
Figure                                 Bound        B11
=====================================  ===========  ==========
post_wait_cycles_longest_chain         14,473       14,379
compaction_latency_cycles              81           61
post_wait_cycles_fill                  165 + 14 j   496
cycles_per_request_compaction          none         44.9
cycles_per_request (no post waits)     2.0          2.010
latency_cycles                         17           13
=====================================  ===========  ==========

The rate without waiting posts is that of release 1.0's hash (2.010, as run
B9), since the branch predates the hash change. The entry's synthesis at
commit fe175da, before the hash change, gave 20,093 cells and about 3,252.8
um2 after scan replacement, against 16,214 cells and 2,881.1 um2 frozen:
+3,879 cells, twice the estimate of section 14.5, of which the 64-to-1
multiplexer of 16-bit groups takes about 1,000 to 1,300. With the hash's
saving of 187.5 um2 that would be about 52% at floorplan in the frozen
outline. This is an estimate: the merged RTL has not been synthesized or
placed.

Writing the RTL found two faults in the specification, now amended on the
branch (Design Review, cases 23 and 24): the source's valid bit is cleared in
the move's cycle 6, since a header of other buckets can commit in the
source's slice in the move's cycle 5, and a post waits while this cycle's free
count covers the queued posts, since the registered post_ready would make the
tail step twice.

Not done, and open:

- The branch is not merged with main (hash, frozen outlines, E3's records).
- No synthesis, placement or timing of the merged RTL. The new paths to time
  at placement are the hold logic into header issue, the bitmap multiplexer
  into the chain search, the target decrement into the allocation decode, the
  store data through the post hash into the move register, and the read plan
  into the post_ready flop.
- No bench case for Design Review case 23 yet. A copy of the compaction unit
  that keeps a held move across tail steps (Design Review, case 12) survives
  the whole run compaction, bench case 19 included, since the bench cannot
  time the scan at full size from the pins. That protection rests on the
  pipeline model alone, and case 19 needs a better test.
- Several compaction checks are pin-level proxies for internal timing (cases
  15, 18, 21, 22 and 26), case 24 runs 500 pairs in place of 2,000, and the runs
  latency and wildcard are merged into one (latency,wildcard) to keep twelve
  runs, which the Specification, section 11.2, does not yet say. With the
  bench's last commit on the branch (0bfae8b, after B11) the runs take about
  82 s, over the bench's 40 s budget.
- With headers flowing, the RTL takes the waiting post about 11 cycles after
  the move's release, where the table of section 14.6 allows 4. The bound W
  still held in every run.
- The measured 44.9 cycles per request of case 24 stands against the "about
  10" that section 10.3 derives, because the scan that starts when the post
  begins to wait runs its full 66 cycles before the freeing match releases its
  slot. Section 10.3 is not yet amended.
- The four-state check, gate-level simulation and mutants were not run on the
  branch, and the budgets of the three new ports are not written.
