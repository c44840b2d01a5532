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
flat-timing). It also counts slew, capacitance and fanout violations across
both levels, against the kit's Liberty and the constraints, with every driver
held to 100 loads, since neither sets a fanout limit. On the final layouts (run
F8: the top of run L21 with the partitions of run E2) every session passes with
no unconstrained endpoint and no slew, capacitance or fanout violation. The
worst slack of each session is shown below, in ps.

=======  ======  ==========  ==========
Mode     Corner  Setup       Hold
=======  ======  ==========  ==========
func     SS      +22.2       +35.4
func     FF      +225.4      +9.8
shift    SS      +605.4      +35.4
shift    FF      +783.2      +9.8
=======  ======  ==========  ==========

The slice timed alone against its budgets gives +28.1 ps of setup at SS and
+7.1 ps of hold at FF in functional mode, and +156.7 ps of setup at FF and
+29.6 ps of hold at SS. Run F7, on E2's top before its last change, gave the
same worst figures within 0.4 ps.

The partitions' timing views carry each input pin's setup and hold check as one
value, taken with an ideal transition at the pin, so the top's own sign-off
does not see what a slow top net costs inside a partition. Run F4, on the
layouts of run L17, missed setup by 86.5 ps on scan_in[19] into the scan chain
of u_slice2, whose top net ran round u_slice3 and reached the slice's pin with
958 ps of transition. The top's last stage (flow/flat_eco.tcl) now runs this
analysis on its routed database and repairs the top's cells until it passes
with 15 ps of setup and 10 ps of hold (Integration Notes). Run F6, on the
layouts of run L18, found 59 partition input pins over 320 ps of transition at
SS, which the drivers beside the partition pins and the pins' transition
limits removed (Specification, section 8.4). In shift mode the scan enable is
held at the scan flops' own SE pins, since OpenSTA clocks nothing behind a
clock gate whose test enable is held at 1. Earlier runs: F2 (setup -31.1 ps,
hold -87.4 ps), F3 (setup +8.1 ps, hold -4.9 ps), F4 (setup -86.5 ps, hold
-3.9 ps) and F5 (setup +25.6 ps, hold +10.1 ps), on the layouts of runs L8,
L11, L17 and L18.

The tables below compare, on every slice port, the slack of the slice timed
alone against its budgets with the slack through the same pin of each copy in
the flat run F8, in ps, setup at SS and hold at FF, one table a mode. Each bus
shows its worst bit. Setup at FF and hold at SS are not tabulated. No path has
less than 156.7 ps of setup at FF or 29.6 ps of hold at SS, alone or flat,
against the 22.2 ps and 7.1 ps at the other corners. flow/flat_tables.tcl
writes the tables and a CSV file beside them, which lists every bit, with the
mode in its first column.

Slack on the ports of tme_slice in functional mode, in ps, setup at SS and hold at FF. Setup at FF and hold at SS are not tabulated, and the summary of each session gives their worst path. Alone is the worst path from an input port or to an output port of tme_slice timed by itself (build/tme_slice/6_final.v, build/tme_slice/6_final.spef with constraints/tme_slice.func.sdc). The copies give the worst path through the same port pin of each copy in the flat run (build/tme_slice/6_final.v, build/tme_entry/6_final.v, build/tme_top/6_final.v, build/tme_top/6_final.spef, build/tme_slice/6_final.spef, build/tme_entry/6_final.spef with constraints/tme_top.func.sdc). A dash marks a port that no timed path crosses. Each bus shows its worst bit in every column, and the bit-by-bit figures are in the CSV file beside this table.

