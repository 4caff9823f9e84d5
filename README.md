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
routed partition, in progress).

<img src="doc/images/spike_hub.png" width="240" alt="routed spike_hub top with its eight partitions">

The routed base top of release 1.2 with its eight partitions, drawn from the
final DEF by `flow/save_image.tcl`.

## Status

Release 1.2 is the signed-off state: the base and B0 at both levels, from
the layouts that the flow of commit `c2cc15d` builds (run record
[release-4](runs/release-4.rst)). Release 1.3 (spare cells in the base at
both levels, B0 on the new base, B1) is open and not signed off. Its commits
change the base partition's floorplan stage, so a build of the present
commit no longer reproduces release 1.2's partition, and release 1.2 is
built from `c2cc15d`.

| configuration | state | run | figures from commit |
|---|---|---|---|
| `core_slice` | SIGNOFF PASS (28 checks), release run PASS (29) | `signoff-12` ([release-4](runs/release-4.rst)) | `c2cc15d` |
| `spike_hub` | SIGNOFF PASS (29 checks), release run PASS (30) | `top-signoff-7` ([release-4](runs/release-4.rst)) | `c2cc15d` |
| `core_slice-b0` | SIGNOFF PASS (29 checks), release run PASS (30) | `b0-signoff-4` ([release-4](runs/release-4.rst)) | `c2cc15d` |
| `spike_hub-b0` | SIGNOFF PASS (30 checks), release run PASS (31) | `b0-top-signoff-4` ([release-4](runs/release-4.rst)) | `c2cc15d` |
| `core_slice` with spares (1.3) | SIGNOFF FAIL on the record check alone (28 checks pass), not signed off | `spares-1` ([spares-1](runs/spares-1.rst)) | `64e3503` |
| `core_slice-b1` | open, configuration only, layout not built and never run | none | none |
| `spike_hub-b1` | open, configuration only, layout not built and never run | none | none |

## Targets

Targets of `signoff/core_slice.limits.toml` and
`signoff/spike_hub.limits.toml`, and the ECO limits of the B0 and B1
configurations. Base and B0 figures are release 1.2's, from the record runs
of [release-4](runs/release-4.rst). The top is timed through the partition's
views.

| target | limit | base | B0 | B1 |
|---|---|---|---|---|
| setup at SS, `core_slice` | `spike_clk` 1.176 ns (850 MHz), 35 ps uncertainty | +212.9 ps (`signoff-12`) | +79.1 ps (`b0-signoff-4`) | open |
| setup at SS, `spike_hub` | as above | +44.6 ps (`top-signoff-7`) | +44.6 ps (`b0-top-signoff-4`) | open |
| hold at FF, `core_slice` | 8 ps uncertainty | +11.9 ps (`signoff-12`) | +12.0 ps (`b0-signoff-4`) | open |
| hold at FF, `spike_hub` | 8 ps uncertainty | +13.7 ps (`top-signoff-7`) | +13.7 ps (`b0-top-signoff-4`) | open |
| `fabric_clk`, scan shift | 2.5 ns (400 MHz), 10 ns (100 MHz) | met in both modes at SS, TT and FF (`top-signoff-7`) | slack check passes (`b0-top-signoff-4`) | open |
| top port budgets | mesh 640 ps, core 470 ps, AHB 1,250 ps | sdc and slack checks pass (`top-signoff-7`) | sdc and slack checks pass (`b0-top-signoff-4`) | open |
| egress and filter rate | at least 1.0 a cycle | 1.000, 1.000 (`signoff-12`) | 1.000, 1.000 (`b0-signoff-4`) | open |
| mesh rate, mesh latency | at least 1.0 a cycle, at most 5 cycles | 1.000, 4 (`top-signoff-7`) | 1.000, 4 (`b0-top-signoff-4`) | open |
| static IR drop, `core_slice` | 1.0% | 0.52% `VDD`, 0.68% `VSS` (`signoff-12`) | 0.52%, 0.68% (`b0-signoff-4`) | open |
| static IR drop, `spike_hub` | 2.0% | 1.11% `VDD`, 1.26% `VSS` (`top-signoff-7`) | 1.11%, 1.26% (`b0-top-signoff-4`) | open |
| die area, `core_slice` | at most 8,300 um2 | 8,210 um2 (`signoff-12`) | 8,210 um2, outline frozen (`b0-signoff-4`) | open |
| die area, `spike_hub` | at most 93,500 um2 | 92,541 um2 (`top-signoff-7`) | 92,541 um2 (`b0-top-signoff-4`) | open |
| synthesized cells | 11,000 partition, 34,000 top | 5,415 (`signoff-12`), 15,567 (`top-signoff-7`) | 5,439 (`b0-signoff-4`), 15,567 (`b0-top-signoff-4`) | open |
| ECO cells, partition | B0 at most 300 added or moved, B1 none added, moved or resized | not applicable | 97 added, 0 moved, 50 removed (`b0-signoff-4`) | open |

