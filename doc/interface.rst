.. ============================================================================
.. interface.rst
.. Ports, handshakes, fields and registers of the engine
.. ============================================================================

=======================
vaporetto-tme Interface
=======================


1 Top-Level Ports
=================

The engine has a header port and a post port on the west edge, a result port on the
east edge, a register port on the south edge, and the pass-through bus from the north
edge to the south edge. Matching semantics, ordering and capacity are defined in the
Specification, section 2. All ports are listed below by interface. Directions are
seen from the engine.

1.1 Clocks and resets
---------------------

The clock and reset ports are listed below. The periods are given in the
Specification, section 7.1, and the minimum reset lengths in section 7.3.

===========  =====  ===  =========  =====  ==================================================
Port         Width  Dir  Clock      Edge   Meaning
===========  =====  ===  =========  =====  ==================================================
clk_match    1      in   (clock)    east   engine clock, at the crossing's height
clk_pass     1      in   (clock)    east   pass-through clock, at the crossing's height
clk_csr      1      in   (clock)    south  register port clock
rst_match_n  1      in   async      south  engine reset, active low
rst_pass_n   1      in   async      south  pass-through reset, active low
rst_csr_n    1      in   async      south  register port reset, active low
===========  =====  ===  =========  =====  ==================================================

1.2 Header, post and result
---------------------------

The request and result ports are listed below. All are timed to clk_match.

==========  =====  ===  =========  =====  ==================================================
Port        Width  Dir  Clock      Edge   Meaning
==========  =====  ===  =========  =====  ==================================================
hdr_valid   1      in   clk_match  west   a header is offered
hdr_ready   1      out  clk_match  west   the engine takes a header in this cycle
hdr_data    96     in   clk_match  west   header (section 4.1)
post_valid  1      in   clk_match  west   a post is offered
post_ready  1      out  clk_match  west   the engine takes a post in this cycle
post_data   128    in   clk_match  west   post (section 4.2)
res_valid   1      out  clk_match  east   a result is offered
res_ready   1      in   clk_match  east   the receiver takes the result in this cycle
res_data    80     out  clk_match  east   result (section 4.3)
==========  =====  ===  =========  =====  ==================================================

1.3 Register port
-----------------

The register port is listed below. All its ports are timed to clk_csr.

==========  =====  ===  =========  =====  ==================================================
Port        Width  Dir  Clock      Edge   Meaning
==========  =====  ===  =========  =====  ==================================================
csr_req     1      in   clk_csr    south  request, held high until csr_ack rises
csr_we      1      in   clk_csr    south  1 for a write, 0 for a read
csr_addr    16     in   clk_csr    south  byte address, bits [1:0] ignored
csr_wdata   32     in   clk_csr    south  write data
csr_ack     1      out  clk_csr    south  access done
csr_rdata   32     out  clk_csr    south  read data, valid while csr_ack is high after a read
==========  =====  ===  =========  =====  ==================================================

1.4 Pass-through and test
-------------------------

The pass-through and test ports are listed below.

==========  =====  ===  =========  =====  ==================================================
Port        Width  Dir  Clock      Edge   Meaning
==========  =====  ===  =========  =====  ==================================================
rxd_in      1088   in   clk_pass   north  receive data bus in (1,024 data, 64 sideband)
rxd_out     1088   out  clk_pass   south  rxd_in delayed by two clk_pass cycles
scan_en     1      in   static     south  scan shift enable, 0 in functional mode
test_mode   1      in   static     south  test mode, 0 in functional mode
scan_in     48     in   chain      south  scan chain inputs
scan_out    48     out  chain      south  scan chain outputs
==========  =====  ===  =========  =====  ==================================================

Bit i of scan_in and scan_out belongs to the chain listed in the Specification,
section 7.5, and each chain is timed to its own domain's clock in the shift mode. In
the RTL scan_in is unused and scan_out is driven to zero, because the chains are
stitched in the layout.

The die has 2,673 signal pins. The edges carry them as shown below.

