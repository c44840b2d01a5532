.. ============================================================================
.. 2026-12-26-repeatable-tree.rst
.. Why the slice's clock-tree stage did not repeat
.. ============================================================================

=====================================================================
Runs R1 to R5: why the slice's clock-tree stage did not repeat
=====================================================================

Run E1 rebuilt every level from a clean clone of 9227116. Its slice had the
5_1_scan.odb of L11 and the same stamp for the tree stage, yet its
5_2_cts.odb differed: the log printed a mean register arrival of 394.9 ps
against 395.0 ps and one mirrored cell fewer (10,882 against 10,883). The two
databases differ only in the orientation of the three cells below, and every
report of the stage is identical.

::

    _25787_                                                  AO22x1_ASAP7_75t_R  L11 MY  E1 R0
    u_hold.g_entry[2].g_field[2].g_half[1].held[62]$_DFF_P_  SDFHx1_ASAP7_75t_L  L11 MX  E1 R180
    hold8301                                                 BUFx2_ASAP7_75t_R   L11 MY  E1 R0

The cells sit side by side near (124.5, 56.4) um. Every later stage of E1's
slice differs from L11.

Cause
=====

The tree stage ends with ``detailed_placement`` and ``optimize_mirroring``.
The installed command keeps its net boxes in a hash map keyed by the nets'
addresses, builds its list of nets by walking that map, and sorts the list by
HPWL alone. Nets of equal HPWL therefore come in an order that follows the
heap layout of the run, and the greedy pass that follows mirrors a cell or
not depending on which of its neighbours it met first. The heap layout in
turn depends on the allocation history, which thread timing and the load on
the machine change.

The stage's own Tcl had a second, smaller fault of the same kind. The SRAM
feeds start from the branch net nearest each SRAM's clock pin, and
``branch_nets`` sorted the branch nets by their handles, which are strings
holding their addresses. Four of the six SRAMs lie exactly as far from
clkbuf_2_0_0 as from clkbuf_2_1_0, which stand at one location before
legalization, so their first feed, and with it the mean arrival that the
trials aim at, changed from run to run. The trials then clocked all six SRAMs
from clk_match_regs in every run, so this fault never reached the database.

Runs
====

All runs below used the slice's 5_1_scan.odb of L11 (sha256 548d0226...) and
ran the tree stage at four threads, as the rule in flow/backend.mk does. The
following table lists them with L11 and E1.

===  =======  ==================================================  =======================  =================  ===============
Run  Commit   What ran                                            5_2_cts.odb              Mirrored           Mean (ps)
===  =======  ==================================================  =======================  =================  ===============
L11  9227116  signed-off build                                    a543f6dd...              10,883             395.0
E1   9227116  clean clone                                         8d12a0a8...              10,882             394.9
R1   cb7aaee  make, two builds side by side                       a543f6dd... twice        10,883 twice       394.9 and 395.0
R2   cb7aaee  copy of cts.tcl saving each step, two runs          differ at last step      10,883 and 10,882  395.0 twice
R3   fa9350f  make, three builds, one with other malloc settings  a543f6dd... three times  10,883 each        394.9 each
===  =======  ==================================================  =======================  =================  ===============

R1 shows that two runs can agree with each other and with L11 and still print
different means. R2 finds the first step that differs. Its two runs wrote the
same database after every step up to and including the last
``detailed_placement``, and first differed after ``optimize_mirroring``,
where they mirrored 10,883 and 10,882 cells. The following table gives the
sha256 of the database saved after each step.

========================  =============  ==============
Step of cts.tcl           R2, first run  R2, second run
========================  =============  ==============
clock_tree_synthesis      e71b8786...    e71b8786...
leaf parents moved        fa91240a...    fa91240a...
SRAM feeds, mean arrival  92584db7...    92584db7...
SRAM feeds chosen         2f69fd32...    2f69fd32...
scan regrouped            a04f88a2...    a04f88a2...
detailed_placement        4aa1a499...    4aa1a499...
repair_design             3977416d...    3977416d...
repair_timing -setup      bc6c0a8b...    bc6c0a8b...
repair_timing -hold       57f237f9...    57f237f9...
detailed_placement        40b0af83...    40b0af83...
optimize_mirroring        2a041284...    dfb02fe0...
========================  =============  ==============

