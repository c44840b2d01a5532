.. ============================================================================
.. spec.rst
.. Specification, floorplan and clocking of the engine
.. ============================================================================

===========================
vaporetto-tme Specification
===========================


1 Design
========

vaporetto-tme is the MPI tag-matching engine of an HPC NIC. Each NIC has one.
The host posts receives, each with a source rank, a tag, a communicator context
and a receive handle. For every message header that arrives from the network,
the engine finds the oldest posted receive that the header matches and returns
that receive's handle, so that the NIC can place the payload without help from
host software.

Headers arrive from the NIC's packet path and posts from the host command unit,
both at the west edge. Results leave at the east edge. The die also carries the
NIC's 1,088-bit receive data bus from the north edge to the south edge through
two pipeline stations, and a register port on the south edge.

The engine is built in the ASAP7 kit. Its match clock runs at 900 MHz, it takes
one header or post every two cycles (450 million requests per second), and it
holds up to 1,024 posted receives.

The design has one top level and two partition types, shown in the table below.
The four slice instances are one hardened block, closed once against one set of
constraints. Partitions are instantiated without parameter overrides.

=========  ==========  ====================  =================================================  ================  =========
Level      Module      Instances             Contents                                           Cells             SRAMs
=========  ==========  ====================  =================================================  ================  =========
top        tme_top     1                     merge, command and result stations, east result     9,116             0
                                             queue, register port, reset synchronizers,
                                             pass-through stations
partition  tme_slice   u_slice0 to u_slice3  bucket tables, valid and wildcard bitmaps, row      21,485 each       6 each
                                             hold, find
partition  tme_entry   u_entry               ingress queues, hash, issue, ring, allocation      16,362            4
                                             bitmap, replay buffer, entry store, verify,
                                             result queue, registers and counters
total                                                                                           111,418           28
=========  ==========  ====================  =================================================  ================  =========

The RTL is frozen at this revision, and the outline is fixed with it (section
8.6). The cell counts in this table are those of the synthesized netlists, with
the SRAMs counted apart (runs P1 to P3). Sections 12 and 13 give the measured
figures of synthesis, placement and simulation, each with its run.


2 Function
==========

2.1 Posts and headers
---------------------

A post becomes a posted receive. It carries a context, a source rank, a tag, a
receive handle and two wildcard flags (any_src, any_tag). A header carries a
context, a source rank, a tag and a message identifier. The field layouts are
given in the Interface document, section 4.

A header matches a posted receive when the contexts are equal, the source ranks
are equal or the receive has any_src set, and the tags are equal or the receive
has any_tag set. Of all the receives that it matches, the header takes the oldest,
which is the one accepted first. Its result then carries that receive's handle and
slot with status match, and the receive is removed. The slot is the one that the
receive holds when it is matched, which slot compaction can make a later slot than
the one that it was posted into (section 14.7, rule 10). When no receive matches, the result has status no match and the posted receives
are unchanged. Every accepted header gets exactly one result.

2.2 Ordering
------------

Requests take effect in the order in which they are accepted at the pins. A post
and a header accepted in the same cycle take effect post first, so that header
can match that post. Results leave in the order in which their headers were
accepted.

Inside the engine, requests are issued to the match pipeline in acceptance order,
and the issue order is the matching order. A hash alias reissues headers without
changing this order (section 5.5).

2.3 Capacity
------------

Posted receives occupy slots of a ring. The capacity is 4 x SLOTS_PER_SLICE, which
is 1,024 at the planned SLOTS_PER_SLICE of 256. A post takes the slot at the tail.
Until the first tail step of slot compaction (section 14.3) since the last match
reset, the n-th post accepted since that reset (n = 0, 1, 2 and so on) therefore
takes slot n mod 1,024. After a tail step the slot depends on when compaction ran,
which only the engine knows. Slot s belongs to slice s mod 4, where it has the local
index s div 4.

The ring runs from the head, the oldest slot still allocated, to the tail, the next
slot to be allocated. A slot that is freed in the middle of the ring is reused only
after the head has passed it. While a receive stays posted in slot s, no post is
accepted once the tail has come round to s again, even if other slots are free.
The frozen RTL had this limit (Design Review, case 10), and slot compaction
(section 14), now in the RTL, closes it. Headers are never held by a full
ring, because only matches can free it. With slot compaction, headers can be held
while a post waits for a slot and the compaction unit holds a move or can step the
tail (section 14.7, rule 8), but not while it scans or waits for a match, so a ring
whose every slot holds a receive is still freed by matches.

SLOTS_PER_SLICE is a constant of the package. The design allows 128, 256 or
384. It is set after the first synthesis to the value whose cell and SRAM count
comes nearest the stated size. The capacity follows the constant, and the rate does
not change. A slice holds SLOTS_PER_SLICE/128 SRAMs per table.

2.4 Hash
--------

Each key field is reduced to an 8-bit bucket index by an H3 hash with programmable
keys whose low byte is fixed. Bit b of the bucket (b = 0 to 7) is bit b of the field
XOR the parity of the field's bits from 8 up ANDed with key word b of that field. The
field's low byte therefore enters the bucket unchanged, and two values that differ
only in their low byte never share a bucket, whatever the keys. Only values that
differ above bit 7 can share one, and the keys decide which. For two such values a
key word drawn at random gives a shared bucket with a chance of 1 in 256, as a full
H3 hash does. Source ranks, tags and contexts are small numbers in most MPI jobs, so
they alias only with values 256 or more away (section 10.3).

The source and tag keys are 32-bit words and the context keys 16-bit words. Bits
[7:0] of every key word read zero and ignore writes. The default keys make each
bucket the XOR of the field's bytes. Keys and their reset values are listed in the
Interface document, section 5. A key write takes effect only while the engine is
disabled and empty.


2.5 Hash alias and reissue
--------------------------

The slices find candidates from bucket bits alone. A receive whose three buckets
equal the header's, with a wildcarded field counting as equal, but whose keys do
not match the header is a hash alias. When the oldest candidate is an alias, the
header is reissued with its search resuming just after the aliased slot.

The result is therefore always the one defined in section 2.1, and an alias costs
only time. A header is reissued once for every alias that is older than its match,
or once for every alias when nothing matches. Only receives posted before the header
and not taken by an earlier header count. The count is returned in the result's
reissues field, saturating at 15, and added to the REISSUES register. Headers that
are replayed only because an older header aliased (section 5.5) do not count. The
cost of a reissue is given in section 10.3.


3 Partitions
============

3.1 Slice (tme_slice)
---------------------

Slice k owns the slots s with s mod 4 = k. It holds one table for each key field
(source, tag, context), and each table is two SRAMs, one for local slots 0 to 127
and one for local slots 128 to 255. The SRAM address is the bucket index, and bit j
of half h's row stands for local slot 128h + j. A row bit is set while a live
receive in that slot has that bucket in a field that is not wildcarded.

The slice contains the following logic:

* Three flop bitmaps (valid, any_src, any_tag) of SLOTS_PER_SLICE bits each.
* A stage pipeline that keeps each request's kind, identifier, buckets, index and
  wildcards from cycle 5 to cycle 11, so that the slice knows which request reaches
  its table write.
* A row hold of four entries, selected by the command identifier, each holding the
  six rows (768 bits) that its request read.
* The match vector, (src_row | any_src) & (tag_row | any_tag) & ctx_row & valid &
  ~reserved, registered in cycle 5.
* A find that returns the first two set bits of the vector in ring order from the
  local start. It is built in two levels of 16-bit groups to close at 1.111 ns.
* Reservation registers with epochs, and the table clear after reset.

3.2 Entry (tme_entry)
---------------------

The entry partition registers headers and posts at its west pins and holds them in
a header queue and a post queue of four places each. Every accepted request gets an
acceptance sequence number. Two H3 units hash the header and the post fields.

The issue arbiter runs on the even phase of a free-running phase bit. It issues, in
this priority, pending reissues from the replay buffer in order, and then the older
of the two queue heads. A header is issued only when it holds a result credit and a
free replay-buffer place. When the oldest request has to wait, every younger request
waits behind it. The command identifier is the issue slot number mod 4, so that a
slice's row-hold entry is reused exactly eight cycles later.

The ring is kept as a head and a tail pointer of 11 bits, the slot index and one
wrap bit. An allocation bitmap holds one flop per slot. The entry store holds the
full keys, handle and wildcards of every slot in four SRAMs, with slot s at address
s div 4 of SRAM s mod 4, in the same bit layout as the post. The replay buffer holds
up to eight issued headers until they resolve. The verify stage compares the
winner's entry with the header, and a result queue and eight result credits cover
the path to the east edge. The control register, the status register, the counters
and the hash keys live here, behind a register bus from the top.

A header command carries its three buckets, the head at its first issue (the head
snapshot), a start age (0 at first issue, or the resume point after an alias), a
limit age (tail minus head at its first issue, 0 to 1,024), the global start slot
and the current epoch. A reissued header keeps its head snapshot and limit age. A
post command carries its slot, buckets and wildcards.

3.3 Top (tme_top)
-----------------

The top contains the command station, which registers the entry's command in cycle
3 and decodes it for each slice. A header goes to all four slices and a post only to
the slice that owns its slot. The index sent to slice k is the post's local slot
(slot div 4), or for a header the local start ((start + 3 - k) div 4) mod
SLOTS_PER_SLICE.

The merge takes each slice's first candidate, or its second where the first is the
previous winner (section 5.3). It forms the global slot g = 4l + k and the age
(g - head) mod 1,024, keeps candidates whose age is at least the start age and below
the limit age, and chooses the least age. The winner goes to the entry and, as a
reservation, to the winner's slice. A merge pipeline carries each command's head
snapshot, ages and epoch from cycle 3 to cycle 7.

The top also contains the commit decode (plain wires from the entry to the slices),
the result station, the east result queue of eight places with its output registers,
the credit return to the entry through two flops, the register port and its
crossing, the three reset synchronizers and the two pass-through stations. In the RTL
every scan_out is tied to zero, because the chains are stitched in the layout.

The result bits that are zero in every result (the reserved bits 13:0, status bits
20:19 and slot bit 31) are tied to zero at the top's result station rather than taken
from the entry's pins. Taken from the pins, they reached station flops with no timed
path, which sign-off read as 17 unconstrained endpoints and unlisted crossings, and the
entry's shared tie net joined three of its result pins in the top's layout (run S6).


4 Cycle Plan
============

The table below follows one header without contention. Cycle 0 is the cycle in which
hdr_valid and hdr_ready are both high. A value registered in cycle N is loaded at the
rising edge that ends cycle N.

=====  ============  =======================================================================
Cycle  Unit          Action
=====  ============  =======================================================================
0      entry         header registered at the entry's input
1      entry         hash, header queue
2      entry         issue on the even phase (one cycle of wait on the odd phase), command
                     registered
3      top           command station registered, with the decode for each slice
4      slice         command registered, SRAM read address presented from the same input
5      slice         SRAM data, wildcard OR, post bypass, valid AND, reservation mask, match
                     vector registered, row hold loaded
6      slice         first two set bits from the local start, candidates registered
7      top           merge with previous-winner check and age range, winner registered
8      entry, slice  entry SRAM read address presented, reservation registered in the
                     winner's slice
9      entry         entry data, key compare, commit, alias or no match registered with the
                     result
10     top, slice    result station registered, commit and epoch registered in the slice
11     top, slice    result enters the east queue, slice presents the table write
12     pins          res_valid high
=====  ============  =======================================================================

Issue happens only on even cycles of the phase bit, so every table read (cycle 4)
falls on an even cycle and every table write (cycle 11) on an odd one. No two
requests meet on a single-port bucket SRAM, whatever the traffic. The entry store is
written by a post in its cycle 3 and read by a header in its cycle 8, so it has the
same property.

A post follows the same cycles. It reads the SRAMs of its slot's half for its fields
that are not wildcarded in cycle 4, sets its slot's valid and wildcard bits in cycle
5, and in cycle 11 writes the rows back with its slot bit set. A committed header
writes, in its cycle 11, the rows of the winner's half in the winner's slice with the
slot bit cleared, for every field that the post did not wildcard.


5 Hazards and Ordering Rules
============================

A match clears its slot's bit by reading a row in cycle 4 and writing it back in
cycle 11, because the SRAMs have no write mask. With a request issued every two
cycles, up to three younger requests read the same row before the older write takes
effect. Pipelining cannot remove this read-clear loop, so it is closed by the rules
below. The Murphi models described in the Protocol Models document must confirm
these rules before the RTL is written.

5.1 Row hold and snoop
----------------------

Each request keeps the rows that it read until its own write. Every table write in a
slice is broadcast inside the slice, and a held row with the same table, half and
bucket is replaced by the written data. A write therefore always carries the latest
row with one bit changed, and no update is lost. In cycle 5 a write presented in the
same cycle is loaded into the row hold instead of the SRAM data.

