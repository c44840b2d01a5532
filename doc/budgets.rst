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
F10, in the clean build E6) every session passes with no unconstrained endpoint
and no slew, capacitance or fanout violation. The worst slack of each session
is shown below, in ps.

=======  ======  ==========  ==========
Mode     Corner  Setup       Hold
=======  ======  ==========  ==========
func     SS      +12.0       +21.3
func     FF      +212.2      +10.0
shift    SS      +553.1      +21.3
shift    FF      +739.3      +10.0
=======  ======  ==========  ==========

The slice timed alone against its budgets gives +1.7 ps of setup at SS and
+10.8 ps of hold at FF in functional mode, and +183.0 ps of setup at FF and
+33.7 ps of hold at SS, in the flat check's own session; the slice's sign-off
(run S46) reads +2.3 ps of setup at SS. Run F9, on the layouts of E3 before
slot compaction, gave +19.4 ps of setup and +9.9 ps of hold flat, and the slice
alone +28.1 ps and +7.1 ps.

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

Run F11 is the same flat check on the layouts of run E6, made with the
scripts of commit 932898e, which also table setup at FF and hold at SS on the
slice ports. The port slack at both checks is taken by flow/flat_ports.tcl
after each session of flow/flat_timing.tcl, which the top's repair stage also
runs and which is unchanged. Its sessions give the figures of F10 above, and so do its tables
of setup at SS and hold at FF.

The tables below compare, on every slice port, the slack of the slice timed
alone against its budgets with the slack through the same pin of each copy in
run F11, in ps. Each mode has two tables, the first of setup at SS and hold at
FF, the second of setup at FF and hold at SS, and each bus shows its worst bit.
flow/flat_tables.tcl writes the tables and a CSV file beside them, which lists
every bit, with the mode in its first column and the check and corner in the
name of every other column. The worst port slack of each check in functional
mode is shown below, in ps, for the slice alone and for the worst copy flat.

=========  ======  ===================  ===========================
Check      Corner  Alone                Flat
=========  ======  ===================  ===========================
Setup      SS      1.7 (epoch)          26.8 (cand_first, u_slice2)
Hold       FF      18.7 (scan_in)       54.0 (init_done, u_slice2)
Setup      FF      183.0 (cand_second)  346.0 (scan_out, u_slice1)
Hold       SS      49.5 (scan_in)       132.7 (init_done, u_slice2)
=========  ======  ===================  ===========================

Slack on the ports of tme_slice in functional mode, in ps, setup at SS and hold at FF. Alone is the worst path from an input port or to an output port of tme_slice timed by itself (build/tme_slice/6_final.v, build/tme_slice/6_final.spef with constraints/tme_slice.func.sdc). The copies give the worst path through the same port pin of each copy in the flat run F11 (build/tme_slice/6_final.v, build/tme_entry/6_final.v, build/tme_top/6_final.v, build/tme_top/6_final.spef, build/tme_slice/6_final.spef, build/tme_entry/6_final.spef with constraints/tme_top.func.sdc). A dash marks a port that no timed path crosses. Each bus shows its worst bit in every column, and the bit-by-bit figures are in the CSV file beside this table.

