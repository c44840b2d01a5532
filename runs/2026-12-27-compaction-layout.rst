.. ============================================================================
.. 2026-12-27-compaction-layout.rst
.. Slot compaction merged, laid out and signed off
.. ============================================================================

=====================================================
Runs B12, C2, E4 and B13: slot compaction laid out
=====================================================

Slot compaction (Specification, section 14) was merged with release 1.1's hash
and frozen outlines at commit 49a2540 and built through every level by one
`make signoff` (run E4). The bench passed at the merge (run B12), and
coverage and mutants passed on the same sources (run C2). The work stays on
the branch wip-compact (commit df64c47), whose documents carry the changes that
this record names: the Specification's sections 10.3, 11.2 and 14, and the
Design Review's cases 23 and 25.

Bench, coverage and mutants at the merge
========================================

Run B12 ran the bench check at 49a2540::

    PASS  bench        17 of 17 items passed, 237 s
            note: the runs took 94 s in all; over 40 s makes gatesim and mutants slow

Every rate figure is that of release 1.1 (1.999 cycles per request, 2 + 2
reissues, 13 cycles of latency), and the compaction figures are those of B11:
longest chain 14,379 cycles, compaction latency 61 cycles, fill wait 496
cycles and 44.9 cycles per request in case 24. The case long_lived, run alone
on the same binary, ends in BENCH PASS.

Run C2 (`--only coverage,mutants -j 2`, 57 min) passed both::

    PASS  coverage     3 of 3 items passed, 385 s
    PASS  mutants      2 of 2 items passed, 3411 s
            note: survivor 91 (control): rtl/tme_entry_compact.sv:263: ... scan_restart
            note: survivor 94 (control): rtl/tme_entry_compact.sv:104: ... scan_group
            note: survivor 99 (control): rtl/tme_top_csr_access.sv:100: ... reg_addr
            note: survivor 100 (control): rtl/tme_entry_compact.sv:335: ... chain_left
            note: survivor 106 (control): rtl/tme_entry_ring.sv:83: ... set_valid
            note: survivor 108 (control): rtl/tme_entry_compact.sv:357: ... target_ok

The six survivors were each worked through against the pins:

- 91 (no restart of a scan in the cycle after it ends) and 94 (the scan wraps
  to group 8) are now caught by a case in the run compaction that frees the
  slot after the head in four steps around the ring's wrap: two posts freed
  two scans apart must be taken at most 132 cycles apart (the mutant gives
  134), and a scan must find slot 0 again after the wrap (the mutant never
  takes the post).