5.2 Post bypass
---------------

A header whose SRAM read is presented before a post's write takes effect must still
see that post. These are the posts of the same slice issued 2, 4 and 6 cycles before
the header, which are in their cycles 7, 9 and 11 when the header is in cycle 5. For
each field that the post does not wildcard, the post's slot bit is ORed into the
header's row where the bucket indices are equal. The post's valid and wildcard bits
are set in its cycle 5, early enough for every later header.

5.3 Previous winner
-------------------

The winner of the header issued two cycles earlier is reserved only in that header's
cycle 8, which is too late for the mask in the next header's cycle 5. Each slice
therefore reports its first two set bits, and the merge takes the second where the
first equals the previous winner. The previous winner counts only if that header has
the same epoch and found a winner. The header issued four cycles earlier is already
masked by its reservation.

5.4 Reservations and epochs
---------------------------

A winner is reserved in its slice from cycle 8 and masked from every later lookup.
Each reservation carries its header's epoch, and it is kept only while that epoch
equals the current one. A commit turns the reservation into a cleared valid bit. An
alias advances the epoch, and the slices drop every reservation of an older epoch,
including one that arrives after the alias.

5.5 Alias, squash and replay
----------------------------

An alias squashes every younger header in flight by advancing an epoch (3 bits) that
every stage compares. A younger header cannot be spared in general, because its
winner may be a slot that the aliased header's retry must take first. A squashed
header does nothing at verify, so it produces no result, commit or alias.

The replay buffer keeps every header from its first issue until it resolves.
Headers resolve in issue order, so an aliasing header is always the oldest entry. On
an alias the epoch is advanced in cycle 9, the oldest entry's start age becomes the
aliased slot's age plus one, and its reissue count is incremented. Every entry is
then reissued in its original order with the new epoch, ahead of any new request,
each with its original head snapshot and limit age. Posts are never squashed, and the
limit keeps a reissued header from matching a younger post.

5.6 Slot reuse and the allocation bitmap
----------------------------------------

The allocation bit of a slot is set when a post is issued and cleared when the
commit's table write is presented in cycle 11, which the entry knows because it
makes the commit. The head advances over clear bits only, by at most one slot per
cycle and never past the tail. A post is accepted only when a slot is reserved for
it, which holds while the number of posts accepted but not yet issued is below the
free count, 1,024 - (tail - base). The base is the head snapshot of the oldest header
in flight, or the head when none is in flight. An age base is therefore never
overtaken by a new post.

5.7 Full ring
-------------

A post is held with post_ready low while no slot can be reserved for it. Headers keep
flowing, so that matches can free the ring. Slot compaction holds headers only in the
cases of section 14.7, rule 8, and never while every slot holds a receive. Head, tail, start and limit carry the
wrap bit, so a full ring has a limit age of 1,024 and differs from an empty one.

5.8 Reset and table clear
-------------------------

After rst_match_n ends, every slice writes zero to rows 0 to 255 of its six SRAMs,
one row per cycle and all six together, and then raises init_done. The top registers
the AND of the four init_done outputs as tables_ready, and hdr_ready and post_ready
stay low until it is high. The bitmaps and reservations are cleared by the
synchronous reset, and every clock gate is held open while the reset is asserted so
that the reset reaches gated flops.

5.9 Loop length
---------------

The read in cycle 4, the reservation in cycle 8 and the write in cycle 11 are fixed,
and the wires between them are budgeted now. Stations that the layout needs are added
only before the slice's command register (cycles 1 to 3) or on the result path after
cycle 9. Such a station moves no part of the loop, and it adds a cycle of latency.

5.10 Model findings
-------------------

Both protocol models run to completion without error (the Protocol Models
document gives their sizes and run figures). They found one fault in a
statement of the rules, not in the design: a reservation that is only masked
while its epoch differs comes back when the epoch counter wraps, and then hides
a live post from a later header. A reservation of another epoch must therefore
be cleared, as rule 4 states and the slice does.

Writing the models settled the following rules, which the design keeps:

* A reservation loaded in cycle 8 wins over a commit's release in the same
  cycle.
* The new epoch reaches the slices in the aliasing header's cycle 10, so the
  epoch wires carry no station.
* A post writes, rather than ORs, its slot's any_src and any_tag bits in
  cycle 5.
* The replay buffer keeps each head snapshot with its wrap bit.
* A post is accepted only while posts waiting to issue are fewer than the free
  slots counted from the oldest head snapshot.
* A header takes a result credit only at its first issue.
* A header is reissued exactly once for each older live post in its buckets
  whose keys differ.
* An aliasing header is always the oldest entry of the replay buffer.

Each fix of section 5, removed from a copy of a model, gives a counterexample.
Those counterexamples are the bench cases listed in the Protocol Models
document.


6 Memories
==========

Every SRAM is the kit's fakeram_256x128, behind the wrapper tme_sram_256x128. It is a
single-port memory of 256 words of 128 bits without a write mask, 16.72 x 84.0 um,
with all signal pins on its left edge in M4 and an obstruction on M1 to M4. The table
below lists the memories at SLOTS_PER_SLICE = 256.

=====================  =====  ============  ========================  ====  =====
Memory                 Count  Address       Word                      Read  Write
=====================  =====  ============  ========================  ====  =====
bucket table, low      12     bucket index  local slots 0 to 127      4     11
bucket table, high     12     bucket index  local slots 128 to 255    4     11
entry store            4      slot div 4    keys, handle, wildcards   8     3
=====================  =====  ============  ========================  ====  =====

The read and write columns give the request cycle in which the address is presented.
Each slice has three low and three high tables, one of each per key field.

The SRAM's Liberty has a typical view only (0.7 V, 25 C). SRAM timing figures are
therefore estimates, and timing applies a 10% derate to the SRAM instances at every
corner. For power and IR-drop analysis each SRAM is taken as 1.5 mW at full access
(an estimate), which is added on top of the power in the Liberty. That makes the
analysis conservative. The 28 SRAMs together give 42 mW by this assumption.


7 Clocking, Reset and Test
==========================

7.1 Clocks
----------

The design has three clock domains, listed below. They are mutually asynchronous.

=========  ========  =========  =====================================================
Clock      Period    Frequency  Drives
=========  ========  =========  =====================================================
clk_match  1.111 ns  900 MHz    both partitions, merge, stations, east queue, match
                                side of the register port
clk_pass   1.000 ns  1.0 GHz    the two pass-through stations only
clk_csr    10.0 ns   100 MHz    register side of the register port
=========  ========  =========  =====================================================

In the scan shift mode every clock runs at 10.0 ns. Each partition receives
clk_match at its own clock port and builds its own tree, and the top tree drives the
partition clock ports and the top's own registers.

Inside a partition the SRAM clock pins are taken off the tree while it is built and
then hung on the register tree, each behind a BUFx12 of its own, at the level whose
arrival lies nearest the registers' mean. The tree builder leaves a branch's buffer
where the branch leaves its parent, so a branch that reaches far leaves runs its
wire unbuffered. A buffer whose leaf buffers see more than 60 ps of slew at their
inputs is therefore moved halfway towards their centroid. In the slice this moves the
two buffers of the plain registers' branch that feed the port registers at the
crossing (run L11).

At the top the tree builder hangs the result queue's seven clock gates on leaves at
the plain registers' depth, so the registers behind them arrived one gate and two
buffer levels late: 698 to 702 ps at SS in the tree's estimate against a plain mean
of 627 ps, 60.3 ps over the port registers' mean at sign-off, and the cause of a hold
miss from station_data into the gated entries (run S23). After the tree, each group
of gates on one leaf net is fed from the ancestor net of that leaf whose estimated
arrival at the gated registers lies nearest the plain registers' mean (within 2 ps,
run L12). The register-port flops of clk_csr stand in two clusters 50 to 90 um from
their leaf buffer; each cluster of register clock pins over 60 ps of slew in the
tree's estimate gets a BUFx8 of its own at the cluster, fed from the same leaf net.
Setup and hold are then repaired again.

7.2 Crossings and synchronizers
-------------------------------

Only the register port and the reset synchronizers cross between domains. All
synchronizers sit behind the wrapper tme_sync and have two stages.

The register port crosses from clk_csr to clk_match by a four-phase handshake. The
register side raises a request flag, which the match side synchronizes, and the
match side answers with an acknowledge flag, which the register side synchronizes.
The registers that hold the address, the write data and the read data have no reset.
Address and write data change only while both flags are low, and read data only
before the match side raises its flag, so a reset on either side never alters data
that the other side is capturing. Every crossing path, and every asynchronous input,
is bounded by a maximum delay of 1.0 ns with no hold check.

The pin-level handshake and the register map are given in the Interface document,
sections 3 and 5.

7.3 Resets
----------

The three resets (rst_match_n, rst_pass_n, rst_csr_n) are active low. Each may be
asserted at any time at its pin and is synchronized into its own domain, where every
flop has a synchronous reset, because no ASAP7 scan flop has an asynchronous one. Each
clock must therefore run while its reset is asserted. A reset of one domain clears
that domain only:

* rst_match_n clears the ring and every posted receive, the queues, the pipeline, the
  replay buffer, the result queue, the counters, CTRL, STATUS and the hash keys, and
  then starts the table clear of section 5.8. It also clears the compaction unit
  (scan pointer, held move and move register).
* rst_pass_n clears both pass-through stations, so rxd_out is driven to zero.
* rst_csr_n abandons a register transfer. The match side completes or drops its half
  without a hang, and the register side starts a new transfer only after the match
  side's half has returned to idle.

A reset must last at least four cycles of the slowest clock whose logic or
synchronizer has to see it. One cycle covers the phase of the pin edge, two cover the
synchronizer and one the synchronous clear. A match reset also clears the match side
of the register crossing, and the register side must see that flag drop, so it is
counted in clk_csr cycles. The resulting minimum lengths are shown below.

===========  ===================  =========================  ==============
Reset        Slowest clock        Derivation                 Minimum length
===========  ===================  =========================  ==============
rst_match_n  clk_csr (crossing)   4 x 10.0 ns                40 ns
rst_csr_n    clk_csr              4 x 10.0 ns                40 ns
rst_pass_n   clk_pass             4 x 1.0 ns                 4 ns
===========  ===================  =========================  ==============

Inside each partition the synchronized match reset is registered once at the
partition's edge before it fans out. Taken straight from the port, the reset's fan-out
to the 4,800 flops and clock gates of a slice took 926 ps where the port budget of
450 ps leaves 627 (sign-off run S5, setup -265.5 ps), and the entry missed by 83 ps
(run S4). With the register, the port sees one flop and the fan-out has a whole cycle.
The partitions therefore enter and leave reset one clk_match cycle after the top's own
match logic, the entry and the slices together. hdr_ready and post_ready, which the
entry drives, fall at most four cycles after the pin: one for the pin's phase, two for
the synchronizer, one for the partition's register, and the port's own register
clears on the following edge. The match reset's minimum length, set by the register
crossing, is unchanged.

The resets may be asserted alone or together, in any order. What each reset shows at
the pins, in mid-transfer and in the first cycle after it ends, is specified in the
Interface document, section 7.

7.4 Clock gating
----------------

Clock gates are the kit's ICG behind the wrapper tme_clock_gate. The test enable of
every gate is scan_en OR test_mode, and every gate is held open while its domain's
reset is asserted.

7.5 Scan
--------

Every flop is a scan flop (SDFHx1), and every chain holds flops of one clock domain
only, at most about 600 of them. Each partition brings out eight chains, shared out
by flop count within its single domain, clk_match. The top's own eight chains are
given to its domains by the top's flow settings, three to clk_match, four to clk_pass
and one to clk_csr. No chain ends on a synchronizer's first stage.

The allotment is shown below. Flop counts are measured, for the partitions by the
stitching of the placed partitions (with the flop totals of runs P1 and P2), and for
the top by a trial stitching of the placed top.

==============  =========  ======  ===========  ===============  =====================
Level           Domain     Chains  Flops        Flops per chain  scan_in bits at top
==============  =========  ======  ===========  ===============  =====================
u_slice0 to 3   clk_match  8 each  4,799 each   599 to 600       [31:0], 8 per slice
u_entry         clk_match  8       4,348        543 to 544       [39:32]
tme_top         clk_match  3       1,052        350 to 351       [42:40]
tme_top         clk_pass   4       2,178        544 to 545       [46:43]
tme_top         clk_csr    1       89           89               [47]
total                      48      26,863
==============  =========  ======  ===========  ===============  =====================

Slice k uses scan_in and scan_out bits 8k to 8k + 7.

Chains are stitched by location after placement. After the clock tree is built, the
flops of each chain are regrouped by the clock net that drives them, which keeps
shift paths between neighbours on one leaf and cuts the hold buffers on them, while
each chain keeps its flops, length and ports.

