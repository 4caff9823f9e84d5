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

Release 1.1, from the layouts that the flow of commit `87384bb` builds.
Figures below come from one `make signoff SIGNOFF_ARGS=--record` in a clean
checkout of that commit with an empty `build/` (run `release-2`), unless a
row names another run.

Base revision: signed off at both levels. The partition `core_slice` passes
its whole sign-off (SIGNOFF PASS, run `signoff-10`) and the top `spike_hub`
its own (SIGNOFF PASS, run `top-signoff-5`), on the layout of run
`top-route-11`. The project's own checks pass on the same layouts: scan
shift through all 37 chains, four-state reset, flat timing, clock skew and
insertion, the partition boundary at every copy, floorplan and scan
targets, and SLVT share.

Stepping B0 (wildcard subscriptions): signed off at both levels. It is made
by the scripted ECO on the routed base partition (101 cells added,
55 removed, none moved), matches the patched RTL in sign-off's equivalence
and RTL checks, and passes
the whole sign-off of the partition (SIGNOFF PASS, `b0-signoff-2`) and of the
top with the B0 partition (SIGNOFF PASS, `b0-top-signoff-2`); its benches and
the own checks pass as for the base revision.

`signoff/pending` is empty. The RTL is frozen (specification, section RTL
freeze); B0 is a patch in `eco/`.

What release 1.1 closed, against release 1.0:

- The top keeps the partition's port budgets, drivers and loads at every
  copy, measured by the own boundary check in `make signoff` (integration
  guide, Constraints for integration): every partition signal pin has a
  held `BUFx4_ASAP7_75t_L`, the broadcast inputs and the partition reset
  come through planned trees along the central channel, and the budgets that
  were estimates were derived again from the top's arrivals (Partition port
  budgets, Budgets from the top). Latest arrivals at SS: `cfg_*` 346.0 ps
  (833.5 in 1.0) and `down_*`/`up_credit` 328.9 ps (814.5) against 400,
  `cluster_id` 348.3 ps (665.1) against 440, `spike_rst_n` 331.9 ps (722.0)
  against 440 (was 600), `scan_in` 581.2 ps against 652.8, `core_*`
  613.0 ps against 650 (was 570); no weak driver (7 in 1.0), largest output
  load 1.50 fF against 10.
- Scan chains are balanced: the longest chain holds 726 flops, so shift
  takes 726 cycles a pattern against 1,815 (run `top-scan-1`).
- The top's timing figures agree where they read the same paths: on the
  final layout the flow and flat timing read the worst register path 7.4 ps
  and hold 0.4 ps under sign-off; the mesh outputs read 56.6 ps tighter in
  the flow for a stated difference between the timers (run `top-timing-1`).
- The rule deck drew 47 of the partition's 91 windows (52%, five draws), all
  clean (run `release-2`).
- CI takes 15.0 minutes (14 steps, two at a time, 7 threads each).

Open points and known weaknesses, none of which a sign-off check fails:

