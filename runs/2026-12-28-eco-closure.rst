.. ============================================================================
.. 2026-12-28-eco-closure.rst
.. Layout ECO of the scan redirect closed
.. ============================================================================

==========================================================================
Runs L24 to L31 and S58 to S61: the scan redirect laid out, not yet closed
==========================================================================

Runs L24 to L31 lay out the scan redirect after the review's fixes on the
entry of run E8, whose layout equals E6's. The patch changes 103 registers,
adds the 11 flops of ``scan_reach`` and removes ``u_compact.chained``, whose
flop stays in its scan chain with no functional load. Its cones take 732
cells and reuse 238 nets of the layout, and 411 cells of the old cones are
swept. Every run used four threads.

Repairs on wire-load models
===========================

Run L24, the stage as it stood after run L23, came out of its first route
2,127.5 ps short and ended 113.6 ps short after three rounds. Its log shows
why each reroute had lost about 90 ps in L23 as well::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

With only the extraction read, the resizer sized the cells that it added or
changed on wire-load models with no wire. The stage now loads placement
estimates before each extraction, so that the nets that a repair changes are
estimated and the rest keep their extracted parasitics, and the first
repair runs before the first route, on E8's extraction without the patch's
nets (eco/eco_spef_keep.py). The ECO's own endpoints, the 114 changed and
added registers, are repaired with 40 ps more setup uncertainty than the
clock's, and the released paths with 10 ps.

Runs L25 and L26 ended in the estimator's check (EST-0104) at their second
repair, since the fillers' removal and the incremental route left changes
that it had not estimated; each round now loads the estimate and the
extraction after those edits. Both had also stopped in the detailed route on
a released pin without access point::

    [ERROR DRT-1231] Pin u_ring.g_group\[53\].group_bits\[12\]$_SDFF_PP0_/D does not have access point

and had then routed every signal net again, which cost over 150 ps (L26:
+11.7 ps on estimates, -153.2 ps after the full reroute). The stage now
removes the wires of the nets of the cell that the router names and routes
again, up to three times, before it falls back on the full reroute. In run
L27 one such retry, on five nets, was enough.

Crowded tracks
==============

Run L27 met timing on its estimates (+11.7 ps) and came out of its first
route 190.0 ps short. The cones' cells had been legalized into a few 5 um
bins, which the ECO took from about 57% to 93 and 100% cell density, and
the router's first pass there found 5,261 violations (run L28). The patch's
nets came out with 1,366 fF of wire against 820 fF estimated (median ratio
1.24, largest 12.0), a two-pin net of 8.6 um with 20.6 fF. Two fixes were
tried and dropped:

===  =========================================  ==================  ==================
Run  Change                                     First route (ps)    Decision
===  =========================================  ==================  ==================
L27  none                                       -190.0              kept
L29  six sites of padding round each new cell   -542.8              dropped
L30  estimates at 1.7 times the signal wire     -275.7              dropped
===  =========================================  ==================  ==================

The padding spread the cones and lengthened their wires without relieving
the tracks (8,175 router violations in its first pass), and the scaled
estimates made the first repair fall short on its own view (-134.6 ps) with
more cells to route. The rounds themselves converge: each reroute touches
fewer nets and loses less. L27 ended its three rounds at -51.6 ps after the
second and -18.0 ps after the third, with six pins over the slew limit.

Threshold swaps
===============

A stage of its own on the routed ECO entry was tried for what the rounds
leave: the SLVT flavour for the driver of each pin over the slew limit, then
setup repaired by threshold swaps alone, which should move no cell and touch
no wire. On L27's layout it took setup from -18.0 ps to -2.4 ps with no pin
over the slew limit (the path left is SLVT from end to end behind its
launch flop), but sign-off found 769 signal nets open, 386 once the stage no
longer closed the incremental route, each a wire that ends where a swapped
cell's pin used to be::

    fail opens: 386 of 27502 signal nets open: _00379_ (_21544_/A1 on M1 at 31.887 82.233 um does not reach _17911_/A), ...

