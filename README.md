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

![Routed top level: entry partition in the west column, four slices with their SRAMs, the pass-through lanes on M7 and the top's routing in the channels and strips (drawn by flow/picture_final.py from the GDS of run L21)](runs/tme_top_final.png)

## Release 1.0

Release 1.0 is the commit that brings this README to the runs below, tagged
`release-1.0`. **It is not signed off.** `tme_slice` and `tme_entry` say
SIGNOFF PASS, in run E2 (S30, S31) and in their release runs (S33, S34).
`tme_top` says SIGNOFF OPEN on its final layout (run S35): every check passes
except the rate goal, which stands open in `signoff/pending`. Its release run
says SIGNOFF FAIL (run S36) on that goal alone, because a release admits no open item; its other 29 checks pass, the lock and the record included. Two rows
stay in `signoff/pending`:

- `tme_top:goals:bench_cycles_per_request`: the workload's job mix under random
  hash keys runs at 2.010 cycles per request, with 12 of its 1,600 headers
  reissued on a hash alias. The mix resolved in one pass runs at 1.997. The
  specification states the rate for requests resolved in one pass and lists a
  miss from reissues (Specification, section 10.3).
- `long_lived_receive`, an own item that the sign-off command does not judge:
  one receive that stays posted holds the head of the ring, so new posts stall
  once the tail reaches it, although other slots are free. The bench's extra
  run `long_lived` shows it and fails (Design Review, case 10). Slot
  compaction, which closes it, is specified (Specification, section 14) and
  checked in the pipeline model (`make model`, run M6), but its RTL, its bench
  cases and the rebuild are not made.

## Status

Run E2 is `make signoff` from a clean clone of commit 2a8f540 on a newly set
up machine, at the Makefile's thread counts: every level built to GDS, the
command run on each level, and the own checks, in 3 h 56 min. The partitions
came out byte for byte as the layouts signed off before (run L11), from
placement to the final database. Its summary:

```
tme_slice: SIGNOFF PASS tme_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record (exit 0)
tme_entry: SIGNOFF PASS tme_entry: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record (exit 0)
build-tme_top: pass
check-scan-shift: pass
flat-timing: pass
check-levels: pass
check-four-state: pass
check-passthrough: pass
SIGNOFF FAIL tme_top (not signed off): 26 passed; failed: clocks; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
```

The top missed one limit in E2: 61.0 ps of clock slew at TT, against 60, on 11
register-port flops of clk_csr that one leaf net reaches 44 um from its buffer.
The top's flat repair now gives such a cluster a buffer of its own (commit
8017a59), and run L21 ran that stage again through `make` on E2's top, in a
copy of E2's build folder, with the stages after it. The final layout of the
top is L21's; the partitions' are E2's. `make signoff` has not been run from a
clean clone at a commit with this change: at it, `make` would rebuild E2's
databases up to the top's fix stage, whose inputs it does not change, and then
run the flat stage as L21 did.

- `tme_slice` and `tme_entry`: **SIGNOFF PASS** (runs S30 and S31, commit
  2a8f540), every check in both modes at SS, TT and FF with extracted
  parasitics, DRC, LVS, IR drop, gate-level simulation and mutants included.
- `tme_top`: **SIGNOFF OPEN** (run S35, commit 8017a59, layout of L21). 27 checks pass in both modes at SS, TT and FF: setup +30.7 ps, hold +13.4 ps at FF, worst slew 0.319 ns, clock slew 36.2 ps at TT, IR drop 1.66% / 1.74%, DRC, LVS, routing, bench, gate-level simulation, coverage and mutants. Open: the rate goal.
- Flat timing across both levels, with slew, capacitance and fanout (run F8,
  `make flat-timing` on L21): setup +22.2 ps at SS and hold +9.8 ps at FF in functional mode, +605.4 ps and +9.8 ps in shift mode, and no slew, capacitance or fanout violation in any session. The slice-port tables are in the Partition Port Budgets document, section 7.
- Own checks on L21 (run K7): scan shift through 8, 8 and 48 chains, SLVT share 2.7%, 1.3% and 1.6%, routed utilization 62.5% and 60.4%, the four-state and pass-through checks: all pass.
- The 17-cycle bound and the two-cycle rate, on RTL and on the final netlists:
  latency 13 cycles (bound 17), 1.997 cycles per request in the one-pass mix
  and 2.010 in the job mix, alike in the bench on RTL and in the gate-level
  simulation of each level's final netlist (runs S30, S31 at commit 2a8f540,
  S35 at commit 8017a59).