=====  ====  =============================================================
Edge   Pins  Ports
=====  ====  =============================================================
north  1088  rxd_in
south  1273  rxd_out, csr\_, clk_csr, rst_match_n, rst_pass_n, rst_csr_n,
             scan_en, test_mode, scan_in, scan_out
west   228   hdr\_, post\_
east   84    res\_, clk_match, clk_pass
=====  ====  =============================================================

rxd_in[i] and rxd_out[i] sit at the same x, in ascending order of i from west to east
over the two slice columns. The other south pins sit west of the lanes. Both fast
clocks enter on the east edge at the height of the crossing: clk_match reaches the
partitions' clock pins, which all face the crossing, along the horizontal channel, and
clk_pass reaches its two stations along the east strip over equal lengths.


2 Valid and Ready Handshake
===========================

The header, post and result ports use the same handshake. A transfer happens at a
rising edge of clk_match at which valid and ready are both high. The following rules
apply:

* Once the sender raises valid, it must keep valid high and the data stable until the
  transfer happens.
* ready may rise and fall in any cycle, with or without a transfer. The engine's
  ready outputs come from flops and do not depend on valid in the same cycle.
* The engine drives res_valid and res_data from flops. Once res_valid is high, it
  stays high with res_data stable until the transfer, unless rst_match_n is asserted
  (section 7.1).
* res_ready may be held low for any length of time. No result is lost.

hdr_ready is low while CTRL.enable is 0, while the table clear runs after a match
reset, while the header queue is full, and while rst_match_n is in effect.
post_ready is low while CTRL.enable is 0, during the table clear, while the post queue
is full, while rst_match_n is in effect, and while no slot can be reserved for a new
post. Each ready is low only in the cases listed, so neither port can keep the other
waiting. Starting from an idle engine, at least eight headers are accepted while
res_ready is held low. The exact number is not specified.


3 Register Port Handshake
=========================

The register port uses a four-phase handshake on clk_csr:

1. The host raises csr_req with csr_we, csr_addr and csr_wdata stable, only while
   csr_ack is low. It keeps them stable while csr_req is high.
2. The engine performs the access and raises csr_ack. After a read, csr_rdata is
   valid while csr_ack is high. After a write, csr_rdata is not defined.
3. The host drops csr_req.
4. The engine drops csr_ack. The host may then start the next transfer.

With no reset asserted, csr_ack rises at most 8 clk_csr cycles after csr_req rises,
and falls at most 8 clk_csr cycles after csr_req falls. csr_ack normally rises 4 or 5
clk_csr cycles after csr_req and falls 1 cycle after csr_req falls. The exceptions are
the waits after the resets of section 7.

When csr_ack rises after a write, the write has taken effect in the engine. A write of
CTRL.enable = 0 has then already brought hdr_ready and post_ready low. A read returns
the register's value at some clk_match cycle between the rise of csr_req and the rise
of csr_ack.


4 Field Layouts
===============

4.1 Header
----------

The header word on hdr_data is laid out as follows.

=======  ====  =====  ========================================================
Bits     Name  Width  Meaning
=======  ====  =====  ========================================================
[95:80]  ctx   16     communicator context
[79:48]  src   32     source rank
[47:16]  tag   32     tag
[15:0]   msg   16     message identifier, returned in the result
=======  ====  =====  ========================================================

4.2 Post
--------

The post word on post_data is laid out as follows.

=========  =======  =====  ====================================================
Bits       Name     Width  Meaning
=========  =======  =====  ====================================================
[127:112]  ctx      16     communicator context
[111:80]   src      32     source rank, ignored when any_src is 1
[79:48]    tag      32     tag, ignored when any_tag is 1
[47:16]    handle   32     receive handle, returned in the result
[15]       any_src  1      matches any source rank
[14]       any_tag  1      matches any tag
[13:0]     (zero)   14     ignored, sent as zero
=========  =======  =====  ====================================================

4.3 Result
----------

The result word on res_data is laid out as follows.

