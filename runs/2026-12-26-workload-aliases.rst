.. ============================================================================
.. 2026-12-26-workload-aliases.rst
.. Workload run with hash aliases from MPI keys
.. ============================================================================

========================================
Run B9: workload with hash aliases
========================================

The workload run of sign-off S27 drew every key from pools that fall in
distinct buckets under the reset keys, so none of its 2,200 headers was
reissued and its 1.997 cycles per request left out the cost of an alias
(Specification, section 10.3). The run now keeps that mix unchanged as its
first part and adds two job mixes of 1,600 headers and 1,600 posts each: ranks
of a job of 384 processes, tags 0 to 127, four contexts, and 10% any_src and
10% any_tag on the posts. The first runs under the reset keys, the second
under random keys written through the register port. Aliases then come from
the draw alone. FIGURE cycles_per_request is now the slower job mix's rate,
and FIGURE reissues the REISSUES register's increase over both job mixes, read
through the register port. The Specification, section 11.2, lists every
figure of the run and its check.

Run B9 ran the bench check alone at commit 7afc45d::

    signoff run signoff/tme_top.toml --only bench --out /var/cache/tme/build_alias/so_bench -j 3

    PASS  bench        17 of 17 items passed, 49 s
    SIGNOFF PARTIAL tme_top (not signed off): 1 passed; not run: lock, design, ...

The workload run printed::

    20251.700 ns  workload, reset keys: 1600 headers, 1600 posts, 1600 results, -3 cycles over two per request
    33671.700 ns  workload, random keys: 1600 headers, 1600 posts, 1600 results, 33 cycles over two per request
    33671.700 ns  workload: 2.010 cycles per request is over 2.0, with 2 and 12 reissues under the reset and random keys
    BENCH PASS

The figures before and after the change are listed below.

=================================  =========  =============
Figure                             S27        B9
=================================  =========  =============
cycles_per_request                 1.997      2.010
reissues                           0          14
cycles_per_request_one_pass        n/a        1.997
cycles_per_request_reset_keys      n/a        1.999
cycles_per_request_random_keys     n/a        2.010
reissues, reset / random keys      n/a        2 / 12
aliased headers, reset / random    n/a        0.12% / 0.75%
wildcard posts, reset / random     n/a        17.8% / 19.5%
workload, simulated time           11.3 us    33.7 us
workload, CPU time                 0.9 s      2.5 s
twelve runs, CPU time              30.4 s     23.6 s
=================================  =========  =============

S27 ran on a busier machine, so the totals are not comparable one for one. The
twelve runs stay under the bench's 40 s. On a local build of the same sources
(Verilator with --binary --timing, the SRAM model of tests/models and a latch
model of the clock-gate cell) the workload run took 3.5 s against 1.4 s
before the change.

Cause and result
================

Under random keys 12 of 1,600 headers were reissued, and the job mix took 33
cycles more than two per request, about three cycles for each reissue, within
the cost of one to four issue slots that the specification gives. Under the
reset keys two reissues cost nothing measurable (1.999). The one-pass mix is
unchanged at 1.997, so the rate misses 2.0 through reissues alone. The miss
stands in signoff/pending as tme_top:goals:bench_cycles_per_request.

The same run on the local build with seeds 2 to 9 passed each time, with the
figures listed below.

====  ==================  ==================  ========================
Seed  cycles_per_request  Reissues, reset /   Cycles over two per
                          random keys         request, reset / random
====  ==================  ==================  ========================
2     2.003               1 / 5               -8 / 8
3     2.014               3 / 15              1 / 46
4     1.997               0 / 0               -12 / -11
5     2.003               1 / 5               -8 / 11
6     2.003               0 / 5               -12 / 8
7     2.005               1 / 7               -7 / 17
8     2.008               4 / 9               5 / 24
9     2.010               1 / 12              -7 / 32
====  ==================  ==================  ========================

New checks on bad inputs
========================

Each new check of the run was made to fail once in a scratch copy of the bench
(not committed), with a plusarg choosing the fault.

=============================================  ================================================================
Fault                                          First failure
=============================================  ================================================================
model's reissue count one high                 workload, reset keys: REISSUES went from 0 to 2, expected 3
                                               with 2 in the results
sum of the results' reissues one high          workload, reset keys: REISSUES went from 0 to 2, expected 2
                                               with 3 in the results
one-pass mix drawn from the job's ranks        workload: 1 reissues in the one-pass mix
job mixes on the one-pass pools with           workload, reset keys: 2.502 cycles per request without
res_ready high 20% of cycles                   reissues, and under random keys: 2.496 cycles per request,
                                               1588 cycles over two per request for 9 reissues
one-pass mix with res_ready high 20% of        workload: 2.514 cycles per request without reissues
cycles
=============================================  ================================================================

Not run
=======

Only the bench check ran. The goals, record, power, IR drop, gate-level,
coverage and mutant checks did not, at this level or at the partitions, which
run the same bench. Their expected changes are these:

* goals: bench_cycles_per_request is 2.010 against 2.0, under its pending row.
* record: runs/signoff.csv holds the bench figures of S27 (bench_reissues 0,
  bench_cycles_per_request 1.997) for every level, so each level's record check
  will fail until a run with --record renews them.
* power and IR drop: the power window now ends at FIGURE one_pass_end_ns,
  11,251.7 ns, which is where the S27 workload run ended, so the activity
  should be that of S27. The key to_ns was only read by signoff validate.