=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============
Port                   Dir  Bits  Setup alone  Setup u_slice0  Setup u_slice1  Setup u_slice2  Setup u_slice3  Hold alone  Hold u_slice0  Hold u_slice1  Hold u_slice2  Hold u_slice3
=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============
``cand_first``         out  8     62.3         28.6            37.2            26.8            31.2            72.3        91.2           91.6           104.3          106.9
``cand_first_valid``   out  1     127.5        445.5           504.0           487.7           497.2           64.4        103.0          103.4          107.0          85.6
``cand_second``        out  8     44.4         72.5            142.7           74.4            116.8           77.6        95.2           86.5           90.6           96.8
``cand_second_valid``  out  1     72.2         343.3           392.5           387.7           423.4           86.3        134.4          143.0          149.1          111.8
``clk_match``          in   1     -            -               -               -               -               -           -              -              -              -
``cmd_any_src``        in   1     209.5        106.2           83.5            104.2           74.3            33.4        183.7          204.3          186.0          206.4
``cmd_any_tag``        in   1     250.7        152.2           138.1           148.6           129.5           78.9        222.1          234.5          226.0          236.4
``cmd_bucket_ctx``     in   8     279.4        161.1           120.0           154.8           110.7           19.1        123.1          160.3          130.1          162.3
``cmd_bucket_src``     in   8     71.3         75.8            40.8            72.8            31.8            20.5        115.4          161.3          117.4          163.7
``cmd_bucket_tag``     in   8     176.1        90.7            42.6            83.2            33.8            32.4        127.6          173.0          129.4          175.4
``cmd_clear``          in   1     375.9        506.5           401.1           462.6           337.6           112.1       157.5          201.2          173.2          223.1
``cmd_id``             in   2     448.9        439.4           333.0           438.2           323.4           34.8        134.8          181.4          138.4          183.8
``cmd_index``          in   8     90.2         239.1           128.2           242.8           146.8           43.6        86.2           109.0          80.2           119.4
``cmd_post``           in   1     192.3        263.8           135.6           261.9           126.4           25.3        98.2           153.4          100.8          155.7
``cmd_valid``          in   1     258.9        403.8           274.8           396.9           271.4           28.4        65.9           115.4          69.8           112.8
``commit_index``       in   8     239.8        402.1           323.1           343.7           306.0           20.8        168.4          232.0          201.7          230.1
``commit_valid``       in   1     329.4        459.2           329.2           456.1           327.6           31.6        179.1          230.1          182.3          227.8
``epoch``              in   3     1.7          102.6           73.8            96.3            56.2            22.5        193.8          215.9          194.8          214.5
``init_done``          out  1     333.2        695.8           628.1           703.1           655.1           93.5        58.4           96.2           54.0           81.4
``rst_match_n``        in   1     314.2        331.6           303.5           416.1           294.6           62.8        234.4          265.5          206.0          267.5
``rsv_epoch``          in   3     68.7         161.8           57.2            159.9           48.1            31.4        97.5           149.9          100.1          151.7
``rsv_index``          in   8     399.2        487.0           487.1           402.7           396.0           26.8        96.8           102.6          99.2           127.5
``rsv_valid``          in   1     266.3        364.5           362.7           377.3           331.3           54.9        113.7          115.9          110.9          126.8
``scan_en``            in   1     -            -               -               -               -               -           -              -              -              -
``scan_in``            in   8     301.6        80.8            134.7           120.6           188.8           18.7        191.2          120.8          148.3          158.3
``scan_out``           out  8     270.7        106.7           29.0            184.0           188.8           77.1        234.7          242.2          207.8          215.7
``test_mode``          in   1     -            -               -               -               -               -           -              -              -              -
=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============

Slack on the ports of tme_slice in functional mode, in ps, setup at FF and hold at SS. Alone is the worst path from an input port or to an output port of tme_slice timed by itself (build/tme_slice/6_final.v, build/tme_slice/6_final.spef with constraints/tme_slice.func.sdc). The copies give the worst path through the same port pin of each copy in the flat run F11 (build/tme_slice/6_final.v, build/tme_entry/6_final.v, build/tme_top/6_final.v, build/tme_top/6_final.spef, build/tme_slice/6_final.spef, build/tme_entry/6_final.spef with constraints/tme_top.func.sdc). A dash marks a port that no timed path crosses. Each bus shows its worst bit in every column, and the bit-by-bit figures are in the CSV file beside this table.

