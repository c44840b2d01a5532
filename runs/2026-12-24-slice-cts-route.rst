.. ============================================================================
.. 2026-12-24-slice-cts-route.rst
.. First scan, clock tree and routing attempt on the slice
.. ============================================================================

===========================================================
Run L1: first scan, clock tree and routing attempt, slice
===========================================================

The placed slice of run P1 was taken through scan stitching, the clock tree and
global routing with the new stages ``flow/scan.tcl``, ``flow/cts.tcl`` and
``flow/route.tcl``. Detailed routing was stopped by hand after about 22
minutes, so no final database, GDS or sign-off run exists. Slack is from
estimated wire parasitics at SS and FF, not from extraction.

Results
=======

The table below gives the figures after each stage, from
``build/tme_slice/reports``.

================  =======  ===========  ======  ======================  ===============
Stage             Cells    Area (um2)   Util.   Setup WNS / TNS (ps)    Hold WNS FF (ps)
================  =======  ===========  ======  ======================  ===============
Placement (P1)    24,687   3,868.9      53.8%   -2.1 / -12.7            not run
Scan              24,703   3,870.1      53.8%   -76.4 / -4,975.8        not run
Clock tree        29,120   4,316.6      60.0%   -4.7 / -16.0            +3.1
Global route      29,120   4,316.6      60.0%   -103.3 / -47,322.5      -21.6
================  =======  ===========  ======  ======================  ===============

Scan stitching made eight chains of 599 or 600 flops, ordered by location.
Global routing on M2 to M6 had no overflow on any layer, at 38.7% usage and
350,603 um of wire. Detailed routing went from 12,617 violations after its first
pass to 2,465 after the second and 2,240 halfway through the third.

Diagnosis
=========

The SRAM clock pins lie at the far end of each macro from the logic. Hung on
the nearest leaf of the tree, they arrived at 630 ps against about 190 ps at the
flops, and the SRAM write-data inputs missed hold by 236 ps, with hold repair
stopping at its buffer limit (RSZ-0060). Each SRAM now has its own BUFx12 fed
from the tree level whose arrival is nearest the register mean, and the SRAMs
arrive at 386 to 407 ps against a register mean of 396 ps at SS.

Almost every flop is a hold endpoint, because the scan paths run straight from
QN to SI. The hold margin was lowered to 5 ps and the buffer limit raised to
40%, and hold then met at FF after the tree. The 3,272 hold buffers raised
utilization from 53.8% to 60.0%.

``repair_timing`` on global routes stopped with GRT-0228 inside the incremental
router, so the routing stage runs without repair. The slack at global route is
therefore the clock-tree result under routed wire estimates.

Next
====

The slack lost between the clock tree and global route is to be recovered by
repair on the detailed routes with extracted parasitics, or by a scripted ECO
stage. Scan chains that pass neighbouring flops should be ordered to keep
hold buffers down. ``flow/finish.tcl`` and the GDS step have not run in the
flow yet.
