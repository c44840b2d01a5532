.. ============================================================================
.. 2026-12-26-flat-eco.rst
.. The top's last repair from flat timing across both levels
.. ============================================================================

==================================================================
Runs L18, S27, F5 and K5: the top's last repair from flat timing
==================================================================

Run F4 timed the layouts of run L17 flat, with each partition's final netlist
and SPEF under every copy (make flat-timing), and found three misses that the
top's own sign-off (S26) passes. This record gives the cause of each as read
from the paths, the stage added for them, and the runs after it. The
partitions were not changed.

Cause
=====

The partitions' timing views (flow/abstract.tcl, write_timing_model) carry each
input pin's setup and hold check as one value, taken with an ideal transition
at the pin:

::

    pin("win_slot[2]") ... timing_type : setup_rising;
        rise_constraint(scalar) { values("333.94815"); }

In the top's view the slack of a path into a partition therefore does not see
the transition that the top's net brings to the pin, and no limit judges that
transition: a partition pin is a macro pin with no slew limit. Timed flat, the
first cell inside sees it. The three misses of F4:

* ``scan_in[19]`` into u_slice2's scan chain, -86.5 ps at SS. The top net from
  place4916 to ``u_slice2/scan_in[3]`` runs east round u_slice3 (415 um of routed
  path, 70.2 fF) and reaches the pin with 957.9 ps of transition. The top's view
  gives this path +61.7 ps; flat, the slice's first hold buffer
  (``u_slice2/hold9727``) takes 485 ps, wire included.
* ``u_merge.rsv_index[0]`` into the address of two entry SRAMs, -20.0 and
  -19.7 ps at SS, through ``u_entry/win_slot[2]`` at 250.5 ps of transition.
  The top's view gives +53.1 ps.
* The entry's ``u_verify.result_data`` registers into
  ``u_result_queue.station_data``, hold -3.9 ps at FF (TNS -25.3 ps). The top's
  view reads this hold from the entry's fast view; the top's ECO had repaired
  hold with 15 ps of margin in its own view, and its two full reroutes left
  5.1 ps there.

Across the top, 81 partition input pins read more than the kit's 320 ps limit
at SS in the flow's extraction of L17, up to 957.9 ps, 152 more than 250 ps.
Most are the scan inputs: the top's scan ports are on the south edge, and the
slices' pins face the middle channel.

Stage
=====

