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
F9, in the clean build E3) every session passes with no unconstrained endpoint
and no slew, capacitance or fanout violation. The worst slack of each session
is shown below, in ps.

=======  ======  ==========  ==========
Mode     Corner  Setup       Hold
=======  ======  ==========  ==========
func     SS      +19.4       +14.1
func     FF      +192.8      +9.9
shift    SS      +629.1      +14.1
shift    FF      +786.6      +9.9
=======  ======  ==========  ==========

The slice timed alone against its budgets gives +28.1 ps of setup at SS and
+7.1 ps of hold at FF in functional mode, and +156.7 ps of setup at FF and
+29.6 ps of hold at SS. Run F8, on the layouts of L21 and E2 before the hash
change of the Specification, section 2.4, gave +22.2 ps of setup and +9.8 ps
of hold.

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
the flat run F9, in ps, setup at SS and hold at FF, one table a mode. Each bus
shows its worst bit. Setup at FF and hold at SS are not tabulated. The worst
setup at FF is 156.7 ps (the slice alone) and the worst hold at SS 14.1 ps
(flat, in the functional session), against 19.4 ps and 7.1 ps at the other
corners. flow/flat_tables.tcl writes the tables and a CSV file beside them,
which lists every bit, with the mode in its first column.

Slack on the ports of tme_slice in functional mode, in ps, setup at SS and hold at FF. Setup at FF and hold at SS are not tabulated, and the summary of each session gives their worst path. Alone is the worst path from an input port or to an output port of tme_slice timed by itself (build/tme_slice/6_final.v, build/tme_slice/6_final.spef with constraints/tme_slice.func.sdc). The copies give the worst path through the same port pin of each copy in the flat run (build/tme_slice/6_final.v, build/tme_entry/6_final.v, build/tme_top/6_final.v, build/tme_top/6_final.spef, build/tme_slice/6_final.spef, build/tme_entry/6_final.spef with constraints/tme_top.func.sdc). A dash marks a port that no timed path crosses. Each bus shows its worst bit in every column, and the bit-by-bit figures are in the CSV file beside this table.

=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============
Port                   Dir  Bits  Setup alone  Setup u_slice0  Setup u_slice1  Setup u_slice2  Setup u_slice3  Hold alone  Hold u_slice0  Hold u_slice1  Hold u_slice2  Hold u_slice3
=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============
``cand_first``         out  8     49.8         42.1            32.2            39.4            39.5            92.0        128.0          106.5          116.6          131.5
``cand_first_valid``   out  1     85.1         498.9           447.3           522.0           484.1           91.5        116.1          125.8          107.6          127.8
``cand_second``        out  8     57.3         71.7            50.5            140.4           103.2           79.9        104.2          93.2           103.4          105.6
``cand_second_valid``  out  1     91.3         468.4           367.4           489.2           453.2           85.3        112.5          146.8          117.8          128.4
``clk_match``          in   1     -            -               -               -               -               -           -              -              -              -
``cmd_any_src``        in   1     339.5        235.7           206.2           235.8           202.4           18.8        183.7          209.6          183.4          207.3
``cmd_any_tag``        in   1     279.4        217.0           190.5           215.6           187.1           31.0        165.6          187.4          167.3          184.8
``cmd_bucket_ctx``     in   8     262.6        166.5           134.3           164.6           129.6           7.2         114.4          165.4          134.0          163.1
``cmd_bucket_src``     in   8     202.7        129.6           98.8            128.8           95.2            9.3         116.9          167.4          116.2          165.2
``cmd_bucket_tag``     in   8     204.9        133.7           101.5           131.0           97.5            19.9        127.9          171.2          127.2          169.2
``cmd_id``             in   2     478.7        470.7           367.2           471.7           363.7           18.7        110.8          150.0          110.0          147.9
``cmd_index``          in   8     252.8        400.2           273.8           402.5           267.9           19.5        53.4           104.8          51.2           98.9
``cmd_post``           in   1     189.0        250.4           132.3           250.8           128.5           37.3        105.9          155.4          105.9          153.2
``cmd_valid``          in   1     192.3        304.7           208.2           320.5           228.3           58.3        103.9          148.1          96.5           135.3
``commit_index``       in   8     245.0        400.8           303.0           373.1           290.8           13.7        181.0          243.7          219.7          237.0
``commit_valid``       in   1     390.7        507.7           389.4           509.3           401.8           8.7         178.2          224.9          178.6          217.7
``epoch``              in   3     158.4        256.8           231.9           262.4           219.6           15.5        177.0          225.5          215.6          219.0
``init_done``          out  1     334.8        700.4           646.9           704.7           634.7           100.5       68.4           98.8           66.5           107.9
``rst_match_n``        in   1     424.3        412.0           320.0           412.7           315.3           13.2        198.3          234.4          197.9          232.5
``rsv_epoch``          in   3     302.0        380.7           261.4           381.1           257.1           12.1        83.3           125.2          83.2           122.9
``rsv_index``          in   8     479.6        482.2           476.4           456.3           452.9           13.7        88.6           97.4           89.4           97.6
``rsv_valid``          in   1     499.3        589.4           595.5           599.4           595.5           28.8        91.2           86.5           85.0           81.9
``scan_en``            in   1     -            -               -               -               -               -           -              -              -              -
``scan_in``            in   8     299.1        86.3            191.2           66.2            136.3           13.0        219.4          139.9          201.7          132.9
``scan_out``           out  8     241.2        161.8           166.0           163.3           174.9           109.7       223.5          192.8          196.1          201.3
``test_mode``          in   1     -            -               -               -               -               -           -              -              -              -
=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============

