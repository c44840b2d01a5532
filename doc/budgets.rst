.. ============================================================================
.. budgets.rst
.. Port budgets of the slice and entry partitions
.. ============================================================================

=====================================
vaporetto-tme Partition Port Budgets
=====================================


1 Budget Model
==============

Every partition output comes from a flop, and every partition input goes to a flop
or to an SRAM pin, so each path across a partition boundary has one clk_match cycle.
A budget is the part of that cycle used outside the partition. It is written as the
input or output delay of the port in the partition's constraints, counted from the
mean clock arrival at the partition's registers, and it applies in both modes. The
four slice copies share one set of budgets, so every slice figure is set by the slice
that lies farthest from the other end of the path.

The usable cycle is the period of 1111 ps less 33.4 ps of setup uncertainty, or
1077 ps. A path between two partitions is shared by three parties: the driving
partition from its register to its pin, the top from pin to pin, and the receiving
partition from its pin to its register or SRAM. The driver's output delay is the sum
of the top's and the receiver's shares, and the receiver's input delay is the sum of
the driver's and the top's shares, so the two budgets of one path always add up to
the usable cycle. A path between a partition and a top-level register has only two
parties, and its budget is the top's share.

Each top share holds two allowances besides the measured delay:

* 5% for the late derate, applied to the measured delay.
* 60 ps for clock skew, because a port register may lie up to 30 ps from the mean
  arrival at either end.


2 Distances
===========

The distances below follow the placement of the Specification, section 8.2, with the
stations at the crossing (x from 214 to 226 um, y from 127 to 139 um). Slice signal
pins lie within 40 um of the corner that faces the crossing, and the entry's channel
pins lie on its east edge at x = 54 um. Distances are Manhattan.

========================================  =============  =====================
Path                                      Distance (um)  Loads
========================================  =============  =====================
command station to slice pins             52 or less     four slices
slice candidates to the merge             52 or less     one
merge winner to slice reservation pins    52 or less     four slices
merge winner to entry                     about 170      one
entry command to command station          about 170      one
entry commit and epoch to far slices      about 215      four slices
entry result to result station            about 170      one
reset synchronizer (south strip) to pins  250 or less    five partitions
header and post pins to entry             20 or less     one
========================================  =============  =====================


3 Register-to-Register Delay
============================

The delays below were measured with OpenROAD on pairs of flops (DFFHQNx2) placed the
given distance apart, at the SS corner with RVT cells and the platform's wire
resistance and capacitance, after repair_design and repair_timing. Clocks are ideal
and no derate is applied. Paths of 150 um and less were left without repeaters.

=================================  ===============  ==========  ==========
Distance                           Clock to D (ps)  Setup (ps)  Total (ps)
=================================  ===============  ==========  ==========
50 um                              118              35          153
100 um                             163              43          206
150 um                             212              38          250
200 um                             234              34          268
250 um                             300              21          321
170 um to four flops within 30 um  289              15          304
=================================  ===============  ==========  ==========

Clock to Q of the launching flop is 110 to 157 ps of each figure. The four loads of
the last row cost about 55 ps over a single load at 200 um.


4 Slice Budgets
===============

The slice budgets are listed below. Outside is the input or output delay, and inside
is what is left of the usable cycle of 1077 ps.

===================  ====  ========  ============  ===========  ========================
Ports                Dir   When      Outside (ps)  Inside (ps)  Far end
===================  ====  ========  ============  ===========  ========================
``cmd_*``            in    cycle 4   300           777          command station
``cand_*``           out   cycle 6   780           297          merge
``rsv_*``            in    cycle 8   300           777          merge winner register
``commit_*``, epoch  in    cycle 10  500           577          entry, through top wires
init_done            out   any       500           577          tables_ready register
rst_match_n          in    any       450           627          match reset synchronizer
scan_in, scan_out    both  func      500           577          scan pins
scan_in, scan_out    both  shift     5000          4700         scan pins
test_mode            in    shift     5000          4700         test pin
===================  ====  ========  ============  ===========  ========================

