.. ============================================================================
.. 2026-12-30-redirect-in-rtl.rst
.. The scan redirect in rtl/, its clean build and its release runs
.. ============================================================================

==============================================================================
Runs B23, E12, S80 to S86, K19, H10 and H11: the scan redirect in the RTL
==============================================================================

Commit 9614ee8 puts the scan redirect on release (Specification, section 15)
into ``rtl/`` and its bench cases into ``tb/``. ``rtl/tme_entry_compact.sv`` is
the locked copy of that file, byte for byte the file that
``eco/scan_redirect.patch`` made from release 1.2's and that the ECO's layout
L43 and its sign-off runs S78 and S79 were judged on; ``signoff lock`` passes.
The patch's bench hunks are applied to ``tb/`` as they stood, and no other RTL
file changes. ``make signoff`` no longer runs the ECO: its make file, patch,
layout scripts and configurations stay in ``eco/`` and run at commit 39eebdf.

Two releases either side of the scan (run B23)
==============================================

B23 ran the entry's bench with the compaction run alone, in two scratch
clones of 9614ee8 whose bench list held only ``+test=compaction +seed=10``:
one with release 1.2's ``rtl/tme_entry_compact.sv`` and one as committed.
On release 1.2's compaction unit the run fails, first on the case of two
releases either side of the scan, and then on the redirect's other cases (21
error lines in all)::

    BENCH FAIL at 16549.706 ns: compaction, releases either side of the scan: post, slots 41 and 864 freed 3 cycles apart, H1 offered 0 cycles after it waited 12143 cycles, over W = 620 at j 41
    FAIL  bench        0 of 1 items passed, 131 s

On ``rtl/`` as committed it passes (``PASS  bench  4 of 4 items passed``).
The waits of the five points, in cycles, with W of the Specification, section
15.6:

=================  ===========  =====  ==============  =====
first, second      H1 to H2     W      release 1.2     rtl/
=================  ===========  =====  ==============  =====
41, 864            3 cycles     620    12,143          591
8, 700             1 cycle      156    9,831           127
47, 947            7 cycles     704    13,299          679
20, 640            5 cycles     325    8,973           299
33, 900            2 cycles     508    12,619          477
=================  ===========  =====  ==============  =====

The compaction run's figures on ``rtl/`` are those of the ECO's bench (run
B19): first move 30 cycles, longest chain 14,379, case 24 at 16.013 cycles
per request, the fill's longest wait 436.

Clean build (run E12)
=====================

E12 ran ``SIGNOFF_RELEASE=1 make signoff`` with an empty environment in a
clean clone of 9614ee8 beside the locked limits, on 15 cores. The partitions
built in 63 min. The entry's floorplan check failed on its utilization, and
both partitions' sign-off runs stopped at once, since the command refuses a
release run that records::

    03:07:10 check-floorplan-tme_entry: FAIL (exit 2), see build/signoff/check-floorplan-tme_entry.log
    03:07:11 tme_slice: SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own (exit 2)
    03:07:12 tme_entry: SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own (exit 2)

Run S80, the entry's sign-off without ``--record`` in a folder of its own on
E12's entry, passed 28 checks and failed only the record check, on the
figures that the redirect changes::

    fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_post_wait_cycles_first_move
    fail bench_cycles_per_request_compaction: 16.013, recorded as 44.916 (within 0.898)
    fail bench_post_wait_cycles_fill: 436, recorded as 496 (within 9.92)

Commit f6c2f13 runs each level's recorded run first and its release run
after it, in ``build/signoff/release``. E12 was stopped during the top's
routing, the clone was pulled to f6c2f13, and ``make signoff`` was started
again in it. Every stage whose inputs hash as before was kept: both
partitions whole, and the top up to its clock tree. Its summary:

