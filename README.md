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

Every level says **SIGNOFF PASS**: the two partitions and the top. The flat
timing across both levels, an own check, passes in both modes at SS and FF, and
so do the other own checks. The RTL is frozen; two later changes, each with the
report behind it, are listed in the specification (section 8.6), and they moved
the outline (section 8.1). One known limit of the design stays open (below).

- `tme_slice`: **SIGNOFF PASS** (run S22, commit b679807), every check in both
  modes at SS, TT and FF with extracted parasitics, DRC, LVS, IR drop,
  gate-level simulation and mutants included.
- `tme_entry`: **SIGNOFF PASS** (run S20, commit 619d0b4, whose layout commit
  b679807 rebuilds unchanged).
- `tme_top`: **SIGNOFF PASS** (run S27 at commit 9cb9109, on the layout of run
  L18). L18 adds a last stage to the top (`flow/flat_eco.tcl`), which times
  the top's routed database flat with the partitions' final netlists and SPEF
  and repairs the top's cells where that analysis or the top's own view falls
  short: repeaters on two-pin nets into partition pins over 288 ps of
  transition, SLVT twins of the cells on paths short of setup, and hold buffers
  before the top's load pins. Only the nets it touches are routed again.
- Flat timing across both levels (run F5, `make flat-timing`): setup +25.6 ps
  at SS and hold +10.1 ps at FF in functional mode, +604.3 ps and +10.1 ps in
  shift mode. Run F4, on the layout of run L17, missed setup by 86.5 ps on
  scan_in[19] into u_slice2, whose top net reached the slice's pin with 958 ps
  of transition, and hold by 3.9 ps; the partitions' timing views take each
  input pin's check with an ideal transition, so the top's own sign-off passed
  those paths.

Open:

- `long_lived_receive` (in `signoff/pending`): one long-lived posted receive
  holds the head of the ring, so new posts stall once the tail reaches it,
  although other slots are free. The bench's extra run `long_lived` shows it
  and fails. The specification's design review gives the case.
- `tme_top:goals:bench_cycles_per_request` (in `signoff/pending`): the
  workload run now carries a job mix of MPI keys whose hash aliases arise from
  the draw. Under random hash keys 12 of its 1,600 headers are reissued and it
  runs at 2.010 cycles per request; the mix resolved in one pass stays at 1.997
  (run B9, bench check only). The sign-offs above predate this run, and
  `runs/signoff.csv` still holds their bench figures, so each level's record
  check fails until a run with `--record` renews them.
- Known weaknesses, none of them judged by a limit: 53 partition input pins on
  nets that fan out to all four slices, and on test_mode, still read more than
  320 ps of transition at SS in the flow's extraction, up to 506 ps (run L18),
  past the kit's limit on the first cell inside; the slice ports they enter
  keep at least 90 ps of flat setup slack (F5). The top's tree, route and fix
  stages read the partitions' slow views at the FF corner (the ECO and the flat
  repair read the fast ones). The top's tree stage repeats the tail of the
  shared one.
- `make signoff` from a clean clone (run E1, at commit 9227116, before the
  flat repair): every level was rebuilt and says SIGNOFF PASS, and the own
  checks pass except flat timing (setup -57.6 ps on scan_in[20] into u_slice2,
  the kind of path that the flat repair now mends). The script counted the
  three passing levels as failed, since it compared the command's whole last
  line; that is fixed. The entry came out byte for byte as signed off, the
  slice did not: its clock-tree stage mirrored three cells otherwise, because
  `optimize_mirroring` takes nets in an order that follows their addresses.
  Placement and the tree now mirror cells in net order, and both stages give
  the signed-off databases of every level again, as do the slice's routing,
  ECO and fix stages after them (runs R1 to R5, recorded in
  [runs/2026-12-26-repeatable-tree.rst](runs/2026-12-26-repeatable-tree.rst)).
  `make signoff` has not been run end to end at a commit with the flat repair;
  the layouts of this round were built through `make` stage by stage.

