.. ============================================================================
.. 2026-12-25-top-clock-routing.rst
.. Top clock entry and global routing over the partitions
.. ============================================================================

===========================================================
Runs T1 to T5: top clock entry and routing over partitions
===========================================================

The top was taken from placement through scan, the clock tree and global
routing in trial builds of its own, on partition views written from the
partitions' clock-tree databases (run L2), with the committed flow scripts of
each step. The trials decided the clock entry of the top and a workaround in
the global router. Their databases were not kept, and their figures are
estimates from placement parasitics, so they stand in no sign-off table.

Clock entry
===========

In T1 both fast clocks entered on the south edge west of the lanes, and the
tree builder put the partitions' clock pins on one macro tree. Each clock port
drove the trunk through the port's BUFx2 driver, and one leaf buffer served
several partition pins over long wires::

     2   49.2  390.3  247.2  247.2 ^ clk_match (in)
     3   45.6   65.4   35.5  515.9 ^ clkbuf_leaf_1_clk_match/Y (BUFx8_ASAP7_75t_L)
               240.3   76.8  592.8 ^ u_slice0/clk_match (tme_slice)

The latency balancer then delayed the top's own registers to the partitions'
internal flops (353 to 423 ps behind their pins), and the registers' clock
arrived anywhere from 472 to 1,013 ps. Hold repair needed 8,756 buffers.

Two changes followed. Both fast clocks now enter on the east edge at the
crossing's height, where the horizontal channel leads to the partitions' clock
pins and the east strip to both pass-through stations. The floorplan places a
BUFx12 at each clock port and one beside each partition clock pin, so that the
tree feeds every partition pin from a buffer of its own.

=====  ==============================  ===========  =============  ==========
Run    Clock entry                     Setup (ps)   Hold buffers   clk_match
=====  ==============================  ===========  =============  ==========
T1     south-west, no entry buffers    -218.2       8,756          472-1,013
T2     east at the crossing            -158.7       6,977          869-1,023
T3     east, port and pin buffers      -11.4        4,771          595-782
T4     as T3, lane gates placed        -1.0         5,918          n/a
=====  ==============================  ===========  =============  ==========

The clk_match column gives the spread of the top registers' clock arrival at
SS after the tree. In T3 the partitions' clock pins were reached at 335 to
370 ps, so their internal flops sit within the spread of the top's own.

Pass-through lanes
==================

In T3 the timing repair of placement put a repeater on every lane, and, since
no cell can sit over a partition, all 1,088 of them landed in the 12 um
horizontal channel. Each lane gate, the synchronous reset of station 2, is now
placed under station 1 on its own lane, doubled in strength, and the net from
it to station 2 is dont_touch, so that the lane runs to station 2 without a
repeater (T4).

Global routing over the partitions
==================================

Global routing of T4 still overflowed on M3 by 188,062 and on M5 by 27,068, and
the guides of every lane ran on M3 straight over the partitions::

    133380 10830 133950 262200 M3

The congestion report gave zero capacity on every vertical edge over any
partition, M7 included, although the partitions' abstracts obstruct only M1 to
M6. The router's derated M7 resource was 428,378 of a possible 2.7 million,
the same share that the partitions remove from M3. Three trials isolated the
cause.

==========================================  ============  ===============
Trial on the T4 database                    M7 resource   Total overflow
==========================================  ============  ===============
as built                                    428,378       216,496
power grid removed                          461,442       318,095
partitions' implant obstructions removed    428,378       216,496
partitions' masters of class RING           1,835,655     1,486
==========================================  ============  ===============

The global router blocks every routing layer over a master of class BLOCK.
``flow/over_partitions.tcl`` gives the partitions class RING for each global
routing call of the top and restores BLOCK when the call returns, so placement,
repair and detailed routing see the partitions as they are. The top's routing
stage sources it through ``flow/route_tme_top.tcl``. With it, a full global
route of T4, with repair, had no overflow on any layer, with M7 at 23.9% of its
resource.

Pass-through clock branches
===========================

With the lanes routed, global-route parasitics showed hold misses of up to
149 ps between neighbouring station flops: the tree builder had spread one
H-tree over both strips, and its branches crossed the partitions without a
buffer, so one leaf arrived at 295 ps and its neighbour at 522 ps::

   8.1   30.7  283.0  521.0 ^ clkbuf_leaf_129_clk_pass_root_clock/Y (BUFx8_ASAP7_75t_L)

The floorplan now gives each station a clock branch of its own, a BUFx12 in
the east strip at the station's height, so that each tree stays in its strip.
In T5 the stations' flops are clocked at 447 to 476 ps in the north and 446 to
489 ps in the south, against 452 to 622 ps before, the tree needed 4,492 hold
buffers, and setup after the tree was +1.5 ps.

Final top (L5)
==============

The top was then built by ``make finish-tme_top`` at commit a5a0c42 on the
final views of the routed partitions (run L4), through placement (5 minutes),
scan, the clock tree (4,303 hold buffers, setup -18.4 ps), routing and final
views. Global routing with repair had no overflow, and detailed routing took
51 minutes on six threads and ended with no violation. The top's ECO stage
only places fillers, because a repair on extracted parasitics would route every
net of the top again. On the extracted parasitics the top reads as follows.

=========================  ===============
Figure                     tme_top
=========================  ===============
Cells                      18,401
Setup WNS / TNS SS (ps)    -95.5 / -450.3
Hold WNS / TNS FF (ps)     -10.9 / -554.1
Hold WNS SS (ps)           +8.3
Routing violations         0
Global route wire          486,538 um
=========================  ===============

The worst setup paths carry the synchronized engine reset from the top to the
slices' ``rst_match_n`` pins, against the partitions' 450 ps input budget.

Sign-off of the top (S6)
========================

``signoff run signoff/tme_top.toml --record`` on this layout passed structure,
equivalence, bench, gate-level simulation, coverage, mutants, placement, grid,
routing, power, corners and the constraint checks other than the ones below.
It found these misses, each now a pending row:

* slew of up to 1.305 ns on 647 pins, the station 2 inputs of the lanes, which
  run 241 um from their gates with no repeater, since the lane nets are
  dont_touch,
* setup -95.5 ps from the pass-through reset through the lanes, and hold
  -10.4 ps from rxd_in into station 1,
* 182 ps of clock slew at the pass-through reset synchronizer, which hangs on
  the clk_pass root net at the east edge,
* static IR drop of 6.57% on VDD and 14.63% on VSS against 2%,
* the entry's constant result bits, taken as asynchronous crossings and
  unconstrained endpoints, and traced as one net in LVS because they share a
  tie net inside the entry.

Not checked
===========

The trials ran on partition views from before routing, so their slack and hold
figures are not the final top's. The top has had no repair on extracted
parasitics. The DRC result of S6 was not in when this record was written.