SDFHx1 has only an inverted output, so each stage takes the QN of the stage before it
at SI and inverts the shifted data. A bit therefore leaves at scan_out inverted when
its chain holds an odd number of flops.


8 Floorplan
===========

8.1 Outline
-----------

Each partition is sized for 54% utilization, where utilization is the standard-cell
area divided by the core area less the SRAMs and their halos. The floorplan script of
each partition derives the outline from the synthesized netlist after scan
replacement, with taps left out. It grows that cell area by 10% for the buffers that
placement and repair add, divides it by the target utilization and adds the area that
the SRAMs keep out. Each SRAM keeps out its own area with one 2 um halo in each
direction (18.72 x 86.0 um), because its other halos lie outside the core or against
the back of its neighbour.

The core keeps the shape of the plan, 148:114 for the slice, whose width was set by
its row of six SRAMs, and 56:240 for the entry, whose height was set by the two slice
rows and the channel between them. The height is rounded up to a multiple of 1.08 um
(two double rows), so that mirrored copies stay on the row grid. The width then
follows from the area and is rounded up to 0.432 um, which is a multiple of both the
site and the M5 pitch. A lower bound on the width holds the SRAMs with pin channels
of 12 um (six SRAMs and three channels in the slice, two and one in the entry), and
neither partition reaches it.

The derivation is shown below with the cell areas of the synthesis at commit
86736aa, which carries the reset register of section 7.3 (run L6). Areas are in
um\ :sup:`2` and lengths in um.

==========================================  ==================  ==================
Quantity                                    tme_slice           tme_entry
==========================================  ==================  ==================
cell area after scan replacement            3,600.4             2,881.1
grown by 10%                                3,960.4             3,169.2
placeable area (/ 0.54)                     7,334.1             5,868.9
SRAM keep-out                               6 x 1,609.9         4 x 1,609.9
required core area                          16,993.5            12,308.5
aspect (width : height)                     148 : 114           56 : 240
core height, in steps of 1.08               114.480             230.040
core width, in steps of 0.432               148.608             53.568
least width for the SRAMs                   136.512             45.792
==========================================  ==================  ==================

The die is built from the partition outlines, the strips and the channels. Channels
are 12 um at most, so the top script rounds them down to the grid, 11.664 um across
(0.432 um steps) and 11.880 um up (double rows). The strips are not sized by
utilization. They hold the stations, the result queue and the register port, and
their widths, set in the top script, bring the die to 3:2. The west strip is 0.432 um
wider than the 4 um planned, so that the pins on the east edges of u_slice0 and
u_slice2 lie in global-routing cells (0.57 um) that reach past the slices' edge: with
that edge 0.024 um past a cell boundary, those pins fell in cells that the slices'
obstruction fills, and global routing ended with 80 overflows (run L7). The sum is shown below,
in um.

================  =======  ================  =======
West to east      Width    South to north    Height
================  =======  ================  =======
west strip        4.432    south strip       10.000
u_entry           54.432   slice row         115.560
channel           11.664   channel           11.880
slice column      149.472  slice row         115.560
crossing          11.664   north strip       10.000
slice column      149.472
east strip        18.000
sum               399.136  sum               263.000
core, rounded up  399.168  core, rounded up  263.520
die               401.760  die               265.680
================  =======  ================  =======

The core edges are rounded to the same grids, and the top's pin margin of 1.08 um
becomes 1.296 um on the west and east sides and 1.080 um on the south and north
sides. A partition's core is its die less 0.432 um on the west and east sides and
0.540 um on the south and north sides, where the edge rails get their vias. The die is
401.760 x 265.680 um, a ratio of 1.512. With the partitions placed on the track grid,
the channels measure 11.984 um between the entry and the slices, 11.688 um at the
crossing and 11.880 um between the slice rows (run L7).

The measured outlines and utilization of every level are shown below (runs L6 and
L7). At floorplan the utilization is that of the synthesized cells, before the growth
that placement brings.

=========  =================  =================  ======  =========  ======
Level      Die (um)           Core (um)          Target  Floorplan  Placed
=========  =================  =================  ======  =========  ======
tme_slice  149.472 x 115.560  148.608 x 114.480  54.0%   49.0%      53.8%
tme_entry  54.432 x 231.120   53.568 x 230.040   54.0%   49.0%      53.4%
tme_top    401.760 x 265.680  399.168 x 263.520  none    9.5%       11.0%
=========  =================  =================  ======  =========  ======

Placement grew the slice's cell area by 9.8% and the entry's by 8.9%, so both place
just below the target. The top logic takes 2,289.4 um\ :sup:`2` of cells after
placement, the 1,088 lane drivers included, in the 20,805.1 um\ :sup:`2` of channels
and strips left free by the partitions and their halos.

The outlines are frozen with the RTL, because the locked limits bound each
partition's die area. The floorplan scripts still derive the outline as above and
report it beside the frozen one, but they build the frozen one. With the hash of
section 2.4, whose key words have no low byte, the entry synthesizes to 15,059 cells
and 2,693.6 um\ :sup:`2`, 1,155 cells and 187.5 um\ :sup:`2` below the figures above,
and would derive a core of 52.704 x 226.800 um. It is built in its frozen outline at
45.8% at floorplan (run P4). The slice's derivation gives its frozen outline exactly,
and its floorplan and placement are unchanged byte for byte (run R6).


8.2 Partition placement
-----------------------

The slices stand in two rows and two columns around a central crossing, with the
entry in the west column. The sketch below shows the arrangement.

::

     north pins: rxd_in
    +------------------------------------------------------------------+
    | north strip: pass-through station 1                              |
    +--+-------+---+-----------------+---+-----------------+-----------+
    |  |       |   | u_slice0  R0    |   | u_slice1  MY    |           |
    |  |       |   | SRAMs north     |   | SRAMs north     | east      |
    |  |       |   +-----------------+   +-----------------+ strip:    |
    |  | u_    |    horizontal channel, crossing at centre | result    |
    |  | entry |   +-----------------+   +-----------------+ queue,    |
    |  |       |   | u_slice2  MX    |   | u_slice3  R180  | res_ pins |
    |  |       |   | SRAMs south     |   | SRAMs south     |           |
    +--+-------+---+-----------------+---+-----------------+-----------+
    | south strip: station 2, register port, resets, scan              |
    +------------------------------------------------------------------+
     west pins: hdr_, post_    south pins: rxd_out, csr_, clocks, resets, scan

The placement of each instance is given below, as measured in run P3. The origin
is the lower-left corner of the outline from the die's south-west corner, after the
floorplan script has snapped it to the row and track grid.

=========  ===========  ==================  =================  ==================================
Instance   Orientation  Origin (um)         Size (um)          SRAMs
=========  ===========  ==================  =================  ==================================
u_entry    R0           (5.296, 17.280)     54.864 x 231.120   two facing pairs
u_slice0   R0           (72.144, 138.816)   148.176 x 115.560  one row along the north edge
u_slice1   MY           (232.008, 138.816)  148.176 x 115.560  one row along the north edge
u_slice2   MX           (72.144, 11.376)    148.176 x 115.560  one row along the south edge
u_slice3   R180         (232.008, 11.376)   148.176 x 115.560  one row along the south edge
=========  ===========  ==================  =================  ==================================

In each slice the three SRAMs of each half stand side by side, so that the AND for
that half is bit-aligned, and the copies are mirrored so that every slice's signal
pins sit at the corner nearest the crossing. The entry's four SRAMs
stand in two facing pairs with about 12.5 um of logic between their pin edges. Its
header and post pins face the west edge, its command, winner, commit and result pins
face the horizontal channel, and its register bus faces the south strip.

8.3 Channels and stations
-------------------------

Channels between partitions are at most 12 um wide, snapped down to the grid as
derived in section 8.1 (11.664 um across and 11.880 um up), and hold no partition
logic. The merge, the command, winner and result stations and their repeaters are
placed in the channels near the crossing (x from 220.320 to 232.008 um, y from
126.936 to 138.816 um). Elsewhere a channel carries only repeaters. The east strip
holds the result queue and its output registers. The north strip holds the
pass-through reset synchronizer, and the south strip the register port, the other
two reset synchronizers and the scan ports.

Two loop paths run the length of the horizontal channel, the winner from the merge to
the entry and the commit from the entry to the slices, each about 170 um. Each must
close in one cycle with repeaters in the channel, and both are budgeted in the
Partition Port Budgets document.

8.4 Pass-through
----------------

The 1,088 lanes of the receive data bus run straight from rxd_in[i] on the north edge
to rxd_out[i] on the south edge at the same x, on M7 over the two slice columns.
Station 1 is placed in the north strip and station 2 in the south strip, each at its
lane's x. Bits are ordered by ascending x from west to east, with bits 0 to 543 over
u_slice0 and u_slice2 and bits 544 to 1087 over u_slice1 and u_slice3.