=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============
Port                   Dir  Bits  Setup alone  Setup u_slice0  Setup u_slice1  Setup u_slice2  Setup u_slice3  Hold alone  Hold u_slice0  Hold u_slice1  Hold u_slice2  Hold u_slice3
=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============
``cand_first``         out  8     49.8         24.6            22.2            25.9            23.5            92.0        147.7          127.5          138.8          137.4
``cand_first_valid``   out  1     85.1         469.5           421.5           485.3           487.5           91.5        133.5          146.7          131.4          128.5
``cand_second``        out  8     57.3         57.1            41.6            121.2           87.3            79.9        123.6          112.1          123.8          115.5
``cand_second_valid``  out  1     91.3         439.8           347.6           462.7           444.9           85.3        133.4          165.2          137.6          133.2
``clk_match``          in   1     -            -               -               -               -               -           -              -              -              -
``cmd_any_src``        in   1     339.5        295.0           251.5           296.8           238.5           18.8        138.7          161.1          137.2          167.9
``cmd_any_tag``        in   1     279.4        270.6           194.1           273.6           181.3           31.0        131.9          167.8          129.4          174.7
``cmd_bucket_ctx``     in   8     262.6        214.9           156.0           215.2           143.2           7.2         86.0           144.0          113.7          150.7
``cmd_bucket_src``     in   8     202.7        149.7           120.5           150.8           108.3           9.3         90.6           135.0          88.5           141.7
``cmd_bucket_tag``     in   8     204.9        161.3           123.5           162.0           111.3           19.9        92.1           134.8          89.8           141.5
``cmd_id``             in   2     478.7        442.9           322.0           445.5           309.9           18.7        93.2           137.5          91.2           144.2
``cmd_index``          in   8     252.8        396.8           296.9           419.8           269.6           19.5        46.2           77.0           33.5           94.8
``cmd_post``           in   1     189.0        272.6           158.6           274.0           146.6           37.3        89.2           134.2          87.8           140.7
``cmd_valid``          in   1     192.3        324.4           248.1           331.8           214.8           58.3        86.8           123.6          81.3           136.2
``commit_index``       in   8     245.0        431.5           296.3           324.8           276.1           13.7        182.7          237.8          198.7          240.3
``commit_valid``       in   1     390.7        475.6           370.0           472.3           340.7           8.7         173.3          220.2          173.6          229.9
``epoch``              in   3     158.4        257.0           223.6           263.4           202.8           15.5        200.2          218.2          200.5          220.5
``init_done``          out  1     334.8        679.1           611.6           681.7           623.1           100.5       83.1           123.2          82.7           112.6
``rst_match_n``        in   1     424.3        476.6           389.5           476.2           376.7           13.2        166.4          207.0          166.7          213.9
``rsv_epoch``          in   3     302.0        370.5           252.9           372.2           240.3           12.1        64.0           108.8          62.4           115.3
``rsv_index``          in   8     479.6        537.7           461.8           472.1           449.3           13.7        63.7           76.9           62.9           93.8
``rsv_valid``          in   1     499.3        602.8           616.8           597.8           601.5           28.8        74.8           68.4           75.6           76.2
``scan_en``            in   1     -            -               -               -               -               -           -              -              -              -
``scan_in``            in   8     299.1        52.4            135.5           125.2           171.4           13.0        201.1          132.9          177.3          177.3
``scan_out``           out  8     241.2        142.0           40.3            155.0           212.7           109.7       244.9          219.4          201.6          184.4
``test_mode``          in   1     -            -               -               -               -               -           -              -              -              -
=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============

Slack on the ports of tme_slice in scan shift mode, in ps, setup at SS and hold at FF. Setup at FF and hold at SS are not tabulated, and the summary of each session gives their worst path. Alone is the worst path from an input port or to an output port of tme_slice timed by itself (build/tme_slice/6_final.v, build/tme_slice/6_final.spef with constraints/tme_slice.shift.sdc). The copies give the worst path through the same port pin of each copy in the flat run (build/tme_slice/6_final.v, build/tme_entry/6_final.v, build/tme_top/6_final.v, build/tme_top/6_final.spef, build/tme_slice/6_final.spef, build/tme_entry/6_final.spef with constraints/tme_top.shift.sdc). A dash marks a port that no timed path crosses. Each bus shows its worst bit in every column, and the bit-by-bit figures are in the CSV file beside this table.