The command drives the SRAM read address in the cycle in which it arrives, so it gets
most of the cycle inside. The station's flop and up to 52 um to four slices take
118 + 35 = 153 ps, or 161 ps derated, and 221 ps with the skew allowance. The budget of
300 ps leaves 79 ps for the station. Inside, the farthest SRAM address pin is about
250 um from the pins, which takes about 173 ps of wire and repeaters, plus an address
multiplexer and the SRAM's setup of 55 ps with its derate.

The candidates leave the slice from flops placed at the pins, which need about 124 ps
derated of the 297 ps inside. Outside, the top spends 8 ps of wire, 35 ps of setup and
60 ps of skew allowance, which leaves about 670 ps for the merge: age subtraction,
range compare and the least age of four slices.

The reservation comes from the winner register at the crossing, at the same distance
as the command, and gets the same budget. Inside, it only meets a compare with the
epoch before its register.

The commit and epoch are registered in the entry in cycle 9 and reach the slices
through top wires with no station, so they carry the longest wire of any partition
port. The path is shared as follows.

===========================  ==========  ==================================================
Party                        Share (ps)  Content
===========================  ==========  ==================================================
entry                        200         clock to Q of a flop at the pin, 144 ps derated
top                          300         215 um to four slices and the commit decode gate,
                                         157 + 20 = 177 ps, 186 ps derated, 246 ps with skew
slice                        577         epoch compare, reservation mask into the 256-bit
                                         match vector, commit into the valid bitmap
total                        1077
===========================  ==========  ==================================================

The synchronized match reset leaves a flop in the south strip and may travel 250 um
to five partitions, which takes 300 ps plus about 40 ps for the fan-out, 417 ps with
derate and skew. The budget of 450 ps left 627 ps for the reset tree inside, which
the slice's fan-out to 4,800 flops and 47 clock gates could not meet (926 ps, run S5).
Each partition now registers the reset once at its edge (Specification, section 7.3),
so inside the port reaches one flop, and the fan-out has a whole cycle from it.
init_done goes to one AND gate and a register at the crossing, and its budget of
500 ps holds twice what that needs.


5 Entry Budgets
===============

The entry budgets are listed below, in the same form as the slice's.

====================================  ====  =======  ============  ===========  =========================
Ports                                 Dir   When     Outside (ps)  Inside (ps)  Far end
====================================  ====  =======  ============  ===========  =========================
hdr_valid, hdr_data                   in    cycle 0  500           577          west pins
hdr_ready                             out   any      500           577          west pins
post_valid, post_data                 in    cycle 0  660           417          west pins
post_ready                            out   any      660           417          west pins
``cmd_*``                             out   cycle 2  650           427          command station
``win_*``                             in    cycle 8  350           727          merge winner register
``commit_*``, epoch                   out   cycle 9  877           200          slices, through top wires
result_valid, result_data             out   cycle 9  500           577          result station
result_credit                         in    any      500           577          credit return register
tables_ready                          in    any      500           577          tables_ready register
reg_req, reg_we, reg_addr, reg_wdata  in    any      500           577          register port, match side
reg_ack, reg_rdata                    out   any      500           577          register port, match side
rst_match_n                           in    any      450           627          match reset synchronizer
scan_in, scan_out                     both  func     500           577          scan pins
scan_in, scan_out                     both  shift    5000          4700         scan pins
test_mode                             in    shift    5000          4700         test pin
====================================  ====  =======  ============  ===========  =========================

The header and post ports reach the die's pins through one port buffer and less than
20 um of wire, for which 50 ps is added to the pin budgets of the Specification,
section 9.2. The post interface keeps 417 ps inside, so the entry's input registers
must stand at the west pins.