Slack on the ports of tme_slice in scan shift mode, in ps, setup at SS and hold at FF. Setup at FF and hold at SS are not tabulated, and the summary of each session gives their worst path. Alone is the worst path from an input port or to an output port of tme_slice timed by itself (build/tme_slice/6_final.v, build/tme_slice/6_final.spef with constraints/tme_slice.shift.sdc). The copies give the worst path through the same port pin of each copy in the flat run (build/tme_slice/6_final.v, build/tme_entry/6_final.v, build/tme_top/6_final.v, build/tme_top/6_final.spef, build/tme_slice/6_final.spef, build/tme_entry/6_final.spef with constraints/tme_top.shift.sdc). A dash marks a port that no timed path crosses. Each bus shows its worst bit in every column, and the bit-by-bit figures are in the CSV file beside this table.

=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============
Port                   Dir  Bits  Setup alone  Setup u_slice0  Setup u_slice1  Setup u_slice2  Setup u_slice3  Hold alone  Hold u_slice0  Hold u_slice1  Hold u_slice2  Hold u_slice3
=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============
``cand_first``         out  8     8733.5       8664.5          8654.6          8661.8          8661.9          61.8        128.0          106.5          116.6          131.5
``cand_first_valid``   out  1     8768.7       9121.3          9069.7          9144.4          9106.5          61.2        116.1          125.8          107.6          127.8
``cand_second``        out  8     8741.0       8694.1          8672.9          8762.8          8725.6          49.6        104.2          93.2           103.4          105.6
``cand_second_valid``  out  1     8774.9       9090.8          8989.8          9111.6          9075.6          55.0        112.5          146.8          117.8          128.4
``clk_match``          in   1     -            -               -               -               -               -           -              -              -              -
``cmd_any_src``        in   1     8900.6       8858.1          8828.6          8858.2          8824.8          49.0        183.7          209.6          183.4          207.3
``cmd_any_tag``        in   1     8840.5       8839.4          8812.9          8838.0          8809.5          61.3        165.6          187.4          167.3          184.8
``cmd_bucket_ctx``     in   8     8823.8       8788.9          8756.7          8787.0          8752.0          37.5        114.4          165.4          134.0          163.1
``cmd_bucket_src``     in   8     8763.9       8752.0          8721.2          8751.2          8717.6          39.6        116.9          167.4          116.2          165.2
``cmd_bucket_tag``     in   8     8766.0       8756.1          8723.9          8753.4          8719.9          50.1        127.9          171.2          127.2          169.2
``cmd_id``             in   2     9039.9       9093.1          8989.6          9094.1          8986.1          49.0        110.8          150.0          110.0          147.9
``cmd_index``          in   8     8814.0       9022.6          8896.2          9024.9          8890.3          49.8        53.4           104.8          51.2           98.9
``cmd_post``           in   1     8750.1       8872.8          8754.7          8873.2          8750.9          67.6        105.9          155.4          105.9          153.2
``cmd_valid``          in   1     8753.4       8927.1          8830.6          8942.9          8850.7          88.6        103.9          148.1          96.5           135.3
``commit_index``       in   8     8806.1       9023.2          8925.4          8995.5          8913.2          44.0        181.0          243.7          219.7          237.0
``commit_valid``       in   1     8951.9       9130.1          9011.8          9131.7          9024.2          39.0        178.2          224.9          178.6          217.7
``epoch``              in   3     8719.5       8879.2          8854.3          8884.8          8842.0          45.8        177.0          225.5          215.6          219.0
``init_done``          out  1     9018.4       9322.8          9269.3          9327.1          9257.1          70.2        68.4           98.8           66.5           107.9
``rst_match_n``        in   1     8985.4       9034.4          8942.4          9035.1          8937.7          43.5        198.3          234.4          197.9          232.5
``rsv_epoch``          in   3     8863.1       9003.1          8883.8          9003.5          8879.5          42.4        83.3           125.2          83.2           122.9
``rsv_index``          in   8     9040.8       9104.6          9098.8          9078.7          9075.3          44.0        88.6           97.4           89.4           97.6
``rsv_valid``          in   1     9060.4       9211.8          9217.9          9221.8          9217.9          59.1        91.2           86.5           85.0           81.9
``scan_en``            in   1     -            -               -               -               -               -           -              -              -              -
``scan_in``            in   8     4360.2       5009.1          5114.0          4989.0          5059.0          43.3        208.6          129.1          190.9          122.1
``scan_out``           out  8     4424.9       5083.9          5088.0          5085.3          5096.9          79.4        234.3          203.6          206.9          212.1
``test_mode``          in   1     4006.8       4669.0          4668.9          4693.3          4689.3          137.1       298.0          298.0          286.5          283.7
=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============
