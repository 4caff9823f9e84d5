# Muggy-RTR

Muggy-RTR is the spike router hub of one cluster of a neuromorphic processor,
built in ASAP7 at 850 MHz. Sixteen clusters form a 4x4 mesh. Each hub serves
eight 256-neuron cores: it expands their spikes into packets through egress
tables, routes packets over the mesh with a five-port credit-based router of
two virtual channels, and filters arriving packets through 4-way subscription
tables into axon events. The design has two levels, the partition
`core_slice` (four 256x64 SRAMs), placed eight times, and the top
`spike_hub`. It comes in three revisions: the base, stepping B0 (wildcard
subscriptions, a functional ECO on the routed base partition) and stepping
B1 (no wildcard hit on the hub's own cluster, a metal-only ECO on B0's
routed partition, built from spare cells that both levels carry).

<img src="doc/images/release-1.3/spike_hub.png" width="240" alt="routed spike_hub top with its eight partitions">

The routed base top with its eight partitions, the same layout in releases
1.3 and 1.4, drawn from the final DEF by `flow/save_image.tcl` (run
`release-5`).

## Status

Release 1.4 is signed off: all six configurations give SIGNOFF PASS with
the release bars, and every own check of the three revisions passes, in one
`make signoff` of commit `5bf7c13` from a clean checkout with an empty
`build/` ([release-6](runs/release-6.rst)). Its figures are those of the
record runs of the same layouts, which release-6 matched. The hand-off views
of all three revisions (`make handoff RUN=release-6`) name run `release-6`
on every manifest line. In B1 every flop is on a scan chain: the
own-cluster flag's spare flop is stitched into partition chain 2
([eco-b1-2](runs/eco-b1-2.rst)). Release 1.2 stays buildable from commit
`c2cc15d`.

| configuration | state | runs |
|---|---|---|
| `core_slice` | SIGNOFF PASS with the release bars, 29 checks | [spares-2](runs/spares-2.rst), [release-6](runs/release-6.rst) |
| `spike_hub` | SIGNOFF PASS with the release bars, 30 checks | [top-spares-2](runs/top-spares-2.rst), [release-6](runs/release-6.rst) |
| `core_slice-b0` | SIGNOFF PASS with the release bars, 30 checks | [eco-b0-3](runs/eco-b0-3.rst), [release-6](runs/release-6.rst) |
| `spike_hub-b0` | SIGNOFF PASS with the release bars, 31 checks | [eco-b0-3](runs/eco-b0-3.rst), [release-6](runs/release-6.rst) |
| `core_slice-b1` | SIGNOFF PASS with the release bars, 30 checks | [eco-b1-2](runs/eco-b1-2.rst), [release-6](runs/release-6.rst) |
| `spike_hub-b1` | SIGNOFF PASS with the release bars, 31 checks | [eco-b1-2](runs/eco-b1-2.rst), [release-6](runs/release-6.rst) |

## Targets

Targets of `signoff/core_slice.limits.toml` and
`signoff/spike_hub.limits.toml`, and the ECO limits of the B0 and B1
configurations, with the figures of the record runs named in each cell. The
top is timed through the partition's views.

| target | limit | base | B0 | B1 |
|---|---|---|---|---|
| setup at SS, `core_slice` | `spike_clk` 1.176 ns (850 MHz), 35 ps uncertainty | +184.9 ps (`spares-2`) | +85.2 ps (`eco-b0-3`) | +81.4 ps (`eco-b1-2`) |
| setup at SS, `spike_hub` | as above | +34.2 ps (`top-spares-2`) | +34.2 ps (`eco-b0-3`) | +34.2 ps (`eco-b1-2`) |
| hold at FF, `core_slice` | 8 ps uncertainty | +14.3 ps | +14.3 ps | +11.7 ps |
| hold at FF, `spike_hub` | 8 ps uncertainty | +14.6 ps | +14.6 ps | +14.6 ps |
| static IR drop, `core_slice` | 1.0% | 0.60% `VDD`, 0.73% `VSS` | 0.60%, 0.73% | 0.60%, 0.73% |
| static IR drop, `spike_hub` | 2.0% | 1.13% `VDD`, 1.86% `VSS` | 1.13%, 1.86% | 1.13%, 1.86% |
| egress and filter rate | at least 1.0 a cycle | 1.000, 1.000 | 1.000, 1.000 | 1.000, 1.000 |
| mesh rate, mesh latency | at least 1.0 a cycle, at most 5 cycles | 1.000, 4 | 1.000, 4 | 1.000, 4 |
| die area, `core_slice` | at most 8,300 um2 | 8,210 um2 | 8,210 um2, outline frozen | 8,210 um2, outline frozen |
| die area, `spike_hub` | at most 93,500 um2 | 92,541 um2 | 92,541 um2 | 92,541 um2 |
| synthesized cells | 11,000 partition, 34,000 top | 5,415, 15,874 | 5,439, 15,874 | 5,473, 15,874 |
| ECO cells, partition | B0 at most 300 added or moved; B1 none added, moved or resized | not applicable | 100 added, 0 moved | 0 added, moved or resized; 18 spares wired |
| full scan | every flop on a `spike_clk` or `fabric_clk` chain, chains balanced | partition 589 to 590 flops, top 110 to 726 | as base | partition 589 to 591 (the flag flop on chain 2), top 110 to 727 |
| spare cells | a group of 20 within reach of every cell (Specification, section Spare cells) | 240 in the partition, 300 in the top | 0 used | 18 used, all in the tag groups |

