.. ============================================================================
.. 2026-12-25-reset-register-fix-stage.rst
.. Partitions rebuilt with the reset register, the fix stage, the top's grid
.. ============================================================================

=====================================================================
Runs B4 and L6 to L8, S7 to S13: reset register, fix stage, top grid
=====================================================================

Sign-off runs S4 to S6 left the reset fan-out of both partitions, the
pass-through lanes, the top's IR drop and the entry's constant result bits
open. This record covers the RTL changes that those reports called for, the
partitions rebuilt from synthesis, a new last stage of the back end, and the
top rebuilt on a new grid. Every run used the committed scripts through
``make``, at six threads a stage (four for the clock tree), unless said
otherwise.

Reset fan-out
=============

Run S5 showed the slice's reset entering at the port and fanning out to
4,800 flops and 47 clock gates::

                              0.4500    0.8427 ^ input external delay
     1   19.6911    0.1643    0.0877    0.9304 ^ rst_match_n (in)
     1    0.7885    0.0197    0.0653    0.9957 ^ hold11598/Y (BUFx2_ASAP7_75t_R)
     ...
    45   41.8886    0.1470    0.1425    1.2319 ^ place7098/Y (BUFx5_ASAP7_75t_R)
    23   20.9883    0.1666    0.2003    1.4323 ^ place7097/Y (BUFx2_ASAP7_75t_R)
     1   12.6521    0.1627    0.1248    1.5570 v _36437_/Y (NAND2x1_ASAP7_75t_R)
                                        -0.2655   slack (VIOLATED)

The 450 ps budget leaves 627 ps inside, and the tree, hold buffers included,
took 926. Flat timing F1 showed the same paths at -87.9 ps. The match reset
is now registered once at each partition's edge (specification, section
7.3), so the port sees one flop and the fan-out has a whole cycle; the
partitions enter and leave reset one cycle after the top's own match logic.
The entry's new view gives rst_match_n a setup time of -117 ps at SS.

The same commit takes the always-zero result bits (13:0, 20:19, 31) as
constants at the top, since from the entry's pins they reached 17 station
flops with no timed path (S6: constrained endpoints, unlisted crossings) and
joined three entry pins through one tie net in the top's LVS.

Run B4 (commit 86736aa) ran the bench on the RTL: 17 of 17 items pass, 1.997
cycles per request, latency 13 cycles. Run B5 (commit 5ae2a62, with the
assertion change below) ran the sign-off of the sources as CI does (lock,
design, bench, mutants, coverage): all pass, lines 99.4% and branches 98.9%,
mutants 28 of 30 general and 18 of 20 control. The four survivors are a
prefix bit stuck at 0 (tme_slice_prefix.sv, line 45), one release-slot bit
stuck at 1 (tme_entry_ring.sv, line 68; the case of the earlier mutant
record), u_csr_access.start inverted in the register address logic
(tme_top_csr_access.sv, line 100), and the reset term of a bitmap group's
clock-gate enable inverted (tme_slice_bitmap.sv, line 59), which leaves that
group's bits uncleared by a reset unless traffic had set them before it. No
test was added for them in this round; they are listed as open.

Partitions, run L6
==================

Both partitions were rebuilt from synthesis (commit 782982c; the later
commits change no partition input except the fix stage and finish.tcl). The
slice's synthesized cell area rose from 3,518.1 to 3,600.4 um\ :sup:`2` and
its derived width from 148.176 to 149.472 um; the entry's fell to 2,881.1
um\ :sup:`2` and 54.432 um. Setup at SS and hold at FF by stage (ps):

=========  ==============  ==============  ===============  ===============
Level      After the tree  Global route    After repair     ECO, extracted
=========  ==============  ==============  ===============  ===============
tme_slice  -9.0 / +3.9     -95.7 / -45.0   -27.2 / -3.7     +6.3 / +9.1
tme_entry  +3.0 / +3.7     -41.2 / -11.4   -2.5 / -0.7      -21.5 / +11.2
=========  ==============  ==============  ===============  ===============

At L2 the slice's global-route repair ended at -48.8 ps with a TNS of
-10,563.5 ps; with the reset registered it ended at -27.2 ps and -1,263.7 ps.
The ECO, which now reads its parasitics back from SPEF (commit 75651b7),
closed the slice.