The lanes run on M7 tracks laid at 0.128 um, twice the kit's pitch (below); there
they need 139.3 um of M7, spread over the 296 um of the two slice columns, which is
47% of those tracks. The gaps between lane bundles hold the power via stacks. No top
cell can sit over a partition, so a lane runs about 241 um between its stations
without a repeater, and placed timing must show that this fits in the 1.0 ns period.
Each lane is driven by a BUFx12f placed under station 1 beside the lane's gate (the
synchronous reset of station 2): the gate alone, at its strongest size, left 647
lanes over the slew limit of 0.32 ns, up to 1.305 ns (run S6). No lane lies over a
channel or strip. Global routing still sent the lanes within about 13 um of a
vertical channel down that channel on M3 and M5 (83 lanes in run S14, up to 1.03 ns
of slew), so before each detailed route every lane's guides are replaced by a via
stack at each end and one M7 column between them. On minimum-width M7 a lane has
about 3.25 kohm. Inside a guide column the detailed router takes any free track, so
on the kit's M7 tracks neighbouring lanes lay on adjacent tracks for their whole
length, and the coupling between them (31.3 fF of lane 0's 47.9 fF) took the slew at
station 2 to 0.33 to 0.55 ns at SS (runs L11 and S23). The top's vertical M7 tracks
are therefore laid at 0.128 um, twice the kit's pitch, before each global route of
the top, so that no two M7 wires lie closer than 0.096 um, where the extraction rules
give a quarter of the coupling at 0.032 um. The lanes take about 2.4 of the 4.5
tracks in each 0.57 um column of the global router's grid. With this the lanes read
at most 249.2 ps at SS in the flow's extraction (run L12, against 550.8 ps before).
M7 keep-outs beside every lane (run T9) and a double-width, double-spacing rule on
the lanes (runs T8 and T10) were tried first and dropped: the first left detailed
routing at five markers, the second ran it about six times slower.

The coarser M7 leaves the top's other nets less room over the partitions, and the
global router sends some of them round a partition through the strips and channels
on M2 and M3 (total wire length 554 mm against 484, run L12).
With nothing of M7 held back, in place of 25%, the global router kept them on M7, but the detailed router then did
not converge in the channels (run L14). The top's ECO stage instead repairs slew,
and gives each two-pin net whose load still reads over 90% of the slew limit after
its reroute a buffer for each full 100 um of routed path, spread along the path, so
that the buffers stand in the strip or channel that the detour follows (runs L15 and
L16).

Nets into a partition are judged by no slew limit at the top, and the partitions'
timing views take each input pin's check with an ideal transition, so the top's own
sign-off does not see what a detour into a partition costs inside it. The top's scan
ports lie on the south edge and the slices' pins face the middle channel, and the net
from scan_in[19] into u_slice2 ran 415 um round u_slice3 and reached the slice's pin
with 958 ps of transition: timed flat, that path missed setup by 86.5 ps (run F4).
The top's last stage (flow/flat_eco.tcl) times its routed database flat with the
partitions' final netlists and SPEF, as the flat check does, gives each two-pin net
into a partition pin over 90% of the slew limit a repeater for each full 100 um of
its routed path, moves the top cells of paths short of 15 ps of flat setup slack, or
of 10 ps in the top's own view, to their SLVT twins, and puts hold buffers before the
top's load pins of paths short of 10 ps of flat hold slack, within the setup slack of
the paths through them. Only the nets that it touches are routed again. In run L18 it
put 62 repeaters on 32 nets, 31 of them scan inputs, moved 48 cells to SLVT and added
52 hold buffers; flat setup went from -86.5 to +25.6 ps and flat hold from -3.9 to
+10.1 ps, and the top's own setup from +2.6 to +26.9 ps in the flow's extraction.

Nets that the top sends to several partition inputs (commit_index, epoch, the
command's bucket fields, cmd_any_tag and test_mode) ran from one driver to pins that
stand up to 82 um apart along the channel, and timed flat, 59 partition input pins
read more than the kit's 320 ps of transition at SS, up to 525.8 ps (run F6). The
floorplan therefore puts a BUFx2 beside each partition input pin on a net that
reaches more than one partition input, just outside the partition's halo, and marks
the stub from it to the pin dont_touch, so that placement buffers only the trunk to
these drivers (227 of them, 54 for each slice and 11 for the entry). Each
partition's timing view gives every input pin a max_transition of 320 ps less the
transition that the pin's own net adds inside the partition (at most 77.8 ps in the
slice and 57.7 ps in the entry, run E12), so that the top's repair and its sign-off hold each
partition pin to a limit. The top's stages read each partition's fast view at FF.
The top's ECO places the repeaters of a routed detour from the driver towards the
load, each in front of the load on the net that feeds it, since the net's name stays
with the load's side when a buffer is inserted (run L19 placed them in reverse).
The flat repair also gives the top's register clock pins that read over 55 ps of
slew on its extraction a BUFx8 at their centroid, fed from the same leaf net, since
the tree stage splits off a far cluster on its placement estimate only: in run E2
the fifteen register-port flops of clk_csr, 44 um from their leaf buffer, read up to
61.0 ps at TT in sign-off (run S32, limit 60 ps).

clk_pass enters on the east edge at the crossing's height. Each station has a branch
of its own, driven by a BUFx12 in the middle of its strip, and the tree feeds the two
branch buffers over equal lengths. Driven from the east strip, the 200 um wire along
the strip to the south station's own tree ran on M2 and took 159 ps at FF against 73
ps at the north (run S14), which was the cause of the stations' hold misses. Clock
nets at the top are routed on M4 to M7. rst_pass_n enters on the south edge west of
the lanes.

Each clock port drives a BUFx12 placed at its pin, so that the port's driver never
carries the trunk. Each partition clock pin has a BUFx12 of its own in the channel
beside it, which the tree feeds. Both are placed by the floorplan script.

8.5 Layers and power grid
-------------------------

Layers are assigned as shown below.

==========  ==========  ==================================================
Level       Signals     Power
==========  ==========  ==================================================
partitions  M1 to M6    rails, straps on M1 to M6, pins as M6 straps
top         M1 to M7    M5 and M6 straps in top areas, M8 and M9 mesh
==========  ==========  ==================================================

Partition power pins are horizontal M6 straps, placed symmetrically about the
partition's centre line so that mirrored copies share the top's grid. Top M8 straps
run horizontally over them and join them by stacked vias through M7, which are placed
only outside the pass-through lanes. M9 straps run vertically. In the channels and
strips the cells' rails join M5 and M6 straps under the M8 and M9 mesh. The
top is fed from bump sites on M9, which are given to sign-off as power sources.

The top's grid is as follows.

* M7 columns, each a VDD and a VSS strap of 0.544 um, stand outside the lanes at a
  pitch near 21.6 um that puts a column over the middle of each slice (22.836 um,
  seven pitches between the two slice columns' middles). Sign-off's drop analysis
  draws a partition's current into the middle of each of its M6 pins, and with the
  columns 4.5 and 8.4 um off those middles the slices read 38 and 46 mV of VDD drop
  (run S6). The entry's middle lies 0.7 um from a column.
* M6 straps of each net every 5.4 um in the top's own areas, so that a 12 um channel
  holds two of each. At 10.8 um the horizontal channel held no VSS strap, its rails
  ran to the vertical channels, and VSS dropped 102 mV there (run S6).
* M8 and M9 carry no signals, so each net has a 1.6 um strap every 10.8 um on both.
* The bumps stand in rows 21.6 um apart, one net to a row, each row's bumps 43.2 um
  apart and alternate rows shifted by half that, so that each net has a bump every
  43.2 um in both directions. A bump is a 16 um pad centred on a strap of the other
  net, which lands on the two M9 straps of its own net beside it; sign-off takes it
  as feed points every 2 um along those strap pieces (54 bumps a net, 864 points).

* The top's grid keeps 0.9 um from the partitions' top and bottom edges, 0.1 um less
  than the placement halo. At 1.0 um the channel's M5 straps ended 3 nm short of the
  via landing on the channel's lowest rail, a VSS rail 1.044 um above the south
  slices, which was then fed only from the vertical channels: 65.1 mV of VSS drop at
  its middle (run S14).

The static IR-drop limit of 3% per rail is shared between the levels, because their
drops add. Each partition is allowed 1% and the top 2%.


8.6 RTL freeze
--------------

The RTL is frozen at this revision. The outline of section 8.1 is fixed with it, and
the die and core of each level join that level's locked limits. A later change to the
RTL needs a reason from a report, a review or a failing test, and each such change is
recorded in a run record with its reason. Note that the floorplan scripts derive each
partition's outline from its synthesized cell area, so a change that alters that area
can also alter the outline, which must then still meet the locked figures.

Changes after the freeze:

==========================================  =============================================
Change                                      Reason
==========================================  =============================================
The match reset is registered once at each  Sign-off runs S4 and S5: setup -83.2 ps and
partition's edge (section 7.3)              -265.5 ps on the reset fan-out, which cannot
                                            fit the 627 ps left inside the partition
The top ties the always-zero result bits    Sign-off run S6: 17 unconstrained station
(section 3.3)                               flops, unlisted crossings and an LVS short
                                            through the entry's shared tie net
==========================================  =============================================

The first change moved the outlines through the derivation of section 8.1: the
slice's synthesized cell area rose by 82.3 um\ :sup:`2` (2.3%, 576 more cells; which
logic grew was not analysed) and its width from 148.176 to 149.472 um; the entry's fell by 13.5 um\ :sup:`2` and its
width from 54.864 to 54.432 um. The die grew from 399.168 to 401.328 um in width, a
ratio of 1.511, and to 401.760 um when the west strip was widened by 0.432 um to
keep the west slices' pins clear of the global router's blocked cells (section 8.1).


9 Budgets
=========

9.1 Corners, derates and uncertainty
------------------------------------

Timing is checked at the corners listed below, in both modes, with extracted
parasitics.

======  =======  ===========  ===================================================
Corner  Voltage  Temperature  Use
======  =======  ===========  ===================================================
SS      0.63 V   100 C        setup closure, hold
FF      0.77 V   0 C          hold closure, setup
======  =======  ===========  ===================================================

Every corner applies a 5% OCV derate, early and late, on cells and nets, and 10% on
the SRAMs, whose Liberty is typical only. The clock uncertainty is listed below.

=========  ======  ========  ====
Clock      Mode    Setup     Hold
=========  ======  ========  ====
clk_match  func    33.4 ps   8 ps
clk_pass   func    30 ps     8 ps
clk_csr    func    300 ps    8 ps
all        shift   300 ps    8 ps
=========  ======  ========  ====

The setup figure is 3% of each period, rounded up for clk_match (3% of 1.111 ns is
33.3 ps).

9.2 Port budgets at the pins
----------------------------

Each budget is the part of the period used outside the die, and it applies to both
directions of an interface. The table below also shows what is left inside after the
setup uncertainty.

=============  =========  ======  =========  ===========
Interface      Clock      Period  Outside    Left inside
=============  =========  ======  =========  ===========
header         clk_match  1111    450        628
post           clk_match  1111    610        468
result         clk_match  1111    500        578
pass-through   clk_pass   1000    500        470
register port  clk_csr    10000   4000       5700
scan (shift)   per chain  10000   4000       5700
=============  =========  ======  =========  ===========

All figures are in picoseconds. Every port is driven by a BUFx2_ASAP7_75t_R and loaded
with 4 fF. Every top-level input goes to a flop and every output comes from one, so
that no path runs from pin to pin. The post interface has the least left inside,
because the host command unit is farther away, and the entry's input registers are
therefore placed at the west pins.

9.3 Partition port budgets
--------------------------

Every partition output comes from a flop, and every partition input goes to a flop or
an SRAM pin, so each crossing between partitions has a full cycle, shared between the
two sides and the top's wire. One set of budgets applies to all four slices. The
budget table for every partition port, and the comparison of budgeted against flat
slack on the slice ports, are kept in the Partition Port Budgets document.

9.4 Threshold voltage
---------------------

Flops and clock buffers use LVT cells. RVT cells are used where slack allows, and SLVT
cells on critical paths only, at most 32% of the cells at each level.

9.5 Cell ceilings
-----------------

The ceiling of each level is twice its estimate, as listed below.

=========  =================  =======
Level      Estimate (cells)   Ceiling
=========  =================  =======
tme_slice  19,000             38,000
tme_entry  18,000             36,000
tme_top    9,000              18,000
=========  =================  =======

The SRAM count is 28.


10 Throughput and Latency
=========================

10.1 Latency
------------

The latency of a header is counted from the cycle in which it is accepted (cycle 0)
to the first cycle in which its result is valid at the result pins. The cycle plan of
section 4 gives 12 cycles when the header reaches issue on the even phase and 13 when
it waits one cycle for it. The bound is 17 cycles, which leaves four cycles for
stations outside the read-clear loop (section 5.9).

The bound applies to a header that is resolved in one pass without contention, that
is with no alias, with res_ready high and with no older request waiting for issue.

A post that waits for a slot while fewer than 1,024 receives are posted also counts
as contention, because compaction then holds headers (section 14.7, rule 8). A header accepted while such a post waits gives its result
within 25 + 14 q cycles, where q is the number of headers ahead of it in the header
queue (at most 4, so 81 cycles), with res_ready high. Each reissue of an older header
adds 10 cycles. Section 14.6 derives this bound.

10.2 Rate
---------

At most one request (header, post or reissue) is issued every two clk_match cycles.
With headers and posts offered back to back and no reissue, the sustained rate is one
request every two cycles, 450 million requests per second. Posts and headers share
the issue slots. Back-pressure on the result port slows issue only once the eight
result credits are in use.

10.3 Cost of a reissue
----------------------

An alias is registered in cycle 9, and the reissued header can issue in the next even
cycle, eight cycles after its previous issue. Each reissue therefore adds 8 cycles of
latency, or 10 when the reissue misses that cycle, so a header with one reissue gives
its result in about cycle 20 and with two in about cycle 28. No placement of stations
can bring a reissue within 17 cycles.

Each alias takes one issue slot for the aliased header and one for every younger
header in flight, which is squashed and replayed. Up to three younger requests can be
in flight, so an alias costs one to four issue slots (2 to 8 cycles). The throughput
and latency figures of this section hold for requests resolved in one pass. A workload
whose rate misses 2.0 cycles per request only because of reissues is a listed miss,
and a design change is then sought.

The workload run (section 11.2) measures both cases. Its figures are listed below
from run B10, with the hash of section 2.4, and from run B9, with the H3 hash whose
keys also covered the low byte.

===========  ===  ==================  ========  ===============  ========================
Mix          Run  Cycles per request  Reissues  Aliased headers  Posts with a wildcard
===========  ===  ==================  ========  ===============  ========================
one pass     B10  1.997               0         0                not measured
job, reset   B10  1.999               2         2 (0.12%)        17.8%
job, random  B10  1.999               2         2 (0.12%)        19.5%
job, reset   B9   1.999               2         2 (0.12%)        17.8%
job, random  B9   2.010               12        12 (0.75%)       19.5%
===========  ===  ==================  ========  ===============  ========================

Under random keys the full H3 hash let small ranks and tags share buckets with each
other, and the job mix missed the rate by 33 cycles over its 3,200 requests, about
three for each of its 12 reissues. With the low byte fixed, tags and contexts below
256 never alias, and each rank from 256 to 383 aliases with exactly one rank below
256, so random keys give as few aliases as the reset keys. The same run with seeds 2
to 9 (local runs outside sign-off, record of run B10) gave 1.996 to 2.002 cycles per
request, with 0 to 4 reissues under each key set. Seeds 3 and 8 run at 2.001 and
2.002, with 7 and 5 reissues in all. A draw with more aliases than usual therefore
still misses the rate by its reissues, since 384 ranks cannot fall in 256 buckets
without sharing them.

Slot compaction (section 14) also costs issue slots, but only while a post waits for
a slot. A post waits for up to j moves, where j is the number of receives from the
head to the first free slot (section 14.6). For example, when the newest two or more
receives of a full ring are matched, one tail step frees one slot and the first post
takes it, after which that post stops waiting (section 14.1). The other free slots
then lie behind that post, so the next post waits for a chain of about 1,020 moves,
with or without the scan redirect of section 15.

The workload that compaction is built for needs one move per post. It is case 24 of
the compaction run, with one long-lived receive at the head, the other receives
matched oldest first, and each header followed by a post. The scan that starts when
the post begins to wait has already passed the slot that the header frees, and the
scan redirect of section 15 holds the move at the release, so a pair takes 32 cycles
(section 15.5) and the run measures 16.013 cycles per request over 500 such pairs
(run S82). Inside a long chain a header is issued once every 14 cycles, one
seventh of the rate, and the longest chain of the run lasts 14,379 cycles (j = 1,022,
bound 14,415 by section 15.6). This miss is listed. Any compaction that keeps age in ring order needs at least one move for
each post in this workload. Chains issued back to back, one move every two cycles
with headers held for the whole chain, would cost about 2 cycles per move in place
of 14, but they have not been modelled and are not adopted.


11 Verification Plan
====================

11.1 Reference model
--------------------

A transaction-level reference model, written in SystemVerilog as a package of the
testbench, implements section 2 and the register map of the Interface document. It
keeps the posted receives in acceptance order, computes the hash with the current
keys, predicts each result with its reissue count, and predicts each register value.

The model predicts a result's slot field only until
the first post since the last match reset that waits for a slot while fewer than
1,024 receives are posted. After that a tail step or a move can change slots at times
that only the compaction unit decides (section 14.7, rule 10), so the model checks
every match through its handle, which the testbench makes unique for each posted
receive, and the slot only for being below 1,024.

11.2 Testbench
--------------

The top-level testbench is self-checking, and it is written from this specification
and the Interface document, independently of the RTL. Each run ends with BENCH PASS
when every check holds. The runs are listed below by name (the plusarg +test=NAME).

================  ==================================================================
Run               Checks
================  ==================================================================
workload          sustained traffic offered back to back in three mixes, one of them
                  resolved in one pass and two with the aliases of an MPI job's keys,
                  prints FIGURE cycles_per_request (at most 2.0) and FIGURE reissues,
                  and gives the activity for power
latency,wildcard  single headers without contention, prints FIGURE latency_cycles,
                  the largest latency seen (at most 17), then every combination of
                  any_src and any_tag
alias             forced aliases with one and two reissues, prints FIGURE
                  reissue_latency_cycles
full_ring         all slots filled, then matched, including an alias on the youngest
                  slot; the ring filled again with its head at slot 662 so that
                  low slots are found through the wrap; a freed head slot taken
                  again at once and checked after a full sweep, at slots 662, 766
                  and 952; bursts of 1,024 headers on one key at both issue
                  phases; groups of four slots on one key; two keys per slice
                  at random densities with the head at slots 1020 and 4; every
                  pair of positions in each group of sixteen local slots, above
                  and below the local start, taken by two back-to-back headers
                  so that the second takes the slice's second candidate
backpressure      res_ready low in random patterns, with no result lost or reordered
registers         every register's access and reset value, refused key writes,
                  unmapped addresses
passthrough       the two-cycle delay of every rxd bit
reset_alone       each reset alone in mid-traffic and around a redirected move
                  (section 15.7), and an access in the first cycle after each
                  reset ends
reset_together    all resets together at their minimum length from a random start,
                  with the bitmaps checked afterwards; about four laps of the ring
                  held at 1,008 receives, with some matches deferred, and a bound of
                  64 cycles on any post's wait
reset_csr_cycles  rst_match_n and rst_csr_n, alone and together, in every cycle of a
                  register transfer
order             post then header on an empty ring and after a drain, a forced alias
                  with a younger matching header two cycles behind, a post and a header
                  on one row at spacings of 2 to 10 cycles, a header accepted after a
                  post, and back-to-back headers over receives of two or three keys
                  spread irregularly over the ring
compaction        the compaction cases 14 to 25 of the Protocol Models document;
                  the head's receive moved into the slot that the last match
                  released, with the head at slot 765, and matched there after
                  the head has passed its old slot;
                  1,024 receives posted and matched in reverse, interleaved and
                  random order while posts keep coming, each post's wait held to W
                  of section 15.6; one receive posted first and matched last while
                  the others turn over (long_lived), with every post accepted; the
                  scan redirect's cases of section 15.7;
                  prints FIGURE post_wait_cycles, post_wait_cycles_fill,
                  post_wait_cycles_longest_chain, compaction_latency_cycles and
                  cycles_per_request_compaction
================  ==================================================================

The runs latency and wildcard share one simulation, so that the bench keeps to the
twelve runs that sign-off allows. Cases 26 and 27 of the Protocol Models document,
the resets in mid-move and the key writes during a chain, are in reset_alone and
registers.

The workload run offers headers and posts back to back in the three mixes listed
below, in this order. Every post draws its keys uniformly from the ranges of its mix
and is any_src with 10% and any_tag with 10%, independently. 85% of headers take the
keys of one of the 16 oldest posted receives, and the others draw from the same
ranges. The job mixes start from an empty ring, and the random keys are written
through the register port while the engine is disabled and empty.

==============  ===============  ==========  ========  ========  ==========
Mix             Headers + posts  Ranks       Tags      Contexts  Hash keys
==============  ===============  ==========  ========  ========  ==========
one pass        2,200 + 2,200    0 to 63     0 to 127  1 to 4    reset
job, reset      1,600 + 1,600    0 to 383    0 to 127  1 to 4    reset
job, random     1,600 + 1,600    0 to 383    0 to 127  1 to 4    random
==============  ===============  ==========  ========  ========  ==========

Every value of the one-pass mix has its own bucket under the reset keys, so every
header resolves in one pass. The job mixes stand for a job of 384 processes with small
tags and four communicators. Their aliases come from the draw alone: under the reset
keys a rank from 256 up shares its bucket with a lower rank, and random keys can
also put two tags or two contexts in one bucket.

The rate of a mix is the number of cycles from its first accepted request to its
last, divided by the number of accepted requests less one. Issue slots taken by
reissues and by replayed headers are therefore counted. The run's figures and the
checks made on them are listed below (KEYS is reset_keys or random_keys).

============================  =========================================  ===========================
Figure                        Measures                                   Check in the run
============================  =========================================  ===========================
cycles_per_request_one_pass   rate of the one-pass mix                   no reissue, at most 2.0
cycles_per_request_KEYS       rate of a job mix                          at most 8 cycles over two
                                                                         per request for each
                                                                         reissue, none without one
reissues_KEYS                 increase of REISSUES over a job mix, read  equals the model's count
                              through the register port                  and the sum over the
                                                                         results
aliased_headers_KEYS,         headers of a job mix with at least one     none
alias_percent_KEYS            reissue, as a count and as a share of its
                              results
wildcard_percent_KEYS         share of a job mix's posts with any_src    none
                              or any_tag
cycles_per_request            the larger of the two job mixes' rates     none, sign-off holds it to
                                                                         2.0
reissues                      sum of reissues_reset_keys and             none
                              reissues_random_keys
one_pass_end_ns               end of the one-pass mix                    none
============================  =========================================  ===========================

Every result is compared with the reference model, and every register after each mix.
A job mix whose rate is over 2.0 by no more than its reissues' cost passes the run,
and sign-off reports the miss of section 10.3 through cycles_per_request. Power takes
the run's activity up to one_pass_end_ns, that is over the one-pass mix alone, so the
idle time of the key load is left out.

The case long_lived keeps one receive posted while 1,023 others are posted and
matched, and fails unless the next post is accepted within 2,000 cycles, with the
one receive still posted. It can also be run alone (+test=long_lived), outside the
twelve runs of sign-off.

11.3 Protocol models
--------------------

Two Murphi models check the ordering and replay rules before the RTL is written. The
message model treats every request as a message and makes any message that a state
does not expect an error. The pipeline model follows the match pipeline cycle by cycle
with all its tables and only the stalls and bypasses of section 5. Both check
ownership, data, order and deadlock at the smallest size at which requests collide.
They are run by make model, outside CI. Their sizes, what they leave out and their
results are given in the Protocol Models document, and every counterexample becomes a
case of the order run.

11.4 Own scripts
----------------

The project's own scripts cover what the sign-off command does not:

* a scan shift simulation through every chain of the final netlists, against the
  chain reports of the clock-tree stage (make check-scan-shift),
* a short four-state simulation in Icarus, in which no control output is unknown after
  reset (make check-four-state),
* flat timing across the hierarchy on the final netlists and SPEF of every level, in
  both modes at SS and FF, with the slice port table of section 9.3 (make
  flat-timing),
* a check in CI that holds the placed design and the flow's settings to the floorplan
  and scan targets (utilization, keep-outs, pin sides, macro orientation, chains,
  routing layers),
* the utilization of each partition as section 8.1 defines it and the SLVT share of
  every level on the final databases (make check-levels), and the two pass-through
  stations (make check-passthrough).

Each has a fault target (for example make check-levels-fault) that passes only when
the check fails on a bad input from tests/cases. No SDC limits the slew on clock
paths, so no clock-pin slew script applies; sign-off measures the slew at the
registers' clock pins.

11.5 Sign-off
-------------

Each level (tme_slice, tme_entry, tme_top) has its own sign-off configuration, and the
top's includes the locked targets. CI runs the lock, design, bench, mutant and
coverage checks, the early checks, and the flow through global placement of the
slice. make signoff
rebuilds every level from a clean checkout to GDS and runs the sign-off command and
the scripts above. The design is signed off when every level gives SIGNOFF PASS and
the scripts pass. Until then each miss is listed with its figure.


12 Synthesis Results
====================

All three levels were synthesized at full size with SLOTS_PER_SLICE at 256, at
the SS corner, with flops mapped to scan flops (runs P1 to P3 of the run table,
commit e104e30). The table below gives the measured figures.

=========  ================  ================  ================  ==========
Level      Cells (estimate)  Cells (measured)  Cell area (um2)   SLVT share
=========  ================  ================  ================  ==========
tme_slice  19,000            21,491            3,869             0.1%
tme_entry  18,000            16,366            3,144             0.0%
tme_top    9,000             9,121             2,258             0.4%
=========  ================  ================  ================  ==========

Cell area and SLVT share are taken after placement. With four slices the design
has 111,451 synthesized cells, 8% above the estimate of 103,000, and 28 SRAMs.
The SRAM count follows from the slot count alone: three tables of
SLOTS_PER_SLICE/128 SRAMs in each slice and SLOTS_PER_SLICE/64 SRAMs of entry
store give 14 SRAMs at 128 and 42 at 384, and exactly 28 only at 256.
SLOTS_PER_SLICE therefore stays at 256. The sizes 128 and 384 were not
synthesized.

The outlines derived from these cell areas are given in section 8.1, and they
are fixed with the RTL at this revision (section 8.6).


13 Layout and Sign-off Results
==============================

Every level was built by make signoff from a clean checkout of commit 9614ee8,
restarted at commit f6c2f13 once the partitions were built (run E12), with slot
compaction of section 14, the scan redirect of section 15, the hash of section 2.4
and the frozen outlines of section 8.1. Every level says SIGNOFF PASS in both modes
at SS, TT and FF with extracted parasitics: the slice in run S81, the entry in run
S82 and the top in run S85, and again with the release bars and the lock check in
runs S83, S84 and S86. The own checks on the same layouts (run K19) pass but one:
scan shift through every chain, flat timing across both levels with slew,
capacitance and fanout, routed utilization and SLVT share, the four-state
simulation, the pass-through check and the floorplan checks of the slice and the
top. The entry's placed utilization is 59.0% of its free core area, over the 54%
+/- 4 points that its floorplan check holds it to (section 8.1): its outline was
fixed at the freeze, and the compaction and the redirect added cells after it. The
bench figures come from the same runs, and the gate-level simulation of each final
netlist gives the same. The figures are listed below.

====================================  ===========  =============================
Target                                Limit        Measured
====================================  ===========  =============================
cycles_per_request (workload)         2.0          1.999 in the job mix, 1.997 in the one-pass mix
latency_cycles (latency)              17           13
reissue_latency_cycles (alias)        none         21
setup slack, SS, slice / entry        0 ps         +2.3 / +14.3
hold slack, FF, slice / entry         0 ps         +10.8 / +10.3
port-register skew, slice / entry     55.6 ps      52.9 / 49.5
IR drop, slice / entry                1%           0.65% / 0.49%
power, slice / entry (workload)       none         28.1 / 20.0 mW
clock slew at registers               60 ps        31.6 / 44.9 ps
routing violations, DRC, LVS          none         none at either partition
====================================  ===========  =============================

The slice's setup slack of +2.3 ps and its port-register skew of 52.9 ps against
55.6 ps leave little room: the row-hold paths from the commit index bind its setup,
and the register commit_index_q[0] its skew. Those paths had +37.0 ps before slot
compaction (run E3). Their data path is now shorter, but the clock tree gave 9 of the
24 row gates no delay buffer, so their capture clock comes 45.1 ps earlier (record of
the slice's setup from E3 to E6).

The top's figures are listed below. The worst clock slew at a register pin is
43.3 ps at TT, and the worst slew of any pin is 0.289 ns (wire5472/A) at SS.

====================================  ===========  =============================
Target                                Limit        Measured (S85, K19)
====================================  ===========  =============================
setup slack, SS, top                  0 ps         +23.4
hold slack, FF, top                   0 ps         +12.7
flat setup / hold, func               0 ps         +12.0 / +10.3
flat setup / hold, shift              0 ps         +604.6 / +10.3
slew, top                             0.32 ns      worst 0.289 ns (wire5472/A)
clock slew at registers, TT           60 ps        43.3 ps
port-register skew, clk_match         55.6 ps      42.9 ps
port-register skew, clk_pass          50 ps        17.0 ps
IR drop, top, VDD / VSS               2%           1.67% / 1.74%
power, top (workload)                 none         151.3 mW
====================================  ===========  =============================

The SRAM power of 1.5 mW for each SRAM at full access is added to the SRAM
Liberty's own power, so the power and IR-drop figures are conservative, and the
SRAM timing views are typical only, so paths through an SRAM are estimates.


14 Slot Compaction (Change after Freeze)
========================================

14.1 Rule
---------

The ring of section 2.3 frees a slot only when the head passes it, so one receive
that stays posted holds every slot behind it, and posts stall once the tail comes
round to it with 1,023 slots free (Design Review, case 10). Slot compaction closes
this case. With it, a post waits for a slot only while 1,024 receives are posted, or
at most for the time W given in section 15.6, and every header still takes the
oldest receive that it matches, whatever the order of earlier matches. The RTL
contains the change together with the scan redirect of section 15, laid out and
signed off as described in section 13. Sections 2, 5, 10 and 11 state where the
change alters them.

Compaction keeps the ring and its age order. It reclaims free slots in two ways:

* The tail steps back over a free slot just before it.
* A receive moves forward, towards the tail, into free slots just after it. A
  receive moved into a free slot with only free slots between keeps its place in
  ring order. Once the receive at the head has moved, the head advances over the
  slots that it left, as it does today.

Compaction runs only while a post waits for a slot, that is while post_valid is high
and the free count of section 5.6 in the current cycle is no larger than the number of
posts accepted and not yet issued. post_ready is registered, so it is still low in the
cycle after a tail step has raised the free count, and that cycle does not count as
waiting (Design Review, case 24). At all other times no issue slot is
spent on compaction. Its effects outlast it, however: after a tail step a post no
longer takes slot n mod 1,024, and a moved receive is matched at its new slot (rule
10 of section 14.7).

14.2 Choice of the step
-----------------------

A compaction unit in the entry partition chooses each step from the allocation
bitmap:

1. When the slot before the tail is free and tail minus head is at least 2, the tail
   steps back over that slot. No move is made, and a held move is not issued while
   this holds.
2. Otherwise the unit scans the bitmap from the head, one group of 16 slots per
   cycle, until it has read every slot from the head to the one before the tail.
   That is 64 groups with the head in the first slot of its group and 65 on a full
   ring otherwise, since the head's group is read again for the slots before the
   head. The find of each group follows its read by one cycle, and the move is
   held in the cycle after, so a scan takes at most 66 or 67 cycles. It
   finds the first free slot c after the head and the first allocated slot e after
   c. The receive in slot s = c - 1 then moves to slot t = e - 1, or to e - 2 when
   e - 1 lies in the same slice as s (t - s a multiple of 4). The target is
   therefore always in another slice. When the free run is one slot long, t is
   s + 1.
3. When the head slot is free, the head advances by itself and the unit waits.
4. When no slot between the head and the tail is free, every slot holds a receive or
   a commit in progress. The scan then finds nothing, and the unit scans again until
   a match frees a slot.

A scan starts in the cycle after a post begins to wait for a slot, and again after a
scan that found nothing, after a held move is dropped or fails its read check, and
after a chain ends. Headers are issued during a scan (rule 8 of section 14.7).

After the move (s, t) has released its source, the next source is the nearest
allocated slot s' before s, found without a new scan. The unit reads the group of 16
slots that holds s - 1 in the cycle after the release, and earlier groups in the
cycles after that, as far as the head. The next target is t - 1, or t - 2 when t - 1
lies in the slice of s'. The slots between s' and its target are all free, because
the receives passed over were matched during the chain and a tail step ends the
chain. When no allocated slot remains before s, the head slot is free, and the chain
ends. The receives from the head to c - 1 therefore move forward one after another,
youngest first, and the head slot is freed by the last of them. The number of moves
before the head slot is freed is at most j, the number of receives from the head to
the first free slot (1 in the case of the Design Review, case 10), when c is that
slot. A slot freed behind the scan is not found by it. The scan redirect of section
15 gives that slot's move at its release, so the chain starts from the first free
slot. A receive matched during the chain is passed over and costs no move.

A scan in progress, a move that the unit holds (found by a scan or as the next move
of a chain) and a chain between two moves are dropped at every tail step and whenever
compaction stops, and the unit scans again when it next runs. A tail step can bring
the tail back between a held move's source and target, and posts taken later fill
those slots. The check at the move's issue (rule 2 of section 14.7) tests only the
source and the target, so it cannot see such a post, and the move would place the
older receive behind it (Design Review, case 12). The drop at each tail step is what
keeps the order in the pipeline model. In the RTL the free count is registered, so it
rises in the second cycle after a step, the post then stops waiting, and the drop when
compaction stops removes the held move as well. In the cycle between, no move can
issue and no header is held, so the drop at the step changes nothing at the pins,
and the bench cannot tell the two drops apart. It is kept as a second guard.

14.3 Tail step-back
-------------------

The tail steps back by one slot in an odd cycle in which the replay buffer is empty,
a post waits for a slot, tail minus head is at least 2 and the slot before the tail
has a clear allocation bit. Requests are issued only in even cycles, so the step
never meets a post's allocation. With the replay buffer empty, no header in flight
has a limit that reaches past the new tail, so a later post in that slot can never
be matched by an older header. The slot's table write has already been presented,
because its allocation bit is cleared only then (section 5.6). The free count rises
by one with each step, and the step drops any move that the unit holds (section
14.2).

A flag holds whether the slot before the tail is free. A commit or a move's release of
the slot before the tail sets it, and an issued post clears it. After a tail step the
flag is loaded in the next cycle from the scan's group multiplexer, which is idle then
because the step has dropped any scan in progress.

14.4 A move, cycle by cycle
---------------------------

A move travels the match pipeline as a post does, in one issue slot. Its command
carries cmd_post = 1 and cmd_move = 1, the target in cmd_slot, the source in cmd_head,
the receive's buckets in cmd_bucket_src, cmd_bucket_tag and cmd_bucket_ctx, and its
wildcards in cmd_any_src and cmd_any_tag. The command station sends the target's
slice a post with cmd_index = t div 4, and the source's slice a clear with cmd_clear =
1 and cmd_index = s div 4.

The source's entry is read before the move issues, so that its buckets are known
while the unit waits for headers in flight to leave the pipeline (rule 8 of section
14.7). The read takes an odd cycle in which no post or move writes the entry store,
that is one that does not follow the issue of a post or a move, and post_ready is low
in that cycle. Headers read the store only in even cycles (their cycle 8). In the next
cycle the store data passes through the post H3 unit into the move register, which
holds the 128-bit word, the 24 bucket bits and the slots s and t until the release.
The word stays correct until the move issues, because a slot's entry is written only
by a post or a move into it, which needs the slot free. The remaining cycles are
listed below, numbered as in section 4 from the move's issue in cycle 2.

========  =============  ==================================================================
Cycle     Unit           Action
========  =============  ==================================================================
2         entry          issue on the even phase, allocation bit of t set, store write
                         register loaded from the move register
3         entry, top     store written at t, command station registered with both decodes
4         slices         each of the two slices reads the rows of its own half for the
                         fields that the receive does not wildcard
5         slices         target slice sets its valid and wildcard bits, both load the
                         row hold
6         slice          source slice clears its valid bit
7, 9, 11  slices         target slice bypasses t into later lookups as a post
11        slices, entry  target slice writes its rows with bit t set, source slice writes
                         its rows with bit s cleared, both writes snooped, allocation bit
                         of s cleared in the entry (release)
========  =============  ==================================================================

The store write of cycle 3 falls on an odd cycle, as for a post. The two slices each
make one read in cycle 4 and one write in cycle 11, like any request, so no SRAM sees
two accesses in a cycle. The source's clear uses the valid bitmap's clear port in
cycle 6, an even cycle. A commit uses that port in its own cycle 11, which is always
odd, and a header of other buckets that rule 8 lets through can be in its cycle 11 in
the move's cycle 5 (Design Review, case 23). No lookup reads the bitmap in an even
cycle, so every header sees the same bitmap as with a clear in cycle 5. A clear is never bypassed into a
lookup, because the cleared valid bit already hides the old slot. The release of s
in cycle 11 shares the allocation bitmap's clear address with commits, which fall in
the cycle 11 of other issue slots, so the address takes a multiplexer and not a
second decoder. The post H3 unit is free in the cycle after the read because
post_ready is low in the read cycle, so no post is registered at the entry's input
then.

The path from the entry store through the post H3 unit into the move register has one
cycle. It has the shape of the verify path of cycle 9 (store data to key compare),
which closes today, and its slack must be shown at placement of the change, with the
10% derate that the store's typical-only timing view takes (section 6). If it does not
close, the hash moves to the following cycle, and each move then costs two more cycles
in section 14.6.

The ports that are added or take a new use are listed below. cmd_head carries a
header's head snapshot (section 3.2), but the merge of the frozen RTL counts ages from
the start slot and the limit (cmd_slot, cmd_start_age and cmd_limit_age), so the
frozen top leaves cmd_head unconnected. The change connects it to the command station,
which reads it only for a move.

=========  =========  =====  ===  =======  =============================================
Partition  Port       Width  Dir  Valid    Meaning
=========  =========  =====  ===  =======  =============================================
tme_entry  cmd_move   1      out  cycle 3  the command is a move
tme_entry  cmd_head   10     out  cycle 3  for a move, the source slot
tme_slice  cmd_clear  1      in   cycle 4  with cmd_post, clear the slot at cmd_index
=========  =========  =====  ===  =======  =============================================

14.5 Cost
---------

A move takes one issue slot. Headers that can hit the source are held from the move's
choice until its issue, and every header is held from the issue to the release except
in the slot right after the issue (rule 8 of section 14.7). A move therefore costs the
header traffic up to 7 issue slots, and a chain allows one header every 14 cycles. A
tail step takes no issue slot and holds new headers until the replay buffer is empty.
Both happen only while a post waits for a slot, so the rate of section 10.2 holds for
every workload in which no post waits. Where posts wait behind a long-lived receive,
the rate falls far below it, and section 10.3 lists the miss.

The parts of the change were estimated by hand before the RTL, as listed below.

==================================================================  ==========  =======
Part                                                                Partition   Cells
==================================================================  ==========  =======
compaction unit: scan pointer, 64-to-1 multiplexer of 16-bit        tme_entry   1,700
bitmap groups with a find-first of 16 bits, source and target,
move register and control, one more input on the store address,
the post hash input and the allocation set address, tail decrement
move register widened from 138 to 152 bits (word and 24 bucket      tme_entry   30
bits)
find-last of 16 bits for the chain's next source, on the scan's     tme_entry   30
group multiplexer
flag of the slot before the tail (section 14.3)                     tme_entry   40
second input on the allocation bitmap's clear address               tme_entry   10
bucket filter: compare of a header's buckets with the source's,     tme_entry   60
and a count of headers issued before the source's read
clear flag through the stage pipeline, clear path of the write      tme_slice   60 each
and the valid bitmap
decode of cmd_move and cmd_clear in the command station             tme_top     30
==================================================================  ==========  =======

The checks of the source and the target at the issue take their groups through the
scan's multiplexer, which is idle while a move is held, so they need no 1,024-to-1
select of their own. The source and target are held in the move register until the
release, because one move is in flight at a time (rule 5), so no pipeline carries s to
cycle 11. The estimate came to about 1,870 cells for the entry.

Synthesis gave about twice the estimate. Run E4 synthesized the entry to 19,020
cells and 3,075.1 um\ :sup:`2` after scan replacement, against 15,059 cells and
2,693.6 um\ :sup:`2` without compaction (run E3), so the change adds 3,961 cells. The record of run B11
puts about 1,000 to 1,300 of them in the 64-to-1 multiplexer of 16-bit groups. The
slice gains 67 cells. Every outline stays as frozen, because the locked limits bound
the die's area, and the floorplan scripts take the frozen outline (section 8.1). In
it the entry stands at 52.3% at floorplan, 57.9% placed and 65.7% routed, against
45.8%, 49.8% and 56.6% in run E3, and the slice at 49.0%, 53.1% and 62.1%. Both stay
under the 70% ceiling that the own level check holds a partition to.

The three ports of section 14.4 change both abstracts. cmd_move and cmd_head run from
the entry to the command station and cmd_clear from the command station to the slices,
on the paths of cmd_post, so they take the budgets of the entry's and the slice's
cmd_* ports in the Partition Port Budgets document.

14.6 Bounds
-----------

A post that waits while fewer than 1,024 receives are posted waits at most the bound
W of section 15.6. This section gives the terms of a move that a scan finds, on which
that bound builds. The terms of the first move are listed below, with the scan that
has passed the freed slot and the next scan that finds it, as a scan alone would
give them. The scan redirect of section 15 replaces those two scan terms.

==================================================================  ======
Term                                                                Cycles
==================================================================  ======
the header that frees a slot: 8 behind the header queue and 12 of   20
its own to its release in cycle 11, with one cycle of wait for the
even phase
the scan in progress ends, having passed the freed slot             66
the next scan finds the move                                        66
headers issued during the scans leave the pipeline and the replay   10
buffer
read, hash and issue on the even phase                              4
issue to release                                                    9
a header issued in the slot after the release keeps the old head    7
as its snapshot, and the free count counts from it until the
header leaves the replay buffer in its cycle 9
head, free count, ready flop and transfer                           4
total for j = 1 with the two scans                                  186
==================================================================  ======

Each further move costs 14 cycles. A move released in cycle R + 11 lets the next
source be found in cycle R + 12 and read in cycle R + 13, and the next move issues in
cycle R + 16, once the header let through in cycle R + 4 has passed its cycle 11 in
cycle R + 13. When that header matches the next source, its release in cycle R + 13
makes the unit search again below the freed slot, and the next move issues two cycles
later, which costs less than the move that the match saves.

The free count is taken from the head snapshot of the oldest header in the replay
buffer (section 5.6), not from the head. The head steps past the moved receive's old
slot in cycle R + 12, so without a header in that issue slot the post is accepted in
cycle R + 15 and issued in cycle R + 18. A header issued in cycle R + 12 still records
the old head and holds the free count until it resolves in its cycle 9, and the post
is then accepted in cycle R + 22. That term counts once a wait, at the move that frees
the slot at the base, since the earlier moves of a chain free no slot there.

The two scan terms would take 67 cycles each when the head is not in the first slot
of its group (section 14.2). A scan alone gives no bound of this form: a slot freed
behind the scan is not found by it, and when a second slot ahead of the scan is
freed before the move is held, the scan finds that one and the chain starts from
there, so the post waits for a chain of moves below the later slot. The redirect of
section 15 holds the move into the first slot at its release. The longest chain has
j = 1,022, with receives in slots 0 to 1,021 and 1,023 and the only free slot at
1,022. A free slot behind 1,023 receives is the slot before the tail, which a tail
step reclaims (j = 0). The engine therefore meets the rule of section 14.1 in its
bounded form, and not in the form in which no post waits while a slot is free.

A header accepted while a post waits for a slot is issued after at most one move for
itself and one for every header ahead of it in the header queue, because one header
is let through after each move. The longest wait falls inside a chain: a header
accepted just after the let-through slot of a move issues after the next move, 14
cycles later, and gives its result 25 cycles after its acceptance. Each header ahead
of it adds one move. This gives the bound of section 10.1 for a header accepted while
a post waits. Outside a chain the wait is shorter: a header accepted
together with the last header issued before a move is found gives its result in 22
cycles. A header whose buckets cannot hit the source's (rule 8 of section 14.7) is not
held while a move waits for the headers before it to leave the pipeline, but it is
held behind a tail step, while a move is in flight and behind an older held header, so
the bound applies to it as well.

14.7 Ordering rules
-------------------

1. A move is issued only in a cycle in which no header that can hit its source is
   between its issue and its cycle 11 or in the replay buffer, and no such header is
   issued from the source's read until the move has issued. A header can hit the
   source when each of its three buckets equals the source's bucket in that field or
   the source wildcards that field. No header in flight can then hold the source as a
   candidate, a previous winner or a reservation, and no commit of it is pending.
   Every header that can find the receive is issued after the move, and sees it in the
   target from its cycle 5. In the RTL the move waits until every header issued
   before the read has passed its cycle 11 and left the replay buffer, which implies
   this rule.
2. Head snapshots, limit ages, start slots and resume points are unchanged by a move.
   No header that can find the receive is in the replay buffer when the move issues,
   and a move keeps the receive inside every later header's range (the target lies
   after the source and before the tail). The move is checked in the two cycles
   before its issue, once every older header has passed its cycle 11, after which
   neither can change: the source must still be allocated and the target still free
   and before the tail.
   Otherwise the unit scans again.
3. A move carries no epoch and is never squashed, like a post. A header older than
   the move that is still in flight cannot hit its source, so an alias replays only
   headers that cannot see the receive or that were issued after the move.
   Reservations and the epoch are not touched by a move.
4. The target's allocation bit is set at the move's issue, and the source's is
   cleared with its table write in cycle 11, as for a commit. The head passes the
   source only after its rows are cleared, and the tail steps back over it only then.
   A move leaves the free count unchanged until the head advances.
5. One move is in flight at a time, and the next move's read waits for the previous
   release.
6. A match reset in mid-move clears the compaction unit (scan pointer, held move and
   move register) with every posted receive, the queues and the tables (section 7.3),
   so no half-moved receive remains. Neither rst_csr_n nor rst_pass_n has any effect
   on compaction, because neither domain holds match state.
7. A key write takes effect only while the engine is disabled and empty (section
   2.4). Empty means that the head equals the tail, no request or move is in flight
   and no result waits at the result port, as STATUS.empty reports. A move exists only while its receive is posted, so it always hashes the
   receive with the keys that it was posted with.
8. While a post waits for a slot, new headers are held as follows. While the unit can
   step the tail, every header is held. From the cycle in which the unit holds a move
   until the source's buckets are known, every header is held, and from then until
   the move issues, every header that can hit the source. From a move's issue until
   its release, and while the unit finds and reads the next move of a chain, every
   header is held. One waiting header is issued in the issue slot right after each move's issue
   and after each tail step, and in no later slot. Headers are issued during a scan
   and while the unit waits for a match. Reissues are never held. A held header holds
   every younger request behind it (section 3.2).
9. A header that can hit the source and is accepted in the cycle of the source's
   read or later, and a post and a header accepted in the cycle of the move's issue,
   are issued after the move, post first. The post takes
   the tail, which is never a move's target, and the header finds the moved receive
   in its target. No post is accepted in the cycle of the read.
10. A result's slot field gives the slot that the receive holds when it is matched,
    which differs from the slot that it was posted into once it has moved. After a
    tail step, the n-th post no longer takes slot n mod 1,024, for the rest of the run
    until the next match reset.
11. A scan in progress, a held move and a chain between two moves are dropped at
    every tail step and whenever compaction stops (section 14.2).

14.8 Model findings
-------------------

The pipeline model of the Protocol Models document holds the tail step, the scan, the
move, the chain and the bucket filter as specified here, and it checks the wait bound
at its size. While this section was written it gave the following counterexamples,
which set rules of this section:

* With moves alone, a match of the youngest receive left the only free slot just
  before the tail, and the whole run from the head had to move forward by one slot
  before a post was taken. The tail step of section 14.3 reclaims that slot at once,
  and a move is made only for a free run that ends at an allocated slot.
* Headers issued while a move was in flight took head snapshots from before it,
  aliased, and kept the free count's base behind the freed slots, so a post waited
  for as long as headers kept coming. Rule 8 holds new headers while the unit holds
  a move, and lets one through after each move.
* A move held across three tail steps, with posts queued behind held headers, passed
  its read check and placed its receive behind a younger post (Design Review, case
  12). Rule 11 drops it. To reach this case the model needs four slices of one slot,
  queues of three headers and two posts, and posts offered back to back, so that one
  waits in every cycle of the burst. One header in flight is enough.

Each is a bench case of the Protocol Models document.

14.9 Interface
--------------

The Interface document marks what applies once the change is built. Its result word
(section 4.3) gives the slot that the receive holds when it is matched, its table of
requests that meet (section 8) gives the bound W for a post that waits while fewer
than 1,024 receives are posted, and its partition ports (section 9) list cmd_clear,
cmd_move and the move's use of cmd_head. The latency of a header while a post waits
is that of section 10.1.


15 Scan Redirect on Release
===========================

15.1 Change
-----------

The scan of section 14.2 reads the allocation bitmap one group of 16 slots per
cycle. A slot that a commit frees behind the group being read is not seen until
the next scan, so in the workload of the Design Review, case 18, in which one
long-lived receive stays at the head and each header is followed by a post,
every post would wait for the rest of one scan and the first groups of another
(section 14.6), and a slot freed ahead of the scan in the meantime would start the
chain from there. The release itself gives the move instead. The redirect lies in
the compaction unit of the entry (tme_entry_compact), adds no port and leaves the
slice and the top as they are.

15.2 Rule
---------

In a cycle in which the unit scans, a commit's release of slot r redirects the
scan when all of the following hold:

* The scan could start in that cycle (a post waits, the tail cannot step back,
  the head slot is allocated and tail minus head is at least 2).
* r is neither the head slot nor the slot before the tail.
* The scan has searched the group of r, that is, read it in an earlier cycle,
  or r is the last slot of the scan's range or lies beyond it. The range's
  length is tail minus head in the cycle in which the scan starts or restarts.
* The scan has found no free slot, or only free slots after r.

The unit then holds the move of the receive in r - 1 into r, as if a scan had
found the free run that starts at r, and the scan is dropped. From there the
move follows sections 14.2 to 14.4: the checks of the source and the target,
the source's read and hash, the bucket filter, the issue, the release and the
chain. A release in the group that the scan reads in the same cycle is cleared
in the group's sampled bits, so the find of the next cycle sees it with the
other free slots of that group and holds the move of the first free run. A
release within the scan's range, in a group that the scan has not yet read, is
left to the scan. Posts accepted before the wait began can still issue after
the scan starts, so the tail can pass the end of the range. A release between
that end and the tail is never read by the scan, and a free last slot of the
range has no allocated slot after it inside the range, so the scan cannot find
a move into either, and both redirect it. The slot before the tail is left to
the tail step of section 14.3, which takes priority over any move.

A redirected move, like a found one, can lose its source to a header that was
issued before the hold. The unit then searches for the next source below it,
as the chain of section 14.2 does after a release, and keeps the target. It
does not scan again.

15.3 Mechanism
--------------

The unit keeps the number of ages (slots counted from the head) in the groups
that the scan has read before the current cycle, in a register called the
reach. It is loaded with zero in the cycle in which a scan starts or restarts,
so a release in the first cycle of a scan never redirects it, and it needs no
reset. It grows by 16 minus the head's position in its group after the first
read and by 16 after each later read. The scan's length, tail minus head, is
loaded in the same cycle into a second register. The release's age, the commit
slot minus the head, is compared with the reach and with the length less one.
Whether the release lies before the free slot that the scan has found, if any,
is decided by three compares of the two slots and the head, without the free
slot's age: slot a lies before slot b in ring order from head h when
h <= a < b, a < b < h or b < h <= a. A find result is taken into that order in
the cycle of the find, which is the cycle after its group is read. The added
logic is listed below.

=========================================================  ======
Part                                                       Bits
=========================================================  ======
reach, loaded at the scan's start, incremented per read    11
length, loaded at the scan's start                         11
age of the released slot from the head (subtractor)        10
compares of the release's age with the reach and length    2
ring order of the release and the found free slot          3 x 10
mask of the release in the group being read                16
source r - 1 and anchor r + 1 into the move register's     2 x 10
existing source and anchor multiplexers
=========================================================  ======

The anchor r + 1 gives the target r through the rule of section 14.2, since r - 1
and r always lie in different slices. No slot lies between the source and the
target, so the receive keeps its place in ring order whatever the slots after r
hold. When r + 1 is free as well, the move is shorter than a scan's would be,
and the chain that follows moves each receive down to the head by one slot.

A find in the same cycle wins when its free slot lies before r. Otherwise the
redirect wins over the find, as it does over a restart of the scan, and a tail
step or the end of the post's wait takes priority over the redirect (rule 11 of
section 14.7). The release's slot comes from a register of the verify stage and
the head from the ring's register, so the new path runs from flops through a
10-bit subtractor and an 11-bit compare into the unit's state and move
registers. Its slack is part of the entry's sign-off (section 15.8).

