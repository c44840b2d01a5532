# vaporetto-tme

vaporetto-tme is the MPI tag-matching engine of an HPC NIC, in the ASAP7 kit at
900 MHz. It holds up to 1,024 posted receives in four match slices and finds,
for each message header, the oldest posted receive whose source rank, tag and
communicator context match, with wildcards on source and tag. It takes one
header or post every two cycles. A 1,088-bit receive data bus crosses the die
from north to south through two pipeline stations at 1 GHz.

The design is one top level (`tme_top`) with two hardened partitions: the match
slice (`tme_slice`, placed four times) and the entry partition (`tme_entry`).
It has 28 SRAMs of the kit's `fakeram_256x128`.

![Routed top level: entry partition in the west column, four slices with their SRAMs, the pass-through lanes on M7 and the top's routing in the channels and strips (drawn by flow/picture_final.py from the GDS of run E6)](runs/tme_top_final.png)

## Sign-off

**Release 1.2 is signed off.** The release runs S53, S54 and S55 (`signoff
run signoff/LEVEL.toml --release`, in a checkout with the locked limits
beside it, at commit 4b01050) say SIGNOFF PASS at every level, with the lock,
goals and record checks, on the databases of run E8, a `make signoff` from a
clean clone of commit 6f67872 in which every level says SIGNOFF PASS and every
own check passes. Commit 4b01050 adds to 6f67872 the CI step for the
partitions' design checks and E8's record of the partitions' figures, which
no build stage reads. The tag `release-1.2` is on commit 02d9cad, which
records these runs; the commits after it hold the ECO below.

```
16:50:55 build of the partitions
17:50:14 build-tme_slice: pass
17:50:14 build-tme_entry: pass
17:50:14 build of the top
18:05:08 tme_slice: SIGNOFF PASS tme_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record (exit 0)
18:22:18 tme_entry: SIGNOFF PASS tme_entry: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record (exit 0)
19:14:59 build-tme_top: pass
19:20:11 check-scan-shift: pass
19:50:51 flat-timing: pass
19:50:58 check-levels: pass
19:52:09 check-four-state: pass
19:52:12 check-passthrough: pass
19:53:55 tme_top: SIGNOFF PASS tme_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record (exit 0)
19:53:55 0 of 11 steps failed
```

```
SIGNOFF PASS tme_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS tme_entry: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS tme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
```

Run E9, `make signoff` from a clean clone of commit fca8608 restarted at
commit 19306dd once the partitions were built, repeats release 1.2: both
partitions say SIGNOFF PASS with every recorded figure as in E8 (runs S62 and
S63), the floorplan check passes on every placed level and fails on the top
with clk_match moved to the south edge, and the top had passed 25 checks, slack,
electrical, routing, LVS, IR drop, bench, gate-level simulation and mutants
among them, with DRC still running when these records were written (run S64,
own checks K13: scan shift passes, flat timing was still running). Its ECO layout (run L32) was stopped, and with it the driver,
whose released top sign-off and own checks were then run by hand with the
same commands
([runs/2026-12-28-scan-range.rst](runs/2026-12-28-scan-range.rst)).

Release 1.2 is slot compaction (Specification, section 14), laid out and
signed off first in run E6. E8's final netlists and DEF files are equal to
E6's at every level. Release 1.1 (tag `release-1.1`, commit 0ff2846, run E3)
has no compaction. Release 1.0 (tag `release-1.0`, commit 1a09836) was not
signed off: its top missed the rate goal.

`signoff/pending` holds no row of the released configurations, only the three
rows of the ECO below. Its last released row, `long_lived_receive`, was closed by
slot compaction: one receive that stays posted held the head of the ring, so
new posts stalled once the tail reached it although 1,023 slots were free
(Design Review, case 10). Slot compaction reclaims free slots by stepping the
tail back and moving live receives one slot at a time, in ring order:

- Every level's bench runs the compaction run, the partitions' since this
  release: the top passes 17 of 17 items and each partition 15 of 15 (runs
  S53 to S55), and the gate-level simulation of each partition's synthesized
  and final netlists passes 24 of 24 runs. The compaction run includes the
  case `long_lived`, and the longest wait of a post is 14,379 cycles against
  the bound W = 172 + 14 j (14,480 at j = 1,022) (runs B13 and S55).
- Mutants that survive, every one with its stated reason:
  - top: 99, 100, 106 and 108 (control), in the compaction unit, the ring and
    the register port. 108 is redundant logic, and no test at the pins kills
    the other three
    ([runs/2026-12-27-compaction-layout.rst](runs/2026-12-27-compaction-layout.rst)).
  - entry: 12 (general) and 95 (control). Neither can act while a post waits
    for a slot, the only time the compaction unit runs.
  - slice: 4 and 31 (general). 4 inverts a flop only in cycles in which it is
    never loaded, and 31 differs only with test_mode high in a capture cycle.
  - In the partitions the compaction run kills the entry's 16 and 99 and the
    slice's 29 and 96, and a new case of that run kills the entry's 22 (runs
    C3 and C4,
    [runs/2026-12-27-partition-survivors.rst](runs/2026-12-27-partition-survivors.rst)).
- The entry synthesizes to 19,020 cells (15,059 without compaction) and stands
  at 57.9% placed and 65.7% routed in its frozen outline; the slice gains 67
  cells.
- A workload in which every post needs a move (one long-lived receive at the
  head, the others matched oldest first, each header followed by a post) runs
  at 44.9 cycles per request, a listed miss (Specification, section 10.3).

Run E7, the first clean build of this release, stopped at the slice's design
check: the compaction run was a thirteenth run, and the check takes twelve.
The partitions now share one run between latency and wildcard, as the top
does, and CI runs each partition's design check
([runs/2026-12-27-release-1.2.rst](runs/2026-12-27-release-1.2.rst)).

## ECO: scan redirect on release

The first change after release 1.2 is a functional ECO (Specification,
section 15). A release that frees a slot behind the compaction unit's scan,
in the last slot of the scan's range or beyond it makes the unit hold the
move into that slot at once, where the scan used to run to its end and a
second scan found the move. `rtl/` stays as released and locked; the RTL
change and its bench cases are the patch `eco/scan_redirect.patch`, which
`make eco-sources` applies to a copy in `build/eco`. **The ECO's entry
says SIGNOFF PASS** (run S78 on layout L43: setup +16.0 ps at SS, hold
+13.0 ps, no pin over the slew limit) and **the top with that entry says
SIGNOFF PASS** (run S79). The top passes 29 checks, levels
among them, with setup +9.7 ps at SS and hold +10.5 ps at FF, and the
ECO's own checks pass (run K18), flat timing across both levels included
(func +12.0 ps at SS, hold +10.5 ps at FF). `signoff/pending` holds no
row of the ECO's any more; only release 1.2's own bound stays there
([runs/2026-12-29-eco-route-reserve.rst](runs/2026-12-29-eco-route-reserve.rst)).
L43 was laid out by `make eco-entry` at commit 9ea37c6 on the released
build of run E11 (built at 0bbb59b), and its sign-off and the ECO's
checks and hand-off ran at 9ea37c6 in the order of `make signoff`; the
figures in this section come from those runs unless a run names another.
`make signoff` from a clean clone was not run at 9ea37c6. Of the earlier
figures, the bench and mutant ones come from E11 (b2b07dd).

- On RTL the ECO configurations (`signoff/tme_entry_eco.toml`,
  `signoff/tme_top_eco.toml`) pass their bench, and CI runs their lock,
  design and bench checks on the patched copy: case 24 runs at 16.013
  cycles per request (44.916 released), a post waits at most 30 cycles at
  j = 1 against the new bound W = 43 + 14 j + floor((j + 15) / 16) (58), and
  the other bench figures are as released (run S75: entry 15 of 15 items).
  Coverage and mutants pass (run S75, entry survivors 12 and 95).
- The patch's bench holds every post's wait to that W. Two cases were added
  for faults found by directed trials (Design Review, cases 31 and 32): a
  release past the scan's end, where the scan starts before the ring's last
  posts have issued (14,309 to 14,324 cycles against 14,415 and 14,401, where
  the patch before the mend took up to 14,439), and two releases on either
  side of the scan, which release 1.2 fails (8,973 to 13,299 cycles against
  at most 830) and the patch passes (127 to 679 cycles) (runs B18, B19,
  [runs/2026-12-28-scan-range.rst](runs/2026-12-28-scan-range.rst)).
- A review of the change found four faults before. Two were real in the RTL
  and are fixed in the patch, with cases that fail without the fixes (Design
  Review, cases 26 to 30,
  [runs/2026-12-27-scan-redirect-review.rst](runs/2026-12-27-scan-redirect-review.rst)).
  The model's redirect configuration passes in `make model` (run M11); it
  does not model the scan's range.
- A third draw of the entry's mutants (`--seed 3`) catches 26 of 30
  general and 18 of 20 control mutants (run C14), above the bar of 85%.
  Two bench cases were added for its survivors 16 and 17 in the compaction
  unit (Design Review, section 3); survivors 11, 14, 24 and 25 lie outside
  it.
- A probe sweep of the case past the scan's end, 1,640 points over the
  head's position, the late posts and the freeing header's cycle, found
  every wait within W, the closest 14,351 cycles against 14,387 (run B20,
  outside the bench).
- The redirect decides whether the release lies ahead of the found free
  slot by three comparisons of the two slots and the head, which yosys
  proves equal to the age subtraction of the patch before (record of run
  E11). It took that path off the worst list but did not close the
  layout.
- The entry's layout ECO (`make eco-entry`) takes the changed registers'
  cones into the released routed entry and sweeps the dead cells
  (eco/eco_entry.tcl). It spreads the new cells so that no 4 um bin holds
  more than 65% of its free area with them, routes again every net with
  M1 or M2 wiring over a placed or resized cell, repairs before the first
  route on the released extraction and placement estimates, routes
  incrementally and repairs in three rounds on its own extraction. A repair
  that stops on RSZ-0074 keeps its changes, and a route that ends with a
  few markers routes their nets again. A threshold swap stage then repairs
  setup by flavours of the same size, applied to the routed database in a
  session of its own, which keeps every wire (eco/eco_swap.tcl).
- The ECO's incremental global routes keep back 5% of M2's tracks and none
  above for the detailed router, where the base flow keeps 40% and 25%.
  With the base flow's share, the released nets' routes filled the
  compaction unit's neighbourhood, and the global router sent the patch's
  nets round it: 1.59 times their pins' half perimeter, 36 nets over four
  times (run X0), against 1.17 and none with the new share (X2). Each
  route now reports those lengths (eco/eco_guides.py). The first routed
  round went from -456.5 ps (L41) to -50.0 ps (L43); L43's rounds read
  -50.0, -14.1 and -7.6 ps and its 225 swaps +16.0 ps, with 1,154 cells
  added, 419 removed, 609 resized and 87 moved. Shares of 0.20/0.10 (L42,
  +7.0 ps) and 0.10/0.05 (L44, +1.0 ps) met too and were not signed off.
- The entry's `[frozen]` table (`signoff/tme_entry_eco.frozen.toml`) is
  written by `make eco-frozen` from the change report of the layout that
  it judges, and `make signoff` writes it before the entry ECO's sign-off.
  The committed table is L43's. The top's table keeps its whole released
  layout.
- `make eco-top` merges the released top with the ECO's entry, `make
  eco-checks` runs scan shift, flat timing, levels, four-state and
  pass-through on the ECO's hierarchy, and `make eco-handoff` writes the
  top's timing views again with the ECO entry's views (`make
  eco-top-views`) and writes and reads back the hand-off views.
  Run K18 passes every ECO check: scan shift, flat timing (func +12.0 ps
  at SS, hold +10.5 ps at FF), levels, four-state and pass-through. The
  hand-off of the ECO design (run H8) reads every view back in a fresh
  session at 0.0 ps from sign-off at every level, mode and corner, and
  `make handoff-fault` on its views fails on each of its three broken
  views as it must (run H9).

## Status

The figures below are those of release 1.2: the clean build E8 and its
sign-off runs S50 to S52, whose figures the release runs S53 to S55 repeat.
The clean build E11, on a new machine at commit 0bbb59b, whose flow for
the released levels equals E8's, repeats every recorded figure of the
slice and the entry (runs S72 and S73, SIGNOFF PASS) and of the top (run
S74, SIGNOFF PASS with 28 checks, mutants among them, with the survivors
of release 1.2), and its own checks pass (run K16). Run E10's top had
stopped on mutants when the command's bench could not start (Text file
busy) on a loaded machine; E11 ran the same step to its end. The scan
redirect ECO is signed off at the entry and at the top (runs S78 and S79,
section above); the figures below stay those of the released design.

- `tme_slice`: **SIGNOFF PASS** (runs S50, S53): setup +2.3 ps at SS, hold
  +10.8 ps at FF, port-register skew 52.9 ps (limit 55.6), IR drop 0.65%,
  28.1 mW.
- `tme_entry`: **SIGNOFF PASS** (runs S51, S54): setup +6.6 ps at SS, hold
  +11.9 ps at FF, port-register skew 33.1 ps, IR drop 0.46%, 19.9 mW, routed
  utilization 65.7% in its frozen outline.
- `tme_top`: **SIGNOFF PASS** (runs S52, S55): setup +9.7 ps at SS, hold +10.5
  ps at FF, worst slew 0.282 ns, clock slew 47.5 ps at TT, port-register skew
  15.9 ps (clk_match) and 15.2 ps (clk_pass), IR drop 1.66% / 1.74%, 151.2 mW,
  DRC, LVS and routing pass, bench 1.999 cycles per request and 13 cycles of
  latency.
- Flat timing across both levels, with slew, capacitance and fanout (run F12):
  setup +12.0 ps at SS and hold +10.0 ps at FF in functional mode, +553.1 ps and
  +10.0 ps in shift mode, and no slew, capacitance or fanout violation in any
  session. The slice-port tables of the Partition Port Budgets document,
  section 7, now give setup and hold at both corners in both modes (run F11,
  on E6's layouts, which E8 repeats).
- Own checks (run K10): scan shift through 8, 8 and 48 chains, SLVT share 3.6%,
  5.6% and 0.8%, routed utilization 62.1% and 65.7% (ceiling 70%), the
  four-state and pass-through checks: all pass.
- The 17-cycle bound and the two-cycle rate: latency 13 cycles (bound 17),
  1.997 cycles per request in the one-pass mix and 1.999 in the job mix, alike
  in the bench on RTL and in the gate-level simulation of each level's final
  netlist (runs S50 to S52).
- `make handoff` on E8's build (run H6): GDS, LEF, netlist, Liberty and SPEF
  at SS, TT and FF and stand-alone SDC for each mode and corner of every
  level, each read back in a fresh OpenROAD session and timed as sign-off
  timed it, 0.0 ps from S50, S51 and S52 in both modes at every corner; `make handoff-fault` fails on each of its three broken
  views as it must. `make views` at commit 4b01050 on E8's build redid no
  stage, since every stage's inputs hash as in E8.

The run records are
[runs/2026-12-29-eco-route-reserve.rst](runs/2026-12-29-eco-route-reserve.rst)
(X0 to X2, L42 to L44, S77 to S79, K18, H8, H9),
[runs/2026-12-29-eco-ring-order.rst](runs/2026-12-29-eco-ring-order.rst)
(E11, S72 to S76, K16, K17, H7),
[runs/2026-12-27-release-1.2.rst](runs/2026-12-27-release-1.2.rst) (E7, E8,
S49 to S55, F12, K10, H6),
[runs/2026-12-27-partition-survivors.rst](runs/2026-12-27-partition-survivors.rst)
(C3, C4, B14),
[runs/2026-12-27-slice-setup.rst](runs/2026-12-27-slice-setup.rst) (why the
slice's setup fell from E3 to E6),
[runs/2026-12-27-lanes-held.rst](runs/2026-12-27-lanes-held.rst) (E5, E6) and
[runs/2026-12-27-compaction-layout.rst](runs/2026-12-27-compaction-layout.rst)
(B12, C2, B13, S43, S44, E4); the runs
are listed in [runs/runs.rst](runs/runs.rst).

Known weaknesses. Only the last misses a bound of the Specification, and it stands in `signoff/pending` as `two_releases_around_scan`:

- The slice has +2.3 ps of setup at SS and a port-register skew of 52.9 ps
  against 55.6 ps (run S50). Its row-hold paths had +37.0 ps before slot
  compaction (run E3); the clock tree now gives 9 of the 24 row gates no delay
  buffer, so their capture clock comes 45.1 ps earlier
  ([runs/2026-12-27-slice-setup.rst](runs/2026-12-27-slice-setup.rst)). No
  fix was tried, since the released layout stays as it is.
- The rate goal is met by the bench's seed 1. Of seeds 2 to 9, run by hand
  outside sign-off, seeds 3 and 8 give 2.001 and 2.002 cycles per request with 7
  and 5 reissues (record of run B10), since 384 ranks cannot fall in 256 buckets
  without sharing them.
- The clock-tree stage runs on four threads whatever the level's count.
- The burst configuration of the pipeline model holds one header in flight
  only (Protocol Models, section 3.3). The standard pipeline run takes about
  240 to 270 s of its 300 s limit on a loaded machine.
- In the top's route stage the incremental global route after the repair put
  one net (net5428) on M7 in a lane run's column, where the lanes' margin
  leaves no M7 (run E5). The final layout has no net but the lanes running on
  M7 inside a lane run. Why the incremental route took that column was not
  traced.
- The partitions' survivors entry 12 and 95 rest on a bound argued by hand and
  on event counts of a probe outside the bench, not on a proof.
- Release 1.2 exceeds the bound W of the Specification, section 14.6, when a
  slot is freed behind the compaction scan and a second one ahead of it before
  the move is held, since the chain then starts from the later slot: with
  slots 41 and 864 freed 3 cycles apart a post waited 12,143 cycles against
  746, and five such points waited 8,973 to 13,299 cycles (run B18, on the
  released RTL with the scan redirect's bench cases). The scan redirect ECO
  holds the move into the first slot (127 to 679 cycles on the patched copy).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Match clock, setup at SS, slice / entry | 1.111 ns | +2.3 ps / +6.6 ps | S50, S51 |
| Hold at FF, slice / entry | no violation | +10.8 ps / +11.9 ps | S50, S51 |
| Slew, slice / entry | 0.32 ns | no pin over, worst 0.294 ns / 0.312 ns | S50, S51 |
| Port-register skew, slice / entry | 55.6 ps | 52.9 ps / 33.1 ps | S50, S51 |
| Top, setup at SS / hold at FF | no violation | +9.7 ps / +10.5 ps | S52 |
| Top, slew (lanes included) | 0.32 ns | no pin over, worst 0.282 ns (wire5465/A) | S52 |
| Static IR drop, top, VDD / VSS | 2% | 1.66% / 1.74% | S52 |
| Routing and LVS, top | no marker, no short | pass / pass | S52 |
| Port-register skew, top, clk_match / clk_pass | 55.6 ps / 50 ps | 15.9 ps / 15.2 ps | S52 |
| Clock slew at register pins, top, TT | 60 ps | 47.5 ps, no pin over | S52 |
| DRC, top | kit's stock classes only | pass | S52 |
| Flat timing across both levels, func and shift, SS / FF | no violation | func +12.0 ps / +10.0 ps, shift +553.1 ps / +10.0 ps | F12 |
| Flat slew, capacitance and fanout across both levels | no violation | none in any session | F12 |
| Throughput (`bench_cycles_per_request`) | at most 2.0 | 1.999 with 4 reissues (job mix, reset and random keys); 1.997 with none (one-pass mix); RTL and netlists alike | S50, S51, S52 |
| Latency (`bench_max_latency_cycles`) | at most 17 | 13, RTL and netlists | S50, S51, S52 |
| Latency with one reissue | stated, not bounded | 21 | S50, S51, S52 |
| Wait of a post for a slot, fewer than 1,024 posted | W = 172 + 14 j (14,480 at j = 1,022) | longest 14,379 cycles (j = 1,022) in the bench; exceeded with two releases on either side of the scan, 12,143 against 746 | B13, B18 |
| Cells, slice / entry / top logic (synthesized) | 38,000 / 36,000 / 18,000 | 22,134 / 19,020 / 8,896 | S50, S51, S52 |
| SRAMs | 28 | 28 | E8 |
| Utilization at placement, slice / entry | 54% at freeze; outline frozen | 53.1% / 57.9% | E8 |
| Die | about 3:2, channels at most 12 um | 401.8 x 265.7 um, channels 11.7 to 12.0 um | E8 |
| Static IR drop, slice / entry | 1% | 0.65% / 0.46% | S50, S51 |
| DRC, LVS and routing, slice / entry | kit's stock classes only | pass / pass | S50, S51 |
| Mutants, general / control | 85% / 70% | top 100% / 80%, entry 96.7% / 95%, slice 93.3% / 100% | S50, S51, S52 |
| Coverage, lines / branches | 90% / 90% | top 98.4% / 97.6%, entry 98.1% / 97.6%, slice 100% / 100% | S50, S51, S52 |
| Utilization routed, slice / entry | not a limit (own ceiling 70%) | 62.1% / 65.7% | K10 |
| SLVT share, slice / entry / top | at most 32% | 3.6% / 5.6% / 0.8% | K10 |
| Scan shift, every chain | every chain passes | slice 8 of 8, entry 8 of 8, top 48 of 48 | K10 |
| Four-state reset and pass-through stations | own checks pass | pass / pass | K10 |
| Power, slice / entry / top, workload at TT | stated | 28.1 mW / 19.9 mW / 151.2 mW | S50, S51, S52 |

The SRAM power of 1.5 mW at full access is added to the SRAM Liberty's own
power, so power and IR drop are conservative. The SRAM has a typical timing view
only, so paths through it are estimates.

## Tools

The project needs the machine's sign-off command `signoff` (the project's
sign-off; it is not part of this repository), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, GNU make and the ASAP7
kit under `$FLOW_HOME/platforms/asap7`. `make model` needs the Debian package
`rumur` (`make model-tools` installs it).

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sources, bench, mutants and coverage through `signoff`, the slice through placement with its checks, early sign-off of every level, the floorplan check |
| `make place` | Synthesis, floorplan, power grid and placement of every level |
| `make finish-LEVEL`, `make views` | Scan, clock tree, routing, ECO, the last repair on its own extraction (fix), at the top the repair on flat timing (`make flat-eco-tme_top`), final database, GDS and timing views of one level or of all |
| `make bumps` | The top's bump feed points for the `[power]` table of `signoff/tme_top.toml`, from its power grid |
| `make signoff` | Every level from a clean checkout to GDS (the partitions side by side), the floorplan check of each placed level, `signoff run` on each level (the partitions while the top is built) and the own checks, with the scan redirect ECO's layout beside them, then the ECO's frozen table, its two sign-off runs, own checks and hand-off; the released part took 3 h 3 min on 15 cores (run E8), and no run has reached the ECO's sign-off (run E9) |
| `make handoff` | GDS, abstract LEF, netlist, and Liberty, SPEF and stand-alone SDC for each corner and mode of every level under `build/handoff`, read back and timed against sign-off (`make handoff-fault` shows the read-back failing on broken views) |
| `make pins` | `doc/pins.rst`, the pin assignment of every level, from the final layouts |
| `make check-four-state`, `make check-passthrough` | Own checks of reset values and of the two pass-through stations |
| `make check-floorplan-LEVEL`, `make check-floorplan-fault` | Own check of a placed level against its floorplan and scan targets (utilization, keep-outs, pin sides, macro orientation, scan flops, routing layers, SLVT share), and the same check failing on the top with clk_match moved to the south edge |
| `make check-scan-shift`, `make flat-timing`, `make check-levels` | Own checks: shift through every chain, flat timing with the slice-port table, utilization and SLVT share |
| `make model` | The Murphi models of the ordering and replay rules, the scan redirect configuration included |
| `make eco-sources`, `make eco-entry`, `make eco-frozen` | The scan redirect ECO: the patched copy of `rtl/` and `tb/` in `build/eco`, the entry's layout ECO on its released routed database (`make eco-entry-layout`) and its threshold swaps (`make eco-entry-swap`), and the entry's frozen table from its change report |
| `make eco-top`, `make eco-checks`, `make eco-handoff` | The top with the ECO's entry, the own checks on the ECO's hierarchy, and its hand-off views |
| `make picture`, `make picture-final` | Layout pictures of the placed top (`runs/tme_top_place.png`) and of the routed top (`runs/tme_top_final.png`, above) |
| `signoff run signoff/LEVEL.toml` | Sign-off of one level |

CI runs `bash .ci/run`, which installs what is missing and calls `make ci`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Self-checking top-level testbench and reference model |
| `model/` | Murphi models of the protocol and the pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | Sign-off configuration, locked limits and the pending list, and the ECO's configurations |
| `eco/` | The scan redirect ECO: its patch, the make rules and the layout ECO scripts |
| `doc/` | Specification, interface, budgets, design review, integration notes |
| `runs/` | Table of runs, run records and the layout picture |
| `tests/` | Own checks and their inputs |
