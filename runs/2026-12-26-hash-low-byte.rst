.. ============================================================================
.. 2026-12-26-hash-low-byte.rst
.. Hash with a fixed low byte, and its rebuild
.. ============================================================================

==============================================================
Runs B10, P4, R6 and E3: hash with a fixed low byte, and sign-off
==============================================================

Run B9 measured the job mix of the workload run at 2.010 cycles per request
under random hash keys, with 12 of its 1,600 headers reissued, against 1.999
and 2 reissues under the reset keys. The reset keys make each bucket the XOR
of the field's bytes, so ranks, tags and contexts below 256 fall in distinct
buckets and only ranks from 256 up alias. Random keys mix the low byte too,
and an 8 x 8 key matrix drawn at random is singular about seven times in ten,
so small tags and ranks then shared buckets with each other.

The hash now takes each field's low byte unchanged and adds the keyed parity
of the bits from 8 up (Specification, section 2.4). Bits [7:0] of every key
word read zero and ignore writes, and the reset values lose their low byte,
so the reset hash is the same function as before. Values that differ only in
their low byte can no longer alias under any keys, and for values that differ
above it a random key still gives a shared bucket with a chance of 1 in 256.
The reference model of the testbench follows the new rule, and the registers
run writes a nonzero low byte into every key word and checks that it reads
back zero. Built against the old RTL, that check failed on all 24 key words,
and the registers and alias runs failed at once.

Run B10: bench on RTL
=====================

Run B10 ran the bench check at the sources of commit 43ad745::

    signoff run signoff/tme_top.toml --only bench -j 1 --out /var/cache/tme/hashbench

    PASS  bench        17 of 17 items passed, 159 s
    20251.700 ns  workload, reset keys: 1600 headers, 1600 posts, 1600 results, -3 cycles over two per request
    33621.700 ns  workload, random keys: 1600 headers, 1600 posts, 1600 results, -3 cycles over two per request

=================================  =========  =========
Figure                             B9         B10
=================================  =========  =========
cycles_per_request                 2.010      1.999
reissues                           14         4
cycles_per_request_one_pass        1.997      1.997
cycles_per_request_reset_keys      1.999      1.999
cycles_per_request_random_keys     2.010      1.999
reissues, reset / random keys      2 / 12     2 / 2
aliased headers, reset / random    0.12% /    0.12% /
                                   0.75%      0.12%
latency_cycles                     13         13
=================================  =========  =========

The workload run was repeated by hand with seeds 2 to 9 on the bench binary of
that run, outside sign-off, since the sign-off configuration runs seed 1 only.
Two of the eight draws miss the rate by their reissues:

====  =================  =================  ==================  ========
Seed  Reset keys         Random keys        cycles_per_request  Reissues
====  =================  =================  ==================  ========
2     1.997, 1 reissue   1.999, 2           1.999               3
3     2.000, 3           2.001, 4           2.001               7
4     1.996, 0           1.997, 0           1.997               0
5     1.997, 1           1.999, 2           1.999               3
6     1.996, 0           1.996, 0           1.996               0
7     1.998, 1           1.998, 1           1.998               2
8     2.002, 4           1.997, 1           2.002               5
9     1.998, 1           1.996, 0           1.998               1
====  =================  =================  ==================  ========

The remaining aliases come from ranks 256 to 383, each of which shares a
bucket with one rank below 256 under any keys. 384 ranks cannot fall in 256
buckets without sharing, so the miss of seeds 3 and 8 is listed in the
Specification, section 10.3, and the rate goal, which the bench's seed 1
meets, leaves signoff/pending.

Run P4: the entry placed
========================

The entry synthesizes to 15,059 cells and 2,693.6 um2 after scan
replacement, against 16,214 cells and 2,881.1 um2 before: 198 key flops and
the AND terms of the low key byte in both hash units are gone. The derivation
of section 8.1 of the Specification would then shrink the core to 52.704 x
226.800 um and move every pin of the entry at the top, so the floorplan
scripts now build each partition's frozen die and report the derived outline
beside it::

    outline                  54.432 x 231.120 um
    cells                    15059
    utilization              45.8 %
    derived outline          52.704 x 226.800 um core, frozen die 54.432 x 231.120 um

Placement of the entry at four threads (make place-tme_entry THREADS=4, in a
scratch copy of the sources) ended at a worst setup slack of -4.4 ps with ideal
clocks (TNS -11.8 ps), on the ring's head pointer path that also led at
placement before (+0.7 ps in run E2, where the stages after placement
brought the entry to +15.5 ps at sign-off). Placed utilization is 49.8%.

Run R6: the slice's frozen outline
==================================

The slice's derivation gives its frozen die exactly. Its floorplan and
placement at the sources of commit 43ad745, at the Makefile's seven threads,
are byte for byte those of run E2::

    db0a1fbb7ba22bd78cf50f30fe6e6d47c4e33fc16314b8052b6b71ce0554a769  2_floorplan.odb (both)
    ff3b0970dec51a2280cf034486894cd9b7f279533415f77528e020b5314487cf  4_place.odb (both)

