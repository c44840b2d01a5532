.. ============================================================================
.. integration.rst
.. Notes for placing the engine in the chip
.. ============================================================================

===============================
vaporetto-tme Integration Notes
===============================


1 Block
=======

vaporetto-tme is the tag-matching engine of the NIC, delivered as one hard block of
about 400 x 266 um in the ASAP7 kit, with its own partitions hardened inside it. It
also carries the NIC's 1,088-bit receive data bus from its north edge to its south
edge. The ports, handshakes and registers are specified in the Interface document,
and the design, floorplan and budgets in the Specification.

The RTL is frozen (Specification, section 8.6) and holds slot compaction with the
scan redirect on release (Specification, sections 14 and 15). Every level has been
built to GDS from a clean checkout and signed off with the release bars (runs
S81, S82 and S85 of the clean build E12). The figures below name the runs
behind them.


2 Pins and Edges
================

Every interface sits on one edge, as listed below. Positions are pin centres measured
from the block's south-west corner, as the pin placement of the top's floorplan sets
them on the die of 401.760 x 265.680 um (run L7).

==============================  =====  =================================================
Ports                           Edge   Position
==============================  =====  =================================================
hdr\_ and post\_                west   facing the entry partition, y from 122.2 to 161.8 um
res\_                           east   near the horizontal channel, y from 131.3 to 139.1 um
clk_match, clk_pass             east   at the crossing's height, y from 130.9 to 131.0 um
rxd_in                          north  at the lane's x, between x = 33.2 and 359.6 um
rxd_out                         south  at the same x as rxd_in
csr\_, clk_csr, resets, test    south  west of the lanes, x from 23.9 to 32.2 um
scan_en, scan_in, scan_out      south  east of the lanes, x from 360.6 to 369.9 um
==============================  =====  =================================================

The neighbours of the block should place their ends of the receive data bus at the
same x as the block's pins, in ascending bit order from west to east, so that the
bus needs no jog at either edge. The header and post sources connect at the west edge
and the result receiver at the east edge. The post budget is the tightest at the
pins, so the host command unit's last register should sit as close to the west edge
as the chip floorplan allows. Every pin's layer, exact position and budget are
listed in the Pin Assignment document, which is generated from the final layouts.


3 Clocks
========

The block has three clocks, clk_match, clk_pass and clk_csr, with periods given in
the Specification, section 7.1. They are mutually
asynchronous, and the block requires no phase relation between them. clk_pass must be
the clock of the receive data path that drives rxd_in and takes rxd_out. clk_match
must be the clock of the header, post and result interfaces, and clk_csr that of the
register host. In the functional mode clk_pass may stop at any time, clk_csr between
register transfers, and clk_match with no request queued or in flight and no register
transfer in progress.

The port budgets of the Specification, section 9.2, count from the mean clock arrival
at the block's port registers. The chip's clock tree must deliver each clock to the
block's clock pin with a latency that leaves those budgets intact. In the scan shift
mode every clock runs at 10.0 ns, and scan_en and test_mode must be driven low in the
functional mode.


4 Resets
========

The three resets are active low and may be asserted at any time, in any order. Each is
synchronized inside the block, and every flop behind it has a synchronous reset, so its
clock must run while the reset is asserted. Each reset must be held for at least the
minimum length shown below, derived in the Specification, section 7.3. The match
reset is counted in clk_csr cycles, because the register side of the register
crossing must see it.

===========  ===========  ==============  ==============================================
Reset        Domain       Minimum length  Clears
===========  ===========  ==============  ==============================================
rst_match_n  clk_match    40 ns           ring, posted receives, queues, pipeline, result
                                          queue, counters, CTRL, STATUS, hash keys
rst_csr_n    clk_csr      40 ns           the register transfer in progress
rst_pass_n   clk_pass     4 ns            both pass-through stations (rxd_out low)
===========  ===========  ==============  ==============================================

No order is required between them. A reset of one domain leaves the others running,
and its effects at the pins are given in the Interface document, section 7. After
power-up each of the three must be asserted for its minimum length, with its clock
running, before the block is used, since no flop has an asynchronous reset.

Inside the block each partition registers the synchronized match reset once more
before it fans out (Specification, section 7.3), so hdr_ready and post_ready fall at
most four clk_match cycles after rst_match_n falls. After rst_match_n ends, the block
clears its tables before it accepts a header or a post (Interface, section 7.1). CTRL.enable is 1 after the reset, so
the hash keys can only be changed after software has written it to 0.


5 Pass-Through
==============

The receive data bus runs through the block on 1,088 M7 lanes over the two slice
columns, with station 1 in the north strip and station 2 in the south strip. rxd_out is
rxd_in delayed by exactly two clk_pass cycles. The block's vertical M7 tracks lie at
0.128 um, twice the kit's pitch, so that no two M7 wires run closer than 0.096 um and
each lane's coupling to its neighbours stays small; the gaps between lane bundles hold
the block's power via stacks.
The chip must not route over the block on M7 or below. The bus's input and output
budgets are given in the Specification, section 9.2.


