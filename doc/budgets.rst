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
flat-timing, on the partition layouts of commit 731bd56 and the top of commit
a5a0c42). In functional mode it gives setup -95.5 ps at SS, with -87.9 ps and a
total of -83.8 ns on clk_match from the slices' reset paths, and hold -7.6 ps at
FF. In shift mode the flat sessions count 25,260 unconstrained endpoints, mostly
SI pins, which the top's own shift sign-off does not report. That difference is
not yet understood, so the shift figures are not given here.

The table below compares, on every slice port, the slack of the slice timed
alone against its budgets with the slack through the same pin of each copy in
the flat run, in ps, setup at SS and hold at FF. Each bus shows its worst bit.
The table is written by flow/flat_tables.tcl.

=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============
Port                   Dir  Bits  Setup alone  Setup u_slice0  Setup u_slice1  Setup u_slice2  Setup u_slice3  Hold alone  Hold u_slice0  Hold u_slice1  Hold u_slice2  Hold u_slice3
=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============
``cand_first``         out  8     31.5         14.7            17.3            19.6            27.0            90.0        77.2           74.7           65.5           83.5
``cand_first_valid``   out  1     85.6         475.5           508.8           442.2           480.9           89.2        78.7           90.0           105.6          95.0
``cand_second``        out  8     -138.6       5.9             -13.1           -4.0            15.4            85.1        74.7           76.4           56.9           73.7
``cand_second_valid``  out  1     -22.5        334.2           343.8           306.1           356.8           133.9       140.3          169.9          159.1          157.8
``clk_match``          in   1     -            -               -               -               -               -           -              -              -              -
``cmd_any_src``        in   1     190.4        87.3            72.3            84.1            77.8            85.2        266.4          277.4          270.2          269.8
``cmd_any_tag``        in   1     135.1        39.1            24.0            35.6            29.6            78.5        245.7          259.0          249.5          251.3
``cmd_bucket_ctx``     in   8     145.6        21.7            -24.0           19.3            -18.6           26.0        195.3          214.2          198.8          206.7
``cmd_bucket_src``     in   8     174.1        64.5            -0.1            65.3            2.5             40.7        238.1          265.6          237.8          258.4
``cmd_bucket_tag``     in   8     106.7        3.1             -35.5           38.3            -31.6           26.1        202.2          224.0          205.7          216.4
``cmd_id``             in   2     531.6        402.7           370.6           397.0           376.7           22.2        198.9          226.8          201.2          218.7
``cmd_index``          in   8     153.7        267.9           193.4           261.8           144.5           30.5        106.3          117.7          117.4          128.4
``cmd_post``           in   1     40.6         48.3            69.3            43.9            75.2            119.7       221.4          218.3          226.0          210.7
``cmd_valid``          in   1     257.8        345.7           307.4           362.4           278.5           36.4        102.2          121.6          98.3           126.3
``commit_index``       in   8     -13.1        194.9           15.0            192.5           14.4            25.3        212.0          233.1          217.3          220.8
``commit_valid``       in   1     317.1        458.1           268.8           456.9           262.8           35.1        191.2          251.5          194.9          242.1
``epoch``              in   3     -45.7        33.4            -3.3            34.0            -7.8            14.3        181.7          204.8          187.4          192.9
``init_done``          out  1     301.9        691.6           612.1           701.6           600.1           113.6       50.0           93.7           44.1           103.4
``rst_match_n``        in   1     -251.9       -76.1           -87.9           -80.5           -87.8           125.2       269.0          282.5          273.5          276.8
``rsv_epoch``          in   3     55.5         78.4            58.7            74.1            63.9            20.5        82.8           135.0          87.5           127.6
``rsv_index``          in   8     342.1        292.9           313.2           295.0           320.2           33.7        173.4          126.7          132.1          119.0
``rsv_valid``          in   1     308.9        371.6           338.3           382.7           359.6           50.1        131.1          147.6          128.7          133.3
``scan_en``            in   1     -            -               -               -               -               -           -              -              -              -
``scan_in``            in   8     235.4        69.9            210.4           104.2           233.2           16.9        177.2          120.6          173.8          99.1
``scan_out``           out  8     258.6        135.3           124.9           233.5           173.1           93.0        232.9          220.7          217.9          233.4
``test_mode``          in   1     -            -               -               -               -               -           -              -              -              -
=====================  ===  ====  ===========  ==============  ==============  ==============  ==============  ==========  =============  =============  =============  =============
