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

![Routed top level: entry partition in the west column, four slices with their SRAMs, the pass-through lanes on M7 and the top's routing in the channels and strips (drawn by flow/picture_final.py from the GDS of run E12)](runs/tme_top_final.png)

## Sign-off

**Every level says SIGNOFF PASS, with the release bars and the lock check;
one own check fails.** Run E12, `SIGNOFF_RELEASE=1 make signoff` from a clean
checkout of commit 9614ee8 with the locked limits beside it, restarted at
commit f6c2f13 once the partitions were built, built every level from `rtl/`.
The recorded runs S81, S82 and S85 and the release runs S83, S84 and S86 say
SIGNOFF PASS at every level, `make handoff` wrote every view and read it back
at 0.0 ps from sign-off (run H10), and every own check passes (run K19) but
the entry's floorplan check, on its placed utilization of 59.0% (Known
weaknesses). The run took 4 h 19 min on 15 cores (02:04 to 06:23, with the
restart at 03:24). Run E13, `make signoff` from a clean checkout of commit
c8170eb, ran once without a restart (3 h 7 min) and built the same design:
its recorded runs S87 to S89 wrote `runs/signoff.csv` again unchanged, its
own checks (K20) and hand-off (H12) gave E12's results, and the same one step
failed. Its release runs S90 to S92 were run by hand beside it with the
command that `SIGNOFF_RELEASE=1` runs
([runs/2026-12-30-entry-utilization.rst](runs/2026-12-30-entry-utilization.rst)).
The figures of this README come from E12, and E13 repeats them; the commits
after f6c2f13 change only documents and records. No release tag was made,
since one own check fails.

```
03:24:43 build of the partitions
03:24:44 build-tme_slice: pass
03:24:44 build-tme_entry: pass
03:24:45 check-floorplan-tme_slice: pass
03:24:46 check-floorplan-tme_entry: FAIL (exit 2), see build/signoff/check-floorplan-tme_entry.log
03:24:46 build of the top
03:44:53 tme_slice (record): SIGNOFF PASS tme_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0)
04:02:38 tme_entry (record): SIGNOFF PASS tme_entry: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (exit 0)
04:23:29 tme_slice (release): SIGNOFF PASS tme_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (exit 0)
04:30:52 build-tme_top: pass
04:41:04 tme_entry (release): SIGNOFF PASS tme_entry: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (exit 0)
04:41:06 check-floorplan-tme_top: pass
04:41:09 check-floorplan-fault: pass
04:46:50 check-scan-shift: pass
05:22:32 flat-timing: pass
05:22:43 check-levels: pass
05:24:12 check-four-state: pass
05:24:17 check-passthrough: pass
05:34:34 tme_top (record): SIGNOFF PASS tme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record (exit 0)
05:43:09 handoff: pass
06:23:14 tme_top (release): SIGNOFF PASS tme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults (exit 0)
06:23:14 1 of 19 steps failed
```

`signoff/pending` holds one row, `entry_placed_utilization`, the entry's placed utilization (Known weaknesses).

The design is slot compaction (Specification, section 14) with the scan
redirect on release (Specification, section 15). A release that frees a slot
behind the compaction unit's scan, in the last slot of the scan's range or
beyond it makes the unit hold the move into that slot at once. While fewer
than 1,024 receives are posted, with CTRL.enable at 1 and res_ready high
throughout, a post waits at most W = 43 + 14 j + floor((j + 15) / 16)
cycles, j being the receives from the head to the first free slot, and 10
more for each reissue (Specification, section 15.6).

- The bench holds every post's wait to that W. Its case of two releases on
  either side of the scan fails on release 1.2's compaction unit (5 of 5
  points, 8,973 to 13,299 cycles against W = 156 to 704) and passes on
  `rtl/` (127 to 679 cycles) (run B23,
  [runs/2026-12-30-redirect-in-rtl.rst](runs/2026-12-30-redirect-in-rtl.rst)).
- Case 24 of the compaction run, in which every post needs a move, runs at
  16.013 cycles per request, a listed miss of the rate (Specification,
  section 10.3); the longest wait of a post is 14,379 cycles at j = 1,022
  against W = 14,415 (run S82).