While the head slot is free, the scan goes on reading groups from the head at its
start, and a find still holds its move, but no release redirects the scan and the
scan does not restart. The reach counts from the head at the scan's start, and the
release's age from the head of the current cycle. When the head steps during a
scan, the compare is therefore off by the number of steps, and a release just past
the reach can hold a move. Such a move is never issued. The head steps only over a
slot that a commit has freed, and the post still waits afterwards only while
headers issued before the step hold the free count's base (section 5.6). The held
move waits for those same headers to pass their cycle 11 and leave the replay
buffer. The free count rises in the cycle after the last of them leaves, the wait
ends and the move is dropped before its checks complete (Design Review, case 26).

15.4 Ordering rules
-------------------

A redirect only changes which move the unit holds, and when. Every rule of
section 14.7 therefore holds as follows:

1. A redirected move is held like a found one. The count of headers in flight
   is taken in the cycle of the redirect, and the move waits until each of them
   has passed its cycle 11 and left the replay buffer. A reissue of one of them
   keeps it in the buffer, so the move also waits for the reissue. The bucket
   filter then holds new headers that can hit the source.
2. The source and the target are checked once those headers have left, after
   which neither can change before the issue. The source must be allocated and
   r free and before the tail, otherwise the unit scans again. Because r
   directly follows the source, no receive is passed.
