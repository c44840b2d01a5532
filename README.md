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
M1 to M6 and have had a whole `signoff run` (runs S4 and S5, verdict OPEN):
every check passes, DRC, LVS, routing, IR drop, power, equivalence, crossings
and gate-level simulation included, except setup and hold slack and slew on
the reset fan-out and, at the slice, four candidate outputs. The flow's ECO
stage read those paths as met, because it timed the parasitics straight from
extraction. Its fix is committed (75651b7), and the partitions have not been
rebuilt with it. The top is routed to GDS on M2 to M7 over the partitions' final views with no routing violation, and has had a whole `signoff run` (run S6): its structure, equivalence, bench, gate-level simulation, coverage, mutants, routing and power checks pass, and it misses slew on the 1,088 pass-through lanes (1.305 ns against 0.32), setup (-95.5 ps) and hold (-10.4 ps), clock slew at the pass-through reset synchronizer, static IR drop, and three items from the entry's constant result bits (crossings, unconstrained endpoints, and an LVS short between those ports, which share one tie net inside the entry). What fails stands in `signoff/pending` with its
figure and reason.

The partition layouts come from commit 731bd56 (runs L4, S4 and S5), the top
from commit a5a0c42 (runs L5 and S6), placement from e104e30 (runs P1 to P3), and the bench
and mutant figures from the runs named in the table. The runs are listed in
[runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Match clock, setup at SS, slice / entry | 1.111 ns | -265.5 ps / -83.2 ps, reset fan-out | S5, S4 |
| Hold at FF, slice / entry | no violation | -10.7 ps / -7.5 ps, SRAM write data | S5, S4 |
| Slew, slice / entry | 0.32 ns | 0.359 / 0.344 ns on 19 / 16 pins | S5, S4 |
| Top, setup at SS and hold at FF | no violation | -95.5 ps / -10.4 ps | S6 |
| Flat timing across both levels | no violation | setup -95.5 ps at SS, hold -7.6 ps at FF, functional mode; shift mode not judged (see the budgets document) | F1 |
| Throughput (`bench_cycles_per_request`) | at most 2.0 | 1.997, with no reissue in the workload | S4 |
| Latency (`bench_max_latency_cycles`) | at most 17 | 13 | S4 |
| Latency with one reissue | stated, not bounded | 21 | S4 |
| Cells, slice / entry / top logic (synthesized) | 38,000 / 36,000 / 18,000 | 21,485 / 16,362 / 9,116 | P1 to P3 |
| SRAMs | 28 | 28 | P1, P2 |
| Utilization at placement, slice / entry | 54% | 53.8% / 52.6% | P1, P2 |
| Utilization routed, slice / entry | not a limit | 61.3% / 59.3% | L4 |
| SLVT share, slice / entry / top | at most 32% | 1.6% / 1.4% / 0.4% | own check |
| Die | about 3:2, channels at most 12 um | 399.2 x 265.7 um, channels 11.7 to 12.0 um | P3 |
| Static IR drop, slice / entry | 1% | 0.63% / 0.56% | S5, S4 |
| Static IR drop, top | 2% | VDD 6.57%, VSS 14.63% | S6 |
| DRC, LVS and routing, slice / entry | kit's stock classes only | pass / pass | S5, S4 |
| Mutants, general / control | 85% / 70% | top 93.3% / 90%, entry 93.3% / 90%, slice 86.7% / 70% | B3, S4, S5 |
| Coverage, lines / branches | 90% / 90% | top 99.4% / 98.9% in CI, partitions 100% / 100% | C1, S4, S5 |
| Scan shift, every chain | every chain passes | slice 8 of 8, entry 8 of 8, top 48 of 48 | own check |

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
| `make finish-LEVEL`, `make views` | Scan, clock tree, routing, ECO, final database, GDS and timing views of one level or of all |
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
