.. ============================================================================
.. 2026-12-25-partition-back-end.rst
.. Partitions from scan to routed GDS
.. ============================================================================

==================================================
Runs L2 to L4: the partitions from scan to GDS
==================================================

Both partitions were taken from their placed databases of runs P1 and P2
through scan, the clock tree, routing, an ECO stage on extracted parasitics
and the final views, by ``make finish-LEVEL`` with the back-end stages of
``flow/backend.mk``. The figures are from ``build/LEVEL/reports``: the clock
tree and global routing on estimated parasitics, the ECO and final stages on
extracted ones.

Scan order by clock leaf (L2)
=============================

Run L1 stitched the chains by location before the clock tree existed, so
nearly every shift path ran between flops on different leaves, and at FF hold
repair added 3,272 buffers to the slice, 1,514 of them at SI pins and most of
the rest in series behind them. The clock-tree stage now regroups each chain
by the net that clocks its flops, keeping the chain's members, length and
ports, and writes the new order to ``5_2_cts_chains.rpt``. Each slice chain
then changes leaf 87 to 120 times in about 600 flops.

======================  ==========  ==========  ==========
Figure after the tree   Slice L1    Slice L2    Entry L2
======================  ==========  ==========  ==========
Hold buffers            3,272       1,853       1,641
Utilization             60.0%       58.6%       58.3%
Setup WNS SS (ps)       -4.7        -4.7        -2.3
Hold WNS FF (ps)        +3.1        +4.0        +3.7
======================  ==========  ==========  ==========

The scan shift check then found that the tie cell which had held each
``scan_out`` port low kept the port's name after stitching, so the written
netlist drove the port twice, and in the slice the same tie net also fed the
D input of ``match_wrapped[255]``. The stitching now renames such a net, or
removes it with its tie cell when it feeds nothing.

Repair on global routes (L2)
============================

Run L1 routed without repair, because ``repair_timing`` on global routes had
stopped with GRT-0228 inside the incremental router. The routing stage now
repairs setup and hold without ``repair_design``, then legalizes and reroutes
the moved nets incrementally, as the reference flow does, and it ran through.

=========================  =================  =================
Global route               Slice              Entry
=========================  =================  =================
Setup WNS / TNS SS (ps)    -48.8 / -10,563.5  -48.3 / -796.2
Hold WNS FF (ps)           -6.3               -3.1
Overflow                   0                  0
Detailed routing           49 min, 0          20 min, 0
=========================  =================  =================

L1 gave -103.3 / -47,322.5 ps on the slice at the same point. Extraction on the
routed databases then read far better than the global-route estimate: setup
+110.5 ps on the slice and +58.9 ps on the entry, hold at FF -21.4 and -23.9 ps.

ECO stage (L3)
==============

``flow/eco.tcl`` extracts the routed database, repairs slew, setup and hold,
legalizes, and routes again. Its first version removed only the wires of nets
whose cells had changed. The detailed router then routed every net from its
guide beside the old wires and reported 733,083 violations at 80% of its first
pass, so the stage now removes every signal wire and routes all nets again
along the updated global routes, which took 20 minutes on the entry with no
violation left.

The first sign-off run of the entry on that ECO (run S1) found what the flow
had not seen:

* setup -58.2 ps from ``rst_match_n`` to a clock gate's enable,
* hold -10.5 ps at FF into an SRAM's write data,
* slew of 0.338 ns against 0.32 on two pins of the reset tree, and the
  ``test_mode`` port meeting logic with no buffer, since ``buffer_ports``
  leaves out inputs under case analysis,
* coverage of 88.7% of lines, because the partition's bench configuration
  named only the workload run.

The ECO was then given a setup margin of 60 ps and a hold margin of 10 ps, a
``repair_design`` pass and a buffer on ``test_mode``, and the partition benches
were given all twelve bench runs, which brought the entry to 90% or more of
lines and branches. The final ECO of both partitions (L4) ran with these.

Sign-off still read the reset paths far worse than the ECO: -83.2 ps on the
entry and -265.5 ps on the slice (runs S3 and S2, on the final ECO), where
the ECO had read +60.6 and +110.5 ps. The final stage, which reads the
extracted parasitics back from the SPEF before the constraints, gave the same
-83.2 and -265.7 ps as sign-off. The ECO had used the parasitics straight from
extraction, on which the budget reference register and the reset paths read
differently, so it never saw these paths. ``flow/eco.tcl`` now writes and reads
back the SPEF first (commit 75651b7); the partitions have not been rebuilt with
it yet, so the misses stand in the pending list.

Final views (L4)
================

The stream step wrote no GDS at first while make reported it done, because the
shell's ``!`` negated only the first command of the step's ``&&`` list. Each
stage's command is now grouped before its status is tested.
