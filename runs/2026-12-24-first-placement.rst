.. ============================================================================
.. 2026-12-24-first-placement.rst
.. First placement of every level at full size
.. ============================================================================

============================================
Run P1 to P3: first placement of every level
============================================

The three levels were built from a clean checkout by ``make clean place`` at
commit e104e30, with the functional constraints of each level, in 15 minutes
and 49 seconds on six threads. The partitions were synthesized alone, and the
top was placed with the partitions' abstracts and their SS timing views written
from the placed partitions.

Results
=======

The table below gives the figures at placement, read from
``build/LEVEL/reports/4_place_area.rpt`` and ``4_place_timing.rpt``.

==================  ==============  ==============  ==============
Figure              tme_slice       tme_entry       tme_top
==================  ==============  ==============  ==============
Cells synthesized   21,491          16,366          9,121
Cells placed        24,687          18,591          15,094
Flops, all scan     4,799           4,348           3,319
Clock gates         47              115             7
Cell area (um2)     3,869           3,144           2,258
Outline (um)        148.2 x 115.6   54.9 x 231.1    399.2 x 265.7
Utilization         53.8%           52.6%           not a target
WNS / TNS (ps)      -2.1 / -12.7    -2.1 / -2.1     0.0 / 0.0
SLVT share          0.1%            0.0%            0.4%
==================  ==============  ==============  ==============

The worst slice path runs from the registered commit index to a row-hold flop,
through the snoop compare of cycle 11::

    Startpoint: commit_index_q[1]$_DFF_P_
    Endpoint: u_hold.g_entry[3].g_field[0].g_half[0].held[1]$_DFF_P_
                                -2.1   slack (VIOLATED)

The worst entry path is the head advance over the allocation bitmap::

    Startpoint: u_ring.head[0]$_SDFFE_PN0P_
    Endpoint: u_ring.head[10]$_SDFFE_PN0P_
                                -2.1   slack (VIOLATED)

Both lie within 5% of the 1.111 ns period, which was the aim at placement.

Decisions
=========

Each partition's outline was sized from its synthesized cell area at 54%
utilization, with 10% added for the buffers that placement and repair bring in.
The slice then placed at 53.8% and the entry at 52.6%.

In a first top placement the placer pulled both pass-through stations to the
middle of the die, since their flops connect only to pins. The station flops
are now placed on their lanes in the north and south strips by the floorplan
script, and the clk_pass paths have 30 ps of slack.

The CI checks found 6,404 supply pins of repair buffers left unconnected in the
placed slice. ``global_connect`` now runs after every repair step, and the
check passes.

Not checked
===========

Hold, clock trees, routing, IR drop and DRC were not run. The SRAM figures rest
on the kit's typical-only Liberty and are estimates.