The winner is presented to the entry SRAM's address in cycle 8, the cycle in which it
arrives, so it gets most of the cycle inside. Outside, the winner register and about
170 um of channel take about 220 ps, 231 ps derated and 291 ps with skew, within the
budget of 350 ps. The command goes the other way over the same channel to the
station, whose decode for each slice then has about 470 ps of the 650 ps. The commit
and epoch budget is the sum of the top's and the slice's shares in section 4.

Result, credit, tables_ready and register bus paths run between an entry flop and a
top-level register at up to 250 um, which takes at most 375 ps with derate and skew.
Their budget of 500 ps leaves both sides room.


6 Scan and Test Ports
=====================

The scan ports of a partition are wired straight to the top's scan pins on the south
edge. In shift mode the top's pins carry the Specification's 4000 ps, and the
partition adds 1000 ps for the top's wire. In functional mode the chains carry no data
that anyone samples, but every port is still timed: the top's scan pins are given
300 ps, and the partition's scan ports that plus up to 250 um of top wire, 500 ps.
test_mode is held at 0 in functional mode and is timed like a scan input in shift.
scan_en is held at 0 in functional mode and at 1 in shift.


7 Flat Check
============

Flat timing reads the final netlists of all three levels with each level's
extracted parasitics, one corner a session, with the top's constraints (make
flat-timing). On the layouts of run L18 (run F5, commit 9cb9109) every session
passes: in functional mode setup +25.6 ps at SS and hold +10.1 ps at FF, in
shift mode setup +604.3 ps and hold +10.1 ps, with no unconstrained endpoint.
The worst setup path runs from post_data[106] into the entry's ingress
registers; the worst hold path lies inside each slice, from its hold registers
into an SRAM (+7.1 ps with the slice timed alone).

The partitions' timing views carry each input pin's setup and hold check as one
value, taken with an ideal transition at the pin, so the top's own sign-off
does not see what a slow top net costs inside a partition. Run F4, on the
layouts of run L17, missed setup by 86.5 ps on scan_in[19] into the scan chain
of u_slice2, whose top net ran round u_slice3 and reached the slice's pin with
958 ps of transition, and by 20.0 ps from u_merge.rsv_index[0] into two entry
SRAM addresses; it missed hold by 3.9 ps from the entry's result_data
registers into u_result_queue.station_data. The top's sign-off passed all of
them. The top's last stage (flow/flat_eco.tcl) now runs this analysis on its
routed database and repairs the top's cells until it passes with 15 ps of
setup and 10 ps of hold (Integration Notes). In shift mode the scan enable is
held at the scan flops' own SE pins, since OpenSTA clocks nothing behind a
clock gate whose test enable is held at 1; the shift sessions count no
unconstrained endpoint (25,260 before, run F1). Earlier runs: F2 (setup -31.1
ps, hold -87.4 ps), F3 (setup +8.1 ps, hold -4.9 ps) and F4 (setup -86.5 ps,
hold -3.9 ps), on the layouts of runs L8, L11 and L17.

The table below compares, on every slice port, the slack of the slice timed
alone against its budgets with the slack through the same pin of each copy in
the flat run, in ps, setup at SS and hold at FF. Each bus shows its worst bit.
flow/flat_tables.tcl writes one such table for each mode, and the functional
one is shown here. The CSV file beside the tables lists every bit, with the
mode in its first column.

Slack on the ports of tme_slice in functional mode, in ps, setup at SS and hold at FF. Setup at FF and hold at SS are left out, because on the signed-off layouts they gave more slack than setup at SS and hold at FF on every port pin, alone and in each copy, in both modes. Alone is the worst path from an input port or to an output port of tme_slice timed by itself (build/tme_slice/6_final.v, build/tme_slice/6_final.spef with constraints/tme_slice.func.sdc). The copies give the worst path through the same port pin of each copy in the flat run (build/tme_slice/6_final.v, build/tme_entry/6_final.v, build/tme_top/6_final.v, build/tme_top/6_final.spef, build/tme_slice/6_final.spef, build/tme_entry/6_final.spef with constraints/tme_top.func.sdc). A dash marks a port that no timed path crosses. Each bus shows its worst bit in every column, and the bit-by-bit figures are in the CSV file beside this table.