In both runs the register order and the arrivals read for the mean were
identical (394.95179773624989 ps over 4,800 pins), which points to the SRAM
feeds rather than the order of summation. ``optimize_mirroring`` was then
run alone on the database saved before it, six times with different amounts
of memory taken before ``read_db``, and mirrored 10,882 cells each time, with
exactly E1's orientations. ``mirror_for_wirelength`` (below) on the same database
mirrored 10,883 cells with exactly L11's orientations. The nearest-branch
search, run alone on the saved database after the leaf moves, listed
clknet_2_0_0 ahead of clknet_2_1_0, while within R2 the same four SRAMs were
first fed from clknet_2_1_0.

Fix
===

flow/mirror.tcl holds ``mirror_for_wirelength``, the command's own greedy
pass written in Tcl: nets of up to 100 pins are taken by falling HPWL and
then by id, the cells with a pin on the edge of a net box become candidates
in that order, and each candidate stays mirrored unless the HPWL of its nets
grows. It takes about 3.4 s on the slice. The tree stage of every level and
the top's own tree script call it in place of ``optimize_mirroring``,
``branch_nets`` sorts the branch nets by name, and flow/mirror.tcl is among
the stamped inputs of the tree stage.

The placement stage ran the same command and now calls the same procedure,
and the scan stage's cleanup of port tie nets now takes them in name order
(each level has one such net today, so it could not differ yet). R4 ran each
changed stage on L11's input database of every level: placement as in
2e6ad61, scan as in 6677cd9 and the tree as in fa9350f. The following table
gives the results.

=========  =========  ==================  ==================  ==================
Stage      Runs       tme_slice           tme_entry           tme_top
=========  =========  ==================  ==================  ==================
4_place    1 a level  ff3b0970... (L11)   32400e82... (L11)   690dfc78... (L11)
5_1_scan   1 a level  548d0226... (L11)   55cbdf9f... (L11)   4d379100... (L11)
5_2_cts    2 a level  a543f6dd... (L11)   44c5d236... (L11)   1dc4e5b1... (L11)
=========  =========  ==================  ==================  ==================

Every database came out as signed off, so no level needs a new layout or a
new sign-off for this change. The slice's tree stage keeps L11's figures:
setup WNS -12.9 ps and TNS -35.4 ps at SS, hold +3.9 ps at FF, 261.0 ps of
latency spread on clk_match, 6,191 buffers and 10,883 mirrored cells. Its log
now prints a mean of 394.9 ps, where L11 printed 395.0. A build from the
commit reruns placement, scan and the tree once, because their stamps list
changed scripts. Two slice builds through make at 6677cd9 did so from L11's
3_pdn.odb and gave L11's 4_place.odb and 5_1_scan.odb.

Later stages
============

route.tcl, eco.tcl, fix.tcl and reroute.tcl were read for the same kinds of
fault. None calls ``optimize_mirroring``, none sorts or keys a list by object
handle, and none has a time limit. Their loops walk ``getNets`` in id order,
and fix.tcl orders a net's ports by name. The entry, whose tree stage gave
the same database in L11 and E1, came out of its routing, ECO and fix stages
byte for byte alike in both (5_5_fix.odb ca29b28d...), under different loads
on the machine.

The slice's later stages were then run through make at 6677cd9 (run R5), on
the tree database of R3, with seven threads and a load average near 20 from
other jobs on the 15-core machine. Routing ran in two builds side by side,
the ECO and fix stages in one. Each database came out as in L11, as the
following table shows. The SPEF files differ from L11's only in their
``*DATE`` line.

=========  ====  ==================  ==================  ========
Stage      Runs  Database            L11                 Time (s)
=========  ====  ==================  ==================  ========
5_3_route  2     d585b5ca... twice   d585b5ca...         1938, 2009
5_4_eco    1     897eff95...         897eff95...         1209
5_5_fix    1     813263e9...         813263e9...         1162
=========  ====  ==================  ==================  ========

Open
====

* The tree stage runs at four threads for every level (``-threads 4`` in its
  rule), while THREADS in its environment reads the level's count (7 for the
  slice).
* The stages of the top after the floorplan read the partitions' LEF and
  Liberty views, which only the floorplan's stamp lists. A change to a
  partition's timing view that leaves 2_floorplan.odb unchanged does not
  rerun the top's placement, tree or routing.
* The tree stage reads reports/5_1_scan_chains.rpt, which is not in its
  stamp. The scan stage writes it together with 5_1_scan.odb.
* The ECO and fix stages ran once, and are compared with L11 only. The
  final views, the abstracts and sign-off were not run, and the entry's and
  top's routing stages were not run for this record.
