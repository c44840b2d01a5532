.. ============================================================================
.. 2026-12-26-clean-build.rst
.. make signoff from a clean clone, and the release runs
.. ============================================================================

=====================================================================
Runs E2, S30 to S35, F7, K6 and H3: clean build, sign-off and release
=====================================================================

``make signoff`` was run from a clean clone of commit 2a8f540 in a build folder
of its own, on a machine set up anew, with nothing left of earlier builds and
nothing else running beside it but the runs named below. The commits after
2a8f540 change documents, the Murphi models and the sign-off records, none of
them an input of a build stage.

Schedule
========

Run E1 built one level at a time and signed them off one after the other, in
about 4 h 30 min. flow/signoff.sh now runs the two partitions' builds as two
make invocations side by side (each stage writes only its own level's folder),
signs the partitions off one after the other while the top is built, and runs
the own checks beside the top's sign-off. The partitions' sign-off runs use six
jobs each, the top's eight. The wall times are shown below.

==========================================  ==========  ==========  ===========
Step                                        Start       End         Wall time
==========================================  ==========  ==========  ===========
tme_slice and tme_entry built side by side  13:17:45    14:40:30    1 h 23 min
tme_slice sign-off (S30), 6 jobs            14:40:30    14:56:55    16 min
tme_entry sign-off (S31), 6 jobs            14:56:55    15:11:43    15 min
tme_top built                               14:40:30    16:17:28    1 h 37 min
own checks, one after the other             16:17:28    16:51:32    34 min
tme_top sign-off (S32), 8 jobs              16:17:28    17:13       56 min
==========================================  ==========  ==========  ===========

The whole run took 3 h 56 min against about 4 h 30 min for E1, which had no
flat repair. The top's longest stages were its ECO (2,070 s), detailed routing
(1,822 s) and the flat repair (1,147 s), and its sign-off's longest check was
DRC (2,956 s). The slice's routing, ECO and fix stages took 1,589 s, 1,273 s and
1,254 s.

Rebuild
=======

Every stage ran from nothing at the Makefile's thread counts. The partitions'
databases came out byte for byte as those of run L11, which runs S20 and S22
signed off, at every stage that was compared:

====================  ==================  ==================
Database              tme_slice           tme_entry
====================  ==================  ==================
4_place.odb           ff3b0970...         32400e82...
5_1_scan.odb          548d0226...         55cbdf9f...
5_2_cts.odb           a543f6dd...         44c5d236...
5_5_fix.odb           813263e9...         ca29b28d...
6_final.odb           813263e9...         ca29b28d...
====================  ==================  ==================

The clock-tree stage, which did not repeat in E1, repeats here on another
machine, with the mirroring in net order (Repeatable clock tree). The top was
built at the same commit as run L20, whose build was lost with the machine,
and its stages printed the same figures as L20 up to the flat repair's first
round: setup -230.9 ps after routing, +30.7 ps and hold +6.8 ps after the
ECO, and in the flat repair's first round +22.2 ps at SS and 8.0 ps of hold at
FF, mended by 6 hold buffers.

The flat repair's second round found flat setup +22.2 ps at SS and hold +9.8
ps at FF and changed nothing more.

Sign-off
========

The summary of flow/signoff.sh is shown below.

::

    14:56:55 tme_slice: SIGNOFF PASS tme_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record (exit 0)
    15:11:43 tme_entry: SIGNOFF PASS tme_entry: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record (exit 0)
    16:17:28 build-tme_top: pass
    16:24:12 check-scan-shift: pass
    16:49:20 flat-timing: pass
    16:49:36 check-levels: pass
    16:51:27 check-four-state: pass
    16:51:32 check-passthrough: pass
    SIGNOFF FAIL tme_top (not signed off): 26 passed; failed: clocks; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone has no lock to compare with at its location, so the lock check reads
not applicable there. It passes in the release runs below, which ran in the
project's own checkout.

Both partitions pass with the figures of S28 and S29: the slice with setup
+28.1 ps, hold +7.1 ps, port-register skew 44.4 ps and IR drop 0.65%, the
entry with setup +15.5 ps, hold +11.6 ps and IR drop 0.47%. The bench on RTL
and the gate-level simulation of each final netlist give the same figures:
latency 13 cycles, 1.997 cycles per request in the one-pass mix and 2.010 with
14 reissues in the job mixes.

The top (S32) passes setup at +30.7 ps and hold at +13.4 ps, IR drop 1.74%,
port-register skew 43.5 ps, power 151.2 mW, DRC, LVS and routing, and misses
two items:

::

    FAIL  clocks       20 of 22 items passed, 545 s
            fail slew/func/TT: 60.957 ps (at most 60), u_csr_port.csr_rdata[0]$_SDFFE_PN0P_/CLK; 11 of 3167 pins over
    OPEN  goals        4 of 5 items passed, 0 s
            fail bench_cycles_per_request: 2.01 (at most 2) [open: ...]

The goal is the pending rate miss of run B9. The clock slew is new in this
layout. The fifteen register-port flops of clk_csr in u_csr_port stand in one
cluster about 44 um from their leaf buffer (clkbuf_3_0__f_clk_csr_root_clock, a
BUFx12 at (42.4, 15.9) um). The tree stage splits off a far cluster when its
placement estimate reads over 60 ps, which it did not here, and routed, the
flow's extraction read 62.8 to 64.6 ps on these pins at SS and sign-off 61.0
ps at TT. In L18 the same pins read 52.1 ps at TT. The top's flat repair now
gives top register clock pins over 55 ps on its extraction a BUFx8 at their
centroid, fed from the same leaf net (commit 8017a59). No other register clock
pin of the top read more than 48 ps.

Flat timing (F7) passes on E2's layouts in both modes with no slew,
capacitance or fanout violation at either corner: setup +22.2 ps at SS and
hold +9.8 ps at FF in functional mode, +605.4 ps and +9.8 ps in shift. The
own checks (K6) pass: scan shift through 8, 8 and 48 chains, SLVT share 2.7%,
1.3% and 1.6%, routed utilization 62.5% and 60.4%, four-state and pass-through.

Run L21 is the flat repair run again through make on E2's top, in a copy of
E2's build folder at commit 8017a59, and the stages after it. Only the flat
stage's stamp changed. Its first round put the buffer in (clock_slew_buffer0 at
(62.2, 42.1) um, 15 register clock pins) beside the same 6 hold buffers, and its
second round read flat setup +22.2 ps and hold +9.8 ps and changed nothing
more.

