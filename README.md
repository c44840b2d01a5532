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

The design is not signed off. Every level is synthesized and placed at full
size on its floorplan at the specified clocks, the testbench passes with its
mutants, and the protocol models pass. The slice has a clock tree (setup WNS
-4.7 ps at SS, hold met at FF) and has been routed globally, where setup fell to
-103 ps and hold at FF to -21.6 ps (run L1); its detailed routing did not finish.
Routing and GDS of every level, flat timing, IR drop and the whole `signoff run`
of each level are open. What fails stands in `signoff/pending` with its reason.
The RTL is not frozen.

The figures below come from commit e104e30 (placement, runs P1 to P3) and
commits 1c1fa4e and 513d2d7 (bench and mutants, runs B1 and B2). The runs are listed in
[runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Match clock at SS, placed | 1.111 ns | WNS -2.1 ps slice, -2.1 ps entry, 0.0 ps top (ideal clocks) | P1 to P3 |
| Pass-through clock at SS, placed | 1.000 ns | 30 ps slack, station 1 to station 2 | P3 |
| Hold at FF, slice after the clock tree | no violation | +3.1 ps (-21.6 ps at global route) | L1 |
| Throughput (`bench_cycles_per_request`) | at most 2.0 | 1.997, with no reissue in the workload | B1 |
| Latency (`bench_max_latency_cycles`) | at most 17 | 13 | B1 |
| Latency with one reissue | stated, not bounded | 21 | B1 |
| Cells, slice / entry / top logic (synthesized) | 38,000 / 36,000 / 18,000 | 21,491 / 16,366 / 9,121 | P1 to P3 |
| SRAMs | 28 | 28 | P1, P2 |
| Utilization, slice / entry | 54% | 53.8% / 52.6% | P1, P2 |
| SLVT share, slice / entry / top | at most 32% | 0.1% / 0.0% / 0.4% | P1 to P3 |
| Die | about 3:2, channels at most 12 um | 399.2 x 265.7 um, channels 11.7 to 12.0 um | P3 |
| Static IR drop | 1% partitions, 2% top | not run | |
| Mutants, general / control | 85% / 70% | 96.7% / 90% | B2 |
| Coverage, lines / branches | 90% / 90% | 99.4% / 98.9% | C1 |
| Flat timing, every mode and corner | no violation | not run | |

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
| `make ci` | The test command: sources, bench and mutants through `signoff`, the slice through placement with its checks, early sign-off of every level, the floorplan check |
| `make place` | Synthesis, floorplan, power grid and placement of every level |
| `make check-four-state`, `make check-passthrough` | Own checks of reset values and of the two pass-through stations |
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
