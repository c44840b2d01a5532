.. ============================================================================
.. 2026-12-30-entry-utilization.rst
.. Where the entry's placed area goes, the partition views by corner, and an
.. uninterrupted clean build
.. ============================================================================

==============================================================================
Runs P5 to P9, V1 and E13: entry utilization, views by corner, clean build
==============================================================================

The entry's placed utilization is 59.0% of its free core area (run E12), over
the floorplan check's 54% +/- 4 points. Its outline is held by the locked die
area. The runs below look for the placed area that the flow adds and could
spare. No flow file was changed by them: each probe ran a scratch copy of
``flow/place.tcl`` of commit c8170eb on E12's ``3_pdn.odb`` of the entry, at 7
threads like the flow, or a scratch script on E12's ``4_place.odb``.

Where the placed area goes
==========================

The entry's synthesis gives 2,807.4 um\ :sup:`2` of standard cells without the
SRAMs (E12's ``synth_stat.txt``). Scan replacement (SDFHx1 for DFFHQNx1 on
4,430 flops) adds 323 um\ :sup:`2`, the taps 56.0. Placement then adds 3,213
buffers. A script that sums the cells of E12's ``4_place.odb`` by master, and
one that follows the buffers driven from each input port, give:

=====================================================  =====  ================
Placed cells added to the synthesized netlist          Cells  um\ :sup:`2`
=====================================================  =====  ================
port buffers (``buffer_ports``, BUFx2)                 458    33.4
scan-enable tree (BUFx12f 221, BUFx12 72, BUFx10 46,   357    86.8
BUFx6f 18), 4,431 sinks
the timing-driven placement's repairs, kept            2,398  about 220
=====================================================  =====  ================

The timing-driven global placement repairs slews at two points, at overflow
0.633 and 0.194, and keeps the result (GPL-1013: 391.26 um\ :sup:`2`, +9.65%,
before its own buffer removal). The final ``repair_design`` then finds only 2
nets, the scan enable and one more, and buffers them with 365 cells.

=====  =============================================================  =========  ======  ===========
Run    Change to placement (scratch copy)                             Cell area  Placed  WNS at SS
=====  =============================================================  =========  ======  ===========
P5     none: E12's placement again                                    3,471.8    59.0%   -11.0 ps
P6     ``-keep_resize_below_overflow 0``: the placer's repairs only   3,553.2    60.4%   -64.3 ps
       steer, ``repair_design`` buffers the spread placement
P7     buffers above BUFx6f barred in the final ``repair_design``     3,434.1    58.4%   -9.0 ps
P8     buffers above BUFx4f barred in the final ``repair_design``     3,423.5    58.2%   -7.7 ps
=====  =============================================================  =========  ======  ===========

Cell areas are in um\ :sup:`2` with the taps, as the floorplan check counts
them. P5 gives E12's report line for line, so the placement repeats at 7
threads. P6 is worse: the final ``repair_design`` inserted 1,897 buffers in
270 nets on the spread placement (3,553.2 um\ :sup:`2`, TNS -6,516.3 ps
against -29.0), so keeping the placer's repairs is the better choice, and it
stays.

P7 and P8 change only the scan-enable tree: 341 BUFx6f (49.7 um\ :sup:`2`) in
P7, 337 BUFx4f (39.3) in P8. P9 removed E12's tree from ``4_place.odb`` and
let ``repair_design`` build it again with buffers above BUFx4f barred: 328
buffers (BUFx4 226, BUFx3 84, BUFx2 18), 31.7 um\ :sup:`2`, and
``report_check_types -max_slew -max_capacitance -violators`` then lists no
pin. ``-max_wire_length`` of 100 or 200 um and ``-buffer_gain 4`` gave the
same tree within one buffer. The tree keeps one buffer to about 13 sinks
whatever the buffer's size, so its size, not its count, is what the default
choice spends.

What this decides
-----------------

- The scan-enable tree is the one place where the flow spends area that the
  net does not need: the scan enable is held by case analysis in the
  functional mode and has 604.6 ps of slack in the shift mode (run K19). A
  tree of small buffers would save 37 to 55 um\ :sup:`2`, which takes the
  entry to 58.1 to 58.4% placed. That is still outside the check's band, so
  the change alone does not close the check. It changes the entry's layout,
  and so needs the entry's and the top's layout and sign-off again; it is not
  in the flow.