=======  ========  =====  ==========================================================
Bits     Name      Width  Meaning
=======  ========  =====  ==========================================================
[79:64]  msg       16     message identifier of the header
[63:32]  handle    32     handle of the matched receive, zero for no match
[31:21]  slot      11     slot of the matched receive, zero for no match
[20:18]  status    3      0 for no match, 1 for match, other codes never produced
[17:14]  reissues  4      reissues of this header after its own hash aliases,
                          saturating at 15 (Specification, section 2.5)
[13:0]   (zero)    14     always zero
=======  ========  =====  ==========================================================

With slot compaction (Specification, section 14), the slot field gives the slot that
the receive holds when it is matched, which can differ from the slot that it was
posted into.


5 Register Map
==============

5.1 Access rules
----------------

Addresses are byte addresses, and bits [1:0] of csr_addr are ignored. Every register
is 32 bits wide. A read of an unmapped address returns zero, and a write to one is
ignored. Writes to read-only registers and fields are ignored. Every transfer is
acknowledged, whatever its address.

5.2 Registers
-------------

The registers are listed below. All reset values are those after rst_match_n, because
every register lives in the match domain. rst_csr_n changes no register.

=====================  ==========  ======  ============  ==========================================
Address                Name        Access  Reset         Meaning
=====================  ==========  ======  ============  ==========================================
0x0000                 ID          RO      0x544D0100    engine identifier
0x0004                 CTRL        RW      0x00000001    control (section 5.3)
0x0008                 STATUS      RO/W1C  0x00000003    status (section 5.4)
0x000C                 OCCUPANCY   RO      0x00000000    slots from the head to the tail
0x0010                 HEADERS     RO      0x00000000    headers accepted
0x0014                 POSTS       RO      0x00000000    posts accepted
0x0018                 MATCHES     RO      0x00000000    results with status match
0x001C                 NO_MATCHES  RO      0x00000000    results with status no match
0x0020                 REISSUES    RO      0x00000000    header reissues after a hash alias
0x0024                 CAPACITY    RO      0x00000400    4 x SLOTS_PER_SLICE (1,024)
0x0100 + 4b, b = 0..7  SRC_KEY[b]  RW      section 5.5   source hash key word b
0x0120 + 4b, b = 0..7  TAG_KEY[b]  RW      section 5.5   tag hash key word b
0x0140 + 4b, b = 0..7  CTX_KEY[b]  RW      section 5.5   context hash key word b, bits [15:0]
=====================  ==========  ======  ============  ==========================================

The counters HEADERS, POSTS, MATCHES, NO_MATCHES and REISSUES are 32 bits wide and
wrap. HEADERS and POSTS count at acceptance at the pins. MATCHES and NO_MATCHES count
when the result is produced in the engine, before it reaches the east pins. REISSUES
counts every hash alias, in the same sum as the results' reissues fields before
saturation. Squashed and replayed headers count nowhere.

OCCUPANCY is tail minus head, 0 to 1,024, in bits [10:0]. It includes slots freed
behind the oldest posted receive that the head has not yet passed. The head advances
one slot per clk_match cycle, so after 1,100 cycles without an accepted request and
with res_ready high, OCCUPANCY equals the number of slots from the oldest posted
receive to the tail, or zero when none is posted.

5.3 CTRL
--------

The fields of CTRL are listed below.

=======  ========  ======  =====  =========================================================
Bits     Name      Access  Reset  Meaning
=======  ========  ======  =====  =========================================================
[0]      enable    RW      1      0 holds hdr_ready and post_ready low, and requests already
                                  accepted still finish
[31:1]   (zero)    RO      0      reads zero
=======  ========  ======  =====  =========================================================

5.4 STATUS
----------

The fields of STATUS are listed below.

=======  ===========  ======  =====  ======================================================
Bits     Name         Access  Reset  Meaning
=======  ===========  ======  =====  ======================================================
[0]      empty        RO      1      1 when the head equals the tail, no request is
                                     queued or in flight, and no result waits at the
                                     result port
[1]      init_busy    RO      1      1 while the table clear after a match reset runs
[2]      key_refused  W1C     0      set when a key write is refused, cleared by writing 1
[3]      ring_full    RO      0      1 when tail minus head equals the capacity
[31:4]   (zero)       RO      0      reads zero
=======  ===========  ======  =====  ======================================================