Run E3: make signoff from a clean clone
=======================================

Run E3 cloned commit d036a31 (the hash, the frozen outlines and the flat
repair's count of clock buffers) into /var/cache/tme/run_e3 and ran make
signoff there at the Makefile's thread counts, from 19:04:57 to 22:57:53
(3 h 53 min). An early sign-off run of the entry, started by hand beside the
slice's build, failed the structure check on six register write-data bits
that no register stores any more::

    FAIL  structure    6 of 7 items passed, 35 s
            fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[1], reg_wdata[3], reg_wdata[4], reg_wdata[5], reg_wdata[6] and 1 more

The entry's sign-off configuration now lists them with their reason (commit
a260683), and the clone pulled that commit at 20:10, before the script's
first sign-off step. No build stage reads either file that the commit
changes. The script's summary::

    20:28:41 build-tme_slice: pass
    20:28:41 build-tme_entry: pass
    20:44:17 tme_slice: SIGNOFF PASS tme_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record (exit 0)
    20:58:15 tme_entry: SIGNOFF PASS tme_entry: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record (exit 0)
    22:07:34 build-tme_top: pass
    22:15:06 check-scan-shift: pass
    22:39:09 flat-timing: pass
    22:39:22 check-levels: pass
    22:40:49 check-four-state: pass
    22:40:53 check-passthrough: pass
    22:57:53 tme_top: SIGNOFF PASS tme_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record (exit 0)
    22:57:53 0 of 11 steps failed

The slice's databases are those of runs L11 and E2 byte for byte
(6_final.odb 813263e9...). The entry's placement equals run P4's figures
(-4.4 ps with ideal clocks), and its later stages closed it as before:

=========  ===================  ===================
Stage      E2 entry (SS / FF)   E3 entry (SS / FF)
=========  ===================  ===================
5_2_cts    +3.0 / +3.7          +8.2 / +3.6
5_3_route  -2.5 / -0.7          -11.7 / +0.6
5_4_eco    -21.5 / +11.2        -12.9 / +6.9
5_5_fix    +15.5 / +11.0        +10.2 / +7.7
sign-off   +15.5 / +11.6 (S31)  +9.9 / +8.0 (S38)
=========  ===================  ===================

The top's flat repair found every session passing in its first round, added
18 hold buffers to reach its 10 ps hold margin, and no clock buffer, since no
register clock pin read over 55 ps on its extraction::

    flat eco: round 1, 0 repeaters, 0 cells to SLVT, 18 hold buffers, 0 clock buffers
    Cells moved to SLVT: 0; repeaters and hold buffers added: 18; clock buffers added: 0

The sign-off figures of each level are listed below (S37, S38, S39), with the
top of run L21 (S35) for comparison.

==============================  ==========  ==========  ==========  ==========
Figure                          S37 slice   S38 entry   S39 top     S35 top
==============================  ==========  ==========  ==========  ==========
verdict                         PASS        PASS        PASS        OPEN
setup at SS (ps)                +28.1       +9.9        +40.5       +30.7
hold at FF (ps)                 +7.1        +8.0        +10.9       +13.4
worst slew (ns)                 n/a         n/a         0.270       0.319
clock slew at TT (ps)           33.5        41.1        50.6        36.2
port skew, clk_match (ps)       44.4        38.4        14.5        20.7
IR drop, worst rail             0.65%       0.45%       1.74%       1.74%
power (mW)                      28.2        19.4        151.0       151.2
cycles_per_request              1.999       1.999       1.999       2.010
mutants, general / control      93.3 / 95   93.3 / 90   96.7 / 90   96.7 / 90
==============================  ==========  ==========  ==========  ==========

Flat timing F9 passes in every session, with no slew, capacitance or fanout
violation: functional setup +19.4 ps at SS and hold +9.9 ps at FF, shift
+629.1 ps and +9.9 ps. The own checks K8 pass: scan shift through 8, 8 and 48
chains, SLVT share 2.7%, 1.3% and 1.3%, routed utilization 62.5% and 56.6%,
the four-state simulation and the pass-through check.

CI (.ci/run with no HOME, on a clean clone of a260683) passed, 8 steps of 8,
in 15 min 30 s.

Run H4, make handoff-only on E3's views in its clone, wrote every level's
GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF and the stand-alone SDC of
each mode and corner, and read each back in a fresh OpenROAD session. Every
worst setup and hold equals S37, S38 and S39 to 0.0 ps in both modes at every
corner (top: func +40.5 / +10.9 ps, shift +629.1 / +10.9 ps). make
handoff-fault then failed on each of its three broken views (an SDC that
sources a file outside the folder, a missing SPEF, a cell that no LEF holds),
as it must.

Release runs S40, S41 and S42 ran signoff run --release on E3's databases in
the project's checkout at commit e80037a, with the locked limits beside it and
E3's record::

    SIGNOFF PASS tme_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tme_entry: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock, goals and record checks pass at every level (the top's record: 32 of
32 figures as E3 recorded them). This is release 1.1.

Not run in E3: the lock check, since the clone has no locked limits beside it
(signoff lock passes in the project's checkout).