=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============
Port                   Dir  Bits  Setup alone  Setup u_slice0  Setup u_slice1  Setup u_slice2  Setup u_slice3  Hold alone  Hold u_slice0  Hold u_slice1  Hold u_slice2  Hold u_slice3
=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============
``cand_first``         out  8     8733.5       8647.0          8644.6          8648.3          8645.9          61.8        147.7          127.5          138.8          137.4
``cand_first_valid``   out  1     8768.7       9091.9          9043.9          9107.7          9109.9          61.2        133.5          146.7          131.4          128.5
``cand_second``        out  8     8741.0       8679.5          8664.0          8743.6          8709.7          49.6        123.6          112.1          123.8          115.5
``cand_second_valid``  out  1     8774.9       9062.2          8970.0          9085.1          9067.3          55.0        133.4          165.2          137.6          133.2
``clk_match``          in   1     -            -               -               -               -               -           -              -              -              -
``cmd_any_src``        in   1     8900.6       8917.4          8873.9          8919.2          8860.9          49.0        138.7          161.1          137.2          167.9
``cmd_any_tag``        in   1     8840.5       8893.0          8816.5          8896.0          8803.7          61.3        131.9          167.8          129.4          174.7
``cmd_bucket_ctx``     in   8     8823.8       8837.3          8778.4          8837.6          8765.6          37.5        86.0           144.0          113.7          150.7
``cmd_bucket_src``     in   8     8763.9       8772.1          8742.9          8773.2          8730.7          39.6        90.6           135.0          88.5           141.7
``cmd_bucket_tag``     in   8     8766.0       8783.7          8745.9          8784.4          8733.7          50.1        92.1           134.8          89.8           141.5
``cmd_id``             in   2     9039.9       9065.3          8944.4          9067.9          8932.3          49.0        93.2           137.5          91.2           144.2
``cmd_index``          in   8     8814.0       9019.2          8919.3          9042.2          8892.0          49.8        46.2           77.0           33.5           94.8
``cmd_post``           in   1     8750.1       8895.0          8781.0          8896.4          8769.0          67.6        89.2           134.2          87.8           140.7
``cmd_valid``          in   1     8753.4       8946.8          8870.5          8954.2          8837.2          88.6        86.8           123.6          81.3           136.2
``commit_index``       in   8     8806.1       9053.9          8918.7          8947.2          8898.5          44.0        182.7          237.8          198.7          240.3
``commit_valid``       in   1     8951.9       9098.0          8992.4          9094.7          8963.1          39.0        173.3          220.2          173.6          229.9
``epoch``              in   3     8719.5       8879.4          8846.0          8885.8          8825.2          45.8        200.2          218.2          200.5          220.5
``init_done``          out  1     9018.4       9301.5          9234.0          9304.1          9245.5          70.2        83.1           123.2          82.7           112.6
``rst_match_n``        in   1     8985.4       9099.0          9011.9          9098.6          8999.1          43.5        166.4          207.0          166.7          213.9
``rsv_epoch``          in   3     8863.1       8992.9          8875.3          8994.6          8862.7          42.4        64.0           108.8          62.4           115.3
``rsv_index``          in   8     9040.8       9160.1          9084.2          9094.5          9071.7          44.0        63.7           76.9           62.9           93.8
``rsv_valid``          in   1     9060.4       9225.2          9239.2          9220.2          9223.9          59.1        74.8           68.4           75.6           76.2
``scan_en``            in   1     -            -               -               -               -               -           -              -              -              -
``scan_in``            in   8     4360.2       4975.9          5059.0          5048.7          5094.8          43.3        195.0          126.8          171.2          171.2
``scan_out``           out  8     4424.9       5063.4          4961.6          5076.3          5134.0          79.4        251.0          225.4          207.7          190.5
``test_mode``          in   1     4006.8       4637.2          4637.2          4662.0          4648.1          137.1       313.9          313.8          303.4          310.9
=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============
