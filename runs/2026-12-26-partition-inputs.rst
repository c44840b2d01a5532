.. ============================================================================
.. 2026-12-26-partition-inputs.rst
.. Transition at the partitions' input pins, flat and at the top
.. ============================================================================

=================================================================
Runs F6, L19, L20, S28 and S29: partition input transition
=================================================================

The flat check timed setup and hold only. On the layouts of run L18, 53
partition input pins read more than 320 ps of transition at SS in the flow's
extraction, past the kit's limit on the first cell inside, and no check judged
them: the top's sign-off sees a partition pin as a macro pin without a limit,
and each partition's own sign-off starts from an ideal edge at its pins. This
record gives the check added for them, the cause, the fixes in the top's flow
and the runs after them.

Check
=====

Each flat session of make flat-timing now also counts max slew, capacitance
and fanout violations across both levels, in both modes at SS and FF, against
the limits of the kit's Liberty and the constraints, and fails on any. Neither
sets a fanout limit, so every driver is held to 100 loads (the largest repair
buffer inside a partition drives 71). The violators are counted from
report_check_types, because sta::max_fanout_violation_count crashed the session
(segmentation fault, also after set_max_fanout).

Run F6 is that check on the layouts of L18 (commit 5a7aab6). Setup and hold are
as in F5, and every flat session fails on slew:

::

    func_SS   FAIL 59 max slew violations
    func_FF   FAIL 21 max slew violations
    u_slice1/hold9252/A                   320.00  525.76 -205.76 (VIOLATED)
    u_slice1/test_mode_input11812/A       320.00  451.15 -131.15 (VIOLATED)   (FF)

Cause
=====

The 59 pins lie on nets that the top sends to all four slices, or to every
partition: commit_index, epoch, cmd_bucket_src, cmd_bucket_tag, cmd_bucket_ctx,
cmd_any_tag and test_mode, and five of the entry's commit_slot outputs, whose
output buffers drive those nets. Each such net had one driver and ran from it
to the four slices' pins, which stand up to 82 um apart along the edges of the
horizontal channel. The top's repair did not buffer them because the partition
pins carried no transition limit in the partitions' timing views.

Fixes
=====

* The floorplan of the top (flow/floorplan_tme_top.tcl) puts a BUFx2 beside
  each partition input pin on a net that reaches more than one partition
  input, outside the partition's halo, and marks the stub from it to the pin
  dont_touch. Placement then buffers only the trunk from the source to these
  drivers. L19 has 227 of them (54 for each slice, 11 for the entry). With the
  drivers themselves dont_touch, timing-driven placement stopped on RSZ-3006
  while it buffered a trunk into one of them, so only the stubs are held.
* Each partition's timing view (flow/abstract.tcl) gives every input pin a
  max_transition: the kit's 320 ps less the transition that the pin's own
  net inside adds to an ideal edge, which is at most 65.9 ps in the slice
  (cmd_index[5]) and 86.8 ps in the entry (clk_match). The top's repair then
  holds each partition pin within it, and the top's sign-off judges it. The
  views are otherwise unchanged, byte for byte.
* The top's stages bind each partition's fast view at FF in the shared
  library read (flow/tme_top.tcl), where the tree, route and fix stages read
  the slow view before. The ECO and the flat repair had their own reads, which
  are removed.

Run L19 (commits 7f6994b to f3143ba) built the top with these. Placement met
227 slew violations where L18 met 184, and put 777 buffers on 227 nets. Global
routing had no overflow. The ECO then ended at -51.3 ps of setup in the top's
own view (L18: +2.6 ps), and the flat repair's first round read -49.5 ps flat
at scan_out[10], with one slew violation left, place4675/A at 384 ps. Both came
from the ECO's repeaters on routed detours. They were inserted on the net's name
from the load back, assuming that the name stays with the driver's side; it
stays with the load's side, so each chain came out reversed. On net5121 the
repeater placed beside the driver drove place4675 over 231 um:

::

    eco: net5121, 0.507 ns at its load over 405.2 um of wire, gets 4 buffers at
         (77.9, 131.1), (68.4, 59.6), (101.2, 11.4), (182.3, 11.4) um
    net5121: detour_buffer410797/Y (78.3, 131.4) -> place4675/A (226.2, 48.5)

The ECO (flow/eco_tme_top.tcl) now inserts them from the driver to the load,
each in front of the load on the net that feeds it at that moment, which
chains them correctly whichever side keeps the name. The same fault is a
likely cause of the detour of L16 noted in the script, where a buffered net
into u_slice2 took its last segment round the slice. L19 was stopped in the
flat repair, and run L20 (commit f776d57) repeated it from the ECO. L20 was
lost with its machine in the flat repair's second round. Run E2 (Clean build,
sign-off and release) built the same top from a clean clone of commit 2a8f540,
which changes no stage script of L20, and printed L20's figures at every stage
that L20 reached.

Results
=======

The figures of L18 and of the same top built in E2 are compared below, in ps at
SS unless noted. E2's flat figures are those of its flat check (run F7).

==========================================  ===============  ===============
Figure                                      L18              E2
==========================================  ===============  ===============
top's own setup after the ECO               +2.6             +30.7
top's own hold at FF after the ECO          +5.1             +6.8
top's own slew violations after the ECO     0                0
flat slew violations, SS / FF               59 / 21 (F6)     @F7SLEW@
flat setup, func SS                         +25.6 (F6)       @F7SETUP@
flat hold, FF                               +10.1 (F6)       @F7HOLD@
==========================================  ===============  ===============

Partitions
==========

Both partitions were signed off again on their unchanged layouts (runs S28 and
S29, commit e4ba58a), since the workload now carries the job mixes of run B9
and the power window moved with it. Their placement, scan and clock-tree stages
ran again under make because those scripts changed (runs R1 to R5), and gave
the signed-off databases byte for byte, as did their final stages. Both say
SIGNOFF PASS with 28 checks each: the entry with setup +15.5 ps, hold +11.6
ps at FF, IR drop 0.47% and 0.46%, the slice with setup +28.1 ps, hold +7.1
ps, port-register skew 44.4 ps and IR drop 0.65% and 0.50%. Their sign-off
figures of the bench are those of B9, now on RTL and on the final netlists
alike (1.997 cycles per request in the one-pass mix, 2.010 with 14
reissues over the job mixes, latency 13 cycles). Their reports were lost with
the machine. Their figures stand in the sign-off record, and E2 gave the same
figures on the same databases (runs S30 and S31).

Stamps
======

The stamps of the top's stages after its floorplan did not list the
partitions' views, so a change of a view alone would not have rerun them. They
list each partition's abstract and its Liberty at every corner since commit
2a8f540, which E2 built.
