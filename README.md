# Muggy-RTR

Muggy-RTR is the spike router hub of one cluster of a neuromorphic processor,
built in ASAP7 at 850 MHz. Sixteen clusters form a 4x4 mesh. Each hub serves
eight 256-neuron cores: it expands their spikes into packets through egress
tables, routes packets over the mesh with a five-port credit-based router of
two virtual channels, and filters arriving packets through 4-way subscription
tables into axon events. The design has two levels: the partition
`core_slice` (four 256x64 SRAMs), placed eight times, and the top `spike_hub`.

![routed core_slice partition](doc/images/core_slice.png)

![routed spike_hub top with its eight partitions](doc/images/spike_hub.png)

The pictures are drawn from the final DEF files by `flow/save_image.tcl`.

## Status

Release 1.1, from the layouts that the flow of commit `7d694c9` builds.
Figures below come from the runs of record `release-3`: one
`make signoff SIGNOFF_ARGS=--record` in a clean checkout with an empty
`build/` (the base levels), the B0 steps of the same target in that
checkout after the ECO's except list was brought up to date, and the
`--release` runs; a row that names another run says so.

One `make signoff` in a clean checkout of commit `ecde292` with an empty
`build/` then passed end to end in 79.4 minutes, with nothing run by hand:
SIGNOFF PASS for `core_slice` (29 checks), `spike_hub` (30),
`core_slice-b0` (30) and `spike_hub-b0` (31), and every own check of both
revisions (run `clean-build-1`). It built the same layouts, byte for byte in
their DEF, and every sign-off figure but power equals that of
`release-3`; power reads 0.3% more, for the bench's new phase.

Base revision: signed off at both levels. The partition `core_slice` passes
its whole sign-off (SIGNOFF PASS, run `signoff-11`) and the top `spike_hub`
its own (SIGNOFF PASS, run `top-signoff-6`), on the layout of run
`top-route-12`. The project's own checks pass on the same layouts: scan
shift through all 37 chains, four-state reset, flat timing (with
`scan_en`'s switch, run `clean-build-1`), clock skew and insertion, the
partition boundary at every copy (inputs and outputs), floorplan and scan
targets, and SLVT share.

Stepping B0 (wildcard subscriptions): signed off at both levels. It is made
by the scripted ECO on the routed base partition (100 cells added,
50 removed, none moved), matches the patched RTL in sign-off's equivalence
and RTL checks, and passes the whole sign-off of the partition (SIGNOFF
PASS, `b0-signoff-3`) and of the top with the B0 partition (SIGNOFF PASS,
`b0-top-signoff-3`); its benches and the own checks pass as for the base
revision.

`signoff/pending` is empty. The RTL is frozen (specification, section RTL
freeze); B0 is a patch in `eco/`.

What release 1.1 closed, against release 1.0:

- The top keeps the partition's port budgets, drivers and loads at every
  copy, inputs and outputs, measured by the own boundary check in
  `make signoff` (integration guide, Constraints for integration): every
  partition signal pin has a held `BUFx4_ASAP7_75t_L`, the broadcast inputs
  and the partition reset come through planned trees along the central
  channel, and the budgets that were estimates were derived again from the
  top's measurements (Partition port budgets, Budgets from the top and
  Output budgets from the top). Latest input arrivals at SS: `cfg_*`
  358.5 ps (833.5 in 1.0) and `down_*`/`up_credit` 346.0 ps (814.5) against
  400, `cluster_id` 353.8 ps (665.1) against 440, `spike_rst_n` 348.0 ps
  (722.0) against 440 (was 600), `scan_in` 619.9 ps against 652.8, `core_*`
  637.7 ps against 650 (was 570). The top's side of the outputs, new in the
  check: tree outputs 567.8 ps and table outputs 572.3 ps against 620 (was
  400), core outputs 644.1 ps against 680 (was 650). No weak driver (7 in
  1.0), largest output load 1.40 fF against 10.
- The repairs' reading of the top's queue clock gates at -86 ps, which no
  report showed, was the budget views' reading of the tree outputs: the
  first output budgets left the top less than its queues' clock-gate enables
  take, and only the routed partition's early outputs hid it (run
  `top-timing-2`). With the derived output budgets the repair after the tree
  closes every end (worst +33.7 ps).
- Scan chains are balanced: the longest chain holds 726 flops, so shift
  takes 726 cycles a pattern against 1,815 (run `top-scan-1`).