3. The move carries no epoch and is not squashed.
4. The allocation bits are set at the issue and cleared at the release as for
   any move.
5. A redirect happens only while the unit scans. The unit stays in the flight
   state from a move's issue to its release whatever post_valid and the free
   count do, and a scan starts only from the idle state, so no move is held or
   in flight during a scan, and the move register is not reloaded before a
   release.
6. A match reset clears the unit's state, and the reach is loaded at every start
   of a scan, so it needs no reset of its own. CTRL and the keys are registers
   of the match domain, so rst_csr_n and rst_pass_n leave a scan, a held move
   and a move in flight as they are.
7. Key writes are unchanged, because the redirect changes no key or store
   contents.
8. Headers are held from the cycle of the redirect exactly as from a scan's find.
   Until then they are issued during the scan.
9. The post and header accepted with the move's issue are ordered as before.
10. The slot field gives the slot that the receive holds when it is matched.
11. A tail step or the end of the wait in the cycle of a release drops the scan,
    and no redirect is made. A redirected move is dropped at a tail step like
    any held move.

A sender keeps post_valid high until its transfer (Interface, section 2), so a
wait ends only when the free count rises, after a head step or a tail step, or
at a match reset.

15.5 Cycle plan of a pair behind a long-lived receive
-----------------------------------------------------