=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============
Port                   Dir  Bits  Setup alone  Setup u_slice0  Setup u_slice1  Setup u_slice2  Setup u_slice3  Hold alone  Hold u_slice0  Hold u_slice1  Hold u_slice2  Hold u_slice3
=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============
``cand_first``         out  8     184.9        529.1           551.4           533.7           547.8           154.1       183.7          190.1          209.1          215.2
``cand_first_valid``   out  1     215.9        755.8           781.6           780.5           776.0           140.6       228.3          229.4          241.5          187.0
``cand_second``        out  8     183.0        565.2           606.0           573.9           591.1           173.1       215.3          201.3          204.9          212.7
``cand_second_valid``  out  1     193.5        711.9           731.9           737.2           744.7           191.3       295.0          310.9          337.0          249.8
``clk_match``          in   1     -            -               -               -               -               -           -              -              -              -
``cmd_any_src``        in   1     481.5        582.0           559.0           580.3           557.2           88.0        415.1          435.3          417.5          445.4
``cmd_any_tag``        in   1     476.3        583.2           567.8           579.6           566.2           152.8       462.3          475.0          466.2          484.7
``cmd_bucket_ctx``     in   8     503.1        613.8           570.4           607.2           568.5           65.8        312.8          357.1          325.8          367.5
``cmd_bucket_src``     in   8     403.3        571.6           536.5           567.1           534.8           67.5        281.6          365.1          283.5          375.1
``cmd_bucket_tag``     in   8     442.6        554.7           507.5           546.5           505.9           84.0        307.5          395.7          309.0          406.0
``cmd_clear``          in   1     567.1        785.0           736.6           768.7           713.1           219.9       336.9          424.1          369.1          472.3
``cmd_id``             in   2     614.3        770.1           718.9           768.7           716.6           96.8        315.1          403.0          318.3          413.2
``cmd_index``          in   8     407.1        636.3           587.8           637.3           597.4           109.9       207.0          267.3          201.6          297.5
``cmd_post``           in   1     464.7        650.8           590.8           648.7           588.8           71.4        239.1          343.4          241.4          353.5
``cmd_valid``          in   1     495.0        722.0           667.5           718.7           670.7           83.0        182.0          282.8          191.2          283.1
``commit_index``       in   8     405.7        708.3           660.3           682.1           654.8           64.1        297.1          414.9          383.0          416.6
``commit_valid``       in   1     452.7        732.7           684.8           730.1           680.4           88.4        352.0          448.9          355.3          441.1
``epoch``              in   3     293.2        535.4           507.0           528.6           501.1           59.1        385.8          408.9          386.5          411.1
``init_done``          out  1     464.0        883.5           849.8           889.0           860.0           204.7       137.8          199.7          132.7          171.6
``rst_match_n``        in   1     471.1        689.9           656.7           725.7           655.0           149.0       483.0          517.9          419.0          527.8
``rsv_epoch``          in   3     424.4        625.8           570.6           623.7           568.9           79.2        238.0          338.5          240.4          348.2
``rsv_index``          in   8     582.9        773.1           772.9           732.6           733.9           74.4        238.3          251.1          240.8          309.6
``rsv_valid``          in   1     522.4        721.9           720.9           727.2           709.2           125.1       273.2          276.4          261.9          304.7
``scan_en``            in   1     -            -               -               -               -               -           -              -              -              -
``scan_in``            in   8     413.3        352.2           417.9           369.1           429.7           49.5        358.1          235.8          294.2          276.2
``scan_out``           out  8     416.1        385.9           346.0           425.9           439.5           168.1       437.8          446.1          383.5          390.0
``test_mode``          in   1     -            -               -               -               -               -           -              -              -              -
=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============

Slack on the ports of tme_slice in scan shift mode, in ps, setup at SS and hold at FF. Alone is the worst path from an input port or to an output port of tme_slice timed by itself (build/tme_slice/6_final.v, build/tme_slice/6_final.spef with constraints/tme_slice.shift.sdc). The copies give the worst path through the same port pin of each copy in the flat run F11 (build/tme_slice/6_final.v, build/tme_entry/6_final.v, build/tme_top/6_final.v, build/tme_top/6_final.spef, build/tme_slice/6_final.spef, build/tme_entry/6_final.spef with constraints/tme_top.shift.sdc). A dash marks a port that no timed path crosses. Each bus shows its worst bit in every column, and the bit-by-bit figures are in the CSV file beside this table.