STATUS reads 0x00000003 while the table clear runs and 0x00000001 when it has ended
on an idle engine. Writing 0 to key_refused, or writing to any other field, has no
effect.

5.5 Hash keys
-------------

The key words and their reset values are listed below. Bucket bit b of a field is bit
b of the field XOR the parity of the field's bits from 8 up ANDed with key word b of
that field (Specification, section 2.4). With these values each bucket is the XOR of
the field's bytes.

===  ==========  ==========  ==========
b    SRC_KEY[b]  TAG_KEY[b]  CTX_KEY[b]
===  ==========  ==========  ==========
0    0x01010100  0x01010100  0x00000100
1    0x02020200  0x02020200  0x00000200
2    0x04040400  0x04040400  0x00000400
3    0x08080800  0x08080800  0x00000800
4    0x10101000  0x10101000  0x00001000
5    0x20202000  0x20202000  0x00002000
6    0x40404000  0x40404000  0x00004000
7    0x80808000  0x80808000  0x00008000
===  ==========  ==========  ==========

Bits [7:0] of every key word, and bits [31:16] of CTX_KEY[b], read zero and ignore
writes. A key write takes effect only while CTRL.enable is 0 and STATUS.empty is 1 at
the moment the engine performs it. Otherwise the key is left unchanged,
STATUS.key_refused is set, and the transfer is acknowledged as usual. Reads of the
keys are always allowed.


6 Pass-Through
==============

rxd_out[i] equals rxd_in[i] delayed by exactly two clk_pass cycles, through station 1
in the north strip and station 2 in the south strip. The pass-through has no other
logic and no handshake, and it is independent of the match and register domains.


7 Resets at the Pins
====================

A reset of one domain affects only that domain, as described below. No port accepts a
transfer while the logic behind it is in reset. Cycle counts start at the first rising
edge of the named clock after the pin changes.

7.1 rst_match_n
---------------

The match reset has the following effects:

* hdr_ready, post_ready and res_valid are low from at most 4 clk_match cycles after
  the pin falls. A result that was offered is withdrawn without a transfer. A result
  transferred before res_valid falls is valid and the next in order.
* Every request accepted before that point, and every result not yet transferred, is
  dropped. No result is produced for a dropped header.
* All posted receives are lost, and the registers return to their reset values.
* After the pin rises, the table clear runs for 256 cycles, and hdr_ready and
  post_ready rise at most 300 clk_match cycles after the pin rises.
* rxd_out and the register side are not affected, except that a register transfer
  waits (section 8).

7.2 rst_csr_n
-------------

The register-side reset has the following effects:

* csr_ack is low from at most 4 clk_csr cycles after the pin falls, and stays low
  until a new transfer is acknowledged.
* A transfer in progress is abandoned. Its access may or may not take effect, and the
  engine's side of the crossing completes or drops it without a hang.
* Once the pin has risen, the port takes a new request only after its own reset has
  ended and the engine's side of the crossing is idle. csr_ack rises at most 12
  clk_csr cycles after the later of the rise of csr_req and the rise of rst_csr_n.
* The engine, its registers and the pass-through are not affected.

7.3 rst_pass_n
--------------

The pass-through reset has the following effects:

* rxd_out is zero from at most 3 clk_pass cycles after the pin falls until at least 1
  cycle after the pin rises.
* From at most 5 clk_pass cycles after the pin rises, rxd_out[i] again equals rxd_in[i]
  two cycles earlier.
* The words held in the stations when the reset takes effect are lost.
* The match and register domains are not affected.


8 Requests That Meet
====================

The table below gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free.

================================================  ================================================================
Case                                              Outcome
================================================  ================================================================
header and post accepted in the same cycle        The post takes effect first, and the header can match it.
two headers that match the same receive           The earlier header takes it. The later one matches the next
                                                  oldest matching receive, or gets no match.
