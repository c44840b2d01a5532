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

**Every level says SIGNOFF PASS** in run E6, a `make signoff` from a clean
clone of commit 175a8c8, and every own check passes on the same layouts. E6
builds slot compaction (Specification, section 14) at every level, with the
top's routing that keeps M7 over the pass-through lanes for the lanes. The
commits after 175a8c8 change documents and records only.

```
06:50:54 build of the partitions
08:41:01 build-tme_slice: pass
08:41:01 build-tme_entry: pass
08:41:01 build of the top
09:01:50 tme_slice: SIGNOFF PASS tme_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record (exit 0)
09:30:06 tme_entry: SIGNOFF PASS tme_entry: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record (exit 0)
10:35:16 build-tme_top: pass
10:42:48 check-scan-shift: pass
11:11:03 flat-timing: pass
11:11:17 check-levels: pass
11:13:30 check-four-state: pass
11:13:34 check-passthrough: pass
11:33:42 tme_top: SIGNOFF PASS tme_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record (exit 0)
11:33:42 0 of 11 steps failed
```

The clone has no locked limits beside it, so the lock check does not apply in
E6 (`signoff lock` passes in the project's checkout). No release run
(`signoff run --release`) was made on E6's databases. The last release is
**release 1.1** (tag `release-1.1`, run E3), signed off, which does not have
slot compaction. Release 1.0 (tag `release-1.0`) was not signed off: its top
missed the rate goal.

`signoff/pending` is empty. Its last row, `long_lived_receive`, is closed:
one receive that stays posted held the head of the ring, so new posts stalled
once the tail reached it although 1,023 slots were free (Design Review, case
10). Slot compaction reclaims free slots by stepping the tail back and moving
live receives one slot at a time, in ring order:

- The bench passes 17 of 17 items at every level (runs S46 to S48). Its run
  `compaction` includes the case `long_lived`, which also passes alone, and
  the longest wait of a post is 14,379 cycles against the bound W = 172 + 14 j
  (14,480 at j = 1,022) (runs B12 and B13).
- The entry synthesizes to 19,020 cells (15,059 without compaction) and stands
  at 57.9% placed and 65.7% routed in its frozen outline; the slice gains 67
  cells. The entry's last repair takes 30 ps of setup margin, since its reroute
  took 21 ps back on the replay gates' enables (run E4).
- The top's detailed route first stopped with shorts at the lanes of rxd bits
  778 to 780 (run E4), since the global router had given M7 among the lanes to
  the top's other nets. Each lane now holds its M7 track while routes are
  planned, M7 over the lane runs is kept from the other nets, and the top
  routes clean (runs E5 and E6,
  [runs/2026-12-27-lanes-held.rst](runs/2026-12-27-lanes-held.rst)).
- Mutants 99, 100, 106 and 108 (control) survive in the compaction unit and
  the ring. 108 is redundant logic, and no test at the pins kills the other
  three; the reasons are in
  [runs/2026-12-27-compaction-layout.rst](runs/2026-12-27-compaction-layout.rst).
- With the compaction run in the partitions' benches, the entry catches 29 of
  30 general and 19 of 20 control mutants and the slice 28 of 30 and 20 of 20
  (run C4). The survivors (entry 12 and 95, slice 4 and 31) change no pin in
  the functional mode, for the reasons given in
  [runs/2026-12-27-partition-survivors.rst](runs/2026-12-27-partition-survivors.rst).
- The cost of compaction in a workload where every post needs a move (one
  long-lived receive at the head, the others matched oldest first, each
  header followed by a post) is 44.9 cycles per request, a listed miss
  (Specification, section 10.3).

Changes since release 1.0 that release 1.1 brought, and E6 keeps:

- The hash takes each field's low byte unchanged and adds the keyed parity of
  the bits from 8 up, and key bits [7:0] read zero (Specification, section
  2.4). Ranks, tags and contexts below 256 then never alias, whatever the keys.
  The job mix under random keys runs at 1.999 cycles per request with 2
  reissues, where the full H3 hash gave 2.010 with 12 (runs B10 and B9).
- The floorplan scripts build each partition's frozen die and report the
  outline derived from the cell area beside it (Specification, section 8.1),
  since the locked limits bound the die area.

## Status

The figures below are those of run E6 unless a row names another run.

- `tme_slice`: **SIGNOFF PASS** (run S46): setup +2.3 ps at SS, hold +10.8 ps
  at FF, port-register skew 52.9 ps (limit 55.6), IR drop 0.65%, 28.1 mW.
- `tme_entry`: **SIGNOFF PASS** (run S47): setup +6.6 ps at SS, hold +11.9 ps
  at FF, port-register skew 33.1 ps, IR drop 0.46%, 19.9 mW, routed
  utilization 65.7% in its frozen outline.
- `tme_top`: **SIGNOFF PASS** (run S48): setup +9.7 ps at SS, hold +10.5 ps at
  FF, worst slew 0.282 ns, clock slew 47.5 ps at TT, port-register skew 15.9
  ps (clk_match) and 15.2 ps (clk_pass), IR drop 1.66% / 1.74%, 151.2 mW, DRC,
  LVS and routing pass, bench 1.999 cycles per request and 13 cycles of
  latency.
- Flat timing across both levels, with slew, capacitance and fanout (run F10):
  setup +12.0 ps at SS and hold +10.0 ps at FF in functional mode, +553.1 ps and
  +10.0 ps in shift mode, and no slew, capacitance or fanout violation in any
  session. The slice-port tables are in the Partition Port Budgets document,
  section 7.
- Own checks (run K9): scan shift through 8, 8 and 48 chains, SLVT share 3.6%,
  5.6% and 0.8%, routed utilization 62.1% and 65.7% (ceiling 70%), the
  four-state and pass-through checks: all pass.
- The 17-cycle bound and the two-cycle rate: latency 13 cycles (bound 17),
  1.997 cycles per request in the one-pass mix and 1.999 in the job mix, alike
  in the bench on RTL and in the gate-level simulation of each level's final
  netlist (runs S46, S47, S48).
- `make handoff-only` on the views of E5 (run H5, in E5's clone), whose final
  netlists and DEF files E6 reproduced: GDS, LEF, netlist, Liberty and SPEF at
  SS, TT and FF and stand-alone SDC for each mode and corner of every level,
  each read back in a fresh OpenROAD session and timed as sign-off timed it,
  0.0 ps from S43, S44 and S45 in both modes at every corner; `make
  handoff-fault` fails on each of its three broken views as it must.

The run records are
[runs/2026-12-27-lanes-held.rst](runs/2026-12-27-lanes-held.rst) (E5, E6 and
their runs),
[runs/2026-12-27-compaction-layout.rst](runs/2026-12-27-compaction-layout.rst)
(B12, C2, B13, S43, S44, E4) and, for release 1.1,
[runs/2026-12-26-hash-low-byte.rst](runs/2026-12-26-hash-low-byte.rst). The
runs are listed in [runs/runs.rst](runs/runs.rst).

Known weaknesses, none of them failing a limit:

- The slice has +2.3 ps of setup at SS and a port-register skew of 52.9 ps
  against 55.6 ps (run S46).
- The rate goal is met by the bench's seed 1. Of seeds 2 to 9, run by hand
  outside sign-off, seeds 3 and 8 give 2.001 and 2.002 cycles per request with 7
  and 5 reissues (record of run B10), since 384 ranks cannot fall in 256 buckets
  without sharing them.
- The slice-port tables of the budgets document give setup at SS and hold at
  FF. Setup at FF and hold at SS are bounded only by the session summaries
  (no path under 183.0 ps and 21.3 ps, run F10).
- The clock-tree stage runs on four threads whatever the level's count.
- The burst configuration of the pipeline model holds one header in flight
  only (Protocol Models, section 3.3). The standard pipeline run takes about
  270 s of its 300 s limit on a loaded machine.
- In the top's route stage the incremental global route after the repair put
  one net (net5428) on M7 in a lane run's column, where the lanes' margin
  leaves no M7 (run E5). The final layout has no net but the lanes running on
  M7 inside a lane run. Why the incremental route took that column was not
  traced.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Match clock, setup at SS, slice / entry | 1.111 ns | +2.3 ps / +6.6 ps | S46, S47 |
| Hold at FF, slice / entry | no violation | +10.8 ps / +11.9 ps | S46, S47 |
| Slew, slice / entry | 0.32 ns | no pin over, worst 0.294 ns / 0.312 ns | S46, S47 |
| Port-register skew, slice / entry | 55.6 ps | 52.9 ps / 33.1 ps | S46, S47 |
| Top, setup at SS / hold at FF | no violation | +9.7 ps / +10.5 ps | S48 |
| Top, slew (lanes included) | 0.32 ns | no pin over, worst 0.282 ns (wire5465/A) | S48 |
| Static IR drop, top, VDD / VSS | 2% | 1.66% / 1.74% | S48 |
| Routing and LVS, top | no marker, no short | pass / pass | S48 |
| Port-register skew, top, clk_match / clk_pass | 55.6 ps / 50 ps | 15.9 ps / 15.2 ps | S48 |
| Clock slew at register pins, top, TT | 60 ps | 47.5 ps, no pin over | S48 |
| DRC, top | kit's stock classes only | pass | S48 |
| Flat timing across both levels, func and shift, SS / FF | no violation | func +12.0 ps / +10.0 ps, shift +553.1 ps / +10.0 ps | F10 |
| Flat slew, capacitance and fanout across both levels | no violation | none in any session | F10 |
| Throughput (`bench_cycles_per_request`) | at most 2.0 | 1.999 with 4 reissues (job mix, reset and random keys); 1.997 with none (one-pass mix); RTL and netlists alike | S46, S47, S48 |
| Latency (`bench_max_latency_cycles`) | at most 17 | 13, RTL and netlists | S46, S47, S48 |
| Latency with one reissue | stated, not bounded | 21 | S46, S47, S48 |
| Wait of a post for a slot, fewer than 1,024 posted | W = 172 + 14 j (14,480 at j = 1,022) | longest 14,379 cycles (j = 1,022) | B13 |
| Cells, slice / entry / top logic (synthesized) | 38,000 / 36,000 / 18,000 | 22,134 / 19,020 / 8,896 | S46, S47, S48 |
| SRAMs | 28 | 28 | E6 |
| Utilization at placement, slice / entry | 54% at freeze; outline frozen | 53.1% / 57.9% | E6 |
| Die | about 3:2, channels at most 12 um | 401.8 x 265.7 um, channels 11.7 to 12.0 um | E6 |
| Static IR drop, slice / entry | 1% | 0.65% / 0.46% | S46, S47 |
| DRC, LVS and routing, slice / entry | kit's stock classes only | pass / pass | S46, S47 |
| Mutants, general / control | 85% / 70% | top 100% / 80%, entry 90% / 90%, slice 90% / 95% | S46, S47, S48 |
| Coverage, lines / branches | 90% / 90% | top 98.4% / 97.6%, entry 98.1% / 96.8%, slice 100% / 100% | S46, S47, S48 |
| Utilization routed, slice / entry | not a limit (own ceiling 70%) | 62.1% / 65.7% | K9 |
| SLVT share, slice / entry / top | at most 32% | 3.6% / 5.6% / 0.8% | K9 |
| Scan shift, every chain | every chain passes | slice 8 of 8, entry 8 of 8, top 48 of 48 | K9 |
| Four-state reset and pass-through stations | own checks pass | pass / pass | K9 |
| Power, slice / entry / top, workload at TT | stated | 28.1 mW / 19.9 mW / 151.2 mW | S46, S47, S48 |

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
| `make signoff` | Every level from a clean checkout to GDS (the partitions side by side), `signoff run` on each (the partitions while the top is built) and the own checks; 4 h 43 min on 15 cores beside the runs of E5 (run E6) |
| `make handoff` | GDS, abstract LEF, netlist, and Liberty, SPEF and stand-alone SDC for each corner and mode of every level under `build/handoff`, read back and timed against sign-off (`make handoff-fault` shows the read-back failing on broken views) |
| `make pins` | `doc/pins.rst`, the pin assignment of every level, from the final layouts |
| `make check-four-state`, `make check-passthrough` | Own checks of reset values and of the two pass-through stations |
| `make check-scan-shift`, `make flat-timing`, `make check-levels` | Own checks: shift through every chain, flat timing with the slice-port table, utilization and SLVT share |
| `make model` | The Murphi models of the ordering and replay rules |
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
| `doc/` | Specification, interface, budgets, design review, integration notes |
| `runs/` | Table of runs, run records and the layout picture |
| `tests/` | Own checks and their inputs |
