.. ============================================================================
.. 2026-12-27-slice-setup.rst
.. Slice setup at SS from run E3 to run E6
.. ============================================================================

===================================================
Slice setup at SS from run E3 to run E6
===================================================

The slice signed off with +28.1 ps of setup at SS in run E3 (S37) and with
+2.3 ps in run E6 (S46), after slot compaction. The two worst paths are not of
one kind. E3's worst path ran from match_from_start[184] to cand_second[3],
and its worst path into a row-hold register (the u_hold rows, written from the
commit index) had +37.0 ps. In E6 the row-hold paths are the worst, at +2.3
ps, while the path from match_from_start to cand_second[3] now has +82.4 ps.
The row-hold paths therefore lost 34.7 ps. Both slices were timed again in
OpenROAD with the inputs of their own sign-off sessions (the routed database,
the SS parasitics extracted by sign-off, its Liberty list and
constraints/tme_slice.func.sdc), which gives S37's and S46's worst slack to
within 0.1 ps.

Paths
=====

The following table compares the worst row-hold path of each run. Clock
arrivals are those of the report at the registers' clock pins, late at launch
and early at capture, after the 1,111 ps edge is taken off. The nets are
given by their routed length, all branches included.

=================================  ===============================  ===============================
Figure                             E3 (S37)                         E6 (S46)
=================================  ===============================  ===============================
Slack                              +37.0 ps                         +2.3 ps
Startpoint                         commit_index_q[0], SDFHx2 SLVT   commit_index_q[1], SDFHx1 LVT
Startpoint location                (115.56, 18.63) um               (113.89, 17.28) um
Endpoint                           u_hold.g_entry[1].g_field[1]     u_hold.g_entry[1].g_field[2]
                                   .g_half[0].held[76]              .g_half[1].held[86]
Endpoint location                  (26.35, 72.36) um                (128.36, 81.27) um
Logic cells on the path            10                               10
Buffers on the path                7                                4, and 4 hold buffers
Hold buffers' delay                0                                128.6 ps
Data path, CLK to D                944.7 ps                         922.4 ps
Routed nets on the path            452.6 um                         421.0 um
Longest net                        net6935, 87.6 um, fanout 13      net6777, 118.4 um, fanout 45
Launch clock at CLK                415.8 ps                         427.1 ps
Capture clock at CLK               345.6 ps                         300.5 ps
Capture gate's delay buffers       3                                0
Library setup time                 25.8 ps                          26.3 ps
=================================  ===============================  ===============================

The data path is 22.3 ps shorter in E6, although it holds four hold buffers.
Both paths are built of gates of drive 1 and 2 and of buffers up to BUFx6f,
and both cross the slice. E3's runs west to x = 40 um, back to x = 76 um,
north to y = 73 um and west again to its endpoint. E6's runs west to x =
74 um, north to y = 77 um and east to x = 128 um. The loss is all in the
clock. Launch comes 11.3 ps later and capture 45.1 ps earlier, which takes
56.4 ps, and the shorter data path, less 0.5 ps of setup time, gives 21.8 ps
of it back.

Cause
=====

The tree builder balances the latency of the gated branches against the
register tree with delay buffers. It inserted 20 of them in E3 and 14 in E6,
and every row gate had at least one ahead of it in E3, while 9 of the 24 row
gates have none in E6. The builder's log of each run reads:

::

    E3  [INFO CTS-0036]  inserted 20 delay buffers
    E6  [INFO CTS-0036]  inserted 14 delay buffers

The capture clock of E3's worst row still ran through three delay buffers,
and E6's runs through none. The lines below are taken from the sign-off
setup reports, from the clock port to the row's clock gate.