What fails stands in `signoff/pending` with its figure and reason. The
partitions' layouts come from run L11 and are unchanged since; the top's comes
from run L18, built through `make` from the committed files (stages up to its
fix stage as in run L17). Each level's stages run at a fixed thread count,
seven for the partitions and eight for the top, which the Makefile sets, and
the clock-tree stage at four. After
a rebuild, a partition's GDS is streamed again with new dates in it, so each
partition's sign-off has to run again before the top's. The sign-off figures
come from the runs named in the table. The runs are listed in
[runs/runs.rst](runs/runs.rst), and this round is recorded in
[runs/2026-12-26-flat-eco.rst](runs/2026-12-26-flat-eco.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Match clock, setup at SS, slice / entry | 1.111 ns | +28.1 ps / +15.5 ps | S22, S20 |
| Hold at FF, slice / entry | no violation | +7.1 ps / +11.6 ps | S22, S20 |
| Slew, slice / entry | 0.32 ns | no pin over | S22, S20 |
| Port-register skew, slice / entry | 55.6 ps | 44.4 ps / 26.7 ps | S22, S20 |
| Top, setup at SS / hold at FF | no violation | +26.7 ps / +11.6 ps | S27 |
| Top, slew (lanes included) | 0.32 ns | no pin over, worst 0.286 ns (_08545_/Y) | S27 |
| Static IR drop, top, VDD / VSS | 2% | 1.64% / 1.74% | S27 |
| Routing and LVS, top | no marker, no short | pass / pass | S27 |
| Port-register skew, top, clk_match / clk_pass | 55.6 ps / 50 ps | 18.9 ps / 17.3 ps | S27 |
| Clock slew at register pins, top, TT | 60 ps | 52.1 ps, no pin over | S27 |
| DRC, top | kit's stock classes only | pass | S27 |
| Flat timing across both levels, func and shift, SS / FF | no violation | func +25.6 ps / +10.1 ps, shift +604.3 ps / +10.1 ps | F5 |
| Throughput (`bench_cycles_per_request`) | at most 2.0 | 2.010 with 12 reissues (job mix, random keys); 1.997 with none (one-pass mix) | B9 |
| Latency (`bench_max_latency_cycles`) | at most 17 | 13 | S20, S22 |
| Latency with one reissue | stated, not bounded | 21 | S20, S22 |
| Cells, slice / entry / top logic (synthesized) | 38,000 / 36,000 / 18,000 | 22,067 / 16,214 / 8,739 | S22, S20, L11 |
| SRAMs | 28 | 28 | L11 |
| Utilization at placement, slice / entry | 54% | 53.8% / 53.4% | L11 |
| Die | about 3:2, channels at most 12 um | 401.8 x 265.7 um, channels 11.7 to 12.0 um | L11 |
| Static IR drop, slice / entry | 1% | 0.65% / 0.47% | S22, S20 |
| DRC, LVS and routing, slice / entry | kit's stock classes only | pass / pass | S22, S20 |
| Mutants, general / control | 85% / 70% | top 96.7% / 90%, entry 93.3% / 90%, slice 93.3% / 95% | S27, S20, B8 |
| Coverage, lines / branches | 90% / 90% | top 99.4% / 98.9% (in CI), partitions 100% / 100% | S27, S20, S22 |
| Utilization routed, slice / entry | not a limit (own ceiling 70%) | 62.5% / 60.4% | K5 |
| SLVT share, slice / entry / top | at most 32% | 2.7% / 1.3% / 1.6% | K5 |
| Scan shift, every chain | every chain passes | slice 8 of 8, entry 8 of 8, top 48 of 48 | K5 |
| Four-state reset and pass-through stations | own checks pass | pass / pass | K5 |
| Power, top, workload at TT | stated | 151.2 mW | S27 |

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
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` on each, and the own checks |
| `make handoff` | GDS, abstract LEF, netlist, and Liberty, SPEF and stand-alone SDC for each corner and mode of every level under `build/handoff`, read back and timed against sign-off (`make handoff-fault` shows the read-back failing on broken views) |
| `make pins` | `doc/pins.rst`, the pin assignment of every level, from the final layouts |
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
