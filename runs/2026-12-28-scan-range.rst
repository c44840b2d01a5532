.. ============================================================================
.. 2026-12-28-scan-range.rst
.. Scan redirect at the end of the scan's range
.. ============================================================================

===========================================================================
Runs B18, B19 and E9: the scan's range, two releases and the top's pin sides
===========================================================================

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