::

    E3  1.1549 ^ clk_match (in)
        1.1970 ^ clkbuf_0_clk_match/Y (BUFx12_ASAP7_75t_L)
        1.2233 ^ delaybuf_12_clk_match/Y (BUFx12_ASAP7_75t_L)
        1.2459 ^ delaybuf_13_clk_match/Y (BUFx12_ASAP7_75t_L)
        1.2726 ^ clkbuf_1_0__f_clk_match/Y (BUFx12_ASAP7_75t_L)
        1.3065 ^ delaybuf_11_clk_match/Y (BUFx12_ASAP7_75t_L)
        1.3484 ^ clkbuf_leaf_2_clk_match/Y (BUFx8_ASAP7_75t_L)
        1.3676 ^ u_hold.g_entry[1].g_field[1].g_half[0].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)

    E6  1.1688 ^ clk_match (in)
        1.2174 ^ clkbuf_0_clk_match/Y (BUFx12_ASAP7_75t_L)
        1.2503 ^ clkbuf_1_1__f_clk_match/Y (BUFx12_ASAP7_75t_L)
        1.3025 ^ clkbuf_leaf_6_clk_match/Y (BUFx8_ASAP7_75t_L)
        1.3209 ^ u_hold.g_entry[1].g_field[2].g_half[1].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)

The commit index registers are ungated and sit on the register tree, which
has six delay buffers after the clock port in both runs (delaybuf_14 to 19 in
E3, delaybuf_8 to 13 in E6). They are among the latest registers of the
slice, at 411.6 ps on average in E3 and 425.1 ps in E6, against 374.8 ps and
374.1 ps over all registers (late arrival at SS). On E6's worst path the
capture register's clock arrives 126.6 ps before the launch register's,
against 70.2 ps on E3's worst row-hold path. The following
table groups the 24 row gates of each run by the delay buffers ahead of them,
with the worst setup slack into the rows of each group.

=============  ==========  ==============  ==========  ==============
Delay buffers  E3 gates    E3 slack (ps)   E6 gates    E6 slack (ps)
=============  ==========  ==============  ==========  ==============
0              0           none            9           +2.3 to +39.0
1              10          +44.3 to +74.0  11          +6.0 to +54.4
2              6           +48.4 to +78.0  4           +55.5 to +60.0
3              8           +37.0 to +63.4  0           none
=============  ==========  ==============  ==========  ==============

The unpadded row gates of E6 see the clock at 207.7 to 220.4 ps (late), the
row gates of E3 at 214.1 to 271.6 ps. The three worst rows of E6 (+2.3,
+4.3 and +5.8 ps) are all behind unpadded gates.

The tree builder's log shows two more differences between the runs, which
were not followed further. The register tree covers a smaller region in E6,
with 26 leaf buffers instead of 35 and less wire to each sink, and the leaf
parent step of the tree script moved two of its buffers in E3 and none in
E6. The vector gate's tree is one level shallower in E6.

::

    E3  [INFO CTS-0098] Clock net "clk_match_regs"
        [INFO CTS-0100]  Leaf buffers 35
        [INFO CTS-0101]  Average sink wire length 76.98 um
        [INFO CTS-0098] Clock net "u_vector_gate.gated_clk"
        [INFO CTS-0102]  Path depth 3 - 4
        cts: 2 leaf parents moved
    E6  [INFO CTS-0098] Clock net "clk_match_regs"
        [INFO CTS-0100]  Leaf buffers 26
        [INFO CTS-0101]  Average sink wire length 44.43 um
        [INFO CTS-0098] Clock net "u_vector_gate.gated_clk"
        [INFO CTS-0102]  Path depth 2 - 3
        cts: 0 leaf parents moved

The slice's setup margin fell because the tree builder placed its balancing
delay buffers differently. Compaction's extra logic did not lengthen the
worst row-hold path, which is 22.3 ps shorter. In E6, 9 of the 24 row gates
get the clock with no delay buffer ahead of them, while the commit index
registers that launch into those rows arrive later than in E3. On the worst
path the launch-to-capture skew grew by 56.4 ps.

Not checked
===========

The choice that the tree builder made was not traced inside the builder, so
it is not shown which input change (the sink positions of the register tree,
the depth of the vector gate's tree, or the placement as a whole) removed
the padding from the nine rows. Only functional mode at SS was examined.
Whether the four hold buffers on E6's path are needed for hold at FF, and on
which endpoint, was not checked. Wire lengths are routed lengths of whole
nets from the sign-off DEF, not of the branch that the path takes. No fix
was tried.