::

    03:24:43 build of the partitions
    03:24:44 build-tme_slice: pass
    03:24:44 build-tme_entry: pass
    03:24:45 check-floorplan-tme_slice: pass
    03:24:46 check-floorplan-tme_entry: FAIL (exit 2), see build/signoff/check-floorplan-tme_entry.log
    03:24:46 build of the top
    03:44:53 tme_slice (record): SIGNOFF PASS tme_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0)
    04:02:38 tme_entry (record): SIGNOFF PASS tme_entry: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0)
    04:23:29 tme_slice (release): SIGNOFF PASS tme_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (exit 0)
    04:30:52 build-tme_top: pass
    04:41:04 tme_entry (release): SIGNOFF PASS tme_entry: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (exit 0)
    04:41:06 check-floorplan-tme_top: pass
    04:41:09 check-floorplan-fault: pass
    04:46:50 check-scan-shift: pass
    05:22:32 flat-timing: pass
    05:22:43 check-levels: pass
    05:24:12 check-four-state: pass
    05:24:17 check-passthrough: pass
    05:34:34 tme_top (record): SIGNOFF PASS tme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record (exit 0)
    05:43:09 handoff: pass
    06:23:14 tme_top (release): SIGNOFF PASS tme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults (exit 0)
    06:23:14 1 of 19 steps failed

Entry
=====

The entry's placed utilization is 59.0% of its free core area, against the
floorplan check's 54% +/- 4 points::

    utilization 59.0 % (target 54 % +/- 4)
    FAIL utilization 59.0 % outside 54 +/- 4 %

The outline was fixed at RTL freeze from 54% (Specification, section 8.1), and
the locked limits hold the entry's die at 12,581 um2, which it fills
(12,580.3). The redirect adds 375 synthesized cells (19,395 against 19,020)
and 69.6 um2 of placed cell area (3,471.8 against 3,402.2 in run E11, with 189
more buffers). The check is unchanged, and ``signoff/pending`` lists the miss.
The entry routes with no violation and meets timing in that outline:

===============================  ==========  ==========
Figure                           S73 (E11)   S82 (E12)
===============================  ==========  ==========
Synthesized cells                19,020      19,395
Placed utilization               57.9%       59.0%
Setup WNS at SS (ps)             +6.6        +14.3
Hold WNS at FF (ps)              +11.9       +10.3
Worst slew (ns)                  0.312       0.291
Port-register skew (ps)          33.1        49.5
Clock slew at registers (ps)     31.4        44.9
Cell area after routing (um2)    3,864.0     3,914.7
IR drop                          0.46%       0.49%
Power, workload at TT (mW)       19.9        20.0
===============================  ==========  ==========

Before its ECO stage the routed entry had -41.0 ps at SS (-49.5 in E11), and
the ECO and fix stages closed it to +14.3 ps. The slice was built as in E11,
and S81 gives every layout figure of S72 (setup +2.3 ps, hold +10.8 ps).

Top, own checks and hand-off
============================

The top was built again on E12's partitions. Its flat repair stage began at
-33.0 ps of setup at SS across both levels and ended at +12.0 ps after one
round (50 cells moved to SLVT). S85 says SIGNOFF PASS with 29 checks, levels
and lock among them: setup +23.4 ps at SS, hold +12.7 ps at FF, worst slew
0.289 ns, clock slew 43.3 ps at TT, port-register skew 42.9 ps (clk_match)
and 17.0 ps (clk_pass), IR drop 1.67% and 1.74%, 151.3 mW, bench 17 of 17
items with every goal met, mutants 30 of 30 and 16 of 20 (survivors 99, 100,
105 and 107), coverage 98.4% and 97.7%. The release run S86 passes 30 checks,
record included. The own checks K19 pass but the entry's floorplan check:
flat timing +12.0 ps and +10.3 ps in functional mode and +604.6 ps and
+10.3 ps in shift mode with no slew, capacitance or fanout violation, scan
shift through 8, 8 and 48 chains, SLVT share 3.6%, 7.1% and 0.7%, routed
utilization 62.1% and 66.6%. ``make handoff`` (H10) read every view back at
0.0 ps from S81, S82 and S85, and ``make handoff-fault`` (H11) fails on each of
its three broken views. ``make pins`` on E12 changed only the source named in
the Pin Assignment document, and ``make picture-final`` drew
``runs/tme_top_final.png`` from E12's GDS.

Not run: a full make signoff without the restart; any change to bring the
entry's placed utilization under 58%; a better test for the top's survivors
105 and 107, whose reasons rest on a reading of the RTL.