post while 1,024 receives are posted (full        post_ready stays low and the post waits. Headers are still
ring)                                             accepted, and their matches can free slots.
post while fewer than 1,024 receives are posted   While the engine compacts its ring, post_ready stays low for
and no slot can be reserved                       at most the bound W of the Specification, section 15.6, with
                                                  CTRL.enable at 1 and res_ready high throughout the wait, and
                                                  no reissue. Headers are still accepted, but some are held in
                                                  the header queue while a move or a tail step is prepared, so
                                                  hdr_ready can fall once that queue fills.
result back-pressure (res_ready low)              Up to eight results wait at the east edge. A header without a
                                                  reserved result place is not issued, and requests behind it
                                                  wait. hdr_ready and post_ready fall once the queues fill. No
                                                  result is lost or reordered.
key write while CTRL.enable is 1                  Refused. The key is unchanged, STATUS.key_refused is set and
                                                  the transfer is acknowledged.
key write with enable 0 during traffic (requests  Refused in the same way.
in flight or receives posted)
key write with enable 0 on an empty engine        Takes effect. Requests accepted afterwards use the new key.
CTRL.enable written 0 during traffic              hdr_ready and post_ready are low before csr_ack rises. Accepted
                                                  requests finish and their results are delivered.
register read during traffic                      Order free. The value is that of some cycle between the rise
                                                  of csr_req and the rise of csr_ack.
register access during a match reset              Waits. csr_ack rises only after the engine has left reset, and
                                                  at most 8 clk_csr cycles after the later of the rise of
                                                  csr_req and the rise of rst_match_n. The order of access and
                                                  reset is free, so a write may take effect before the reset
                                                  and be cleared by it, or take effect after it.
register access in the first cycle after          Acknowledged once the engine has left reset. Reads return reset
rst_match_n rises                                 values, and STATUS.init_busy may still be 1.
register access in the first cycle after          Held until the port has left reset and the engine's side is
rst_csr_n rises                                   idle, then performed once and acknowledged.
header or post offered in the first cycle after   Waits with valid high until ready rises at the end of the table
rst_match_n rises                                 clear.
rxd_in in the first cycle after rst_pass_n rises  Not passed on until the stations have left reset (section 7.3).
rst_match_n during a header, post or result       The transfer and everything accepted before it are dropped
transfer                                          (section 7.1).
rst_csr_n during a register transfer              Abandoned. The access may or may not take effect.
rst_pass_n during traffic on rxd_in               The words in the stations are lost, and rxd_out is zero.
resets together, in any order                     Each reset has its own effect as above. The engine is usable
                                                  once every reset has ended and the table clear is done.
================================================  ================================================================

The host must not raise csr_req while csr_ack is high, and a sender must not drop
valid before a transfer. The outcome of either is not defined.


9 Partition Ports
=================

The partitions talk to each other only through the top, in the cycles of the
Specification, section 4. A signal valid in cycle N of a request is stable during
that cycle and captured at the rising edge that ends it. Widths are those of
SLOTS_PER_SLICE = 256.

9.1 tme_slice
-------------

The ports of tme_slice are listed below.

=================  =====  ===  ===========  ===================================================
Port               Width  Dir  Valid        Meaning
=================  =====  ===  ===========  ===================================================
clk_match          1      in   (clock)      engine clock
rst_match_n        1      in   level        synchronized match reset, active low
scan_en            1      in   static       scan shift enable
test_mode          1      in   static       test mode
scan_in            8      in   shift        chain inputs
scan_out           8      out  shift        chain outputs
cmd_valid          1      in   cycle 4      a request for this slice
cmd_post           1      in   cycle 4      1 for a post, 0 for a header
cmd_id             2      in   cycle 4      issue slot number mod 4, selects the row-hold entry
cmd_bucket_src     8      in   cycle 4      source bucket index
cmd_bucket_tag     8      in   cycle 4      tag bucket index
cmd_bucket_ctx     8      in   cycle 4      context bucket index
cmd_index          8      in   cycle 4      the post's local slot, or the header's local start
cmd_any_src        1      in   cycle 4      the post's any_src
cmd_any_tag        1      in   cycle 4      the post's any_tag
cmd_clear          1      in   cycle 4      with cmd_post, clear the slot at cmd_index (a move's
                                            source)
