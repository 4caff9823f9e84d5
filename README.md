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

Base revision: signed off at both levels. The partition `core_slice` passes
its whole sign-off (SIGNOFF PASS, run `signoff-7`), and the top `spike_hub`
passes every check of its whole run `top-signoff-4` on the layout of run
`top-route-3`; that run was marked FAIL only because two rows of
`signoff/pending` named an IR drop that it no longer had, and the rows are
removed; its release run on the same layout ends SIGNOFF PASS. The
project's own checks (scan shift, four-state reset, flat timing, clock skew
and insertion, floorplan and scan targets, SLVT share) pass on the same
layouts.

Stepping B0 (wildcard subscriptions): signed off at both levels. It is made
by a scripted ECO on the routed base partition (96 cells added, none moved,
run `eco-b0-2`), proved equal to the patched RTL, and passes the whole
sign-off of the partition (SIGNOFF PASS, `b0-signoff-1`) and of the top with
the B0 partition (SIGNOFF PASS, `b0-top-signoff-1`); its benches and the own
checks pass as for the base revision.

`signoff/pending` is empty. The RTL is frozen (specification, section RTL
freeze); B0 is a patch in `eco/`.

Open points and known weaknesses, none of which a sign-off check fails:

- The top exceeds some of the partition's port budgets while every path
  still meets timing flat and through the views: `cfg_*` inputs arrive up to
  833.5 ps and `down_*` up to 814.5 ps after the clock against 400 ps, and
  the partition reset `spike_rst_n` reaches four copies at up to 722 ps
  against 600 ps (integration guide, Resets and Port budgets).
- Flat timing's worst setup (+24.2 ps, at the top's mesh outputs) is
  tighter than the top's sign-off through the views (+80.4 ps); the
  difference on those ports was not analysed.
- The scan chains are not balanced: the top's own chains set the shift at
  1,815 cycles a pattern against 726 if balanced (specification, Scan).
- The rule deck draws 36 of 91 windows of the partition (four draws covered
  about half of the die, all clean) and 193 of 961 of the top (one draw).
- Four mutants survive the benches; the verification document argues for
  each that no sequence the specification allows changes a port.

Figures are from the runs named beside them, on the layouts that the flow of
commit `159611e` builds (later commits changed documents, records and the
hand-off rules only); the run records in `runs/` hold the report excerpts.

| target | specification | measured, base | run |
|---|---|---|---|
| spike clock, setup | 850 MHz at SS, 5% OCV, 35 ps | +238.6 ps (`core_slice`), +80.4 ps (`spike_hub`, views) | `signoff-7`, `top-signoff-4` |
| hold | met at SS and FF, 8 ps | +10.8 ps (`core_slice`), +12.9 ps (`spike_hub`), both at FF | same |
| fabric clock, scan shift | 400 MHz, 100 MHz | met in both modes at SS, TT and FF; shift setup +714 ps | `top-signoff-4` |
| port budgets | mesh 640 ps, core 470 ps, AHB 1,250 ps | sdc and slack checks pass | `top-signoff-4` |
| mesh and egress rates | at least 1.0 per cycle | `mesh_rate` 1.000, `egress_rate` 1.000, `filter_rate` 1.000 | both runs |
| mesh port to port | at most 5 cycles | 4 (`mesh_latency`) | `top-signoff-4` |
| SLVT share | at most 35% of cells | 0.6% (`core_slice`), 9.5% (`spike_hub`) | `own-checks` |
| partition outline | near 1:2, 52%, at most 8,300 um2 | 63.882 x 128.52 um, 8,210 um2 | `signoff-7` |
| top outline | near square, at most 93,500 um2 | 302.778 x 305.640 um, 92,541 um2 | `top-signoff-4` |
| static IR drop | 1.0% partition, 2.0% top | 0.58% VDD, 0.76% VSS (`core_slice`); 1.12% VDD, 1.68% VSS at the top's cells, 0.27% at the partitions' supply (`spike_hub`) | `signoff-7`, `top-signoff-4` |
| DRC, LVS | clean | clean at both levels; the deck draws 36 of 91 windows in the partition (four draws, about half of the die) and 193 of 961 at the top | same, `route-4` |
| hold buffers at the top | | 865 (4,515 before the chains were stitched by clock leaf) | `top-route-3` |
| cells | about 185,000 planned | 58,836 synthesized over all levels; planned size corrected | `top-signoff-4` |

![routed core_slice partition of stepping B0](doc/images/core_slice_b0.png)

Stepping B0, figures from the same commit:

| target | specification | measured, B0 | run |
|---|---|---|---|
| cells added or moved by the ECO | at most 300 a partition | 96 added, 0 moved, 53 removed | `b0-signoff-1` |
| macros, grid, clock tree, pins, outline | frozen | frozen check passes against the base database | `b0-signoff-1` |
| spike clock, setup | 850 MHz at SS | +83.7 ps (`core_slice`, the tag compare with its adder), +80.4 ps (`spike_hub`, views) | `b0-signoff-1`, `b0-top-signoff-1` |
| hold | met at FF | +10.7 ps (`core_slice`), +12.9 ps (`spike_hub`) | same |
| static IR drop | 1.0% partition, 2.0% top | 1.68% at the top's cells | `b0-top-signoff-1` |
| DRC, LVS | clean | clean at both levels | same |
| equivalence | ECO netlist equal to the patched RTL | `EQUIVALENT` (and a damaged copy not) | `eco-b0-2` |
| workload figures | unchanged | `egress_rate`, `filter_rate`, `mesh_rate` 1.000, `mesh_latency` 4, equal to base | `bench-b0-1` |
| own checks | as base | scan shift, four-state, flat timing (+24.8 ps), clock skew, floorplan, SLVT pass | `own-checks` |

## Release

Release 1.0 ships the base revision and stepping B0 at both levels, from
the layouts that the flow of commit `159611e` builds. Each of the four
configurations passed a whole run with `--record` and then a whole run with
`signoff run --release`, which compares its figures with `runs/signoff.csv`
and allows nothing open:

| configuration | recorded run | release run |
|---|---|---|
| `signoff/core_slice.toml` | `signoff-7`: SIGNOFF PASS | SIGNOFF PASS, 29 checks |
| `signoff/spike_hub.toml` | `top-signoff-4`: every check passed (FAIL only on two stale pending rows, then removed) | SIGNOFF PASS, 30 checks |
| `signoff/core_slice-b0.toml` | `b0-signoff-1`: SIGNOFF PASS | SIGNOFF PASS, 30 checks |
| `signoff/spike_hub-b0.toml` | `b0-top-signoff-1`: SIGNOFF PASS | SIGNOFF PASS, 31 checks |

`make handoff` writes the hand-off views of both revisions (run record
`release-1`). The steps of `make signoff` were run one by one in this
release, with the same commands. One `make signoff` from a clean checkout
of commit `4b870ba` (release 1.0), with an empty `build/`, then passed end
to end in 45.6 minutes: all four configurations SIGNOFF PASS (29, 30, 30
and 31 checks) and every own check passing, with the figures above. `make ci` passed in a fresh clone with an empty
`HOME` (14 steps, 27 minutes).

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
equal to the RTL (about 20 minutes, two steps at a time). `make signoff` rebuilds every level to
GDS, runs both whole sign-off runs and the project's own checks on the final
layouts, then makes B0 by ECO and does the same for it (45.6 minutes from
a clean checkout of commit `4b870ba` with an empty `build/`). `make handoff` writes the hand-off views of both revisions into
`build/handoff`. `make model` runs the protocol models.