- Mutants that survive, every one with its stated reason: top 99, 100, 105 and 107 (control); entry 12 and 95; slice 4 and 31. The entry's and the slice's have the reasons of release 1.2 (record of runs C3, C4 and B14). At the top, from a reading of the RTL and not a proof: 99 loads the register port's address in every cycle but the start from a hold register that is stable through the access; 100 lets the chain search more groups below its source, where every slot outside the ring is free; 105 sets the allocation bit of the slot at the tail in idle cycles, which nothing reads before a post allocates that slot; 107 drops the check that a held move's target lies before the tail, which holds by construction since a tail step drops a held move. No test was added for them.

Release 1.2 (tag `release-1.2`, commit 02d9cad, run E8) has slot compaction
without the redirect, and exceeds the bound when a slot is freed behind the
scan and a second one ahead of it before the move is held (Design Review,
case 32). The redirect was first laid out as an ECO on release 1.2's routed
entry (layout L43, runs S78 and S79). Its patch, make rules, layout scripts
and configurations stay in `eco/`, outside the build and CI, and run at commit
39eebdf, where `rtl/` is release 1.2's. Release 1.1 (tag `release-1.1`,
commit 0ff2846, run E3) has no compaction. Release 1.0 (tag `release-1.0`,
commit 1a09836) was not signed off: its top missed the rate goal.

## Status

The figures below are those of run E12 and its sign-off runs S81 to
S85, own checks K19 and hand-off H10, from commit f6c2f13. Run E13 (S87 to
S92, K20, H12, commit c8170eb) gave the same figures.

- `tme_slice`: **SIGNOFF PASS** (runs S81, S83): setup +2.3 ps at SS, hold
  +10.8 ps at FF, port-register skew 52.9 ps (limit 55.6), IR drop 0.65%,
  28.1 mW; its layout figures are those of release 1.2 (run E8).
- `tme_entry`: **SIGNOFF PASS** (runs S82, S84): setup +14.3 ps at SS, hold
  +10.3 ps at FF, worst slew 0.291 ns, port-register skew 49.5 ps, clock
  slew 44.9 ps, IR drop 0.49%, 20.0 mW, 19,395 synthesized cells. Its placed
  utilization is 59.0%, over the floorplan check's 54% +/- 4 points (below).
- `tme_top`: **SIGNOFF PASS** (runs S85, S86): setup +23.4 ps at SS, hold +12.7 ps at FF, worst slew 0.289 ns, clock slew 43.3 ps at TT, port-register skew 42.9 ps (clk_match) and 17.0 ps (clk_pass), IR drop 1.67% / 1.74%, 151.3 mW, DRC, LVS and routing pass, levels pass on both partitions' runs.
- Flat timing across both levels, with slew, capacitance and fanout (run
  K19): setup +12.0 ps at SS and hold +10.3 ps at FF in functional mode, +604.6 ps and +10.3 ps in shift mode, and no slew, capacitance or fanout violation in any session.
- Own checks (run K19): scan shift through 8, 8 and 48 chains, SLVT share 3.6%, 7.1% and 0.7%, routed utilization 62.1% and 66.6% (ceiling 70%), the four-state and pass-through checks and the floorplan checks of the slice and the top pass; the entry's floorplan check fails on its placed utilization (below).
- The 17-cycle bound and the two-cycle rate: latency 13 cycles (bound 17),
  1.997 cycles per request in the one-pass mix and 1.999 in the job mix, alike
  in the bench on RTL and in the gate-level simulation of each level's final
  netlist (runs S81, S82, S85).
- `make handoff` on E12's build (run H10): GDS, LEF, netlist, Liberty and SPEF
  at SS, TT and FF and stand-alone SDC for each mode and corner of every
  level, each read back in a fresh OpenROAD session and timed as sign-off
  timed it, 0.0 ps from S81, S82 and S85 in both modes at every corner; `make handoff-fault` fails on each of its three
  broken views as it must (run H11).