In the compaction run's pair workload the long-lived receive L sits in slot h,
the header H matches the receive in slot h + 1, and the post P behind it waits,
since 1,024 receives are posted. The scan starts in the cycle after P begins to
wait and has searched ten groups (read in cycles 1 to 10) when H releases its
slot in cycle 11, so the release redirects it. The table below follows one pair
from the cycle in which H is accepted, with H issued without a wait for the even
phase.

=====  ============================================================================
Cycle  Event
=====  ============================================================================
0      H accepted, P waits
2      H issued
11     H's release of h + 1, behind the scan, redirects it
12     move of L into h + 1 held; H has left the replay buffer and passed its
       cycle 11, so the source is checked; the source's read is planned in this
       even cycle
13     source read from the entry store (odd cycle, post_ready low), target
       checked
14     post hash of the source's word
15     keys known, move ready
16     move issued
25     move's release of h
26     head advances past h
27     free count registered from the head
28     post_ready registered high
29     P accepted
32     next header accepted, in the third cycle after the bench sees P taken
=====  ============================================================================

A pair takes 32 cycles, 16.0 cycles per request. The bench's rate is the span from
the first to the last acceptance over the requests less one, which for its 500
pairs gives (499 x 32 + 29) / 999 = 16.013 cycles per request, against 44.9 with
the scan alone (run B12). This figure is the goal for cycles_per_request_compaction
in the sign-off configurations of the entry and the top.
It is still a listed miss of the rate of section 10.2, for the reason given in
section 10.3: every post of this workload needs one move.

