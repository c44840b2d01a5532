.. ============================================================================
.. 2026-12-24-bench-mutants.rst
.. First bench and mutant run on the full RTL
.. ============================================================================

==========================================
Run B1: first bench and mutants on the RTL
==========================================

``signoff run signoff/tme_top.toml --only lock,design,bench,mutants -j 6`` was
run on the RTL of commit 1c1fa4e. It took 12 minutes and 35 seconds.

Results
=======

All twelve bench runs passed in 19.4 s of simulation. The figures were::

    bench_cycles_per_request=1.997 bench_reissues=0 bench_latency_cycles=13
    bench_reissue_latency_cycles=21 mutants_percent=80 control_mutants_percent=90

The mutant check failed: 24 of 30 mutants in the general draw were caught
(at least 26 are needed), and 18 of 20 in control logic. The survivors were:

- three in the slice's wrapped half of the match vector (slots below the start
  in slot order but after it in ring order),
- one in the release of one slot's allocation bit, visible only after more
  than one lap of the ring at high occupancy,
- one in one slot's reservation mask,
- one in one prefix bit of the slice's first-two find,
- two control survivors, a clock-gate enable stuck on for an idle register and
  a register-bus address load that differs only while the address is stable.

Fix
===

The bench gets directed cases for each observable survivor: a wrapped full
ring with the head near slot 600, several laps of the ring near full, long
bursts of headers on one key at both issue phases, and irregular holes among
receives of one key. The design and the draw are not changed.

Run B2
======

With those cases, ``signoff run signoff/tme_top.toml --only
design,bench,mutants -j 6`` on commit 513d2d7 took 12 minutes. All twelve runs
passed in 27.2 s of simulation, and the mutant check passed::

    mutants_percent=96.67 control_mutants_percent=90.0

The table below compares the two runs.

==========================  ======  ======
Figure                      B1      B2
==========================  ======  ======
General draw caught         24/30   29/30
Control draw caught         18/20   18/20
Bench simulation time (s)   19.4    27.2
==========================  ======  ======

One general survivor is left: the release of one slot's allocation bit with
one address bit stuck, in the entry's ring. Deferred matching at occupancies
from 1 to 1,008 over four laps did not expose it, so it may not be observable
at the pins, but its proof did not finish and it is not shown to be
equivalent. The two control survivors of B1 remain, for the reasons given
above.