- The top's three timing figures are read on the same path: on the final
  layout the flow and flat timing read +46.6 ps and sign-off +63.9 ps at the
  same register end (`u_input_east/g_vc[1].u_buffer/head_info[0]`), hold at FF
  +13.8, +11.9 and +13.4 ps; the mesh outputs read +113.8 ps in sign-off.
  On the layout of `top-route-11` the difference was 7.4 ps and the mesh
  outputs 56.6 ps tighter in the flow for a stated difference between the
  timers (run `top-timing-1`). The 17.3 ps of the final layout are the
  flow's extraction (run `top-timing-3`, open points below).
- `scan_en`'s switch between shift and capture, which sign-off holds
  constant in both modes, is timed by the own flat timing in a third mode,
  `transition`, into all 26,776 scan flops and clock gates of both levels
  against the 10 ns shift period: +7,393.0 ps at SS, hold +184.5 ps at SS
  and +67.4 ps at FF (run `clean-build-1`); a 100 ps bound makes the check
  fail, as it must.
- The one survivor of the partition's second mutant draw (`--seed 2`), which
  halves the descriptor read rate, is caught: the workload run now ends with
  back-to-back spikes of one descriptor each and asks one packet a cycle
  (verification document, section Surviving mutants; run
  `b0-mutants-seed2`, 30 of 30 and 20 of 20).
- The rule deck drew more than half of each die's windows, all clean,
  counted on the deck's own window grid: 53 of the partition's 91 (58%,
  four draws) and 555 of the top's 961 (57.8%, eight draws) (run
  `release-3`). The earlier count of 288 windows for the first candidate's
  three top draws placed windows on a wrong grid; counted again, they drew
  322.
- CI takes 12.4 minutes on a quiet machine (14 steps, two at a time, 7
  threads each; commit `bc5c802`, run `clean-build-1`; 12.8 minutes at
  commit `a6fe2a9` and 12.5 minutes at commit `6abaad1`).

Open points and known weaknesses, none of which a sign-off check fails:

- On the final top the flow and flat timing read the worst register path
  17.3 ps under sign-off (+46.6 against +63.9 ps), over the aim of about
  10 ps. `make timing-correlation` (run `top-timing-3`) measured the cause:
  on sign-off's parasitics the flow's timer reads the path within 0.5 ps of
  sign-off, and the rest is the flow's extraction, which puts 7.4% more
  capacitance on the top's nets (11.0 ps on the data path) and less on the
  capturing clock branch (6.1 ps), with resistance within 1.5%. No setting
  or older version of the flow's extractor came within 10 ps (runs
  `top-timing-1`, `top-timing-3`), so the flow keeps its extraction and reads
  setup tighter than sign-off on this path; hold agrees within 2 ps. The
  flow's timer also reads the top's output budgets tighter than sign-off
  (its reference register taken early with a credit for the shared tree;
  run `top-timing-1`), and keeps the tighter reading.
- The top's flow inserts 2,879 hold buffers (2,242 on the earlier layout,
  1,412 in release 1.0). `make hold-buffers` (run `top-hold-1`) counts them
  by path: 953 on the mesh inputs, 626 on the partitions' up-tree outputs
  into the row queues, 579 on shift paths, 342 on partition outputs to the
  top's ports (most of them the axon outputs to the core ports). Each class
  follows a minimum of 0 in the constraints (mesh and core ports from the
  reference register, partition outputs at the partition's mean register
  clock) read at FF with the repair's 15 ps margin against capturing clocks
  40 to 50 ps later. The
  chains also keep more than they need: the median chain ends at +42.9 ps of
  hold slack at FF against the 15 ps margin, for a cause not found.
  Repairing hold first on global routes gave 3,289 buffers and was not
  taken. Minima derived from the real earliest changes are a contract change
  left for a later layout.
- The static drop at the top's cells is 1.80% on `VDD` against the 2.0%
  limit (1.38% on the earlier layout), worst at a clock leaf buffer in the
  central channel; the margin is 0.2 points.
- The queues of the up tree stand where the placer put them, beside the
  tree's root: those of the north row in the channel between `u_slice0` and
  `u_slice1`, up to 160 um from their partition (run `top-timing-2`). The
  tree outputs' budget of 620 ps holds this, and the top uses 567.8 ps of it.