flow/flat_eco.tcl is a new stage of the top (5_6_flat, between the fix stage
and the final views). It runs the flat analysis on the top's routed database:
a second OpenROAD process extracts a copy of the database (extraction rewrites
wires and drops the router's patches, run S14), and flow/flat_timing.tcl, the
flat check's own script, times func at SS and FF and shift at FF at once, with
the top's netlist and SPEF named by FLAT_TOP_NETLIST and FLAT_TOP_PARASITICS.
With FLAT_PATHS set, the script writes every endpoint whose setup slack is
under 60 ps or hold slack under 20 ps, with the pins of its data path, leaving
out paths that lie inside one partition copy. The stage then changes the top's
cells only:

1. each two-pin net from a top cell into a partition pin over 288 ps (90% of
   320) gets one BUFx6f for each full 100 um of its routed path, placed along
   that path (in the first round);
2. each top cell on a path under 15 ps of flat setup slack, or under 10 ps in
   the top's own view on the stage's extraction, moves to the SLVT cell of the
   same function and size, which has the same layout;
3. each path under 10 ps of flat hold slack gets BUFx2 buffers before its last
   top-level load pin, as many as its shortfall needs at FF as the top's view
   measures each one, within the setup slack of the paths through that pin at
   SS.

The new cells are legalized with every other cell locked, the touched nets lose
their wires and are routed again on incremental global routes, with every other
wire kept, and the analysis is repeated, for at most three rounds.

Run L18
=======

The stage ran through make at commit 9cb9109 (``make finish-tme_top``), on the
database of L17 (fix stage) and the partitions of L11, at eight threads.
Its first analysis matched F4 exactly:

::

    flat eco: round 1, func_SS: setup -86.5 ps, hold 5.4 ps, 148 paths listed, FAIL
    flat eco: round 1, func_FF: setup 143.3 ps, hold -3.9 ps, 1676 paths listed, FAIL
    flat eco: round 1, shift_FF: setup 771.5 ps, hold -3.9 ps, 1676 paths listed, FAIL
    flat eco: net4900 into u_slice2/scan_in[3], 958 ps over 415.2 um of wire, repeaters at
      (373.0, 7.9), (386.5, 77.5), (353.0, 127.1), (269.9, 127.1) um
    flat eco: setup -20.0 ps at u_entry/u_store.g_bank[0].g_ram[0].u_ram.u_ram/addr_in[0],
      3 cells to SLVT: u_merge.rsv_index\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L, _08488_ INVx4_ASAP7_75t_R,
      place4670 BUFx3_ASAP7_75t_R
    flat eco: top setup 2.6 ps at u_result_queue.res_data[14]$_SDFFE_PN0P_/D, 5 cells to SLVT: ...
    flat eco: hold -3.9 ps at u_result_queue.station_data[32]$_DFF_P_/D, 1 buffers before
      u_result_queue.station_data\[32\]$_DFF_P_/D add 11.2 ps at FF and cost 23.4 ps at SS (room 45.0)
    flat eco: round 1, 62 repeaters, 48 cells to SLVT, 52 hold buffers
    flat eco: round 1, wires of 80 touched nets removed, 194 nets to route

The 62 repeaters went on 32 nets, 31 of them scan inputs of the five
partitions. The detailed router worked through the whole die and ended clean
(1,278 markers after its first pass, then 21, 9 and 0) in 12 min 14 s. The
second analysis:

::

    flat eco: round 2, func_SS: setup 25.6 ps, hold 30.4 ps, 108 paths listed, PASS
    flat eco: round 2, func_FF: setup 194.0 ps, hold 10.1 ps, 1644 paths listed, PASS
    flat eco: round 2, shift_FF: setup 771.5 ps, hold 10.1 ps, 1644 paths listed, PASS
    flat eco: round 2, 0 repeaters, 0 cells to SLVT, 0 hold buffers

With nothing left under its targets the stage filled and saved. The top's own
view on the stage's extraction: setup +26.9 ps at SS (+2.6 in L17), hold +9.7
ps at FF (+5.1), hold +31.9 ps at SS. The stage took 21 min 13 s. The top has
20,060 cells (19,946 in L17), 319 of them SLVT (1.6%).

Before the stage's run through make, a first attempt stopped on a script error
after its first analysis, and a second one, run by hand with the first round's
results read back (FLAT_ECO_REUSE=1), left the top's own setup at -0.1 ps on
res_ready into ``u_result_queue.res_data[14]``: the port's budget counts from
the mean arrival at the top's registers alone, which comes 21.7 ps later than
across both levels, so that path passed flat (+16.3 ps) and not in the top's
view. Step 2 therefore also takes the top's own view, and L18 is the run through
make with it.

Partition pins after L18
------------------------

In the flow's extraction of L18, 53 partition input pins still read more than
320 ps at SS, up to 505.6 ps at ``u_slice1/commit_index[5]``. All of them are
on nets with several loads, which step 1 leaves alone: the commit, command and
epoch buses that fan out to the four slices, and ``test_mode``, which is held
at 0 in functional mode and timed as a test input in shift. The slice ports they enter keep at least 90 ps
of flat setup slack in F5 (cmd_bucket_src into u_slice3). No check judges a
partition pin's transition; this stands as a known weakness.

The partitions' final stage ran again in this round, since flow/finish.tcl and
flow/backend.mk changed. Their final databases came out byte for byte as
those that S20 and S22 signed off (sha256 813263e9... for the slice, ca29b28d...
for the entry), so their GDS files, streamed from the same DEF, were kept as
signed off rather than streamed again with new dates.

Shared routed-path procedures
-----------------------------

The procedures that find points along a routed wire now live in
flow/routed_paths.tcl, which the top's ECO (flow/eco_tme_top.tcl) sources in
place of a copy of its own (commit 64bd131). The ECO stage run with it on the
database of L17, in a build folder of its own at eight threads, gave a
5_4_eco.odb byte for byte as L17's (sha256 c9e77f7d...); its SPEF differed only in
its date line.

With that commit, make ran the top's fix, flat repair and final stages again
on the main build (the partitions' final stage ran again too, and their SPEF
files took new dates, which the flat repair reads). The flat repair gave the
same rounds and a 5_6_flat.odb byte for byte as the one S27 signed off (sha256
4bbfe61c...), and so did the final database; the partitions' final databases
were again those of S20 and S22. The GDS files of all three levels were kept as
signed off.

Sign-off run S27
================

S27 (commit 9cb9109, layout of L18):

::

    SIGNOFF PASS tme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    slack setup/func/SS      0.026717 ns, res_ready to u_result_queue.res_data[49]$_SDFFE_PN0P_/D
    slack hold/func/FF       0.011596 ns, u_result_queue.gen_buffer[2].entry_data[36]$_DFF_P_/QN
                             to u_result_queue.gen_buffer[0].entry_data[32]$_DFF_P_/SI
    electrical slew/func/SS  0 pins over; worst _08545_/Y 0.2855 ns (at most 0.32)
    clocks port_skew/func/SS/clk_match  0.018898 ns (at most 0.05555); 0 of 81 port registers over
    clocks port_skew/func/SS/clk_pass   0.017313 ns (at most 0.05); 0 of 2176 port registers over
    clocks slew/func/TT      52.094 ps (at most 60), u_csr_port.hold_wdata[6]$_DFFE_PP_/CLK; 0 of 3167 pins over
    ir drop/VDD              1.6437 % (at most 2);  ir drop/VSS  1.7394 % (at most 2)
    power total              151.2 mW on the run test=workload,seed=1, mode func, corner TT
    routing opens            0 of 21616 signal nets open;  lvs shorts  0 shorts
    drc                      3 of 3 items passed

Against S26: setup +1.7 to +26.7 ps, hold +3.6 to +11.6 ps, worst slew 0.316 to
0.286 ns, clk_match port skew 21.9 to 18.9 ps; IR drop, power and the clock
slew are as before. Mutants (96.7% and 90%) and coverage (99.4% of lines, 98.9%
of branches) are as in S26. The levels check read the partitions' runs S20 and
S22, whose GDS files the top's GDS merges.

Flat run F5
===========

``make flat-timing`` on the layouts of L18 (commit 9cb9109):

::

    session                   setup WNS  setup TNS   hold WNS   hold TNS unconstr  unannot  verdict
    func_SS                        25.6        0.0       30.4        0.0        0        0  PASS
    func_FF                       194.0        0.0       10.1        0.0        0        0  PASS
    shift_SS                      604.3        0.0       30.4        0.0        0        0  PASS
    shift_FF                      771.5        0.0       10.1        0.0        0        0  PASS
    Result: PASS

The worst setup path now runs from ``post_data[106]`` into the entry's
``u_ingress.post_in_data[92]`` (+25.6 ps), and the worst hold path lies inside
each slice, from ``u_hold`` into an SRAM (+10.1 ps; +7.1 ps with the slice
timed alone). ``scan_in`` into u_slice2 now reads +95.0 ps at SS in the
slice-port table (-86.5 in F4), ``rsv_index`` +424.5 ps or more on every copy.

Own checks K5
=============

On the layouts of L18 (make check-scan-shift, check-levels, check-four-state,
check-passthrough):

::

    48 chains passed, 0 failed                      (tme_top; tme_slice and tme_entry 8 of 8 each)
    tme_top      20060    319     1.6     2858.1    20805.1    13.7       -
    check_levels: pass                              (SLVT 2.7%, 1.3%, 1.6%; utilization 62.5%, 60.4%)
    FOUR-STATE PASS
    PASSTHROUGH PASS

The repeaters on the scan inputs leave every chain shifting.

Build from a clean clone, run E1
================================

``make signoff`` was started from a clean clone of commit 9227116 (the state
signed off in S20, S22 and S26), in a build folder of its own, at the
Makefile's thread counts and at low priority beside the runs above. The entry
was built by a second make invocation in the same clone (``make finish-tme_entry
abstract-tme_entry``), started while the first built the slice, since the
Makefile builds one level at a time; the first then found the entry built. The
build took from 04:27 to about 07:25 and the sign-off script ran to 08:55:

::

    tme_slice: SIGNOFF PASS tme_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record (exit 0)
    tme_entry: SIGNOFF PASS tme_entry: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record (exit 0)
    tme_top: SIGNOFF PASS tme_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record (exit 0)
    check-scan-shift: pass
    flat-timing: FAIL, see build/signoff/flat-timing.log
    check-levels: pass
    check-four-state: pass
    check-passthrough: pass
    4 of 8 steps failed

Every level was rebuilt and signed off from the clean clone. The top's lock
check had nothing to compare at the clone's location, so it reads not
applicable there. Two findings:

* flow/signoff.sh compared the command's whole last line with "SIGNOFF PASS"
  and so counted each level as failed: three of the four failed steps. It now
  takes a line that starts with "SIGNOFF PASS " from a run that exited 0, and
  was tried on the three logs of E1 (pass) and on "SIGNOFF OPEN ..." and
  "SIGNOFF PASSED" lines (fail).
* The entry came out byte for byte as in L11 (sha256 ca29b28d...). The slice
  did not: its clock-tree stage, on inputs whose stamp is identical, printed a
  mean register arrival of 394.9 ps against 395.0 in L11 and mirrored one
  instance fewer in legalization, and from there its layout differs. The
  rebuilt slice passes sign-off with setup +17.6 ps (+28.1 in S22), hold
  +13.3 ps (+7.1) and port-register skew 51.5 ps (44.4, limit 55.6). The top,
  built on it, passes with setup +24.5 ps, hold +12.6 ps, worst slew 0.308 ns
  and IR drop 1.63% / 1.74%.

The flat check fails at this commit, which has no flat repair: setup -57.6 ps
at SS from scan_in[20] into u_slice2 (TNS -164.4 ps), hold +12.1 ps at FF, the
same kind of path as in F4 on another layout of the slice. The flat repair of
this round is not in E1.

Open
====

* long_lived_receive (design review, second review, case 1) stays in
  signoff/pending.
* 53 partition input pins on nets with several loads stay over 320 ps of
  transition (above), unjudged.
* The top's tree, route and fix stages still read the partitions' slow views
  at the FF corner; the ECO and the flat repair read the fast ones.
* The flat repair's detailed route reworks the whole die even for 194 nets
  (12 min); the other wires are kept as its start.
* The top's fix stage keeps its database by copying it with its old date, so
  make runs it again on every build (about two minutes).
* The slice's clock-tree stage does not repeat exactly (E1), so a rebuild from
  the committed files gives a slice that differs from L11 from that stage on;
  E1's rebuilt slice and top pass sign-off. ``make signoff`` has not been run
  end to end at a commit with the flat repair.
