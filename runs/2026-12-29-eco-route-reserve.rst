.. ============================================================================
.. 2026-12-29-eco-route-reserve.rst
.. Track reserve of the entry ECO's incremental routes
.. ============================================================================

====================================================================
Runs X0 to X2, L42 to L44, S77 to S79, K18, H8 and H9
====================================================================

The layouts of the entry ECO up to L41 missed setup at SS after routing by
far more than their estimates showed (record of run E11). The runs below
trace that gap to the global routes of the patch's nets and close it. All
of them start from run E11's released entry (build at 0bbb59b, SIGNOFF PASS
in run S73) and from E11's synthesis and cones of the patch at c94afb2,
which the stamps left unchanged.

The global routes were the detours
==================================

In L41's database the nets that the ECO changed had routes of 1.54 times
their pins' half perimeter in all, the released nets 1.23. The worst were
short nets routed far away: ``eco_n447``, whose two pins lie 16.0 um
apart, had 137.7 um of wire on M2 to M6. Its guides, as the global router
left them in the database, ran from x = 5.1 to 54.4 um and from y = 90.6 to
118.0 um round pins at x = 32 to 44 um and y = 93 to 98 um, so the detour
was the global router's, not the detailed router's. The incremental global
route also ended with ``GRT-0115`` (routing finished with congestion).

The ECO's routes kept back the base flow's share of every layer's tracks
for the detailed router (40% on M2 and 25% on M3 and up). The released
nets' guides, read back from the database, already fill the compaction
unit's neighbourhood to that capacity, so the patch's nets found no room
near their pins in the global router's view. The capacity that the
detailed router sees is the real track count.

Judged at global route
======================

``ECO_STOP_AT_GLOBAL=1`` (new, off by default) ends the layout stage after
the first global route of the patch, and eco/eco_guides.py sets the
guides of the changed nets against their pins' half perimeter. The stage
now writes that report at every route. The report fails on a database in
which it finds no changed net: given the released entry as both start and
ECO database, it stopped with "no net of the ECO found" and exit status 1.

The three trials ran the stage to its first global route at three threads
each, with the share set by ``ECO_ROUTE_ADJUST_LOW`` and
``ECO_ROUTE_ADJUST_HIGH``. They ran a draft of 9ea37c6's stage that called
the report with a Python lacking the ``odb`` module, so the call failed
after the database was saved, and the report was then run on each saved
database by hand, as the stage now runs it. The stage is the same up to
there in all three, and so are the 1,873 changed nets with their 21,462.7
um of half perimeter:

====  ==================  ===============  =====  =============  ============
Run   Share kept (M2/up)  Global route     Ratio  Nets over 2x   Over 4x
====  ==================  ===============  =====  =============  ============
X0    0.40 / 0.25         34,200.4 um      1.593  195            36
X1    0.20 / 0.10         27,174.0 um      1.266  57             0
X2    0.05 / 0            25,002.6 um      1.165  17             0
====  ==================  ===============  =====  =============  ============

A fourth trial that spread the new cells to 45% of each bin in place of
65% stopped before routing: no bin near ``eco_cell263`` had that room.

Layouts
=======