- 108 (the target's age check removed) is redundant logic: at the check the
  source is still allocated, the target lies after it, and every tail step
  drops a held move, so the condition always holds.
- 106 (the tail slot's allocation bit set every cycle) leaves stale bits only
  at or beyond the tail. The one read that can see one is a chain search that
  reaches a just-freed head slot on a full ring, and that search ends as
  compaction stops; a case built for it gave a port trace equal to the RTL's.
- 100 (the chain search two groups longer) differs only when the search reaches
  the head without a receive, which ends compaction in the same cycle, except
  behind a header that keeps being reissued. It then holds later headers a few
  cycles longer, with results, slots and order unchanged, and section 14 gives
  no cycle count to test that against.
- 99 (the register address loads outside its start) cannot show with the
  stated clocks: the synchronizer always leaves one clk_match edge in which
  the mutant loads the new value before start.

Mutants 99, 100, 106 and 108 still survive. 108 is redundant logic, and no
test at the pins kills the other three.

The bench's run time had its cause in the testbench, not in the reference
model: Verilator copies a task that waits into every caller, so
`wait (jobs_completed > ticket)` and its two twins became about 490 triggers
that were all evaluated at every time step. One shared event for each wait,
counts kept by the model in place of scans, and a match clock driven from its
delay loop by an edge process took the twelve runs from 102.4 s to 33.2 s
with every FIGURE line unchanged (run B13 below).

A bound corrected
=================

With headers flowing, the RTL took a waiting post 11 cycles after the release
of the move that made room for it, where the table of section 14.6 allowed 4.
The free count is taken from the head snapshot of the oldest header in the
replay buffer, and a header issued in the slot right after the release
records the old head, so the count waits 7 cycles for it to resolve. Of 608
releases that freed the base in the run compaction, about 15 were taken in
cycle R + 22 and 580 in cycle R + 15. The bound becomes W = 172 + 14 j (14,480
cycles at j = 1,022), entered as Design Review case 25, and the bench checks
each wait against it. Every wait of B12 also lay under the old bound.

Layout (run E4)
===============

E4 ran in a clean clone under /var/cache, started at 49a2540 and was stopped
three times at the partitions' fix stage, each time continued by `make
signoff` at a later commit that changed flow/fix.tcl only. Make's stamps
compare content, so every stage before the fix stage ran once, on inputs that
are the same at every one of those commits.

The entry synthesized to 19,020 cells (15,059 in E3) and placed at 57.9%, and
its first build closed only to -14.5 ps::

    fix: before, setup -85.2, hold 4.9, slew 3.0, capacitance 0.0
    fix: after, setup -14.5, hold 11.4, slew 0.0, capacitance 0.0

    Startpoint: u_verify.read_slot[0]$_SDFF_PP0_
    Endpoint: u_replay.g_entry[1].u_start_gate.u_icg
                                 -14.5   slack (VIOLATED)

The five failing endpoints were the replay buffer's clock-gate enables and one
compaction register, all from the read select of the entry store through the
key compare. The fix stage's repair had left them at +6.3 ps, and the reroute
after it took 21 ps back on the long wires between the SRAM corners and the
middle band. The ECO stage before it had lost 36 ps the same way (-49.5 ps
before its repair, -85.2 ps after its reroute).

==========================  =============================================  ============================
Attempt                     Change                                         Result
==========================  =============================================  ============================
1 (49a2540)                 none                                           -14.5 ps after one round
2 (58ee3fe)                 up to three rounds of repair and reroute       round 1 -14.5 ps as before,
                                                                           round 2 stopped: RSZ-0074 on
                                                                           the read_slot[0] net
3 (7ccf78c)                 a fresh global route before round 2            the same RSZ-0074
4 (6a458d8)                 one round, the entry repairs with 30 ps of     +6.6 ps, hold +10.9 ps
                            setup margin, the other levels with 5
==========================  =============================================  ============================

The slice gained only its clear path, but it came out of the fix stage at +2.3
ps (+28.1 ps in E3), on the row-hold paths from the commit index, with its
margin of 5 ps unchanged. Its fix stage ran in attempts 2, 3 and 4 with the same
result.

Both partitions then signed off in E4, the slice in run S43 (27 checks, setup
+2.3 ps, hold +10.8 ps, port-register skew 52.9 ps, IR drop 0.65%, 28.1 mW)
and the entry in run S44 (27 checks, setup +6.6 ps, hold +11.9 ps, port skew
33.1 ps, IR drop 0.46%, 19.9 mW, routed at 65.7% in its frozen outline).

The top did not route clean
===========================

The top's build on those partitions reached the same timing as in E3 after
its clock tree (+5.0 ps setup, +2.9 ps hold), but its detailed route did not
converge. E3's converged in four iterations, and E4's stopped at its 60th with three
markers::

    violation type: Metal Spacing
        srcs: inst:u_slice2 net:net5094
        bbox = (221.6160, 90.4320) - (221.6780, 90.4640) on Layer M6
    violation type: Short
        srcs: net:_04812_ inst:u_slice1
        bbox = (274.5490, 143.4240) - (274.8590, 143.4560) on Layer M6
    violation type: Short
        srcs: net:_04811_ net:_04812_
        bbox = (274.8160, 143.4130) - (274.8480, 253.9950) on Layer M7

_04811_ and _04812_ are the pass-through lanes of rxd bits 780 and 779, which
run on M7 over u_slice1 (x = 274.8 um). u_slice1's command and candidate pins
stand on its south edge at x = 271.8 to 275.3 um, as in E3 to within 12 nm,
and the accesses to them share the channel below the slice with the lanes.
Lane 779 drops to M6 at y = 143.4 um, inside the slice. net5094 is a repeater
net of the top that passes the corner of u_slice2 on M6 at its minimum
spacing. The top gains the nets cmd_head (10 bits) and cmd_move from the
entry and one cmd_clear to each slice, which add to the channels' routing,
and the routed database (read from its DEF) shows two of the top's repeater
nets, net5428 over u_slice1 and net5101 over u_slice3, on M7 at x = 272.912
um among the lanes, where E3's routed top had no net but lanes between x =
272.4 and 277 um. Lanes 778 and 779 keep their own M7 tracks from
the south station up to the channel at y = 127.1 um, cross to other tracks
there through M6, and 779 runs north over u_slice1 on the track of lane 780,
where the short lies. Which new net first displaced the lanes was not traced.
The route stage took 91 minutes (E3: 28), most of it in detailed-route iterations that
held three to eight markers from the 4th iteration on. The ECO stage routed
every net again and stood at 5 markers (four M6 shorts and one on M7) from its
7th iteration on, and E4 was stopped there, before the flat repair and the
top's sign-off. Its timing before the ECO's repair was -23.7 ps setup and
-4.8 ps hold (E3: +9.9 ps and -3.1 ps).

Not tried: the lanes routed ahead of the other nets and held, or M7 kept
free of the top's other nets over the lanes' bundle, or slice pins kept off
the lanes' x range (a rebuild of the slice and the top, about three hours
with their sign-off).

==========================  ==============  ==============  =================
Figure                      E3              E4              Limit
==========================  ==============  ==============  =================
entry cells (synthesized)   15,059          19,020          36,000
entry placed / routed       49.8% / 56.6%   57.9% / 65.7%   70% (own ceiling)
entry setup / hold (ps)     +9.9 / +8.0     +6.6 / +11.9    no violation
slice setup / hold (ps)     +28.1 / +7.1    +2.3 / +10.8    no violation
slice port skew (ps)        44.4            52.9            55.6
top route markers           0               3               0
top ECO route markers       0               5               0
==========================  ==============  ==============  =================

Not run on E4: the flat repair and flat timing, the top's sign-off, the own
checks (scan shift, levels, four-state, pass-through) and the hand-off. Slot
compaction therefore stays on the branch wip-compact, and release 1.1 (run
E3) stays the signed-off design on main.

The top's routing failure was then traced and removed, and the change merged
and signed off at every level (runs E5 and E6, record "M7 over the lanes").