cand_first_valid   1      out  cycle 7      a first candidate exists
cand_first         8      out  cycle 7      local index of the first set bit from the start
cand_second_valid  1      out  cycle 7      a second candidate exists
cand_second        8      out  cycle 7      local index of the second set bit
rsv_valid          1      in   cycle 8      reserve the winner in this slice
rsv_index          8      in   cycle 8      local index of the winner
rsv_epoch          3      in   cycle 8      epoch of the winning header
commit_valid       1      in   cycle 10     clear the committed slot in this slice
commit_index       8      in   cycle 10     local index of the committed slot
epoch              3      in   level        current epoch, new from cycle 10 of an aliasing
                                            header
init_done          1      out  level        table clear finished, high until the next reset
=================  =====  ===  ===========  ===================================================

The candidates are registered at the end of cycle 6 and are zero for posts and idle
cycles. A reservation is taken only when rsv_epoch equals epoch.

9.2 tme_entry
-------------

The ports of tme_entry are listed below.

=================  =====  ===  ============  ==========================================================
Port               Width  Dir  Valid         Meaning
=================  =====  ===  ============  ==========================================================
clk_match          1      in   (clock)       engine clock
rst_match_n        1      in   level         synchronized match reset, active low
scan_en            1      in   static        scan shift enable
test_mode          1      in   static        test mode
scan_in            8      in   shift         chain inputs
scan_out           8      out  shift         chain outputs
hdr_valid          1      in   cycle 0       top-level header port
hdr_ready          1      out  cycle 0       top-level header port, from a flop
hdr_data           96     in   cycle 0       top-level header port
post_valid         1      in   cycle 0       top-level post port
post_ready         1      out  cycle 0       top-level post port, from a flop
post_data          128    in   cycle 0       top-level post port
cmd_valid          1      out  cycle 3       a request or reissue is issued
cmd_post           1      out  cycle 3       1 for a post, 0 for a header
cmd_id             2      out  cycle 3       issue slot number mod 4
cmd_bucket_src     8      out  cycle 3       source bucket index
cmd_bucket_tag     8      out  cycle 3       tag bucket index
cmd_bucket_ctx     8      out  cycle 3       context bucket index
cmd_slot           10     out  cycle 3       the post's slot, or the header's global start slot, or
                                                 for a move the target
cmd_any_src        1      out  cycle 3       the post's any_src
cmd_any_tag        1      out  cycle 3       the post's any_tag
cmd_head           10     out  cycle 3       head snapshot of the header, or for a move the source
                                                 slot
cmd_move           1      out  cycle 3       the command is a move
cmd_start_age      11     out  cycle 3       start age of the header
cmd_limit_age      11     out  cycle 3       limit age of the header, up to 1,024
cmd_epoch          3      out  cycle 3       current epoch
win_valid          1      in   cycle 8       the merge result of a header is present
win_found          1      in   cycle 8       a winner exists
win_slot           10     in   cycle 8       global slot of the winner
commit_valid       1      out  cycle 10      the header committed
commit_slot        10     out  cycle 10      global slot to clear
epoch              3      out  level         current epoch, advanced at the end of cycle 9 on an alias
result_valid       1      out  cycle 10      a result for the result station
result_data        80     out  cycle 10      result word (section 4.3)
result_credit      1      in   pulse         one result has left the east queue
tables_ready       1      in   level         every slice has finished its table clear
reg_req            1      in   pulse         register access, one cycle
reg_we             1      in   with reg_req  1 for a write
reg_addr           16     in   with reg_req  byte address
reg_wdata          32     in   with reg_req  write data
reg_ack            1      out  pulse         access done, 1 to 2 cycles after reg_req
reg_rdata          32     out  with reg_ack  read data
=================  =====  ===  ============  ==========================================================

The command outputs are registered at the end of cycle 2, and the commit, epoch and
result outputs at the end of cycle 9. The commit and epoch reach the slices on top
wires without a station. For a post, cmd_head and the ages are not used.