- `make handoff` on the views of L21 and E2 (run H3, in the copy of E2's build): GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF and stand-alone SDC for each mode and corner of every level, each read back in a fresh OpenROAD session and timed as sign-off timed it, 0.0 ps from S30, S31 and S35 in both modes at every corner.

Since the last sign-off of the top (S27, layout of L18), the top's flow puts a
driver beside each partition input pin on a net that reaches more than one
partition, gives every partition input pin a transition limit in the
partitions' timing views, reads the partitions' fast views at FF, chains the
ECO's repeaters on a routed detour from the driver to the load, and buffers a
far register cluster in its flat repair. The flat check now counts slew,
capacitance and fanout violations too, which found 59 partition input pins
over the kit's 320 ps on L18 (run F6). The records are
[runs/2026-12-26-partition-inputs.rst](runs/2026-12-26-partition-inputs.rst)
and [runs/2026-12-26-clean-build.rst](runs/2026-12-26-clean-build.rst), and
the runs are listed in [runs/runs.rst](runs/runs.rst).

Known weaknesses, none of them failing a limit:

- The top's worst slew is 0.319 ns against 0.32 ns (wire9903/A, S32 and S35).
  Its cause was not analysed.
- The slice-port tables of the budgets document give setup at SS and hold at FF.
  Setup at FF and hold at SS are bounded only by the session summaries (no path
  under 156.7 ps and 29.6 ps, run F8).
- The flat stage's report counts its hold buffers but not its clock buffer.
- The clock-tree stage runs on four threads whatever the level's count.
- The burst configuration of the pipeline model holds one header in flight
  only (Protocol Models, section 3.3). The standard pipeline run takes about
  270 s of its 300 s limit on a loaded machine.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Match clock, setup at SS, slice / entry | 1.111 ns | +28.1 ps / +15.5 ps | S30, S31 (2a8f540) |
| Hold at FF, slice / entry | no violation | +7.1 ps / +11.6 ps | S30, S31 |
| Slew, slice / entry | 0.32 ns | no pin over | S30, S31 |
| Port-register skew, slice / entry | 55.6 ps | 44.4 ps / 26.7 ps | S30, S31 |
| Top, setup at SS / hold at FF | no violation | +30.7 ps / +13.4 ps | S35 (8017a59) |
| Top, slew (lanes included) | 0.32 ns | no pin over, worst 0.319 ns (wire9903/A) | S35 |
| Static IR drop, top, VDD / VSS | 2% | 1.66% / 1.74% | S35 |
| Routing and LVS, top | no marker, no short | pass / pass | S35 |
| Port-register skew, top, clk_match / clk_pass | 55.6 ps / 50 ps | 20.7 ps / 20.7 ps | S35 |
| Clock slew at register pins, top, TT | 60 ps | 36.2 ps, no pin over (61.0 ps in S32) | S35 |
| DRC, top | kit's stock classes only | pass | S35 |
| Flat timing across both levels, func and shift, SS / FF | no violation | func +22.2 ps / +9.8 ps, shift +605.4 ps / +9.8 ps | F8 (8017a59) |
| Flat slew, capacitance and fanout across both levels | no violation | none in any session | F8 |
| Throughput (`bench_cycles_per_request`) | at most 2.0 | 2.010 with 12 reissues (job mix, random keys); 1.997 with none (one-pass mix); RTL and netlists alike | S30, S31, S35 |
| Latency (`bench_max_latency_cycles`) | at most 17 | 13, RTL and netlists | S30, S31, S35 |
| Latency with one reissue | stated, not bounded | 21 | S30, S31, S35 |
| Cells, slice / entry / top logic (synthesized) | 38,000 / 36,000 / 18,000 | 22,067 / 16,214 / 8,734 | S30, S31, S35 |
| SRAMs | 28 | 28 | E2 |
| Utilization at placement, slice / entry | 54% | 53.8% / 53.4% | E2 |
| Die | about 3:2, channels at most 12 um | 401.8 x 265.7 um, channels 11.7 to 12.0 um | E2 |
| Static IR drop, slice / entry | 1% | 0.65% / 0.47% | S30, S31 |
| DRC, LVS and routing, slice / entry | kit's stock classes only | pass / pass | S30, S31 |
| Mutants, general / control | 85% / 70% | top 96.7% / 90%, entry 93.3% / 90%, slice 93.3% / 95% | S30, S31, S35 |
| Coverage, lines / branches | 90% / 90% | top 99.4% / 98.9% (in CI), partitions 100% / 100% | S30, S31, S35 |
| Utilization routed, slice / entry | not a limit (own ceiling 70%) | 62.5% / 60.4% | K7 |
| SLVT share, slice / entry / top | at most 32% | 2.7% / 1.3% / 1.6% | K7 |
| Scan shift, every chain | every chain passes | slice 8 of 8, entry 8 of 8, top 48 of 48 | K7 |
| Four-state reset and pass-through stations | own checks pass | pass / pass | K7 |
| Power, slice / entry / top, workload at TT | stated | 28.2 mW / 19.5 mW / 151.2 mW | S30, S31, S35 |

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
| `make signoff` | Every level from a clean checkout to GDS (the partitions side by side), `signoff run` on each (the partitions while the top is built) and the own checks; 3 h 56 min on 15 cores (run E2) |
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