Fix stage
=========

Sign-off run S7 of the entry (commit 263b816) found one input path 22.3 ps
short and 23 pins over the slew limit, up to 0.367 ns::

    fail setup/func/SS: -0.022313 ns (at least 0), post_data[16] to u_ingress.post_in_data[2]$_DFF_P_/D
    fail slew/func/SS: 23 pins over; worst _25167_/A 0.3667 ns (at most 0.32)

The ECO had repaired on the parasitics of the old routes, and its 1,218 hold
buffers and the new nets were sized on wire-load estimates (EST-0027 in its
log); the slew misses sit on six nets that its reroute lengthened, and the
setup miss runs through three hold buffers. A new stage, flow/fix.tcl, reads
the ECO's routed database back from its own extraction and, where anything
still fails, repairs slew (10% margin), setup (without removing the hold
buffers) and hold (only where setup allows) and routes every signal net
again. Its first version rerouted only the nets that the repair touched; the
detailed router then stopped with connectivity errors on untouched nets and
crashed, so it reroutes everything, as the ECO does. On the entry it took
-21.5 ps, 23 slew pins to +18.8 ps, no slew miss, hold +11.0 ps (1,135 s).

On the slice nothing failed, and the stage saved the database it had loaded.
That database had been extracted first, which drops the router's patches:
run S8 of the slice then showed 8,313 M2 minimum-area and about 4,500 corner
spacing markers, and three M2 shapes of the database missing from the GDS.
The stage now copies the ECO's database where it repairs nothing; S12 and
S13 show routing and LVS clean.

Bench assertions at power-up
============================

The entry's gate-level runs (S9) failed in the slice's own read/write check
at 2 ns, with random power-up state (seed 3), and the slice's gate-level runs
(S12) failed in the entry's verify check, with random and all-ones state,
before the pin's reset had arrived. Each check was enabled by a one-cycle
pulse of the reset synchronizer's or the reset register's random state. The
checks now count a reset only once it is seen at two edges in a row. The
synthesized netlists of both partitions are byte-identical with and without
the change, so the layouts stand.

Partition sign-off
==================

Whole ``signoff run`` of each partition, both modes, SS, TT and FF, with
``--record`` (figures in runs/signoff.csv):

=====  =========  ==========  ===============  ========================================
Run    Level      Commit      Verdict          Misses
=====  =========  ==========  ===============  ========================================
S7     tme_entry  263b816     FAIL             setup -22.3 ps (1 endpoint), 23 slew pins
S8     tme_slice  4af3ed8     stopped          routing and LVS (patches lost), see above
S9     tme_entry  3c1fa76     stopped          gate-level runs (bench assertion)
S10    tme_slice  d5036d6     stopped          pending rows under which nothing failed
S11    tme_entry  be092ed     PASS             none: 27 checks pass
S12    tme_slice  be092ed     stopped          port skew; gate-level runs (assertion)
S13    tme_slice  887a25e     OPEN             port skew 65.1 ps against 55.6 (pending)
=====  =========  ==========  ===============  ========================================

The figures of S11 and S13:

=============================  ==============  ==============
Figure                         tme_entry S11   tme_slice S13
=============================  ==============  ==============
setup slack, SS                +17.8 ps        +6.3 ps
hold slack, FF                 +10.9 ps        +11.4 ps
clock skew / port skew         66.0 / 27.0 ps  101.0 / 65.1 ps
clock slew at registers        41.7 ps         34.9 ps
static IR drop (limit 1%)      0.47%           0.65%
power, workload                19.5 mW         28.2 mW
cell area                      3,548.7 um2     4,607.9 um2
mutants, general / control     93.3% / 90%     86.7% / 70%
coverage, lines / branches     100% / 100%     100% / 100%
DRC, routing, LVS              clean           clean
=============================  ==============  ==============

The slice's port registers, the command registers behind the stage clock
gates, arrive up to 65.1 ps from the mean (stage_5[23] at 409.8 ps against
344.7 ps), and 29 of 104 are over the limit of 5% of the period. The clock
tree is built without regard to which registers sit at ports, and the
rebuilt slice's tree came out so; S5 had passed this check. It stands in
signoff/pending.

Top: grid, lanes and clocks
===========================

