.. ============================================================================
.. 2026-12-27-release-1.2.rst
.. Clean build and release runs of release 1.2
.. ============================================================================

=======================================================
Release 1.2: clean build E8 and release runs S53 to S55
=======================================================

Release 1.2 is slot compaction (Specification, section 14) as laid out and
signed off in run E6, with the partitions' benches brought to the top's. Both
partitions' benches now take the compaction run, so their bench, coverage,
mutants and gate-level simulation of the synthesized and final netlists drive
moves, tail steps and cmd_clear, where before only the top's did.

Twelve runs at most (run E7)
============================

E7 ran `make signoff` in a clean clone of commit 97ad7b3, which added
``+test=compaction +seed=10`` to both partitions' benches as a thirteenth run.
The partitions built as in E6, byte for byte (final netlists, DEF and SPEF but
for its date line), in 1 h 8 min. The slice's sign-off then failed on its
design check alone::

    FAIL  design       13 of 14 items passed, 41 s
            fail bench/runs: 13 runs (at most 12)
    16:41:35 tme_slice: SIGNOFF FAIL tme_slice (not signed off): 26 passed; failed: design; ...

The design check takes at most twelve runs. The top already shares one run
between latency and wildcard (``+test=latency,wildcard +seed=3``), and the
partitions now do the same (commit 6f67872), so every level runs the same
twelve. E7 was stopped during the top's ECO stage. CI had not seen the fault,
since it ran the design check of the top only; it now runs each partition's
lock and design checks too, and that step fails on E7's slice bench (exit 1).

Clean build (run E8)
====================

E8 ran `make signoff` in a clean clone of commit 6f67872 on 15 cores, with no
other build beside it but the ECO's runs at two threads. Its summary::

    16:50:55 build of the partitions
    17:50:14 build-tme_slice: pass
    17:50:14 build-tme_entry: pass
    17:50:14 build of the top
    18:05:08 tme_slice: SIGNOFF PASS tme_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record (exit 0)
    18:22:18 tme_entry: SIGNOFF PASS tme_entry: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record (exit 0)
    19:14:59 build-tme_top: pass
    19:20:11 check-scan-shift: pass
    19:50:51 flat-timing: pass
    19:50:58 check-levels: pass
    19:52:09 check-four-state: pass
    19:52:12 check-passthrough: pass
    19:53:55 tme_top: SIGNOFF PASS tme_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record (exit 0)
    19:53:55 0 of 11 steps failed

It took 3 h 3 min. The partitions built in 59 min, the top in 1 h 25 min. Every
level says SIGNOFF PASS: the slice in run S50, the entry in S51 and the top in
S52. The final netlists and DEF files of all three levels are equal to E6's,
and the partitions' SPEF too but for its date line, so E8 reproduces the
layouts of release 1.2's sign-off byte for byte. The own checks beside the
top's sign-off pass (runs F12 and K10), with the figures of F10 and K9.

The partitions' benches now hold twelve runs, the compaction run among them,
and the entry and slice pass 15 of 15 items each (the twelve runs, the
design's instance, its clock and its reset), the top 17 of 17. The gate-level simulation of each partition's
synthesized and final netlists passes 24 of 24 runs. Coverage and mutants:

=========  ==============  ==============  ==================================
Level      Lines / branch  General / ctl   Survivors
=========  ==============  ==============  ==================================
tme_slice  100% / 100%     28/30 / 20/20   4, 31
tme_entry  98.1% / 97.6%   29/30 / 19/20   12, 95
tme_top    98.4% / 97.6%   30/30 / 16/20   99, 100, 106, 108
=========  ==============  ==============  ==================================

The partition survivors change no pin in the functional mode, for the reasons
in the record of runs C3, C4 and B14 (entry 12 and 95 cannot act while a post
waits, slice 4 inverts a flop only in cycles that never load it, and slice 31
differs only with test_mode high in a capture cycle). The top's survivors are
those of runs S46 to S48, for the reasons in the record of the compaction's
layout.

Release runs (S53 to S55)
=========================

The release runs ran `signoff run signoff/LEVEL.toml --release` on E8's
databases in a checkout with the locked limits beside it, at commit 4b01050.
That commit differs from 6f67872 in the CI script and in runs/signoff.csv,
neither of which a build stage reads. The first attempt, at 6f67872, failed
the record check of both partitions::

    FAIL  record       29 of 30 items passed, 0 s
            fail listed: 5 figures are not in runs/signoff.csv (--record writes them): bench_compaction_latency_cycles,
            bench_cycles_per_request_compaction, bench_post_wait_cycles, bench_post_wait_cycles_fill, bench_post_wait_cycles_longest_chain

The compaction run gives the partitions five more figures, which only E8's
--record had written. With E8's record committed (4b01050), the runs say::

    SIGNOFF PASS tme_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tme_entry: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock, goals and record checks pass at every level. This is release 1.2.

Hand-off (run H6)
=================

`make handoff` ran in the release checkout on E8's build. Its first step,
`make views`, redid no stage, since every stage's inputs at commit 4b01050
hash as they did in E8. Every level's GDS, LEF, netlist, Liberty and SPEF at
SS, TT and FF and the stand-alone SDC of each mode and corner were read back
in fresh OpenROAD sessions, and every worst setup and hold equals sign-off's
(S50, S51 and S52) to 0.0 ps in both modes at every corner. The top's lines
read::

    tme_top    func   setup  SS      +9.7           +9.7           0.0              yes
    tme_top    func   hold   FF      +10.5          +10.5          0.0              yes
    tme_top    shift  setup  SS      +553.1         +553.1         0.0              yes
    tme_top    shift  hold   FF      +10.5          +10.5          0.0              yes

`make handoff-fault` then failed on each of its three broken views (an SDC
that sources a file outside the folder, a missing SPEF, a cell that no LEF
holds), as it must.

Figures
=======

The main figures of release 1.2 are listed below, with those of release 1.1.

====================================  ==============  ==============  ============
Figure                                Release 1.1     Release 1.2     Limit
====================================  ==============  ==============  ============
runs                                  E3, S40 to 42   E8, S53 to 55
top setup / hold (ps)                 +40.5 / +10.9   +9.7 / +10.5    no violation
flat setup / hold, func (ps)          +19.4 / +9.9    +12.0 / +10.0   no violation
top port skew, clk_match / clk_pass   14.5 / 23.7     15.9 / 15.2     55.6 / 50
top IR drop, VDD / VSS                1.63% / 1.74%   1.66% / 1.74%   2%
top power (mW)                        151.0           151.2           none
entry setup / hold (ps)               +9.9 / +8.0     +6.6 / +11.9    no violation
slice setup / hold (ps)               +28.1 / +7.1    +2.3 / +10.8    no violation
entry synthesized cells               15,059          19,020          36,000
case 24 (cycles per request)          no compaction   44.9            listed miss
====================================  ==============  ==============  ============

Not run or not checked
======================

- The release runs of the partitions ran beside the top's build, and the
  top's beside E8's own top sign-off, at 3, 3 and 5 threads. Every figure of
  each equals E8's own run but the wall time of the RTL simulation.
- No fix was tried for the slice's thin setup margin (+2.3 ps), whose cause
  is in the record of the slice's setup from E3 to E6, since the released
  layout stays as it is.