The run records are
[runs/2026-12-30-redirect-in-rtl.rst](runs/2026-12-30-redirect-in-rtl.rst)
(B23, E12, S81 to S85, K19, H10, H11),
[runs/2026-12-30-entry-utilization.rst](runs/2026-12-30-entry-utilization.rst)
(P5 to P9, the views by corner V1, and E13 with S87 to S92, K20, H12),
[runs/2026-12-29-eco-route-reserve.rst](runs/2026-12-29-eco-route-reserve.rst)
(the ECO's layout L43 and its sign-off S78 and S79),
[runs/2026-12-28-scan-range.rst](runs/2026-12-28-scan-range.rst) (B18, B19),
[runs/2026-12-27-release-1.2.rst](runs/2026-12-27-release-1.2.rst) (E8,
S49 to S55),
[runs/2026-12-27-slice-setup.rst](runs/2026-12-27-slice-setup.rst) (why the
slice's setup fell from E3 to E6) and
[runs/2026-12-27-compaction-layout.rst](runs/2026-12-27-compaction-layout.rst);
the runs are listed in [runs/runs.rst](runs/runs.rst).

Known weaknesses. Only the first misses a target that the project holds itself to, and it stands in `signoff/pending`:

- The entry's placed utilization is 59.0% of its free core area, over the
  54% +/- 4 points of the floorplan check (Specification, section 8.1), so
  `make signoff` counts that check as failed, and `signoff/pending` lists it
  as `entry_placed_utilization`. The outline was fixed at RTL freeze from 54%
  and the locked die area holds it; slot compaction and the redirect added
  cells after the freeze (the redirect 375 synthesized cells and 69.6 um2 of
  placed cell area). The entry routes with no violation and meets every
  limit in that outline (run S82). Probes of the placement (runs P5 to P9)
  found one place where the flow spends area that a net does not need: the
  scan-enable tree is 357 buffers of BUFx6f to BUFx12f, 86.8 um2, and a tree
  of BUFx2 to BUFx4 (31.7 um2) meets the slew and capacitance limits. That
  would take the entry to about 58.1%, still outside the band, and with no
  buffer at all it would stand at 57.6%; the rest is the RTL's growth. The
  smaller tree is not in the flow, since it changes the entry's layout and
  its sign-off, and no synthesis for area was tried.
- Case 24 of the compaction run, in which every post needs a move, runs at
  16.013 cycles per request, a listed miss of the rate (Specification,
  section 10.3).
- The slice has +2.3 ps of setup at SS and a port-register skew of 52.9 ps
  against 55.6 ps (run S81). Its row-hold paths had +37.0 ps before slot
  compaction (run E3); the clock tree now gives 9 of the 24 row gates no delay
  buffer, so their capture clock comes 45.1 ps earlier
  ([runs/2026-12-27-slice-setup.rst](runs/2026-12-27-slice-setup.rst)). No
  fix was tried, since the slice's RTL and layout stay as released.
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
  leaves no M7 (run E5). Why the incremental route took that column was not
  traced.
- The partitions' survivors entry 12 and 95 rest on a bound argued by hand and
  on event counts of a probe outside the bench, not on a proof.
- The port tables of the Partition Port Budgets document, section 7, come
  from run F11 on the layouts of run E6, and were not made again on E12's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Match clock, setup at SS, slice / entry | 1.111 ns | +2.3 ps / +14.3 ps | S81, S82 |
| Hold at FF, slice / entry | no violation | +10.8 ps / +10.3 ps | S81, S82 |
| Slew, slice / entry | 0.32 ns | no pin over, worst 0.294 ns / 0.291 ns | S81, S82 |
| Port-register skew, slice / entry | 55.6 ps | 52.9 ps / 49.5 ps | S81, S82 |
| Top, setup at SS / hold at FF | no violation | +23.4 / +12.7 | S85 |
| Top, slew (lanes included) | 0.32 ns | no pin over, worst 0.289 ns (wire5472/A) | S85 |
| Static IR drop, top, VDD / VSS | 2% | 1.67% / 1.74% | S85 |
| Routing and LVS, top | no marker, no short | pass / pass | S85 |
| Port-register skew, top, clk_match / clk_pass | 55.6 ps / 50 ps | 42.9 ps / 17.0 ps | S85 |
| Clock slew at register pins, top, TT | 60 ps | 43.3 ps, no pin over | S85 |
| DRC, top | kit's stock classes only | pass | S85 |
| Flat timing across both levels, func and shift, SS / FF | no violation | func +12.0 ps / +10.3 ps, shift +604.6 ps / +10.3 ps | K19 |
| Flat slew, capacitance and fanout across both levels | no violation | none in any session | K19 |
| Throughput (`bench_cycles_per_request`) | at most 2.0 | 1.999 with 4 reissues (job mix, reset and random keys); 1.997 with none (one-pass mix); RTL and netlists alike | S81, S82, S85 |
| Latency (`bench_max_latency_cycles`) | at most 17 | 13, RTL and netlists | S81, S82, S85 |
| Latency with one reissue | stated, not bounded | 21 | S81, S82, S85 |
| Wait of a post for a slot, fewer than 1,024 posted | W = 43 + 14 j + floor((j + 15) / 16) (58 at j = 1, 14,415 at j = 1,022) | longest 30 cycles at j = 1 and 14,379 at j = 1,022 in the bench; every wait of the bench within W | S82, B23 |
| Cells, slice / entry / top logic (synthesized) | 38,000 / 36,000 / 18,000 | 22,134 / 19,395 / 8,896 | S81, S82, S85 |
| SRAMs | 28 | 28 | E12 |
| Utilization at placement, slice / entry | 54% at freeze, own check 54% +/- 4; outline frozen | 53.1% / 59.0% (entry over) | E12 |
| Die | about 3:2, channels at most 12 um | 401.8 x 265.7 um, channels 11.7 to 12.0 um | E12 |
| Static IR drop, slice / entry | 1% | 0.65% / 0.49% | S81, S82 |
| DRC, LVS and routing, slice / entry | kit's stock classes only | pass / pass | S81, S82 |
| Mutants, general / control | 85% / 70% | top 100% / 80%, entry 96.7% / 95%, slice 93.3% / 100% | S81, S82, S85 |
| Coverage, lines / branches | 90% / 90% | top 98.4% / 97.7%, entry 98.2% / 97.7%, slice 100% / 100% | S81, S82, S85 |
| Utilization routed, slice / entry | not a limit (own ceiling 70%) | 62.1% / 66.6% | K19 |
| SLVT share, slice / entry / top | at most 32% | 3.6% / 7.1% / 0.7% | K19 |
| Scan shift, every chain | every chain passes | slice 8 of 8, entry 8 of 8, top 48 of 48 | K19 |
| Four-state reset and pass-through stations | own checks pass | pass / pass | K19 |
| Power, slice / entry / top, workload at TT | stated | 28.1 mW / 20.0 mW / 151.3 mW | S81, S82, S85 |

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
| `make signoff` | Every level from a clean checkout to GDS (the partitions side by side), the floorplan check of each placed level, `signoff run` on each level (the partitions while the top is built), the own checks beside the top's sign-off, then `make handoff`; `SIGNOFF_RELEASE=1` adds the release bars, which need the locked limits beside the checkout. Run E12 went through the whole of it in 4 h 19 min (02:04 to 06:23, with the restart at 03:24) on 15 cores, and run E13, without `SIGNOFF_RELEASE` and not restarted, in 3 h 7 min |
| `make handoff` | GDS, abstract LEF, netlist, and Liberty, SPEF and stand-alone SDC for each corner and mode of every level under `build/handoff`, read back and timed against sign-off (`make handoff-fault` shows the read-back failing on broken views) |
| `make pins` | `doc/pins.rst`, the pin assignment of every level, from the final layouts |
| `make check-four-state`, `make check-passthrough` | Own checks of reset values and of the two pass-through stations |
| `make check-floorplan-LEVEL`, `make check-floorplan-fault` | Own check of a placed level against its floorplan and scan targets (utilization, keep-outs, pin sides, macro orientation, scan flops, routing layers, SLVT share), and the same check failing on the top with clk_match moved to the south edge |
| `make check-scan-shift`, `make flat-timing`, `make check-levels` | Own checks: shift through every chain, flat timing with the slice-port table, utilization and SLVT share |
| `make model` | The Murphi models of the ordering and replay rules, the scan redirect configuration included |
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
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `eco/` | The scan redirect ECO on release 1.2's entry: its patch, make rules, layout scripts and configurations (`eco/signoff/`). They run at commit 39eebdf; neither the build nor CI reads them |
| `doc/` | Specification, interface, budgets, design review, integration notes |
| `runs/` | Table of runs, run records and the layout picture |
| `tests/` | Own checks and their inputs |
