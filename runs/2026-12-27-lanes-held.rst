.. ============================================================================
.. 2026-12-27-lanes-held.rst
.. The lanes' M7 kept for the lanes, and slot compaction signed off
.. ============================================================================

==============================================================
Runs E5 and E6: M7 over the lanes kept for the lanes
==============================================================

Run E4 (Compaction laid out) built slot compaction through every level, and
both partitions signed off, but the top's detailed route stopped with M6 and
M7 shorts at the pass-through lanes of rxd bits 778 to 780 over u_slice1.
This record gives the cause, the change to the top's routing that removed it
(run E5, in E4's clone), and the clean `make signoff` that followed on the
merged design (run E6).

Cause
=====

flow/lanes.tcl replaces each lane's global route by a straight guide, a via
stack at each end and one M7 column in the driver's column of the global
router's grid, just before detailed routing. The global router had planned
the lanes along its own routes, many of them down a channel on M3 and M5, and
so had counted M7 over the lanes as partly free. It gave that M7 to the top's
other nets. The routed databases of E3 and E4, read after routing, show how
many of the top's other nets had an M7 guide running along a lane's guide
column:

==================================  ===============  ===============
Guides                              E3               E4
==================================  ===============  ===============
lane columns (of 704)               467              467
columns that also hold another net  12               10
of those, with three lanes          3                4
==================================  ===============  ===============

E3 routed clean with twelve such columns. In E4, net5428 (over u_slice1) and
net5101 (over u_slice3) took the track at x = 272.912 um in the column of
lanes 769 and 770. The routed DEF shows the lanes east of it shifted onto
their neighbours' tracks: at x = 274.576 to 275.088 um the M7 tracks held lanes
779, 775, 780, 778 and 776 in that order, whose pins stand at x = 275.148,
274.188, 275.388, 274.908 and 274.428 um. Lane 779 changed tracks through M5
and M6 in the channel between the slice rows and again at y = 143.4 um over
u_slice1, where it shorted to the slice and to lane 778 (E4's three markers).
The cause is therefore the planning, not the slices' pins: any of the top's
nets that the global router puts on a lane column's M7 can start this.

Change
======

The global router in OpenROAD routes no net that already has a wire, and
counts the wires of such nets as blockages. flow/lanes.tcl now, before each
full global route:

- gives each lane a straight M7 wire from its load's row to its driver's row,
  on the M7 track nearest its driver's output, marked by a property of its
  own, so that the router leaves the lanes out and counts their M7;
- takes M7 from the other nets in the columns of each run of lanes (17 runs,
  between the power columns and the channels), with a margin of 0.6 um
  beyond the outermost lane pin and driver output of each run, so that those
  nets cross the partitions in the power columns' free tracks or take a
  channel.

As soon as the routes are planned, the lanes' wires are removed and each lane
takes its straight guide. The detailed router then routes the lanes along
those guides, as before.

First attempt: ANT-0008
=======================

The first build with the change (commit 8951b10) removed the lanes' wires
right after planning but gave the lanes their guides only at detailed routing,
and the route stage stopped at the antenna repair::

    [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
    [ERROR ANT-0008] No detailed or global routing found. Run global_route or detailed_route first.
    Error: route_tme_top.tcl, 17 ANT-0008

The antenna checker works on global routes only if every net has guides, and
the lanes had none. With the lanes' guides drawn as soon as the routes are
planned (commit 32de024), a stand-alone session on E4's clock-tree database
ran the route stage's steps up to the antenna check, which found 0 net and 0
pin violations. The same session showed two of the top's nets, net5428 and
net4614, planned on M7 in the edge column of a run, where a lane driver's
output stood outside the margin drawn from the lane pins. The margin now
counts the drivers' outputs too.

Route stage (run E5)
====================

E5 ran `make finish-tme_top abstract-tme_top` in E4's clone at commit
32de024. Make's stamps left both partitions and the top's stages up to the
clock tree as E4 built them, and the top was built again from its route
stage.

=====================================  ===============  ===============
Global route                           E4               E5
=====================================  ===============  ===============
nets routed                            19,835           18,747
wirelength                             557,267 um       200,157 um
M7 resources after derating            917,583          263,380
overflow                               0                0
runtime                                11 min 6 s       28 s
other nets on M7 in lane columns       10 (after        0 after the
                                       detailed route)  first route, 1
                                                        after the repair
=====================================  ===============  ===============

The one net after the repair's incremental route is net5428 again, in an
inner column of a run at x = 306.66 um, where the region leaves no M7, with
no overflow reported. Why the incremental route took it there was not
traced.

Detailed routing converged in seven iterations (3,960, 431, 185, 24, 4, 4 and
0 markers), and the route stage took 21 minutes (E3: 28, E4: 91).

The ECO stage extracted the routed top at -8.8 ps of setup and -14.6 ps of
hold with 53 slew misses (E3: +9.9 ps and -3.1 ps), repaired them, and routed
every net again clean in seven iterations; with the 12 repeaters that it then
put on routed detours, a second full route was clean in seven more. The fix
stage read +5.4 ps of setup and -0.7 ps of hold, and the flat repair's first
round found the flat design at -31.8 ps of setup at scan_out[14] and -2.7 ps of
hold at u_csr_port.hold_wdata[25]. It moved 65 cells to SLVT and added 14 hold
buffers, and its second and third rounds passed (setup +12.0 ps at SS, hold
+8.2 and then +10.0 ps at FF, in the functional session). The top's final
database reads +10.8 ps of setup at SS and +10.0 ps of hold at FF in the
flow's own timing.

In the final DEF no net of the top other than the lanes runs vertically on M7
for more than 2 um inside a run of lanes, where E3's routed top had 12 and
E4's 9.

Sign-off and hand-off on E5
===========================

With the partitions' sign-off runs of E4 (S43 and S44) beside it, the top's
sign-off in E5's clone (run S45) said::

    SIGNOFF PASS tme_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup is +9.7 ps at SS and hold +10.5 ps at FF in both modes, the worst slew
0.282 ns (wire5465/A at SS), the clock slew 47.5 ps at TT, the port-register
skew 15.9 ps on clk_match and 15.2 ps on clk_pass, the IR drop 1.66% on VDD and
1.74% on VSS, and the power 151.2 mW. The bench passes 17 of 17 items, with
1.999 cycles per request and 13 cycles of latency, and the gate-level
simulation of every level's netlist gives the same. `make handoff-only` on
E5's views (run H5) read every view back and timed it as sign-off did, 0.0 ps
apart at every corner in both modes, and `make handoff-fault` failed on each of
its three broken views as it must.

Clean build (run E6)
====================

E6 ran `make signoff` in a clean clone of commit 175a8c8, the merge of the
compaction branch into the project's main line with the two commits above.
Its summary::

    06:50:54 build of the partitions
    08:41:01 build-tme_slice: pass
    08:41:01 build-tme_entry: pass
    08:41:01 build of the top
    09:01:50 tme_slice: SIGNOFF PASS tme_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record (exit 0)
    09:30:06 tme_entry: SIGNOFF PASS tme_entry: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record (exit 0)
    10:35:16 build-tme_top: pass
    10:42:48 check-scan-shift: pass
    11:11:03 flat-timing: pass
    11:11:17 check-levels: pass
    11:13:30 check-four-state: pass
    11:13:34 check-passthrough: pass
    11:33:42 tme_top: SIGNOFF PASS tme_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record (exit 0)
    11:33:42 0 of 11 steps failed

It took 4 h 43 min, beside the runs of E5 on the same cores. Every level says
SIGNOFF PASS: the slice in run S46 (+2.3 ps setup at SS, +10.8 ps hold at FF,
port-register skew 52.9 ps, IR drop 0.65%, 28.1 mW), the entry in run S47 (+6.6
ps, +11.9 ps, 33.1 ps, 0.46%, 19.9 mW, 19,020 cells synthesized) and the top in
run S48 (+9.7 ps, +10.5 ps, the figures of S45). The own checks beside the top's
sign-off passed:

- scan shift through 8, 8 and 48 chains;
- flat timing (run F10): setup +12.0 ps at SS and hold +10.0 ps at FF in the
  functional mode, +553.1 ps and +10.0 ps in shift, with no unconstrained
  endpoint and no slew, capacitance or fanout violation in any session;
- the level check (run K9): SLVT share 3.6%, 5.6% and 0.8%, and routed
  utilization 62.1% for the slice and 65.7% for the entry, under the 70%
  ceiling;
- the four-state simulation and the pass-through check.

The partitions' final netlists, DEF files and SPEF (but for the date line) are
equal to E4's, and the top's final netlist and DEF to E5's, so the hand-off of
run H5 describes E6's layouts. `make pins` and both layout pictures were
drawn from E6's databases; the pin document and the routed picture drawn
from E5's were equal to them.

====================================  ==============  ==============  ============
Figure                                E3              E6              Limit
====================================  ==============  ==============  ============
top route markers                     0               0               0
top route stage                       28 min          31 min          none
top setup / hold (ps)                 +40.5 / +10.9   +9.7 / +10.5    no violation
flat setup / hold, func (ps)          +19.4 / +9.9    +12.0 / +10.0   no violation
top port skew, clk_match / clk_pass   14.5 / 23.7     15.9 / 15.2     55.6 / 50
top worst slew (ns)                   0.270           0.282           0.32
top IR drop, VDD / VSS                1.63% / 1.74%   1.66% / 1.74%   2%
top power (mW)                        151.0           151.2           none
entry setup / hold (ps)               +9.9 / +8.0     +6.6 / +11.9    no violation
slice setup / hold (ps)               +28.1 / +7.1    +2.3 / +10.8    no violation
====================================  ==============  ==============  ============

Not run on E6: the release runs (`signoff run --release`), so no release tag
names this design; and the hand-off on E6's own clone, whose views equal E5's.
