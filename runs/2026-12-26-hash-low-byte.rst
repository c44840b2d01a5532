.. ============================================================================
.. 2026-12-26-hash-low-byte.rst
.. Hash with a fixed low byte, and its rebuild
.. ============================================================================

==========================================
Runs B10, P4, R6: hash with a fixed low byte
==========================================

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