- A tree with no buffer at all would still leave 57.6%. The rest of the
  excess is the RTL's own growth after the freeze (slot compaction and the
  scan redirect), which only a different synthesis, and a new timing closure,
  could take back. That was not tried.
- The row ``entry_placed_utilization`` in ``signoff/pending`` stays, with the
  figure of run E12.

Partition views by corner (run V1)
==================================

The closing guide of the sign-off command warns that a block's timing views
written with several corners loaded give the fast view the slow corner's
clock-to-output, which hides hold misses at the top, and that a view written
with ``set_driving_cell`` counts the port's driver into every arc. The flow
writes each corner's view in a session of its own (``make abstract-LEVEL``
runs ``flow/abstract.tcl`` once with ``CORNER=SS``, once with ``FF`` and once
with ``TT``, each loading that corner's Liberty alone) and reads the
constraints without ``set_driving_cell``. V1 read E12's views: the first entry
of each rising-edge arc's ``cell_rise`` table, in ps:

=========  =====  ===============  ===============  ===============
View       Arcs   FF               TT               SS
=========  =====  ===============  ===============  ===============
tme_slice  27     244.5 to 303.0   310.1 to 381.1   428.0 to 518.0
tme_entry  197    205.9 to 335.6   261.6 to 441.0   359.2 to 622.6
=========  =====  ===============  ===============  ===============

The fast views carry the fast delays, so the trap does not apply. Hold at FF
is +12.7 ps at the top on these views (S85) and +10.3 ps in flat timing on
the netlists (K19), which is the entry's own worst hold (S82). No flow file
changed for this.

Uninterrupted clean build (run E13, S87 to S92, K20, H12)
=========================================================

E12 was restarted once, after its partitions were built. E13 ran ``make
signoff`` once, without a restart, in a clean clone of c8170eb beside the
locked limits, on 15 cores, from 16:20 to 19:27 (3 h 7 min). ``SIGNOFF_RELEASE`` was
not set, so that the run would end within the session; the release runs were
run by hand beside it with the command that ``SIGNOFF_RELEASE=1`` runs
(``signoff run signoff/LEVEL.toml -j 6 --release --out
build/signoff/release/LEVEL``), each after its level's recorded run::

    17:25:56 build-tme_slice: pass
    17:25:56 build-tme_entry: pass
    17:25:58 check-floorplan-tme_slice: pass
    17:26:00 check-floorplan-tme_entry: FAIL (exit 2), see build/signoff/check-floorplan-tme_entry.log
    17:42:54 tme_slice (record): SIGNOFF PASS tme_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0)
    17:59:37 tme_entry (record): SIGNOFF PASS tme_entry: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0)
    18:32:12 build-tme_top: pass
    18:32:16 check-floorplan-tme_top: pass
    18:32:19 check-floorplan-fault: pass
    18:37:34 check-scan-shift: pass
    19:16:35 flat-timing: pass
    19:16:46 check-levels: pass
    19:17:50 check-four-state: pass
    19:17:53 check-passthrough: pass
    19:20:37 tme_top (record): SIGNOFF PASS tme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record (exit 0)
    19:27:31 handoff: pass
    19:27:31 1 of 16 steps failed

Release runs, by hand:

====  =========  ========  ==================================================
Run   Level      Ended     Verdict
====  =========  ========  ==================================================
S90   tme_slice  18:37:29  SIGNOFF PASS, 29 passed, record included
S91   tme_entry  18:58:38  SIGNOFF PASS, 29 passed, record included
S92   tme_top    19:50:51  SIGNOFF PASS, 30 passed, record included
====  =========  ========  ==================================================

The recorded runs S87 (slice), S88 (entry) and S89 (top) wrote the record,
``runs/signoff.csv``, again, and ``git status`` in the clone shows it
unchanged: every recorded
figure at every level is E12's. Their reports list the same items and
verdicts as S81, S82 and S85, in another order, and differ only in the
durations and in a note of the run time of the gate-level simulations. The
entry's floorplan check gives the same log as in E12 (utilization 59.0%), and
flat timing's report (K20) is E12's line for line. The placements repeat at 7
threads (run P5), so the clean checkout builds the one design that E12 signed
off. ``make handoff`` (H12) wrote every view and read it back at 0.0 ps from
sign-off, as in H10. The one failed step is the entry's floorplan check.