Three full layouts followed, each ``make eco-entry`` at four threads in a
clone of its own, with the share written into the stage (9ea37c6 holds
L43's setting):

=====  ===========  =========  =======  =======  =======  ======  =========  ===========
Run    Share kept   Estimates  Round 1  Round 2  Round 3  Swaps   Slew pins  First route
=====  ===========  =========  =======  =======  =======  ======  =========  ===========
L41    0.40 / 0.25  +10.1      -456.5   -99.7    -84.8    -58.5   4          1.47 (end)
L42    0.20 / 0.10  +10.1      -157.4   -36.8    -6.0     +7.0    0          1.269
L44    0.10 / 0.05  +10.1      -133.9   -21.0    +1.0     +1.0    0          1.272
L43    0.05 / 0     +10.1      -50.0    -14.1    -7.6     +16.0   0          1.164
=====  ===========  =========  =======  =======  =======  ======  =========  ===========

Setup is the stage's own figure in ps at SS on its extraction; L41's
equalled its sign-off run S75's. The last column is the ratio of global
route to half perimeter of the changed nets at the first route (for L41,
of its final database). The detailed router ended each first route with
no marker, after 4 iterations, and started from 8,570 to 8,794 violations
against L41's 9,372. L44 met setup in round 3, so its swap stage changed
nothing. Round 3's repair in L42 and L43 stopped on RSZ-0074 after a few
moves, and the round routed those: this is the guard of the earlier stage.

L43, the layout with the most margin, is the one signed off below. Its
change report gives 1,154 cells added, 419 removed, 609 resized, 87 moved
and 4,516 nets rerouted. The layout has 27,093 cells, 3,954.9 um2 of cell
area, 67.3% utilization and 8.2% SLVT after 225 swaps, hold +10.6 ps, and
the stage took 3,725 s (L41: 3,961 s). Its worst path after round 3 runs
from ``u_ring.tail[1]`` to ``u_compact.state[1]``.

The picture is drawn as ``make eco-picture`` draws it, from L43's database
and change report, under its own name. It lies on its side as L41's does,
with the added cells in orange and the resized ones in blue, in the south
of the central logic as in L41.

.. image:: tme_entry_eco_l43.png

Sign-off
========

The ECO's steps after the layout ran in L43's clone on 9ea37c6 with run
E11's released build, in the order of the ``make signoff`` driver:
``make eco-top``, ``make eco-frozen`` (which wrote the committed frozen
table of L43), the entry ECO's sign-off, then ``make eco-checks`` beside the
top ECO's sign-off, and ``make eco-handoff-only``.

Run S77, the first sign-off of tme_entry_eco on L43, failed only on the
rows of signoff/pending that L41 had needed::

    fail pending/slew/*/SS: nothing fails under the pending row tme_entry_eco:electrical:slew/*/SS: remove the row
    fail pending/setup/func/SS: nothing fails under the pending row tme_entry_eco:slack:setup/func/SS: remove the row
    SIGNOFF FAIL tme_entry_eco (not signed off): 26 passed; failed: slack, electrical; ...

Those two rows and the row ``tme_top_eco:levels``, which stood only on the
entry's result, were removed, and run S78 says::

    SIGNOFF PASS tme_entry_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup is +16.0 ps at SS, from ``u_compact.anchor[1]`` to
``u_compact.state[1]``, the stage's own figure; hold is +13.0 ps; no pin
is over the slew limit (worst ``_19882_/C`` at 0.293 ns against 0.32 ns).
Frozen (7 of 7), routing, LVS, DRC, equivalence, bench (15 of 15),
gate-level simulation, coverage, mutants (survivors 12 and 95, as in S75),
IR drop and power (19.96 mW) pass. The lock check is not applicable in a
clone outside the project's folder, as in E11.

The top with the ECO's entry
============================

Run S79 (tme_top_eco with L43's entry views) says::

    SIGNOFF PASS tme_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Frozen (25 of 25), slack (+9.7 ps at SS, hold +10.5 ps at FF), electrical,
levels, bench (17 of 17), gate-level simulation, mutants (survivors 99,
100, 105 and 107), coverage, power (151.3 mW), IR drop, LVS and DRC pass.

Run K18 (``make eco-checks``): scan shift, flat timing, levels,
four-state and pass-through pass. Flat timing across both levels::

    session                   setup WNS  setup TNS   hold WNS   hold TNS unconstr  unannot  verdict
    func_SS                        12.0        0.0       24.0        0.0        0        0  PASS
    func_FF                       210.4        0.0       10.5        0.0        0        0  PASS
    shift_SS                      553.1        0.0       24.0        0.0        0        0  PASS
    shift_FF                      739.3        0.0       10.5        0.0        0        0  PASS

The setup figure at SS equals the release's flat timing (run F12, +12.0
ps); which path sets it was not read from this run's report.

Run H8 (``make eco-handoff-only``) writes the top's abstract and timing
views again with L43's entry views, one corner a session, then GDS, LEF,
netlist, Liberty, SPEF and stand-alone SDC for every level, and reads each
back in a fresh session. Every figure equals sign-off's, 0.0 ps in both
modes at every corner::

    tme_entry  func   setup  SS      +16.0          +16.0          0.0              yes
    tme_entry  func   hold   FF      +13.0          +13.0          0.0              yes
    tme_top    func   setup  SS      +9.7           +9.7           0.0              yes
    tme_top    func   hold   FF      +10.5          +10.5          0.0              yes

Run H9, ``make handoff-fault HANDOFF_DIR=build/eco/handoff`` on H8's views,
the first on the ECO design: the read-back fails on each of its three
broken views (an SDC that sources a file outside the hand-off, a missing
SPEF, a cell that no LEF holds), as it must.

signoff/pending no longer holds a row of the ECO: the entry's slack and
slew rows, the top's levels row and the row of the ECO's flat timing are
removed. The row of release 1.2's own bound stays.

What was not run
================

- L42 and L44 were not signed off.
- The shares between 0.05 and 0.10 were not tried, nor a share of 0 on M2.
- The layouts were not repeated at another thread count; each is one
  sample of the stage at four threads.
- ``make signoff`` was not run from a clean clone on 9ea37c6. The runs
  above reuse run E11's released build, and its ECO steps ran in the
  clone of L43 in the order that the driver runs them.
