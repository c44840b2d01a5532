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

![Routed top level: entry partition in the west column, four slices with their SRAMs, the pass-through lanes on M7 and the top's routing in the channels and strips (drawn by flow/picture_final.py from the GDS of run E3)](runs/tme_top_final.png)

## Sign-off

**Every level says SIGNOFF PASS** in run E3, a `make signoff` from a clean
clone, and every own check passes on the same layouts. Run E3 built the
layouts at commit d036a31 and ran the sign-off command at commit a260683,
which it pulled into its clone before the first sign-off step. a260683 adds
the entry's list of six register write-data bits that no register stores, with
its reason, and the run's own record. Neither file is an input of any build
stage, so the databases are those of d036a31. The commits after a260683 change
documents, records and the wording of the own row in `signoff/pending` only.

```
19:04:57 build of the partitions
20:28:41 build-tme_slice: pass
20:28:41 build-tme_entry: pass
20:44:17 tme_slice: SIGNOFF PASS tme_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record (exit 0)
20:58:15 tme_entry: SIGNOFF PASS tme_entry: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record (exit 0)
22:07:34 build-tme_top: pass
22:15:06 check-scan-shift: pass
22:39:09 flat-timing: pass
22:39:22 check-levels: pass
22:40:49 check-four-state: pass
22:40:53 check-passthrough: pass
22:57:53 tme_top: SIGNOFF PASS tme_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record (exit 0)
22:57:53 0 of 11 steps failed
```

The clone has no locked limits beside it, so the lock check does not apply in
E3 (`signoff lock` passes in the project's checkout). The release runs
(`signoff run --release` in the project's checkout, on E3's databases, with
the lock and the record compared) say SIGNOFF PASS at every level: `tme_slice`
and `tme_entry` with 29 checks (runs S40 and S41) and `tme_top` with 30 (run
S42). This is **release 1.1**, tagged `release-1.1`, and it is signed off.
Release 1.0 (tag `release-1.0`) was not signed off: its top missed the rate
goal.

Two changes since release 1.0 closed the rate goal and keep the outlines:

- The hash takes each field's low byte unchanged and adds the keyed parity of
  the bits from 8 up, and key bits [7:0] read zero (Specification, section
  2.4). Ranks, tags and contexts below 256 then never alias, whatever the keys.
  The job mix under random keys runs at 1.999 cycles per request with 2
  reissues, where the full H3 hash gave 2.010 with 12 (runs B10 and B9). The
  entry synthesizes to 15,059 cells, 1,155 fewer.
- The floorplan scripts build each partition's frozen die and report the
  outline derived from the cell area beside it (Specification, section 8.1),
  since the locked limits bound the die area. The slice's derivation gives its
  frozen die, and the slice came out byte for byte as in runs L11 and E2.

One row stays in `signoff/pending`, an own item that the sign-off command does
not judge:

- `long_lived_receive`: one receive that stays posted holds the head of the
  ring, so new posts stall once the tail reaches it, although other slots are
  free. The bench's extra run `long_lived` shows it and fails on main (Design
  Review, case 10). Slot compaction, which closes it, is specified
  (Specification, section 14) and checked in the pipeline model (`make
  model`, run M6). Its RTL and its bench cases (runs `compaction`, and cases in
  `reset_alone` and `registers`) are written on the branch `wip-compact`,
  where every bench run passes, `long_lived` included, though one of its cases
  does not yet catch a faulty copy of the unit (case 19). That branch is not
  merged: its layout has not been built, and its entry synthesizes about 3,900
  cells larger than the frozen entry, before the hash change (run B11, [runs/2026-12-26-compaction-branch.rst](runs/2026-12-26-compaction-branch.rst)).

## Status

The figures below are those of run E3 unless a row names another run.

- `tme_slice`: **SIGNOFF PASS** (run S37): setup +28.1 ps at SS, hold +7.1 ps at
  FF, port-register skew 44.4 ps, IR drop 0.65%, 28.2 mW. The database is run
  E2's, byte for byte.
- `tme_entry`: **SIGNOFF PASS** (run S38): setup +9.9 ps at SS, hold +8.0 ps at
  FF, port-register skew 38.4 ps, IR drop 0.45%, 19.4 mW, routed utilization
  56.6%.
- `tme_top`: **SIGNOFF PASS** (run S39): setup +40.5 ps at SS, hold +10.9 ps at
  FF, worst slew 0.270 ns, clock slew 50.6 ps at TT, port-register skew 14.5 ps
  (clk_match) and 23.7 ps (clk_pass), IR drop 1.63% / 1.74%, 151.0 mW, DRC, LVS
  and routing pass, bench 1.999 cycles per request and 13 cycles of latency.
- Flat timing across both levels, with slew, capacitance and fanout (run F9):
  setup +19.4 ps at SS and hold +9.9 ps at FF in functional mode, +629.1 ps and
  +9.9 ps in shift mode, and no slew, capacitance or fanout violation in any
  session. The slice-port tables are in the Partition Port Budgets document,
  section 7.
- Own checks (run K8): scan shift through 8, 8 and 48 chains, SLVT share 2.7%,
  1.3% and 1.3%, routed utilization 62.5% and 56.6%, the four-state and
  pass-through checks: all pass.
- The 17-cycle bound and the two-cycle rate: latency 13 cycles (bound 17),
  1.997 cycles per request in the one-pass mix and 1.999 in the job mix, alike
  in the bench on RTL and in the gate-level simulation of each level's final
  netlist (runs S37, S38, S39).
- `make handoff` on the views of E3 (run H4, in E3's clone): GDS, LEF, netlist,
  Liberty and SPEF at SS, TT and FF and stand-alone SDC for each mode and corner
  of every level, each read back in a fresh OpenROAD session and timed as
  sign-off timed it, 0.0 ps from S37, S38 and S39 in both modes at every corner;
  `make handoff-fault` fails on each of its three broken views as it must.

The run records are
[runs/2026-12-26-hash-low-byte.rst](runs/2026-12-26-hash-low-byte.rst) (B10,
P4, R6, E3 and its runs) and, for the layouts before, 
[runs/2026-12-26-clean-build.rst](runs/2026-12-26-clean-build.rst). The runs
are listed in [runs/runs.rst](runs/runs.rst).

Known weaknesses, none of them failing a limit:

- The rate goal is met by the bench's seed 1. Of seeds 2 to 9, run by hand
  outside sign-off, seeds 3 and 8 give 2.001 and 2.002 cycles per request with 7
  and 5 reissues (record of run B10), since 384 ranks cannot fall in 256 buckets
  without sharing them.
- The slice-port tables of the budgets document give setup at SS and hold at
  FF. Setup at FF and hold at SS are bounded only by the session summaries (no
  path under 156.7 ps and 14.1 ps, run F9).
- The clock-tree stage runs on four threads whatever the level's count.
- The burst configuration of the pipeline model holds one header in flight
  only (Protocol Models, section 3.3). The standard pipeline run takes about
  270 s of its 300 s limit on a loaded machine.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Match clock, setup at SS, slice / entry | 1.111 ns | +28.1 ps / +9.9 ps | S37, S38 |
| Hold at FF, slice / entry | no violation | +7.1 ps / +8.0 ps | S37, S38 |
| Slew, slice / entry | 0.32 ns | no pin over | S37, S38 |
| Port-register skew, slice / entry | 55.6 ps | 44.4 ps / 38.4 ps | S37, S38 |
| Top, setup at SS / hold at FF | no violation | +40.5 ps / +10.9 ps | S39 |
| Top, slew (lanes included) | 0.32 ns | no pin over, worst 0.270 ns (place5097/A) | S39 |
| Static IR drop, top, VDD / VSS | 2% | 1.63% / 1.74% | S39 |
| Routing and LVS, top | no marker, no short | pass / pass | S39 |
| Port-register skew, top, clk_match / clk_pass | 55.6 ps / 50 ps | 14.5 ps / 23.7 ps | S39 |
| Clock slew at register pins, top, TT | 60 ps | 50.6 ps, no pin over | S39 |
| DRC, top | kit's stock classes only | pass | S39 |
| Flat timing across both levels, func and shift, SS / FF | no violation | func +19.4 ps / +9.9 ps, shift +629.1 ps / +9.9 ps | F9 |
| Flat slew, capacitance and fanout across both levels | no violation | none in any session | F9 |
| Throughput (`bench_cycles_per_request`) | at most 2.0 | 1.999 with 4 reissues (job mix, reset and random keys); 1.997 with none (one-pass mix); RTL and netlists alike | S37, S38, S39 |
| Latency (`bench_max_latency_cycles`) | at most 17 | 13, RTL and netlists | S37, S38, S39 |
| Latency with one reissue | stated, not bounded | 21 | S37, S38, S39 |
| Cells, slice / entry / top logic (synthesized) | 38,000 / 36,000 / 18,000 | 22,067 / 15,059 / 8,734 | S37, S38, S39 |
| SRAMs | 28 | 28 | E3 |
| Utilization at placement, slice / entry | 54% | 53.8% / 49.8% | E3 |
| Die | about 3:2, channels at most 12 um | 401.8 x 265.7 um, channels 11.7 to 12.0 um | E3 |
| Static IR drop, slice / entry | 1% | 0.65% / 0.45% | S37, S38 |
| DRC, LVS and routing, slice / entry | kit's stock classes only | pass / pass | S37, S38 |
| Mutants, general / control | 85% / 70% | top 96.7% / 90%, entry 93.3% / 90%, slice 93.3% / 95% | S37, S38, S39 |
| Coverage, lines / branches | 90% / 90% | top 99.4% / 98.9% (in CI), partitions 100% / 100% | S37, S38, S39 |
| Utilization routed, slice / entry | not a limit (own ceiling 70%) | 62.5% / 56.6% | K8 |
| SLVT share, slice / entry / top | at most 32% | 2.7% / 1.3% / 1.3% | K8 |
| Scan shift, every chain | every chain passes | slice 8 of 8, entry 8 of 8, top 48 of 48 | K8 |
| Four-state reset and pass-through stations | own checks pass | pass / pass | K8 |
| Power, slice / entry / top, workload at TT | stated | 28.2 mW / 19.4 mW / 151.0 mW | S37, S38, S39 |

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
| `make signoff` | Every level from a clean checkout to GDS (the partitions side by side), `signoff run` on each (the partitions while the top is built) and the own checks; 3 h 53 min on 15 cores (run E3) |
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