=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============
Port                   Dir  Bits  Setup alone  Setup u_slice0  Setup u_slice1  Setup u_slice2  Setup u_slice3  Hold alone  Hold u_slice0  Hold u_slice1  Hold u_slice2  Hold u_slice3
=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============
``cand_first``         out  8     49.8         53.1            51.8            43.7            41.0            92.0        110.7          96.9           92.9           109.0
``cand_first_valid``   out  1     85.1         532.4           472.2           509.2           504.0           91.5        91.4           119.5          106.3          106.5
``cand_second``        out  8     57.3         90.8            86.1            162.1           118.8           79.9        86.4           80.9           93.3           91.7
``cand_second_valid``  out  1     91.3         490.3           401.6           507.5           471.6           85.3        102.6          136.1          102.8          111.8
``clk_match``          in   1     -            -               -               -               -               -           -              -              -              -
``cmd_any_src``        in   1     339.5        299.5           271.7           304.4           267.8           18.8        169.7          191.8          165.6          189.4
``cmd_any_tag``        in   1     279.4        219.1           175.7           225.8           171.9           31.0        202.2          233.9          196.8          231.4
``cmd_bucket_ctx``     in   8     262.6        138.0           114.2           146.2           110.2           7.2         148.0          180.1          142.4          178.0
``cmd_bucket_src``     in   8     202.7        145.1           92.7            142.0           90.2            9.3         126.3          149.2          125.4          146.2
``cmd_bucket_tag``     in   8     204.9        158.6           94.2            158.6           92.3            19.9        148.6          179.1          148.2          176.4
``cmd_id``             in   2     478.7        334.6           305.9           339.0           302.1           18.7        166.1          194.4          161.3          192.0
``cmd_index``          in   8     252.8        378.2           248.0           386.8           287.5           19.5        73.2           124.5          68.4           107.3
``cmd_post``           in   1     189.0        224.9           215.5           226.8           212.2           37.3        118.9          127.3          117.2          124.5
``cmd_valid``          in   1     192.3        282.5           257.3           298.1           196.2           58.3        123.2          147.1          116.3          157.8
``commit_index``       in   8     245.0        376.3           342.9           377.8           332.1           13.7        194.7          203.2          193.5          196.1
``commit_valid``       in   1     390.7        481.1           384.1           482.1           343.4           8.7         171.5          219.5          170.1          215.8
``epoch``              in   3     158.4        301.0           264.8           309.9           247.3           15.5        192.4          202.4          189.7          195.8
``init_done``          out  1     334.8        719.4           657.0           722.0           658.2           100.5       53.1           89.7           52.7           93.2
``rst_match_n``        in   1     424.3        463.7           371.1           464.4           367.1           13.2        202.6          253.9          202.0          251.6
``rsv_epoch``          in   3     302.0        396.5           236.5           398.0           234.2           12.1        85.3           146.6          84.1           143.8
``rsv_index``          in   8     479.6        437.9           428.1           503.4           424.5           13.7        103.9          99.8           103.7          96.9
``rsv_valid``          in   1     499.3        562.9           575.5           582.3           569.9           28.8        111.3          105.5          102.5          104.1
``scan_en``            in   1     -            -               -               -               -               -           -              -              -              -
``scan_in``            in   8     299.1        110.7           134.4           95.0            185.6           13.0        193.7          164.8          177.8          150.9
``scan_out``           out  8     241.2        140.6           194.6           182.2           209.6           109.7       237.6          193.9          190.8          192.6
``test_mode``          in   1     -            -               -               -               -               -           -              -              -              -
=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============