- `scan_en`'s switch is timed by the own flat timing only: sign-off holds
  it constant in both modes, and the specification names no mode in which it
  switches. Its tree at the top is the repairs' growth of the planned tree:
  its latest path runs through 34 stages and arrives 2.34 ns after the clock
  edge at SS, well inside the 10 ns shift period (run `clean-build-1`).
- Three mutants of the top and one of the partition survive the benches; the
  verification document argues for each that no sequence the specification
  allows changes a port.

| target | specification | measured, base | run |
|---|---|---|---|
| spike clock, setup | 850 MHz at SS, 5% OCV, 35 ps | +212.8 ps (`core_slice`), +63.9 ps (`spike_hub`, views) | `signoff-11`, `top-signoff-6` |
| hold | met at SS and FF, 8 ps | +11.4 ps (`core_slice`), +13.4 ps (`spike_hub`), both at FF | same |
| fabric clock, scan shift | 400 MHz, 100 MHz | met in both modes at SS, TT and FF; shift setup +587.7 ps | `top-signoff-6` |
| port budgets | mesh 640 ps, core 470 ps, AHB 1,250 ps | sdc and slack checks pass | `top-signoff-6` |
| partition port budgets | Partition port budgets, Budgets | boundary check passes at every copy, inputs and outputs, both modes, SS and FF | `release-3` |
| mesh and egress rates | at least 1.0 per cycle | `mesh_rate` 1.000, `egress_rate` 1.000, `filter_rate` 1.000 | both runs |
| mesh port to port | at most 5 cycles | 4 (`mesh_latency`) | `top-signoff-6` |
| scan shift | balanced chains | 37 chains, longest 726 flops, 726 cycles a pattern | `release-3` |
| SLVT share | at most 35% of cells | 0.7% (`core_slice`), 14.1% (`spike_hub`) | `release-3` |
| partition outline | near 1:2, 52%, at most 8,300 um2 | 63.882 x 128.52 um, 8,210 um2 | `signoff-11` |
| top outline | near square, at most 93,500 um2 | 302.778 x 305.640 um, 92,541 um2 | `top-signoff-6` |
| static IR drop | 1.0% partition, 2.0% top | 0.48% VDD, 0.67% VSS (`core_slice`); 1.80% VDD, 1.55% VSS at the top's cells (`spike_hub`) | `signoff-11`, `top-signoff-6` |
| DRC, LVS | clean | clean at both levels; the deck drew 53 of 91 windows in the partition (four draws) and 555 of 961 at the top (eight draws) | same, `release-3` |
| hold buffers at the top | | 2,879 inserted (1,227 after the tree, 1,605 after global routing, 47 on the routed database), against 2,242 in `top-route-11` and 1,412 in `top-route-3` | `top-route-12` |
| cells | about 185,000 planned | 58,855 synthesized over all levels; planned size corrected | `top-signoff-6` |

![routed core_slice partition of stepping B0](doc/images/core_slice_b0.png)

Stepping B0, figures from the same runs:

| target | specification | measured, B0 | run |
|---|---|---|---|
| cells added or moved by the ECO | at most 300 a partition | 100 added, 0 moved, 50 removed | `b0-signoff-3` |
| macros, grid, clock tree, pins, outline | frozen | frozen check passes against the base database | `b0-signoff-3` |
| spike clock, setup | 850 MHz at SS | +75.1 ps (`core_slice`), +63.9 ps (`spike_hub`, views) | `b0-signoff-3`, `b0-top-signoff-3` |
| hold | met at FF | +11.5 ps (`core_slice`), +13.4 ps (`spike_hub`) | same |
| static IR drop | 1.0% partition, 2.0% top | 0.48% VDD, 0.67% VSS (`core_slice`); 1.80% VDD, 1.55% VSS at the top's cells (`spike_hub`) | same |
| DRC, LVS | clean | clean at both levels | same |
| equivalence | ECO netlist equal to the patched RTL | sign-off's equivalence check (routed netlist against the synthesized patched RTL) and RTL check pass, and so does the own `equiv-core_slice-b0` (routed B0 netlist against the patched RTL, `scan_en` held at 0) | `b0-signoff-3`, `release-3` |
| workload figures | unchanged | `egress_rate`, `filter_rate`, `mesh_rate` 1.000, `mesh_latency` 4, equal to base | `b0-signoff-3`, `b0-top-signoff-3` |
| own checks | as base | scan shift, four-state, flat timing (+46.6 ps), clock skew, boundary (inputs and outputs), floorplan, SLVT pass | `release-3` |