Sizing in place after the swaps fared no better: its reroute of 205 nets
stopped on a pin without access point, ended its retry with 1,661
violations, and left setup at -4.8 ps. The stage was dropped, and the cause
of the opens was not traced.

Run L31
=======

Run L31 is L27's script with five rounds in place of three. It routed
differently from its first route on, with no stop on a pin, and stood at
-229.2, -66.6 and -48.1 ps after its first three rounds, against -190.0,
-51.6 and -18.0 ps for L27. The router's result is therefore not repeatable
at a fixed thread count here, and more rounds do not close the gap
reliably. L31 was stopped in its fourth round, and the layout stage is back
at three rounds, byte for byte the script that made L27.

Sign-off
========

The ECO's views are L27's. Runs S58 and S59 were made on them before the
configurations were final: the entry failed only setup (-18.0 ps at 15 of
9,452 endpoints), slew (6 pins, worst 0.353 ns) and the record check, with
frozen, equivalence, bench (15 of 15), gate-level simulation (24 of 24),
coverage, mutants, DRC, LVS, routing and IR drop passing. The top with the
entry's ECO views passed slack, electrical, equivalence, bench (17 of 17),
gate-level simulation, mutants, DRC and LVS; it could not pass frozen, whose
start was the copied database itself, nor the checks that read the entry's
ECO report, which did not exist yet. Its frozen table now starts from the
released DEF and keeps the whole layout, and passes (25 of 25 items).

Run S60, the entry's ECO configuration with --record on L27, in a
development clone whose tree is that of commit e071ea9 but for the records,
says SIGNOFF FAIL with 26 checks passed::

    FAIL  slack        35 of 36 items passed, 109 s
            fail setup/func/SS: -0.018037 ns (at least 0), u_compact.anchor[1]$_DFFE_PP_/QN to u_compact.move_source[6]$_DFFE_PP_/D; 15 of 9452 endpoints miss, by 0.1266 ns in all
    FAIL  electrical   11 of 13 items passed, 101 s
            fail slew/func/SS: 6 pins over; worst wire9746/A 0.3528 ns (at most 0.32), eco_cell474/A1 0.3468 ns (at most 0.32)
    SIGNOFF FAIL tme_entry_eco (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, antenna, rebuilt, levels, faults, record

Frozen passes with the placement kept (note: 525 changes allowed), as do
equivalence, bench (15 of 15), gate-level simulation (24 of 24), coverage,
mutants, DRC, LVS, routing, IR drop and the goals. Hold is +11.2 ps at FF.
Run S61, the top with L27's entry views, had passed frozen, slack,
electrical, equivalence, bench (17 of 17), gate-level simulation, LVS and
routing when this record was written, and was still running. Its power and
IR checks could not run, since they started before S60's report existed. Of
run K11 (`make eco-checks`) scan shift had passed, and flat timing across
the ECO's hierarchy failed at SS as the entry does (setup -18.04 ps, 6 pins
over the slew limit) and passed at FF (hold +10.1 ps); its slice sessions,
levels, four-state and pass-through had not all run when this record was
written.

Compared with the released entry of run E8, L27 stands as follows.

======================  ========  ========
Figure                  E8        L27
======================  ========  ========
Cells                   26,358    26,972
Cell area (um2)         3,864.0   3,940.8
Utilization             65.7%     67.0%
Setup WNS SS (ps)       +6.6      -18.0
Hold WNS FF (ps)        +11.9     +10.4
Case 24 (cycles/req)    44.916    16.013
Bound W at j = 1        186       58
======================  ========  ========

The ECO's change report counts 1,025 cells added, 411 removed, 562 resized
and 114 moved, and 17,164 nets whose wires differ from E8's, most of them
rewritten by the router's retry and its repair of neighbouring nets.

Open
====

Setup and slew of the entry stand in signoff/pending, and the top's levels
check with them. No `make signoff` of the ECO, hand-off of the ECO design,
`--release` run or release 1.3 has been made. The ECO's own checks and
sign-off runs used the stage's outputs in a development clone, not a clean
checkout.
