.. ============================================================================
.. 2026-12-28-scan-range.rst
.. Scan redirect at the end of the scan's range
.. ============================================================================

=================================================================================
Runs B18, B19, E9 and L32: the scan's range, two releases and the top's pin sides
=================================================================================

Three faults were mended together, so that the entry's layout ECO is made
once more: a post could wait past W on the patched RTL when its scan started
before the ring's last posts had issued, release 1.2 had no bench case for
two releases on either side of its scan, and nothing held the top's clocks
to their planned edge.

Release past the scan's end
===========================

The compaction unit loads the scan's length from ``used`` in the cycle in
which the scan starts. Posts accepted before the wait began can still issue
after that, so the tail moves past the range. A release between the range's
end and the tail had no redirect, since its age was above the reach, and the
scan never read its slot. The move then waited for the scan to end and start
again, about 65 cycles.

The bench case for it fills a full ring whose last two or three posts are
accepted just before the post that waits, so that its scan starts before
they issue, and frees the first of them. The first mend (commit fca8608)
redirected on a release whose age is at least the loaded length. Five of the
case's six points still failed at the same figures. Where one late post has
issued when the scan starts, the freed slot is the last slot of the range,
and the scan cannot move into it, because no allocated slot follows it inside
the range. The RTL now redirects from the last slot of the range on (the
age plus one is at least the length), and every point passes. Waits in
cycles, against W of the Specification, section 15.6:

================================================  ======  ========  ==========  ========
Point                                             W       patch     fca8608     179f5f0
================================================  ======  ========  ==========  ========
head 0, odd phase, posts in cycles -14 and -13    14,415  14,432    14,324      14,324
head 0, even phase, posts in cycles -14 and -12   14,415  14,433    14,433      14,323
head 0, even phase, posts in cycles -6 and -5     14,415  14,439    14,439      14,323
head 8, posts in cycles -14 and -13               14,415  14,433    14,433      14,323
head 1,020, posts in cycles -22 and -21           14,415  14,425    14,425      14,323
head 0, three posts, j = 1,021                    14,401  14,427    14,427      14,309
================================================  ======  ========  ==========  ========

The first two columns of figures come from run B18, the compaction run of the
patched bench on the patch before commit fca8608 and on fca8608's. The last
comes from run B19, the bench of both ECO configurations on the patch of
commit 179f5f0: the entry passes 15 of 15 items and the top 17 of 17, with
every goal figure as in run B17 (case 24 at 16.013 cycles per request, the
longest wait 14,379 cycles).

Two releases on release 1.2
===========================

On release 1.2 a slot freed behind the scan is not found by it. When a second
slot ahead of the scan is freed before the move is held, the scan finds that
one and the chain starts from it. The new case frees slot ``first`` after
the scan has read its group and slot ``second`` 1 to 7 cycles later, at five
scan phases. Run B18 ran it on the released RTL with only the patch's bench
hunks applied, and on the patched copy:

=================  ===========  ========  ============  =====  ============
first, second      H1 to H2     W (ECO)   W (1.2)       ECO    release 1.2
=================  ===========  ========  ============  =====  ============
41, 864            3 cycles     620       746           591    12,143
8, 700             1 cycle      156       284           127    9,831
47, 947            7 cycles     704       830           679    13,299
20, 640            5 cycles     325       452           299    8,973
33, 900            2 cycles     508       634           477    12,619
=================  ===========  ========  ============  =====  ============

On the released RTL the existing redirect cases fail as well, and the run
stops at its twentieth error, before the case past the scan's end.

Pin sides of the top
====================

The floorplan check (tests/check_floorplan.tcl) sent every top port that its
table does not name to the south edge, clk_match and clk_pass among them,
where the Interface, section 1.1, plans both on the east edge. CI ran the
check on the slice only, and make signoff on no level. The table now names
both clocks on the east edge, make signoff runs the check on each placed
partition after its build and on the placed top with the other own checks,
and ``make check-floorplan-fault`` shows it failing on the placed top with
clk_match moved to the south edge (tests/cases/floorplan_clock_south.tcl).

Run E9
======