- The flow's timer reads the top's output budgets about 57 ps tighter than
  sign-off (its reference register taken early with a credit for the shared
  tree, against sign-off's late reading); the flow keeps the tighter reading
  (run `top-timing-1`). The flow's worst setup on the mesh outputs moved
  between +6.9 and +86.6 ps over runs that changed only the partition's
  views, with the tree's spread at SS (37 to 67 ps); the final layout reads
  +17.1 ps in the flow and +73.7 ps in sign-off there.
- The boundary check measures input arrivals, drivers and output loads; the
  partitions' output budgets are timed by sign-off through the views and by
  flat timing, not by the boundary check.
- The top's flow inserts 2,242 hold buffers (1,412 in release 1.0): every partition and
  port input keeps a minimum arrival of 0 at FF with the repair's 15 ps
  margin, and the core inputs' hold buffers take 52 ps of their late budget
  (run `top-route-5`).
- The repairs at the top report the enables of the top's clock gates as
  their worst ends (up to -86 ps after the tree), which no timing report or
  sign-off shows; this reading was not analysed further. The two repair
  settings added in this release (closing the ends within reach, a repair on
  the routed database) did not change the mesh outputs when tried
  (`top-route-6`, `top-route-7`) and stay in the flow.
- The flow bounds `scan_en`'s paths by the shift period (10 ns) in its own
  constraints, so that the repair is not stopped by them; sign-off holds
  `scan_en` constant in both modes, and the specification names no mode in
  which it switches, so its switching between shift and capture is not timed
  by sign-off.
- The rule deck drew 288 of the top's 961 windows (30%) in three draws, all
  clean, against the aim of half: each draw repeats more of the earlier
  ones (170, 172 and 176 windows), and more draws did not fit in this
  release (run `release-2`).
- CI's 15.0 minutes were measured while a whole `make signoff` ran beside
  it; a quiet machine was not measured.
- Three mutants of the top and one of the partition survive the benches; the
  verification document argues for each that no sequence the specification
  allows changes a port.

| target | specification | measured, base | run |
|---|---|---|---|
| spike clock, setup | 850 MHz at SS, 5% OCV, 35 ps | +162.6 ps (`core_slice`), +33.9 ps (`spike_hub`, views) | `signoff-10`, `top-signoff-5` |
| hold | met at SS and FF, 8 ps | +13.4 ps (`core_slice`), +13.2 ps (`spike_hub`), both at FF | same |
| fabric clock, scan shift | 400 MHz, 100 MHz | met in both modes at SS, TT and FF; shift setup +639.9 ps | `top-signoff-5` |
| port budgets | mesh 640 ps, core 470 ps, AHB 1,250 ps | sdc and slack checks pass | `top-signoff-5` |
| partition port budgets | Partition port budgets, Budgets | boundary check passes at every copy, both modes, SS and FF | `release-2` |
| mesh and egress rates | at least 1.0 per cycle | `mesh_rate` 1.000, `egress_rate` 1.000, `filter_rate` 1.000 | both runs |
| mesh port to port | at most 5 cycles | 4 (`mesh_latency`) | `top-signoff-5` |
| scan shift | balanced chains | 37 chains, longest 726 flops, 726 cycles a pattern | `release-2` |
| SLVT share | at most 35% of cells | 0.7% (`core_slice`), 18.1% (`spike_hub`) | `release-2` |
| partition outline | near 1:2, 52%, at most 8,300 um2 | 63.882 x 128.52 um, 8,210 um2 | `signoff-10` |
| top outline | near square, at most 93,500 um2 | 302.778 x 305.640 um, 92,541 um2 | `top-signoff-5` |
| static IR drop | 1.0% partition, 2.0% top | 0.43% VDD, 0.62% VSS (`core_slice`); 1.38% VDD, 1.13% VSS at the top's cells (`spike_hub`) | `signoff-10`, `top-signoff-5` |
| DRC, LVS | clean | clean at both levels; the deck drew 47 of 91 windows in the partition (five draws) and 288 of 961 at the top (three draws) | same, `release-2` |
| hold buffers at the top | | 2,242 inserted (1,111 after the tree, 1,107 after global routing, 24 on the routed database), against 1,412 in `top-route-3` and 1,248 in `top-scan-1` | `top-route-11` |
| cells | about 185,000 planned | 58,840 synthesized over all levels; planned size corrected | `top-signoff-5` |

![routed core_slice partition of stepping B0](doc/images/core_slice_b0.png)

Stepping B0, figures from the same run:

| target | specification | measured, B0 | run |
|---|---|---|---|
| cells added or moved by the ECO | at most 300 a partition | 101 added, 0 moved, 55 removed | `b0-signoff-2` |
| macros, grid, clock tree, pins, outline | frozen | frozen check passes against the base database | `b0-signoff-2` |
| spike clock, setup | 850 MHz at SS | +86.4 ps (`core_slice`), +33.9 ps (`spike_hub`, views) | `b0-signoff-2`, `b0-top-signoff-2` |
| hold | met at FF | +13.4 ps (`core_slice`), +13.2 ps (`spike_hub`) | same |
| static IR drop | 1.0% partition, 2.0% top | 0.43% VDD, 0.62% VSS (`core_slice`); 1.38% VDD, 1.14% VSS at the top's cells (`spike_hub`) | same |
| DRC, LVS | clean | clean at both levels | same |
| equivalence | ECO netlist equal to the patched RTL | sign-off's equivalence check (routed netlist against the synthesized patched RTL) and RTL check pass; the own `equiv-core_slice-b0` was not run on this ECO | `b0-signoff-2` |
| workload figures | unchanged | `egress_rate`, `filter_rate`, `mesh_rate` 1.000, `mesh_latency` 4, equal to base | `b0-signoff-2`, `b0-top-signoff-2` |
| own checks | as base | scan shift, four-state, flat timing (+17.1 ps), clock skew, boundary, floorplan, SLVT pass | `release-2` |

## Release

Release 1.1 ships both revisions at both levels from the layouts that the
flow of commit `87384bb` builds. One `make signoff SIGNOFF_ARGS=--record`
from a clean checkout of that commit, with an empty `build/`, passed end to
end in 90.3 minutes: all four configurations SIGNOFF PASS and every
own check passing, and it wrote the figures to `runs/signoff.csv`. Each
configuration then passed `signoff run --release` on the same layouts, which
compares its figures with `runs/signoff.csv` and allows nothing open, and
`make handoff` wrote the hand-off views of both revisions (run record
`release-2`):

| configuration | recorded run | release run |
|---|---|---|
| `signoff/core_slice.toml` | `signoff-10`: SIGNOFF PASS | SIGNOFF PASS, 29 checks |
| `signoff/spike_hub.toml` | `top-signoff-5`: SIGNOFF PASS | SIGNOFF PASS, 30 checks |
| `signoff/core_slice-b0.toml` | `b0-signoff-2`: SIGNOFF PASS | SIGNOFF PASS, 30 checks |
| `signoff/spike_hub-b0.toml` | `b0-top-signoff-2`: SIGNOFF PASS | not finished at this commit |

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
equal to the RTL (15.0 minutes at commit `8eb1287`, two steps at a time, 7
threads each, measured in a fresh clone with an empty `HOME` while other work
ran). `make signoff` rebuilds every level to GDS, runs both whole sign-off
runs and the project's own checks on the final layouts, then makes B0 by ECO
and does the same for it (90.3 minutes from a clean checkout of
commit `87384bb` with an empty `build/`). `make handoff` writes the hand-off views of both revisions into
`build/handoff`. `make model` runs the protocol models.
