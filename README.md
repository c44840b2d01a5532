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

![Placed top level: entry partition in the west column, four mirrored slices with their SRAMs (red), top logic (green)](runs/tme_top_place.png)

## Status

The design is not signed off: the entry partition is, the slice and the top
are not. The RTL is frozen; two later changes, each with the report behind it,
are listed in the specification (section 8.6), and they moved the outline
(section 8.1).

- `tme_entry`: **SIGNOFF PASS** (run S11), every check in both modes at SS, TT
  and FF with extracted parasitics, DRC, LVS, IR drop, gate-level simulation
  and mutants included.
- `tme_slice`: SIGNOFF OPEN (run S13). Every check passes except the skew at
  its port registers, 65.1 ps against 55.6 (5% of the period): the command
  registers behind the stage clock gates arrive late.
- `tme_top`: not signed off (runs S14 and S15). It passes setup, crossings,
  equivalence, the bench, gate-level simulation, coverage, power and VDD
  IR drop (1.93%), and misses hold (-72.1 ps at FF: the layout had no hold
  repair), slew on the 1,088 pass-through lanes (up to 1.028 ns against
  0.32), VSS IR drop (9.30% against 2%, in the horizontal channel), clock
  slew at nine register-port clock pins and the skew at the stations' port
  registers. Run S15 on the layout with the router's patches kept also
  leaves one M6 spacing marker at u_slice0's edge and an LVS short between
  four always-zero result pins of the entry, which one tie net drives; its
  DRC had not finished when these figures were written.

What fails stands in `signoff/pending` with its figure and reason. The
partition layouts come from commit 782982c with the fix stage of d5036d6
(run L6), the top's from commit c1f2deb (run L8), and the sign-off figures
from the runs named in the table. The runs are listed in
[runs/runs.rst](runs/runs.rst) and recorded in
[runs/2026-12-25-reset-register-fix-stage.rst](runs/2026-12-25-reset-register-fix-stage.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Match clock, setup at SS, slice / entry | 1.111 ns | +6.3 ps / +17.8 ps | S13, S11 |
| Hold at FF, slice / entry | no violation | +11.4 ps / +10.9 ps | S13, S11 |
| Slew, slice / entry | 0.32 ns | no pin over | S13, S11 |
| Port-register skew, slice / entry | 55.6 ps | 65.1 ps / 27.0 ps | S13, S11 |
| Top, setup at SS / hold at FF | no violation | passes / -72.1 ps on 480 endpoints | S14 |
| Top, lane slew | 0.32 ns | 1.028 ns on 577 pins | S14 |
| Static IR drop, top, VDD / VSS | 2% | 1.93% / 9.30% | S14, S15 |
| Routing and LVS, top | no marker, no short | 1 M6 spacing marker; 1 short through the entry's tie net | S15 |
| Flat timing across both levels, functional, SS / FF | no violation | setup -31.1 ps, hold -78.5 ps / hold -87.4 ps | F2 |
| Throughput (`bench_cycles_per_request`) | at most 2.0 | 1.997, with no reissue in the workload | S11 |
| Latency (`bench_max_latency_cycles`) | at most 17 | 13 | S11 |
| Latency with one reissue | stated, not bounded | 21 | S11 |
| Cells, slice / entry / top logic (synthesized) | 38,000 / 36,000 / 18,000 | 22,067 / 16,214 / 8,739 | L6, L8 |
| SRAMs | 28 | 28 | L6 |
| Utilization at placement, slice / entry | 54% | 53.8% / 53.4% | L6 |
| Die | about 3:2, channels at most 12 um | 401.8 x 265.7 um, channels 11.7 to 12.0 um | L8 |
| Static IR drop, slice / entry | 1% | 0.65% / 0.47% | S13, S11 |
| DRC, LVS and routing, slice / entry | kit's stock classes only | pass / pass | S13, S11 |
| Mutants, general / control | 85% / 70% | top 93.3% / 90%, entry 93.3% / 90%, slice 86.7% / 70% | B5, S11, S13 |
| Coverage, lines / branches | 90% / 90% | top 99.4% / 98.9% (in CI), partitions 100% / 100% | B5, S11, S13 |
| Utilization routed, slice / entry | not a limit (own ceiling 70%) | 62.8% / 60.4% | K2 |
| SLVT share, slice / entry / top | at most 32% | 2.8% / 1.3% / 0.5% | K2 |
| Scan shift, every chain | every chain passes | slice 8 of 8, entry 8 of 8, top 48 of 48 | K2 |
| Four-state reset and pass-through stations | own checks pass | pass / pass | K2 |

The SRAM power of 1.5 mW at full access is added to the SRAM Liberty's own
power, so power and IR drop are conservative. The SRAM has a typical timing view
only, so paths through it are estimates.

Known limitation: one long-lived posted receive holds the head of the ring, so
new posts stall once the tail reaches it, although other slots are free. The
bench's extra run `long_lived` shows it and fails. The specification's design
review gives the case.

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
| `make finish-LEVEL`, `make views` | Scan, clock tree, routing, ECO, the last repair on its own extraction (fix), final database, GDS and timing views of one level or of all |
| `make bumps` | The top's bump feed points for the `[power]` table of `signoff/tme_top.toml`, from its power grid |
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` on each, and the own checks |
| `make handoff` | GDS, abstract LEF, Liberty per corner, netlist, SPEF and SDC of every level under `build/handoff` |
| `make check-four-state`, `make check-passthrough` | Own checks of reset values and of the two pass-through stations |
| `make check-scan-shift`, `make flat-timing`, `make check-levels` | Own checks: shift through every chain, flat timing with the slice-port table, utilization and SLVT share |
| `make model` | The Murphi models of the ordering and replay rules |
| `make picture` | The layout picture above |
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