=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============
Port                   Dir  Bits  Setup alone  Setup u_slice0  Setup u_slice1  Setup u_slice2  Setup u_slice3  Hold alone  Hold u_slice0  Hold u_slice1  Hold u_slice2  Hold u_slice3
=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============
``cand_first``         out  8     8724.1       8651.0          8659.6          8649.2          8653.6          58.3        91.2           91.6           104.3          106.9
``cand_first_valid``   out  1     8789.4       9067.9          9126.4          9110.1          9119.6          50.4        103.0          103.4          107.0          85.6
``cand_second``        out  8     8706.2       8694.9          8765.1          8696.8          8739.2          63.6        95.2           86.5           90.6           96.8
``cand_second_valid``  out  1     8734.1       8965.7          9014.9          9010.1          9045.8          72.3        134.4          143.0          149.1          111.8
``clk_match``          in   1     -            -               -               -               -               -           -              -              -              -
``cmd_any_src``        in   1     8792.4       8728.6          8705.9          8726.6          8696.7          47.5        183.7          204.3          186.0          206.4
``cmd_any_tag``        in   1     8833.7       8774.6          8760.5          8771.0          8751.9          92.9        222.1          234.5          226.0          236.4
``cmd_bucket_ctx``     in   8     8862.4       8783.5          8742.4          8777.2          8733.1          33.1        123.1          160.3          130.1          162.3
``cmd_bucket_src``     in   8     8654.3       8698.2          8663.2          8695.2          8654.2          34.5        115.4          161.3          117.4          163.7
``cmd_bucket_tag``     in   8     8759.1       8713.1          8665.0          8705.6          8656.2          46.4        127.6          173.0          129.4          175.4
``cmd_clear``          in   1     8958.9       9128.9          9023.5          9085.0          8960.0          126.1       157.5          201.2          173.2          223.1
``cmd_id``             in   2     9031.8       9061.8          8955.4          9060.6          8945.8          48.8        134.8          181.4          138.4          183.8
``cmd_index``          in   8     8673.2       8861.5          8750.6          8865.2          8769.2          57.6        86.2           109.0          80.2           119.4
``cmd_post``           in   1     8775.3       8886.2          8758.0          8884.3          8748.8          39.3        98.2           153.4          100.8          155.7
``cmd_valid``          in   1     8841.8       9026.2          8897.2          9019.3          8893.8          42.4        65.9           115.4          69.8           112.8
``commit_index``       in   8     8822.8       9024.5          8945.5          8966.1          8928.4          34.8        168.4          232.0          201.7          230.1
``commit_valid``       in   1     8912.3       9081.6          8951.6          9078.5          8950.0          45.6        179.1          230.1          182.3          227.8
``epoch``              in   3     8584.7       8725.0          8696.2          8718.7          8678.6          36.5        193.8          215.9          194.8          214.5
``init_done``          out  1     8995.0       9318.2          9250.5          9325.5          9277.5          79.5        58.4           96.2           54.0           81.4
``rst_match_n``        in   1     8897.2       8954.0          8925.9          9038.5          8917.0          76.9        234.4          265.5          206.0          267.5
``rsv_epoch``          in   3     8651.7       8784.2          8679.6          8782.3          8670.5          45.4        97.5           149.9          100.1          151.7
``rsv_index``          in   8     8982.2       9109.4          9109.5          9025.1          9018.4          40.8        96.8           102.6          99.2           127.5
``rsv_valid``          in   1     8849.3       8986.9          8985.1          8999.7          8953.7          68.9        113.7          115.9          110.9          126.8
``scan_en``            in   1     -            -               -               -               -               -           -              -              -              -
``scan_in``            in   8     4384.6       4985.5          5039.3          5025.2          5093.5          32.7        205.0          134.7          162.2          172.2
``scan_out``           out  8     4432.5       5046.8          4969.2          5124.1          5129.0          63.1        220.9          228.3          194.0          201.9
``test_mode``          in   1     4007.6       4652.9          4652.3          4679.1          4671.5          104.4       271.9          272.7          262.0          262.0
=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============

Slack on the ports of tme_slice in scan shift mode, in ps, setup at FF and hold at SS. Alone is the worst path from an input port or to an output port of tme_slice timed by itself (build/tme_slice/6_final.v, build/tme_slice/6_final.spef with constraints/tme_slice.shift.sdc). The copies give the worst path through the same port pin of each copy in the flat run F11 (build/tme_slice/6_final.v, build/tme_entry/6_final.v, build/tme_top/6_final.v, build/tme_top/6_final.spef, build/tme_slice/6_final.spef, build/tme_entry/6_final.spef with constraints/tme_top.shift.sdc). A dash marks a port that no timed path crosses. Each bus shows its worst bit in every column, and the bit-by-bit figures are in the CSV file beside this table.