The stage's own extraction then read setup +30.7 ps at SS and hold +12.7 ps at
FF in the top's view. Its report counts the hold buffers only ("buffers added:
6"); the clock buffer is printed in its log. Sign-off of L21 (S35) was run in
the copy with the partitions' reports of S30 and S31 beside it, and recorded:

::

    SIGNOFF OPEN tme_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
    slew/func/TT: 36.204 ps (at most 60), u_command_station.slice_id[0]$_DFF_P_/CLK; 0 of 3167 pins over
    slew/func/SS: 0 pins over; worst wire9903/A 0.319 ns (at most 0.32)
    port_skew/func/SS/clk_match: 0.020701 ns (at most 0.05555)
    drop/VDD: 1.6599 % (at most 2); drop/VSS: 1.7397 % (at most 2)

The figures of the top before and after the change are shown below.

============================================  ============  ============
Figure                                        S32 (E2)      S35 (L21)
============================================  ============  ============
setup slack at SS, ps                         +30.7         +30.7
hold slack at FF, ps                          +13.4         +13.4
clock slew at register pins at TT, ps         60.957        36.204
register clock pins over 60 ps at TT          11            0
worst slew, ns                                0.319         0.319
IR drop, VDD / VSS, %                         1.66 / 1.74   1.66 / 1.74
power, mW                                     151.2         151.2
flat setup / hold, func, ps (F7, F8)          +22.2 / +9.8  +22.2 / +9.8
============================================  ============  ============

The worst slew, 0.319 ns at wire9903/A against 0.32 ns, leaves 1 ps. It is
the same pin and figure in E2, and its cause was not analysed. The flat check (F8) and the own checks (K7) pass on L21 with the figures
of F7 and K6, and the clk_csr paths through the new buffer keep 4,933 ps of
setup and 43.0 ps of hold at SS.

Release runs
============

``signoff run --release`` ran in the project's checkout at commit f9cdad7 on
the partitions of E2 (runs S33 and S34, six jobs each, while the top was
built):

::

    SIGNOFF PASS tme_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tme_entry: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both compared their figures with the sign-off record of S30 and S31 (30 of 30
within the record's bounds), and the lock passed.

The top's release run (S36) ran in the project's checkout on L21 at commit
8017a59, beside S35, with eight jobs for S35 and six for it. It compared its
figures with the top's record of E2 (32 of 32 within bounds), since S35 had
not recorded yet:

::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail bench_cycles_per_request: 2.01 (at most 2) [open: ...]
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF FAIL tme_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

A release admits no open item, so the pending rate goal fails it. Every other
check passes.

Hand-off
========

``make handoff`` ran in the copy of the build after S35 (run H3). It found the
views up to date, wrote every level's GDS, LEF, netlist, Liberty and SPEF at
SS, TT and FF and the stand-alone SDC for each mode and corner, and read each
level back in fresh OpenROAD sessions. Every worst setup and hold slack equals
its sign-off report (S30, S31, S35) to 0.0 ps in both modes at all three
corners, for example:

::

    tme_top    func   setup  SS      +30.7          +30.7          0.0              yes
    tme_top    func   hold   FF      +13.4          +13.4          0.0              yes
    tme_slice  shift  hold   FF      +7.1           +7.1           0.0              yes

``make handoff-fault`` then read back three broken copies of the slice's views,
and each failed as it must:

::

    handoff-fault: sdc case fails as it must: .../tme_slice.func.SS.sdc:15: file path /opt/signoff/sdc.tcl
    handoff-fault: spef case fails as it must: Error: handoff_read.tcl, 56 missing views: .../tme_slice_SS.spef
    handoff-fault: cell case fails as it must: Error: handoff_read.tcl, 74 ORD-2013
    handoff-fault PASS: the read-back fails on each broken view

Not run
=======

* ``make signoff`` has not run from a clean clone at commit 8017a59. L21 is
  the top's flat stage run again through make on E2's database, which is what
  make would rebuild at that commit, up to that stage, from the same inputs.
* The top's worst slew, 0.319 ns against 0.32 ns at wire9903/A, was not
  analysed.
* The pending rate goal and long_lived_receive stay open, so no level's
  release makes the block signed off.