6 Scan and Test
===============

Every flop is a scan flop, and the block has 48 scan chains, each of one clock domain,
with scan_in and scan_out on the south edge. The chains are listed below.

=========  =================  =========  ======  ===============
Scan bits  Level              Domain     Chains  Flops per chain
=========  =================  =========  ======  ===============
[31:0]     u_slice0 to 3      clk_match  8 each  599 to 600
[39:32]    u_entry            clk_match  8       543 to 544
[42:40]    top                clk_match  3       350 to 351
[46:43]    top                clk_pass   4       544 to 545
[47]       top                clk_csr    1       89
=========  =================  =========  ======  ===============

Slice k uses bits 8k to 8k + 7. During shift scan_en is held at 1, and test_mode
at 1 holds every clock gate open (Specification, section 7.4). The shift mode is
timed with every clock at 10.0 ns. Each chain shifts on its own domain's clock, so
the tester must run all three clocks during shift. In the functional mode both
scan_en and test_mode must be held at 0. The scan shift check simulates the final
netlists with scan_en and test_mode at 1, every reset released and the three clocks
tied to one shift clock, and shifts a pattern through every chain at once (run
K8).


7 Power
=======

The block has one supply, VDD, and one ground, VSS. It is fed from bump sites on M9,
with a mesh of horizontal M8 straps and vertical M9 straps, each net's straps 1.6 um
wide every 10.8 um on both layers. M8 and M9 above the block belong to the block's
grid. The bump plan that sign-off assumes has a bump of each net every 43.2 um in both
directions, in rows 21.6 um apart that alternate between the nets, each bump a 16 um
pad centred on a strap of the other net and landing on the two M9 straps of its own
net beside it (Specification, section 8.5). The chip's bumps must land there, or the
chip's grid must join the block's M9 straps at least as densely.

The static IR-drop limit of 3% per rail is used up inside the block (1% in the
partitions, 2% at the top level), measured from the bump sites. Any drop in the chip's
own grid ahead of the bumps is outside this budget. The block's power is measured from
the activity of the workload's one-pass mix (Specification, section 11.2), with each
SRAM taken as 1.5 mW at full access on top of its
Liberty power: 28.1 mW for each slice (run S81) and 20.0 mW for the entry (run
S82). The whole block takes 151.3 mW in the workload (run S85).


8 Hand-Off Views
================

``make handoff`` builds the final views of every level and writes the hand-off
views into build/handoff, one folder for each partition and one for the top. The
files of a level (LEVEL) are listed below. They are built by the flow and are never
committed.

=======  ===================================  ==========================================
View     Files                                Content
=======  ===================================  ==========================================
GDS      LEVEL.gds                            final layout, the top with its partitions
LEF      LEVEL.lef                            abstract, with pins and obstructions
Liberty  LEVEL_SS.lib, _TT.lib, _FF.lib       timing model at each corner
netlist  LEVEL.v                              Verilog netlist, with scan stitched
SPEF     LEVEL_SS.spef, _TT.spef, _FF.spef    parasitics extracted from the final
                                              database at each corner
SDC      LEVEL.MODE.CORNER.sdc                constraints of the functional (func) and
                                              scan shift (shift) modes at each corner
=======  ===================================  ==========================================

Each SPEF is extracted in a session of its own with the kit's extraction rules, as
the final stage extracts. The ASAP7 rules hold a single process model, so the three
files carry the same resistance and capacitance and differ only in their header
date. The corners differ only in the Liberty of the cells and of the level.

The SDC stands alone. The project's constraints count each port budget from the mean
clock arrival at the level's registers, and name the register nearest that mean as
a reference pin through a helper of the sign-off installation. The hand-off SDC is
written from those constraints on the final layout, and replaces each reference by
that register's clock arrival, early for -min and late for -max, so that every port
delay is a number against the clock edge with clocks propagated. The arrival
changes with the corner, so each mode has one SDC for each corner, and its header
names the reference registers and their arrivals. The SDC holds plain SDC commands
and object queries only, with no file path, variable or other Tcl, which the writer
checks. A partition's SDC holds its port budgets, one set for all four slices, and
the path delay bounds and false paths of the top are those of its constraints,
where each has its reason.

The views are then read back in fresh OpenROAD sessions, one for each level, mode
and corner (flow/handoff_read.tcl). The netlist is linked against the kit's LEF and
Liberty and, at the top, against the partitions' hand-off LEF and Liberty, and the
SDC and SPEF are read. A session fails on any error or warning, on a view that is
missing, on an SDC that does not stand alone, on a cell without a LEF or timing
view, on a driver without parasitics and on an unconstrained endpoint. In the
functional mode the slack at every endpoint of a port path must also equal that of
the project's constraints within 0.01 ps. The pins of each level's netlist, LEF and
Liberty at every corner must agree (flow/handoff_macro.tcl). Worst setup and hold
slack at each corner are finally compared with each level's sign-off report, and a
difference of more than 5 ps fails the target. ``make handoff-fault`` shows the
read-back failing on an SDC that sources a file outside the folder, on a missing
SPEF and on a cell that no LEF holds.