## Open points

- Release 1.3 is not signed off. The base partition with spares fails only
  the record check of its sign-off ([spares-1](runs/spares-1.rst)): setup
  fell from +212.9 to +184.9 ps on a path from the input `core_axon_ready`
  into the axon queue, and cell area rose from 1,377.7 to 1,434.7 um2
  (spares 29.4 um2). The record was not written again.
- The spare plan of the top, and the spare inventory target for base, B0
  and B1.
- B1's bench patch, tests, fault checks and mutants (in progress, not
  landed), the design review rows of the change, and the specification's
  sections on the spare plan and on B1.
- The B1 metal-only ECO script, its layouts, equivalence and sign-off.
- The base top with spares, B0 on the new base, and one `make signoff` from
  a clean checkout of all six configurations with the `--release` runs and
  `make handoff` for three revisions.
- The wire-length split of release 1.3. Run record
  [top-wire-1](runs/top-wire-1.rst) puts release 1.2's growth of
  122,274 um in the row queues' wiring over the partitions.
- The hand-off manifests of release 1.2 name the runs of release 1.0
  (`route-4`, `top-route-3`, `signoff-7` and so on), which the hand-off
  then took as defaults, though the files are those of `release-4`. The
  hand-off now names each file's run from the provenance record that its
  step leaves beside it (`make signoff RUN=NAME`). The present layouts were
  built before these records, so `make handoff` fails on them until they
  are built again, and B1's partition ECO writes no record yet.
- CI has not been run on the release 1.3 commits.
- Known weaknesses of release 1.2 that no sign-off check fails: 2,094 hold
  buffers at the top against an aim of 1,400, 19.3 ps of the top's setup
  spent by its recovery, `scan_en`'s switch timed by the own flat timing
  only, and three mutants of the top and one of the partition that survive
  the benches. The [release notes](doc/release_notes.rst) give the reasons.
- `signoff/pending` is empty and no bench item is pending.

## Building and testing

The test command is

    make ci

`.ci/run` installs `make`, `python3` and `git` where they are missing, stops
when `signoff`, `verilator`, `openroad`, `yosys` or `klayout` is not on the
path, and runs it. CI checks the specification's limits, runs the benches of
both levels with coverage and mutants in the base revision and in B0, the
mesh pair test and the four-state reset test, takes the partition through
global placement with its flow, floorplan (spare flops included), scan and
SLVT checks, runs the early constraint checks of both levels, and proves the
placed partition and the synthesized top equal to the RTL. It took 12.4 minutes at commit
`bc5c802` on a quiet machine ([clean-build-1](runs/clean-build-1.rst)).

| target | what it does |
|---|---|
| `make ci` | the checks above, two steps at a time, logs in `build/ci/steps` |
| `make bench` | benches, coverage and mutants of both levels |
| `make early` | constraints of both levels on the placed partition and the synthesized top |
| `make signoff` | every level from RTL to GDS, both whole sign-off runs and the own checks, then B0 by ECO and the same for it, with `SIGNOFF_ARGS=--record` or `--release` for a release |
| `make handoff` | hand-off views of the base and B0 in `build/handoff`, each file named after the run in its provenance record, which `make signoff RUN=NAME` names |
| `make cell-accounting` | the top's cells by origin at each stage, sign-off's power by the same classes, and the wire split of `make wire-accounting` |
| `make b1-sources` | B1's patched RTL |
| `make model` | the protocol models (outside CI) |

`make signoff` took 79.4 minutes from a clean checkout of commit `ecde292`
with an empty `build/` ([clean-build-1](runs/clean-build-1.rst)), and
70.8 minutes for the second pass of [release-4](runs/release-4.rst) with the
partition already built.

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
| `sim/` | simulation model of the SRAM macro (plain write) |
| `tb/` | self-checking testbenches and reference models of both levels |
| `tests/` | own tests beyond the sign-off benches |
| `model/` | Murphi models of the credit protocol and the allocation pipeline |
| `constraints/` | SDC of both levels by mode |
| `flow/` | floorplan, grid, scan, spares, placement, clock, routing and hand-off scripts |
| `eco/` | the B0 and B1 RTL patches, B0's bench patch and ECO targets |
| `tools/` | how each tool is invoked, the synthesis script and tool notes |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, budgets, integration, design review, verification, protocol models, [release notes](doc/release_notes.rst) |
| `runs/` | [run table](runs/runs.rst) and run records |
