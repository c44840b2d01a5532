.. ============================================================================
.. runs.rst
.. Table of flow and sign-off runs
.. ============================================================================

====
Runs
====

Every run that decided something is listed below, failed ones too. Timing is
setup at the SS corner (0.63 V, 100 C) with 5% derates, 10% on the SRAM and the
specification's uncertainty. Hold is not analysed before the clock tree.
Overflow and DRC are global and detailed routing figures, which do not exist
before routing. Area is the standard-cell area without taps.

=====  ==========  =========  ==========  ===========  ========  =========  ======  ========  =====  ==========  ==================================
Run    Date        Commit     Level       Stage        WNS (ps)  TNS (ps)   Hold    Overflow  DRC    Area (um2)  Record
=====  ==========  =========  ==========  ===========  ========  =========  ======  ========  =====  ==========  ==================================
P1     2026-12-24  e104e30    tme_slice   placement    -2.1      -12.7      n/a     n/a       n/a    3,869       `First placement <2026-12-24-first-placement.rst>`_
P2     2026-12-24  e104e30    tme_entry   placement    -2.1      -2.1       n/a     n/a       n/a    3,144       `First placement <2026-12-24-first-placement.rst>`_
P3     2026-12-24  e104e30    tme_top     placement    0.0       0.0        n/a     n/a       n/a    2,258       `First placement <2026-12-24-first-placement.rst>`_
B1     2026-12-24  1c1fa4e    tme_top     bench        n/a       n/a        n/a     n/a       n/a    n/a         `First bench and mutants <2026-12-24-bench-mutants.rst>`_
B2     2026-12-24  513d2d7    tme_top     bench        n/a       n/a        n/a     n/a       n/a    n/a         `First bench and mutants <2026-12-24-bench-mutants.rst>`_
C1     2026-12-24  43b573b    tme_top     coverage     n/a       n/a        n/a     n/a       n/a    n/a         lines 99.4%, branches 98.9%; not yet in CI
L1     2026-12-24  2c0e2bd    tme_slice   gl. route    -103.3    -47,322.5  -21.6   0         n/a    4,317       `Slice clock tree and routing <2026-12-24-slice-cts-route.rst>`_
=====  ==========  =========  ==========  ===========  ========  =========  ======  ========  =====  ==========  ==================================