The base and B0 tops share their figures, and so do B0's and B1's, because
each later top is the earlier one finished again with the new partition's
views and GDS. The scan row gives the chains that the own scan shift tests
traced and shifted through on the final netlists (run `release-6`).

## Open points

- The spares cost the base partition 28.0 ps of setup slack and 57.0 um2 of
  cells, and the top 10.4 ps of setup slack and 0.6 points of static drop
  on `VSS` (1.86% of its 2% limit), against release 1.2. The causes are in
  [spares-2](runs/spares-2.rst) and [top-spares-2](runs/top-spares-2.rst).
  Moving the top's two cross groups off the rows where the clock tree's
  buffers gather has not been tried.
- The record of B0 at the top was written by a run of the checks that give
  the main figures, not by a whole run; the whole run is that of
  `release-6`.
- B1's worst hold path at FF is the stitched scan link into the flag flop,
  +11.7 ps in the partition and +12.2 ps in the flat timing of the top
  ([eco-b1-2](runs/eco-b1-2.rst)).
- Known weaknesses that no sign-off check fails: 1,743 hold buffers at the
  top against an aim of 1,400 ([top-spares-2](runs/top-spares-2.rst)), `scan_en`'s switch is timed
  by the own flat timing only, and mutants of the top and of the partition
  survive the benches with the reasons in
  [Verification](doc/verification.rst). The top's fabric domain has no spare
  flop.
- `signoff/pending` is empty and no bench item is pending.

The [release notes](doc/release_notes.rst) hold the history of releases 1.0
to 1.4.

## Building and testing

The test command is

    make ci

`.ci/run` installs `make`, `python3` and `git` where they are missing, stops
when `signoff`, `verilator`, `openroad`, `yosys` or `klayout` is not on the
path, and runs it. CI checks the specification's limits, runs the benches of
both levels with coverage and mutants in the base revision, B0 and B1, the
B1 fault copies, the mesh pair test and the four-state reset test, takes the
partition through global placement with its flow, floorplan (spare cells
included), scan and SLVT checks, runs the early constraint checks of both
levels, and proves the placed partition and the synthesized top equal to the
RTL. It took 15.0 minutes at commit `8259f45` (17 steps, 900 s, `.ci/run`
in a fresh clone with an empty `HOME` and `build/`), within its 20-minute
aim; the three bench steps take most of it.

| target | what it does |
|---|---|
| `make ci` | the checks above, logs in `build/ci/steps` |
| `make signoff RUN=NAME` | every level of the three revisions from RTL to GDS, ECOs included, the six sign-off runs (`SIGNOFF_ARGS=--release` for a release) and the own checks, then the spare inventory |
| `make handoff RUN=NAME` | hand-off views of the three revisions in `build/handoff`, each file named after the run in its provenance record |
| `make spare-inventory` | the spare groups of every revision at both levels and the cells each change took |
| `make bench`, `make bench-b0`, `make bench-b1` | benches, coverage and mutants of both levels in each revision |
| `make cell-accounting` | the top's cells by origin at each stage, and the wire split of `make wire-accounting` |
| `make model` | the protocol models (outside CI) |

`make signoff` of release 1.4 took 150.0 minutes from a clean checkout with
an empty `build/` ([release-6](runs/release-6.rst)).

## Tools

The project needs the installed `signoff` command (sign-off), the
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator
and KLayout, and the synthesis tool, the router, the simulator and the
equivalence checker named in [tools/README.rst](tools/README.rst), which also
gives their versions and says which tool runs each step. `rumur` (Debian
package) is needed only for `make model`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file |
| `sim/` | simulation model of the SRAM macro |
| `tb/` | self-checking testbenches and reference models of both levels |
| `tests/` | own tests beyond the sign-off benches |
| `model/` | Murphi models of the credit protocol and the allocation pipeline |
| `constraints/` | SDC of both levels by mode |
| `flow/` | floorplan, grid, scan, spares, placement, clock, routing and hand-off scripts |
| `eco/` | the B0 and B1 RTL and bench patches and their ECO targets |
| `tools/` | how each tool is invoked, the synthesis script and tool notes |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, budgets, integration, design review, verification, protocol models, [release notes](doc/release_notes.rst) |
| `runs/` | [run table](runs/runs.rst) and run records |