Run E9 is ``make signoff`` in a clean clone of commit fca8608. It built both
partitions and checked them against their floorplans, and was then stopped
and started again at commit 19306dd, which lays out the entry's ECO as soon
as the partitions are built, beside their sign-off and the top's build, where
it had waited for their sign-off. Between the two commits only the ECO's
patch and scripts, flow/signoff.sh and documents changed, so the restart
repeated no stage. The partitions' builds took 1 h 56 min on a machine that
also ran CI and the bench, against 1 h in run E8.

The released levels repeat run E8. Both partitions say SIGNOFF PASS (runs S62
and S63), and every figure that their --record runs wrote equals the figure
that runs/signoff.csv already held from E8: setup +2.3 and +6.6 ps at SS, hold
+10.8 and +11.9 ps at FF, IR drop 0.65% and 0.46%. The floorplan check passes
on both placed partitions (slice 53.1%, entry 57.9%, every flop a scan flop).

The entry's layout ECO of the mended patch (run L32, eco/eco_entry.tcl as in
run L27, four threads) took the new cones into the released entry: 819
cells and 22 registers added, 103 endpoints rewired and 397 cells swept, with
125 ECO endpoints, 11 more than L27 for the flops of ``scan_used``. Placed
and repaired on estimates it stood at +9.9 ps. Its first detailed route
stopped on the same released pin without access point as L27's, and the
retry on the five nets of that cell did not converge as L27's had::

    [INFO DRT-0199]   Number of violations = 387.
    [INFO DRT-0267] cpu time = 02:13:19, elapsed time = 00:42:07

The 387 markers after the router's 64 iterations (178 end-of-line keep-out,
109 shorts, 46 metal spacing, 28 end-of-line spacing, 14 rechecks) lie
spread over the west half of the entry, from x = 17 to 41 um. The stage went
on with them: the first round read -367.5 ps of setup (L27: -190.0 ps),
repaired to -37.5 ps on estimates, and its reroute of 1,045 nets stood at
1,019 markers after nine iterations. The run was stopped there, since it
was not converging and the session could not hold another layout. The stage
now stops on a route that ends with markers, reading the router's last
violation count from its log. Why the retry after DRT-1231 routed clean in
L27 and not here was not traced.

E9's driver waited for the ECO's layout before the released top's sign-off,
so it was stopped with the layout. The top's build went on, and its sign-off
and own checks were then run by hand with the driver's commands
(flow/signoff.sh now starts the top's sign-off before it waits for the ECO).

Run C10 ran lock, design, bench, coverage and mutants of both ECO
configurations on the patch of commit 8330ef0, outside E9. Both pass, with
the figures of run C8 on the patch before the range mend: the entry catches
29 of 30 general and 19 of 20 control mutants (survivors 12 and 95) with
98.2% of lines and 97.7% of branches covered, and the top 30 of 30 and 16
of 20 (survivors 99, 100, 105 and 107) with 98.4% and 97.7%. The third draw
(--seed 3) was not run on this patch.

What was not run
================

- No layout of the current patch exists, so neither ECO configuration was
  signed off on it, and eco-checks, eco-top, eco-frozen and eco-handoff did
  not run in E9. The committed frozen table is still that of L27.
- A probe during the cases' development, outside the committed points, gave
  one wait of 14,445 cycles (head at slot 8, the late posts back to back,
  the header two cycles behind) on the RTL before the final mend. It was not
  run again on the final RTL.
- The bench cannot see at the pins whether the late posts have issued when
  the scan starts, so a change of issue timing could turn a point of the
  case past the scan's end into an ordinary chain, which passes.
- The pipeline model does not model the scan's range.

The released top's sign-off (run S64, by hand in E9 with ``signoff run
signoff/tme_top.toml -j 8 --record``) had passed 25 checks when these
records were written, among them slack, electrical, corners, routing, LVS,
IR drop, power, bench (17 of 17), gate-level simulation (24 of 24), coverage
and mutants, with DRC still running and no check failed. Its own checks (run
K13, by hand with the driver's targets) had passed the floorplan check of
the placed top, the fault case and scan shift, and flat timing was still
running; levels, four-state and pass-through had not started.
