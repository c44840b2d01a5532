.. ============================================================================
.. 2026-12-27-eco-layout.rst
.. Scan redirect laid out as an ECO on the entry
.. ============================================================================

=================================================================
Runs L22, S56, L23 and S57: the scan redirect as a layout ECO
=================================================================

The scan redirect (Specification, section 15) changes only the entry's RTL.
`make eco-entry` lays it out on the signed-off entry of run E6 without
touching the released scripts: the patched copy is synthesized with the
released settings, the registers whose next state changed are found, their
cones are added to the routed database, and only the new cells are placed
and only the changed nets routed. Both runs used the patch of commit
4dda85f (kept on branch eco-layout), E6's entry, and two threads. That patch
predates the fixes of Design Review cases 27 and 29, so the layout has to be
made again from the current patch before any ECO sign-off.

Changed registers
=================

Register names match between the released and the new netlist once the map
suffix is dropped, while ABC maps the whole netlist afresh, so gates and nets
cannot be matched by structure. Every register input, clock gate enable,
SRAM input and output port was compared by simulation on random leaves, and
each point that looked equal was then proved by ABC. The points found are
listed below.

=======================================  =======  =================================
Register                                 Flops    Change
=======================================  =======  =================================
``u_compact.scan_reach``                 11       added
``u_compact.state``                      2        next state
``u_compact.move_source``, ``anchor``    10, 10   next state
``u_compact.chained``, ``keys_known``,   1 each   next state
``check_target``, ``checked``
``u_compact.scan_*`` and ``found_*``     56       next state, through the restart
=======================================  =======  =================================

Of the 5,298 points, 85 changed, 11 were added and none was removed. The
cones take 619 new cells and reuse 212 nets of the layout, each proved
equal (or equal to its complement, behind one new inverter) to the new
netlist's net that it replaces. 343 cells of the old cones were left
without loads and were removed.

The new flops are scan flops from the start. Each takes the clock leaf and
the scan enable branch of the nearest flop on its clock and follows it in
that flop's chain, so all eleven joined chain 6 (551 to 562 flops, the other
chains unchanged).

Run L22: one repair
===================

At commit a14bd06 the stage routed the change incrementally (438 nets),
extracted, and repaired once with 10 ps of setup margin::

    eco: routed, setup -938.1, hold 10.9, slew 62.0, capacitance 0.0
    final |  0 |  714 |  11 |  23 | 120 | +0.1% |  10.709 | ... | u_compact.move_source\[0\]$_DFFE_PP_/D

The worst path runs from ``u_ring.head[2]`` through the new age compare into
``u_compact.scan_reach``. The repair met timing on the global routes of the
nets that it changed, but after their reroute (1,399 nets) the layout was
88.6 ps short. Run S56 (`signoff run --only frozen,placement,routing,slack`)
agreed::

    PASS  frozen       4 of 4 items passed, 156 s
    PASS  routing      6 of 6 items passed, 388 s
    PASS  placement    4 of 4 items passed, 390 s
    FAIL  slack        35 of 36 items passed, 446 s
            fail setup/func/SS: -0.088612 ns (at least 0), u_ring.head[2]$_SDFFE_PP0P_/QN to u_compact.scan_end_position[3]$_DFFE_PP_/D; 91 of 9452 endpoints miss, by 4.884 ns in all

A frozen run with placement and clock tree kept found 406 placement changes
(the removed cells and 63 cells that the repair resized and legalized) and
11 clock tree changes, the flops of ``scan_reach``. The sign-off
configuration now keeps the clock tree with those flops excepted.

Run L23: repair in rounds
=========================

At commit 87c1ff0 the stage repairs in rounds, each on an extraction made
in a session of its own, with 20 ps of setup margin. The rounds read as
follows.

=====  ===================  ==========  ===============  ==============
Round  Setup WNS SS (ps)    Hold (ps)   Slew violations  Nets rerouted
=====  ===================  ==========  ===============  ==============
1      -938.1               +10.9       62               1,477
2      -84.1                +10.6       0                266
3      -71.1                +10.7       0                n/a
=====  ===================  ==========  ===============  ==============

Each repair met its margin on its own view (+12.8 and +20.1 ps), and each
reroute lost about 90 ps again. On the final worst path, from
``u_ring.head[2]`` to ``u_compact.scan_left[3]``, the clone ``clone9827``
that the first repair made takes 168.7 ps at 5.4 fF, which is a long wire
to the place where the legalizer found room while every other cell was
locked. The stage ended with timing failing after its three rounds.

The change report (reports/eco_changes.rpt) gives the following against
E6's database.

==============  ======
Change          Count
==============  ======
cells added     694
cells removed   343
cells resized   403
cells moved     66
nets rerouted   3,397
==============  ======

Run S57 (`--only frozen,placement,routing,slack -j 2`) on this layout
passed frozen with the clock tree kept, and failed only slack::

    PASS  placement    4 of 4 items passed, 13 s
    PASS  frozen       6 of 6 items passed, 51 s
            note: clock_tree: frozen.except allows 11 changes
    PASS  routing      6 of 6 items passed, 173 s
    FAIL  slack        35 of 36 items passed, 213 s
            fail setup/func/SS: -0.071147 ns (at least 0), u_ring.head[2]$_SDFFE_PP0P_/QN to u_compact.scan_left[3]$_DFFE_PP_/D; 90 of 9452 endpoints miss, by 3.139 ns in all

Every detailed route of both runs ended with no marker.

Compared with E6's entry, the figures are these.

=================  ===========  ===========
Figure             E6           L23
=================  ===========  ===========
Setup WNS SS (ps)  +6.6         -71.1
Setup TNS SS (ps)  0.0          -3,139.4
Hold WNS FF (ps)   +10.9        +10.7
=================  ===========  ===========

Open
====

The legalization with every other cell locked is what costs the repairs
their margin. A repair that lets the cells beside a repaired cell move, or
one more repair on placement estimates ahead of each reroute, is the next
attempt. Only the frozen, placement, routing and slack checks were run on
the ECO. Equivalence, the bench on the final netlist, the scan shift check
and DRC and LVS of the GDS were not run.
