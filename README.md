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

The design is not signed off. The RTL is frozen, with the outline derived from
it (specification, sections 8.1 and 8.6). Both partitions are routed to GDS on
M1 to M6 with no routing violation, and each has had a whole `signoff run`
(runs S2 and S3): every check passes except setup and hold slack, slew on the
reset fan-out and, at the slice, four output paths. Those misses come from
the ECO stage, which timed parasitics taken straight from extraction and read
the reset paths as met. Its fix is committed (75651b7) and the partitions have
not been rebuilt with it. The top is routed on the partitions' final views
TOP_STATUS. What fails stands in `signoff/pending` with its figure.

The figures below come from commit 731bd56 (partition layouts, runs L4, S2 and
S3), commit a5a0c42 (top), e104e30 (placement, runs P1 to P3) and the bench
and mutant runs named in the table. The runs are listed in
[runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Match clock, setup at SS, slice / entry | 1.111 ns | -265.5 ps / -83.2 ps (reset fan-out) | S2, S3 |
| Hold at FF, slice / entry | no violation | -10.7 ps / -7.5 ps (SRAM write data) | S2, S3 |
| Top setup and hold | no violation | TOP_SLACK | TOP_RUN |
| Flat timing, every mode and corner | no violation | FLAT_RESULT | FLAT_RUN |
| Throughput (`bench_cycles_per_request`) | at most 2.0 | 1.997, with no reissue in the workload | S3 |
| Latency (`bench_max_latency_cycles`) | at most 17 | 13 | B1 |
| Latency with one reissue | stated, not bounded | 21 | B1 |
| Cells, slice / entry / top logic (synthesized) | 38,000 / 36,000 / 18,000 | 21,485 / 16,362 / 9,116 | P1 to P3 |
| SRAMs | 28 | 28 | P1, P2 |
| Utilization at placement, slice / entry | 54% | 53.8% / 52.6% | P1, P2 |
| Utilization routed, slice / entry | not a limit | 61.3% / 59.3% | L4 |
| SLVT share, slice / entry / top | at most 32% | SLVT_FIGURES | LEVELS_RUN |
| Die | about 3:2, channels at most 12 um | 399.2 x 265.7 um, channels 11.7 to 12.0 um | P3 |
| Static IR drop, slice / entry | 1% | 0.63% / ENTRY_IR | S2, S3 |
| Static IR drop, top | 2% | TOP_IR | TOP_RUN |
| DRC and LVS, slice / entry | kit's stock classes only | pass / pass | S2, S3 |
| Mutants, general / control, top bench | 85% / 70% | 93.3% / 90% | B3 |
| Coverage, lines / branches, top | 90% / 90% | 99.4% / 98.9% | C1, in CI |
| Scan shift, every chain | every chain passes | slice 8 of 8, entry 8 of 8, top SCAN_TOP | own check |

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