## Release

Release 1.1 ships both revisions at both levels from the layouts that the
flow of commit `7d694c9` builds (run record `release-3`).

Each configuration was first run whole with `--record` (the base levels in
one `make signoff SIGNOFF_ARGS=--record` from a clean checkout with an empty
`build/`, B0 after its except list was brought up to date), which wrote the
figures to `runs/signoff.csv`. Then one `make signoff SIGNOFF_ARGS=--release`
in the same checkout, on the recorded layouts, passed end to end in 78.2
minutes: every configuration's release run (which compares its figures with
`runs/signoff.csv` and allows nothing open) and every own check of both
revisions. `make handoff` then wrote the hand-off views of both revisions
and passed at every level.

| configuration | recorded run | release run |
|---|---|---|
| `signoff/core_slice.toml` | `signoff-11`: SIGNOFF PASS | SIGNOFF PASS, 29 checks |
| `signoff/spike_hub.toml` | `top-signoff-6`: SIGNOFF PASS | SIGNOFF PASS, 30 checks |
| `signoff/core_slice-b0.toml` | `b0-signoff-3`: SIGNOFF PASS | SIGNOFF PASS, 30 checks |
| `signoff/spike_hub-b0.toml` | `b0-top-signoff-3`: SIGNOFF PASS | SIGNOFF PASS, 31 checks |

The record runs' `make signoff` did not pass end to end: its B0 steps
stopped on the ECO's except list, which still named the earlier base
partition's cells, and were run again in the same checkout after commit
`7d694c9` (run record `release-3`). One `make signoff` from a clean checkout
of commit `ecde292` with an empty `build/` later passed end to end in 79.4
minutes on the same layouts, four SIGNOFF PASS and every own check of both
revisions, and in that checkout, at commit `a6fe2a9`, one
`make signoff SIGNOFF_ARGS=--release` passed in 70.6 minutes (29, 30, 30 and
31 checks, every own check) and `make handoff` passed at every level (run
record `clean-build-1`).

A first candidate of release 1.1, the layouts of commit `87384bb`, passed
one `make signoff SIGNOFF_ARGS=--record` from a clean checkout end to end
in 90.3 minutes and three of its four `--release` runs (run record
`release-2`); its top kept the partition's inputs but not its output
budgets, which the boundary check did not then measure (run
`top-timing-2`), and it was laid out again.

Release 1.0 (commit `4b870ba`) stays buildable from its commit: its layouts
are those that the flow of commit `159611e` builds, each configuration passed
a whole run with `--record` and one with `--release` (run record
`release-1`), and one `make signoff` from a clean checkout of `4b870ba`
passed end to end in 45.6 minutes (29, 30, 30 and 31 checks).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file |
| `sim/` | simulation model of the SRAM macro (plain write) |
| `tb/` | self-checking testbenches and reference models of both levels |
| `tests/` | own tests beyond the sign-off benches |
| `model/` | Murphi models of the credit protocol and the allocation pipeline |
| `constraints/` | SDC of both levels by mode |
| `flow/` | floorplan, grid, scan, placement, clock and routing scripts |
| `tools/` | how each tool is invoked, the synthesis script and tool notes |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, budgets, integration, design review, verification, protocol models |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command (sign-off), the
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator and
KLayout, and the synthesis, place-and-route, simulation and equivalence tools
named in `tools/README.rst`, which also says which tool runs each step.
`rumur` (Debian package) is needed only for `make model`.

## Building and testing

The test command is

    make ci

It checks the specification's limits, runs the benches of both levels with
coverage and mutants in the base revision and in B0, the mesh pair test and
the four-state reset test, takes the partition through global placement with
its flow, floorplan, scan and SLVT checks, runs the early constraint checks
of both levels, and proves the placed partition and the synthesized top
equal to the RTL (12.4 minutes at commit `bc5c802`, two steps at a time, 7
threads each, measured in a fresh clone with an empty `HOME` and nothing else
running). `make signoff` rebuilds every level to GDS, runs both whole sign-off
runs and the project's own checks on the final layouts, then makes B0 by ECO
and does the same for it (78.2 minutes with `--release` on built layouts,
run `release-3`; 79.4 minutes from a clean checkout of commit `ecde292`
with an empty `build/`, run `clean-build-1`). `make handoff` writes the hand-off views of both revisions into
`build/handoff`. `make model` runs the protocol models.