15.6 Bound
----------

While fewer than 1,024 receives are posted, with CTRL.enable at 1 and res_ready
high throughout the wait, and no reissue, a post waits at most

    W = 43 + 14 j + floor((j + 15) / 16) cycles,

counted from the later of the cycle in which the post is offered and the
acceptance of the header whose match brings the number of posted receives below
1,024. Here j is the number of receives from the head to the first free slot,
taken once that header's release has been made, and each reissue of a header
issued before the post is taken adds 10 cycles. Matches made later during the wait
only lower j, because a match inside the run saves a move and a match of a held
source continues as a chain. The Interface document and the Integration Notes give
this bound. The terms for j = 1 are listed below. Only the two scan terms of section
14.6 are replaced, and every other term keeps its figure.

==================================================================  ======
Term                                                                Cycles
==================================================================  ======
the header that frees a slot: 8 behind the header queue and 12 of   20
its own to its release in cycle 11, with one cycle of wait for the
even phase
the move is held: 1 cycle after a release in a group that the       4
scan has searched or beyond its range, and 2 after one in the
group being read; at
most 4 after a release in the cycle in which a scan starts, with
the head in the last slot of its group, so that the freed slot's
group is the scan's second read and its find the third cycle
headers issued during the scan leave the pipeline and the replay    10
buffer
read, hash and issue on the even phase                              4
issue to release                                                    9
a header issued in the slot after the release keeps the old head    7
as its snapshot, and the free count counts from it until the
header leaves the replay buffer in its cycle 9
head, free count, ready flop and transfer                           4
total for j = 1                                                     58
==================================================================  ======

For a larger j the freed slot can lie ahead of the scan. A scan that starts in
the cycle of the release reaches the freed slot's group within floor((j + 15) /
16) reads after its first, so the second term becomes 3 + floor((j + 15) / 16),
and each further move costs 14 cycles as before. The longest chain (j = 1,022)
gives 14,415 cycles.

A post taken by a tail step (j = 0) waits for the header that frees the slot
before the tail (20 cycles), the flag of that slot (1), the headers in flight
leaving the replay buffer (8) and the ready flop and transfer (4), 33 cycles in
all. The formula gives 43 at j = 0, and the testbench holds these waits to the
formula, so the 10 cycles of the move's read and issue that a tail step does not
spend are left unused.

The bound of section 10.1 on a header's latency while a post waits is unchanged,
because a redirected move holds headers exactly as a found one.

15.7 Verification
-----------------

The sign-off configurations of the entry and the top hold the goals listed
below. The measured figures are those of the entry's sign-off run S82; the
top's run S85 gives the same.

==========================================  ======  ========
Figure                                      Goal    S82
==========================================  ======  ========
cycles_per_request_compaction               16.013  16.013
post_wait_cycles_first_move (j = 1)         58      30
post_wait_cycles_longest_chain (j = 1,022)  14,379  14,379
cycles_per_request (job mix)                2.0     1.999
cycles_per_request_one_pass                 1.997   1.997
latency_cycles                              13      13
compaction_latency_cycles                   none    61
==========================================  ======  ========

The first two goals come from the plan of sections 15.5 and 15.6, and the others
hold the figures of the compaction of section 14 without the redirect (run E6),
which the redirect must not make worse. Every wait with one receive ahead takes 23
to 30 cycles, against the 58 of the plan, because the drain of headers in flight,
the source's read and the checks overlap in the RTL where the plan adds them. The
testbench holds every post's wait to the W of section 15.6, and its compaction
and reset_alone runs hold the cases listed below. The figure
post_wait_cycles_first_move is the longest wait with j = 1 in the first three.

==============================  ==============================================  ===========
Case                            Stimulus                                        Run
==============================  ==============================================  ===========
commit in each cycle of a scan  a post on a full ring, the receive after the    compaction
                                head freed by a header offered 0 to 68 cycles
                                after it, so that the release falls in every
                                cycle of a scan period; every wait lies within
                                one cycle of the shortest
commit at the ring's wrap       the same with the head at slots 1,022 and       compaction
                                1,023, the freed slot at 1,023 and 0
free slot ahead of the scan at  the head at slot 1,022 and slot 1,008 freed     compaction
the ring's wrap                 before the post, found by the scan's 65th
                                read (1,010 moves); then slots 1,010 and 0
                                freed before the next post with the head at
                                1,023, so that the first read must pass slot
                                1,010 and slot 0 is found through the wrap
                                from group 63 to group 0
commit in the group being read  slot 33 free before the post and slot 45        compaction
                                freed as the scan reads or searches their
                                group, 33 moves with the receive in slot 40
                                kept; then slot 61 alone, freed as the scan
                                reads or searches group 3
commit on a held source         slot 321 freed behind the scan, then the held   compaction
                                source 320 matched by a header issued before
                                the hold; the wait is no longer than with
                                slot 321 alone
head steps during a scan        slots 0 and 1 matched during the scan, two      compaction
                                headers that match nothing behind them, and
                                slot 321 freed near the reach; no receive
                                moves
wait that ends during a move's  slot 1 free, a header that keeps the move       compaction
flight                          waiting through two reissues, and a header of
                                other buckets on the slot before the tail,
                                stepped through the flight, so that the tail
                                steps back in the flight, the first post takes
                                that slot and the second begins to wait before
                                the move's release
commit behind a tail step       releases of the slot after the head and of the  compaction
                                slot before the tail from 6 cycles apart in
                                one order to 6 in the other; the tail step
                                wins, and a second post takes the move
commit during a chain           a release 20 slots ahead of the head in         compaction
                                different cycles of a chain of eight moves,
                                then a post whose scan finds that slot
commit with a reissue           a header that aliases the head receive offered  compaction
                                8 cycles before to 8 after the freeing header,
                                so that the held move waits for its reissue
reset in mid-redirect           rst_match_n in each cycle from three before     reset_alone
                                the release through the redirected move to its
                                release, then rst_csr_n and rst_pass_n in the
                                same cycles
releases either side of the     a post on a full ring, H1 frees a slot in a     compaction
scan                            group that the scan has read and H2, 1 to 7
                                cycles later, one ahead of the scan (slots 8
                                to 47 and 640 to 947 from the head), at five
                                scan phases
release past the scan's end     the last two or three posts of a full ring      compaction
                                accepted just before the post that waits, so
                                that its scan starts before they issue, and
                                the first of them freed (j = 1,022 with the
                                head at slots 0, 8 and 1,020 and both phases,
                                and j = 1,021)
==============================  ==============================================  ===========

Each case fails on RTL without the part of the redirect that it holds. Without the
clear of a release in the group being read, the release of slot 61 in the cycle of
its group's read is left to the next scan, and the post waits 929 cycles against
W = 901, where the RTL takes 865. Without the chain on a held source's match, the
held-source case waits 4,523 cycles against 4,509, where the RTL takes 4,499
(record of the scan redirect's review). Without the redirect on a release at the
end of the scan's range, the case past the scan's end waits 14,425 to 14,439
cycles against W = 14,415, where the RTL takes 14,309 to 14,324 (runs B18 and
B19). Without the redirect, with the compaction unit of section 14 alone, the case
of releases either side of the scan waits 8,973 to 13,299 cycles against 156 to
704, where the RTL takes 127 to 679 (run B23).

Coverage and mutants pass at every level (runs S81, S82 and S85). At the top 30 of 30
general and 16 of 20 control mutants are caught, with 98.4% of lines and 97.7% of
branches covered, at the entry 29 of 30 and 19 of 20, with 98.2% and 97.7%, and at
the slice 28 of 30 and 20 of 20, with 100% and 100%. The survivors are 99, 100, 105
and 107 at the top, 12 and 95 at the entry and 4 and 31 at the slice.
Mutants 93 (no restart in the cycle after a scan ends) and 94 (the scan wraps from
group 63 to group 8), which the redirect hides from the other cases, are caught by
the spread of the waits over one scan period and by the wrap with the slot freed
before the post. A third draw of the entry's mutants (--seed 3, run C14) catches
26 of 30 general and 18 of 20 control mutants.

The pipeline model's redirect configuration (run M8 of the Protocol Models
document) holds every property of the model at the smallest size at which a commit
meets a running scan and a waiting post. At that size the redirect does not lower
the model's longest wait, which reissues set (run M10). The model's stepped scan
reads the bitmap as it stands in each step, which is the clear of a release in the
group being read, and the model continues below a held source's match as the RTL
does, though its one header key never reaches that case (runs M11 to M13).

15.8 Layout
-----------

The entry is laid out from the RTL, with the redirect in it, by the flow of
section 8 in its frozen outline (run E12, make signoff from a clean checkout).
The redirect's path from the release's slot and the head through the age
subtraction and the compares into the unit's state and move registers is timed
with every other path of the entry. The figures below are those of the entry's
sign-off run S82, beside those of the entry with the compaction of section
14 alone (run S51).

===========================  ========  ==========
Figure                       S51       S82
===========================  ========  ==========
Setup WNS at SS (ps)         +6.6      +14.3
Hold WNS at FF (ps)          +11.9     +10.3
Pins over the slew limit     none      none
Synthesized cells            19,020    19,395
Cell area (um2)              3,864.0   3,914.7
Power, workload at TT (mW)   19.9      20.0
===========================  ========  ==========

The entry says SIGNOFF PASS with the release bars (run S82), and so does the
top with its views (run S85).