=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============
Port                   Dir  Bits  Setup alone  Setup u_slice0  Setup u_slice1  Setup u_slice2  Setup u_slice3  Hold alone  Hold u_slice0  Hold u_slice1  Hold u_slice2  Hold u_slice3
=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============
``cand_first``         out  8     8820.6       9151.5          9173.8          9156.1          9170.2          113.9       183.7          190.1          209.1          215.2
``cand_first_valid``   out  1     8851.6       9378.2          9404.0          9402.9          9398.4          100.4       228.3          229.4          241.5          187.0
``cand_second``        out  8     8818.7       9187.6          9228.4          9196.3          9213.5          132.9       215.3          201.3          204.9          212.7
``cand_second_valid``  out  1     8829.2       9334.3          9354.3          9359.6          9367.1          151.1       295.0          310.9          337.0          249.8
``clk_match``          in   1     -            -               -               -               -               -           -              -              -              -
``cmd_any_src``        in   1     9090.6       9204.4          9181.4          9202.7          9179.6          128.2       415.1          435.3          417.5          445.4
``cmd_any_tag``        in   1     9085.4       9205.6          9190.2          9202.0          9188.6          193.1       462.3          475.0          466.2          484.7
``cmd_bucket_ctx``     in   8     9112.2       9236.2          9192.8          9229.6          9190.9          106.0       312.8          357.1          325.8          367.5
``cmd_bucket_src``     in   8     9012.4       9194.0          9158.9          9189.5          9157.2          107.8       281.6          365.1          283.5          375.1
``cmd_bucket_tag``     in   8     9051.8       9177.1          9129.9          9168.9          9128.2          124.2       307.5          395.7          309.0          406.0
``cmd_clear``          in   1     9176.3       9407.4          9359.0          9391.1          9335.5          260.1       336.9          424.1          369.1          472.3
``cmd_id``             in   2     9223.4       9392.5          9341.3          9391.1          9339.0          137.0       315.1          403.0          318.3          413.2
``cmd_index``          in   8     9016.2       9258.7          9210.2          9259.7          9219.8          150.2       207.0          267.3          201.6          297.5
``cmd_post``           in   1     9073.8       9273.2          9213.2          9271.1          9211.2          111.6       239.1          343.4          241.4          353.5
``cmd_valid``          in   1     9104.1       9344.4          9289.9          9341.1          9293.1          123.3       182.0          282.8          191.2          283.1
``commit_index``       in   8     9014.8       9330.7          9282.7          9304.5          9277.2          104.4       297.1          414.9          383.0          416.6
``commit_valid``       in   1     9061.8       9355.1          9307.2          9352.5          9302.8          128.7       352.0          448.9          355.3          441.1
``epoch``              in   3     8902.3       9157.8          9129.4          9151.0          9123.5          99.3        385.8          408.9          386.5          411.1
``init_done``          out  1     9099.7       9505.9          9472.2          9511.4          9482.4          164.5       137.8          199.7          132.7          171.6
``rst_match_n``        in   1     9080.2       9312.3          9279.1          9348.1          9277.4          189.3       483.0          517.9          419.0          527.8
``rsv_epoch``          in   3     9033.5       9248.2          9192.9          9246.1          9191.3          119.4       238.0          338.5          240.4          348.2
``rsv_index``          in   8     9192.0       9395.5          9395.3          9355.0          9356.3          114.6       238.3          251.1          240.8          309.6
``rsv_valid``          in   1     9131.5       9344.3          9343.3          9349.6          9331.6          165.3       273.2          276.4          261.9          304.7
``scan_en``            in   1     -            -               -               -               -               -           -              -              -              -
``scan_in``            in   8     4522.4       5261.4          5327.0          5278.3          5338.8          89.8        378.5          256.2          314.7          296.6
``scan_out``           out  8     4551.8       5321.6          5281.6          5361.5          5375.1          127.9       417.4          425.7          363.1          369.5
``test_mode``          in   1     4302.6       5062.8          5061.9          5074.9          5074.6          219.5       488.8          489.5          465.8          473.8
=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============