In shift, OpenSTA passes no rising clock edge through the kit's clock gate while its
test enable is held at 1, so with scan_en held at the port the registers behind
gates are left unclocked. The writer and the read-back therefore hold the scan
enable at the scan flops' own SE pins, and leave out the gates' test-enable checks,
whose pin is constant in shift. The SDC itself keeps scan_en held at the port.

On the final layouts of run E12, every view reads back and times as sign-off timed
it (run H10, make handoff on E12's build), and ``make handoff-fault`` fails on each of
its three broken views as it must (run H11). The worst slack of the top is listed
below, in ps, with sign-off run S85. The partitions read back equal to runs
S81 and S82 in the same way, with no difference at any corner.

=====  ==================  ========  ========  ==========
Mode   Check               Hand-off  Sign-off  Difference
=====  ==================  ========  ========  ==========
func   setup at SS         +23.4     +23.4     0.0
func   hold at FF          +12.7     +12.7     0.0
shift  setup at SS         +604.6    +604.6    0.0
shift  hold at FF          +12.7     +12.7     0.0
=====  ==================  ========  ========  ==========

The views are timed at SS, TT and FF with the kit's Liberty for the cells and the
typical-only SRAM model, so every figure through an SRAM is an estimate. What was
not run on the views: no chip-level timing with the chip's own clock latency, no
chip-level DRC or LVS with the block placed, and no dynamic IR-drop analysis.

The timing models list the supply pins VDD and VSS as plain inputs without
capacitance, as OpenROAD's model writer does, while the LEF marks them as supplies.

The pin assignment of every level, with each pin's budget, is given in the Pin
Assignment document (``make pins``), and the derivation of the partition budgets in
the Partition Port Budgets document. A Liberty view that rests on the typical-only
SRAM model is an estimate.

A partition's Liberty view gives each input pin's setup and hold check as one value,
taken with an ideal transition at the pin. Each input pin therefore carries a
max_transition of 320 ps, the kit's limit on the first cell inside, less what the
pin's own net inside the partition adds (at most 77.8 ps in the slice and 57.7 ps in
the entry, run E12), and a top that holds every partition pin to it stays within the kit's
limit inside. The view still does not show what a slow net into a partition costs in
setup or hold inside it: on the layout of run L17 the top's own sign-off passed a path
into u_slice2 that missed setup by 86.5 ps timed flat, since its net reached the
slice's pin with 958 ps of transition (run F4). The block's top therefore ends with a
repair on flat timing across both levels (flow/flat_eco.tcl), and the flat check
(make flat-timing), which also counts slew, capacitance and fanout violations across
both levels, is part of its sign-off. A chip that builds on the partitions' views
should time the block flat too, with each partition's netlist and SPEF under every
copy (read_spef -path).

9 Known Limits
==============

The block has the following known limits:

* A post waits for a slot only while 1,024 receives are posted, or while slot
  compaction frees one. With CTRL.enable at 1 and res_ready high throughout the wait,
  and no reissue, that takes at most W = 43 + 14 j + floor((j + 15) / 16) cycles,
  where j is the number of receives from the head to the first free slot once the
  freeing header's release is made, 58 cycles at j = 1 and 14,415 at j = 1,022
  (Specification, section 15.6). Each reissue of a header issued before the post is
  taken adds 10 cycles.
* A post needs up to j moves, for example about 1,020 for the second post after the
  newest two receives of a full ring are matched. While compaction runs, headers are
  issued once every 14 cycles inside a chain of moves. The workload of case 24 of
  the compaction run needs one move per post (one long-lived receive at the head,
  the others matched oldest first, each header followed by a post) and runs at
  16.013 cycles per request (Specification, section 10.3). This miss is listed.
* A header that meets a hash alias is reissued, which adds latency for each reissue
  and takes issue slots from new requests. The latency bound of 17
  cycles and the rate of one request every two cycles hold for requests resolved in one
  pass (Specification, section 10). A mix of MPI keys runs at 1.999 cycles per request
  under the reset and random hash keys, with 0.12% of its headers reissued (run B10),
  and at up to 2.002 with other random draws (Specification, section 10.3).
* The SRAM Liberty is typical only, so SRAM timing figures are estimates.
* Every level is signed off with the release bars (runs S81 to S85 from the clean
  build E12). The flat timing across both levels passes in both modes at SS and FF
  with no slew, capacitance or fanout violation (run K19: setup +12.0 ps,
  hold +10.3 ps). The sign-off configurations list no open item.