Run S6 left four things at the top that the grid and the floorplan decide:
lane slew up to 1.305 ns, a clock slew of 182 ps at the pass-through reset
synchronizer, and IR drop of 6.57% on VDD, inside the slices, and 14.63% on
VSS, in the horizontal channel.

- IR drop. Sign-off's drop analysis draws a partition's current into the
  middle of each of its M6 pins (in OpenROAD's source, an instance's terminal
  node stands at the middle of each pin shape). The M7 power columns stood 4.5 and
  8.4 um off the slices' middles, and the worst VDD drop sat at those middles
  (38 and 46 mV), while the entry's middle, 1 um from a column, was not among
  the worst. The columns now stand at a pitch of 22.836 um, which puts one over
  each slice's middle. The horizontal channel held no VSS M6 strap at a pitch
  of 10.8 um: M6 straps now come every 5.4 um for each net. M8 and M9, which
  carry no signal, have a strap of each net every 10.8 um instead of 21.6, and
  each bump is a 16 um pad fed at points every 2 um along the two M9 straps of
  its net beneath it (specification, section 8.5).
- Lanes. Each lane's gate now drives a BUFx12f beside it under station 1.
- Clock slew. The pass-through reset synchronizer hangs on station 1's clock
  branch instead of the root net.

The new slice width moved the west slices' east edge to 0.024 um past a
boundary of the global router's 0.57 um cells, so their pins fell in cells that
the slices' obstruction fills: global routing ended with 80 overflows at x = 220
to 221 um (run L7). The west strip was widened by 0.432 um, which put the edge
0.456 um past a boundary, and global routing had no overflow.

Hold at the top (run L8) did not close. After the clock tree the top's
registers are delayed by chains of 13 to 15 BUFx12 to meet the partitions'
insertion, in two subtrees that arrived up to 54 ps apart at FF (result queue
registers behind their clock gates against the plain registers), and the
stations' scan chains missed hold by up to 89 ps on global routes. With 20 ps
of margin the repair stopped at its 10% share of buffers (2,547) with -54.3 ps
left; with 10 ps and a 30% share it had not ended after 40 minutes on 1,965
endpoints and was stopped. The routing stage now leaves hold to the ECO stage.
For time, that ECO ran with ECO_REPAIR=0 (fill only), at 14 and 12 threads for
routing and the later stages, so the layout of L8 has no hold repair at all.

The top's ECO stage first saved its database after an extraction, which lost
the router's patches: run S14 counted 12,906 M2 minimum-area and 1,198 corner
spacing markers. It now fills and saves before any extraction, and run S15 was
made on the database saved so.

Run S14 (commit c1f2deb, layout before that fix) gave the following, against
S6:

===============================  ==========================  ==========================
Figure                           S6                          S14
===============================  ==========================  ==========================
IR drop, VDD / VSS (limit 2%)    6.57% / 14.63%              1.93% / 9.30%
lane slew at SS (limit 0.32 ns)  1.305 ns, 647 pins          1.028 ns, 577 pins
setup, SS                        -95.5 ps                    passes
hold, FF                         -10.4 ps, 143 endpoints     -72.1 ps, 480 endpoints
clock slew, TT (limit 60 ps)     182.1 ps, pass-through sync 88.1 ps, 9 register-port pins
port skew, clk_pass, SS          passed                      61.9 ps against 50
crossings, constrained           17 unlisted, 17 untimed     pass
power                            150 mW                      152 mW
===============================  ==========================  ==========================

VSS now drops in the lower half of the horizontal channel only (65.1 mV near
y = 128 um); the upper half reads 1 to 5 mV. The lanes' slew fell by a fifth
only: the resistance of 241 um of minimum-width M7 sets most of it, so the
lanes need wider wires or a repeater mid-way. The top's remaining misses stand
in signoff/pending.

Run S15 (commit c1f2deb, on the layout saved before extraction) repeats the
figures of S14 and adds: routing with one marker, net5339 on M6 against
u_slice0's obstruction at its east edge, which the detailed router left after
its last iteration (1 violation in its own report); LVS with one short,
result_data[0] to [10], [11] and [12] of the entry, which the top no longer
connects but which one tie net drives inside the entry; structure,
crossings, constrained endpoints, mutants and gate-level simulation pass. Its
DRC had not finished when this record was written.

