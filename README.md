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

### Release 1.3: open, work in progress

Release 1.3 adds spare cells to both levels' base layouts and a third
revision, stepping B1, made as a metal-only ECO on B0's routed partition. It
is not signed off. The signed-off state is release 1.2 below, built from
commit `c2cc15d`; the later commits change the base partition's floorplan
stage, so a build of the present commit no longer reproduces release 1.2's
partition (build release 1.2 from its commit).

Landed so far (commits `b08775e` to the present):

- The B1 change order in the interface document (section Stepping B1): a
  wildcard entry never hits a packet of the hub's own cluster; everything
  else is as in B0. The RTL change is a patch over B0's patched sources
  (`eco/b1/rtl.patch`, applied by `make b1-sources`), with the design files
  `designs/core_slice-b1.json` and `designs/spike_hub-b1.json`.
- Partition spare cells, placed and fixed at the floorplan stage after the
  tap cells (`flow/spare_cells.tcl`, `flow/core_slice/spares.tcl`): twelve
  groups of 20 cells (a tie cell, 18 gates of a fixed mix and one scan flop
  clocked by `spike_clk`), 240 cells and 29.4 um2. Two low-threshold groups
  stand at the tag macros' read pins, where the filter's compare and hit
  select sit, and ten lie on a 20 um grid over the free rows. Spare flops
  stay off the scan chains (so an unused spare loads nothing), and the
  floorplan checks count them apart and require their inputs tied; that
  check is seen failing on a copy with one group's tie net renamed
  (`make check-core_slice-spare-fault`, in CI). The scan chain trace leaves
  spare flops out of its count of flops that must lie on a chain; the scan
  shift of the placed partition passes with them (4 chains, 589 to 590
  flops). CI was not run on these commits in this session.
- The sign-off configurations `core_slice-b1` and `spike_hub-b1`. Their
  layouts are not built yet.

Measured on the present commit (partition only, run record `spares-1`):
the base partition with spares passes 28 checks of its sign-off with the
spares in (equivalence, structure, crossings, DRC, LVS, IR among them) and
fails only the record check, since setup fell from +212.9 to +184.9 ps (the
worst path runs from the input `core_axon_ready` into the axon queue, not
through the compare) and cell area rose from 1,377.7 to 1,434.7 um2 (spares
29.4 um2). The record was not written again, so the partition is not
signed off in this release.

Open for release 1.3 (not done in this step):

- the spare plan of the top, and the spare inventory target for base, B0
  and B1;
- B1's bench patch, tests, fault checks and mutants (in progress, not
  landed unless listed above), the design review rows of the change, and
  the specification's sections on the spare plan and on B1;
- the B1 metal-only ECO script and its layouts, equivalence and sign-off;
- the base top with spares, B0 on the new base, and one `make signoff` from
  a clean checkout of all six configurations with the `--release` runs and
  `make handoff` for three revisions;
- the wire-length split of release 1.3 (`make wire-accounting` splits the
  top's wire by net class; run record `top-wire-1` puts release 1.2's
  growth of 122,274 um in the row queues' wiring over the partitions), and
  hand-off manifests that take their run names from the runs' records (they
  still name release 1.0's runs; `handoff-b1` targets exist, with run names
  unset);

### Release 1.2

Release 1.2, from the layouts that the flow of commit `c2cc15d` builds.
Figures come from run record `release-4`: one
`make signoff SIGNOFF_ARGS=--record` in a clean checkout with an empty
`build/`, whose first pass stopped at the top's placement check and whose
second pass, in the same checkout after commit `c2cc15d`, passed end to end,
then the `--release` runs on the recorded layouts and `make handoff`. A row
that names another run says so.

Base revision: signed off at both levels. The partition `core_slice` passes
its whole sign-off (SIGNOFF PASS, 28 checks, run `signoff-12`) and the top
`spike_hub` its own (SIGNOFF PASS, 29 checks, run `top-signoff-7`). The
project's own checks pass on the same layouts: scan shift through all 37
chains, four-state reset, flat timing in the modes `func`, `shift` and
`transition`, clock skew and insertion, the partition boundary at every copy
(inputs and outputs), floorplan and scan targets, and SLVT share.

Stepping B0 (wildcard subscriptions): signed off at both levels. It is made
by the scripted ECO on the routed base partition of release 1.2 (97 cells
added, 50 removed, none moved), matches the patched RTL in sign-off's
equivalence and RTL checks, and passes the whole sign-off of the partition
(SIGNOFF PASS, 29 checks, `b0-signoff-4`) and of the top with the B0
partition (SIGNOFF PASS, 30 checks, `b0-top-signoff-4`); its benches and the
own checks pass as for the base revision.

`signoff/pending` is empty and no bench item is pending. The RTL and the
benches are frozen (specification, section RTL freeze; sign-off's lock check
compares `tb/` with its locked copy); B0 is a patch in `eco/`.

### Release 1.2: the top's recovery

Release 1.2 lays the top out again from the same netlist to recover the
cells, leakage and margin that release 1.1 carried. Every change is in the
flow's scripts and constraints, and B0 takes them through the same scripts.
The accounting of release 1.1 that ranked the work is in run record
`top-accounting-1` (`make cell-accounting`), the runs that chose it in
`top-recovery-1`.

| figure | release 1.1 (`release-3`, `clean-build-1`) | release 1.2 (`release-4`) |
|---|---|---|
| placed logic cells at the top, ties aside | 35,070 | 27,592 |
| their cell area | 5,504.0 um2 | 4,841.3 um2 |
| setup and design repair buffers | 13,920 (6,662 `load_slew`, 6,305 `rebuffer`) | 7,023 (327 `load_slew`, 5,747 `rebuffer`) |
| hold buffers | 2,879 | 2,094 |
| of them: mesh inputs to registers | 953 | 397 |
| partition `up_flit` to the row queues | 626 | 742 |
| shift paths (register or partition to SI) | 579 | 449 |
| partition outputs to the core ports | 342 | 168 |
| top inputs to partition pins | 131 | 123 |
| functional register paths | 138 | 161 |
| other | 110 | 54 |
| `scan_en` tree | 1,218 buffers, 9 to 47 levels (34 on the latest path) | 361 buffers, 5 levels to every load |
| `scan_en` in flat timing, `transition` mode | setup +7,393.0 ps at SS, hold +184.5 ps at SS, +67.4 ps at FF | setup +8,566.3 ps at SS, hold +221.1 ps at SS, +128.4 ps at FF |
| SLVT share at the top | 14.0% (4,936 cells) | 1.6% (449 cells) |
| the top's leakage at TT | 85 uW (70.5 of it SLVT) | 26 uW (12.3 of it SLVT) |
| the top's own power at TT, workload | 7.321 mW | 7.350 mW |
| total power, eight partitions included | 199.51 mW (198.85 recorded) | 199.55 mW |
| row queues' registers from their partition's up pins | mean 32 to 183 um, up to 232 um | mean 3.5 to 5.4 um, up to 18.8 um |
| repair buffers on the up-tree outputs | 1,653 (1,039 `rebuffer`, 559 `load_slew`, 55 `max_length`) and 640 hold | 22 (12 `rebuffer`, 10 `max_length`) and 758 hold |
| the top's wire length | 440,449 um | 562,720 um |
| worst static drop at the top's cells | 1.80% `VDD`, 1.55% `VSS` | 1.11% `VDD`, 1.26% `VSS` |
| setup, sign-off at SS | +63.9 ps | +44.6 ps |
| hold, sign-off at FF | +13.4 ps | +13.7 ps |
| setup, flat timing at SS | +46.6 ps | +39.4 ps |
| hold, flat timing at FF | +11.9 ps | +12.5 ps |
| the flow's final setup and hold | +46.6 ps, +13.8 ps | +39.4 ps, +13.1 ps |

Counts are of `make cell-accounting` on the final databases (release 1.1 on
the checkout of `clean-build-1`, release 1.2 on that of `release-4`), power
and drop of sign-off's runs, distances from the queues' registers to the
span of their partition's `up_*` pins (Manhattan). What changed:

- The repair of design limits after global routing no longer buffers nets
  over the partitions for noise that no sign-off limit asks for (6,898
  buffers in release 1.1), and keeps a fifth of each slew limit in hand.
- The partition states hold floors at its outputs, 35 ps at the core
  outputs, 25 ps at the tree and table outputs and 20 ps at `scan_out`, held
  by its own sign-off and read by the top's repair through the budget views
  (Partition port budgets, section Output hold floors). The partition was
  laid out again under them from the same netlist.
- The top's hold repair may use the RVT delay cells, which the platform
  bars.
- `scan_en` is a planned tree by region, built after the clock tree and held
  from the repairs (Integration, section Pin buffers and trees).
- The up-tree queues and their credit returns are placed by region beside
  the partition that they serve; the regions go once the placement stands.
- The clock tree takes the strong buffers alone, the queues' registers are
  planned 40 ps early, and clock buffers keep four free sites on each side.
- After routing, SLVT cells with setup slack to spare go back to RVT or LVT
  (`flow/vt_recovery.tcl`); no wire changes.

Open points and known weaknesses, none of which a sign-off check fails:

- Hold buffers at the top: 2,094, against the aim of 1,400. Three kinds of
  attempt were made (run record `top-recovery-1`): the floors and delay
  cells, early clocks for the registers that capture from ports and
  partition pins, and the order of the scan chains. What remains has three
  causes. The mesh inputs' minimum of 0 from the registers' mean clock
  arrival, with the hold uncertainty, the register's hold time and the
  flow's margin of 15 ps, asks every input bit for about 29 ps, of which its
  input buffer gives about 15 ps (397). The queues beside
  their partitions lost the 160 um of wire that had given their late clock
  gates hold (742); planning the queues' registers earlier than 40 ps moved
  the mean from which the mesh ports count and cost the mesh outputs setup.
  The tree's skew on global routes differs from its skew at the tree stage,
  so the repair after global routing adds 1,441 buffers to the 653 of the
  tree stage; leading chains from later leaves to earlier ones took the
  shift class down by a third, but crowded the channels and was not kept.
- The recovery spent 19.3 ps of the top's setup in sign-off (+63.9 to
  +44.6 ps), within the 20 ps allowed. The worst paths now run from the row
  arbiter's mask register to the row's output register through the select
  of the four queue heads, which stand beside their partitions across the
  die. A place for a row's four queues together over the two middle columns
  left no room for the legaliser (runs `top-route-24` and `-25`).
- The top's wire length grew by 28% (440,449 um to 562,720 um); the runs
  did not split the growth by net class.
- Flow and sign-off now read the top's worst setup within 5.2 ps (+39.4
  against +44.6 ps); the earlier difference of 17.3 ps was the flow's
  extraction on a path that is no longer the worst (run `top-timing-3`).
- The queues' regions steer the global placement only and are removed
  before the clock tree; kept, they made the tree builder's result depend on
  small changes of the placement (skew of 43 ps to 84 ps) and put 665 repair
  buffers in regions that were not theirs.
- `scan_en`'s switch is timed by the own flat timing only: sign-off holds
  it constant in both modes, and the specification names no mode in which it
  switches.
- The hand-off manifests still name the runs of release 1.0 as the layouts'
  and sign-off runs (`route-4`, `top-route-3`, `signoff-7` and so on), the
  defaults of `flow/handoff.mk`'s run-name variables; the files themselves
  are those of `release-4`, whose digests the manifests list.
- Three mutants of the top and one of the partition survive the benches; the
  verification document argues for each that no sequence the specification
  allows changes a port.

| target | specification | measured, base | run |
|---|---|---|---|
| spike clock, setup | 850 MHz at SS, 5% OCV, 35 ps | +212.9 ps (`core_slice`), +44.6 ps (`spike_hub`, views) | `signoff-12`, `top-signoff-7` |
| hold | met at SS and FF, 8 ps | +11.9 ps (`core_slice`), +13.7 ps (`spike_hub`), both at FF | same |
| fabric clock, scan shift | 400 MHz, 100 MHz | met in both modes at SS, TT and FF | `top-signoff-7` |
| port budgets | mesh 640 ps, core 470 ps, AHB 1,250 ps | sdc and slack checks pass | `top-signoff-7` |
| partition port budgets | Partition port budgets, Budgets and Output hold floors | boundary check passes at every copy, inputs and outputs, both modes, SS and FF | `release-4` |
| mesh and egress rates | at least 1.0 per cycle | `mesh_rate` 1.000, `egress_rate` 1.000, `filter_rate` 1.000 | both runs |
| mesh port to port | at most 5 cycles | 4 (`mesh_latency`) | `top-signoff-7` |
| scan shift | balanced chains | 37 chains, longest 726 flops, 726 cycles a pattern | `release-4` |
| SLVT share | at most 35% of cells | 0.7% (`core_slice`, 49 of 7,081), 1.6% (`spike_hub`, 449 of 27,592) | `release-4` |
| partition outline | near 1:2, 52%, at most 8,300 um2 | 63.882 x 128.52 um, 8,210 um2 | `signoff-12` |
| top outline | near square, at most 93,500 um2 | 302.778 x 305.640 um, 92,541 um2 | `top-signoff-7` |
| static IR drop | 1.0% partition, 2.0% top | 0.52% VDD, 0.68% VSS (`core_slice`); 1.11% VDD, 1.26% VSS at the top's cells (`spike_hub`) | `signoff-12`, `top-signoff-7` |
| DRC, LVS | clean | clean at both levels; the deck drew 36 of 91 windows in the partition and 193 of 961 at the top | same |
| hold buffers at the top | | 2,094 (653 after the tree, 1,441 after global routing, none on the routed database) | `release-4` |
| cells | about 185,000 planned | 58,887 synthesized over all levels; planned size corrected | `top-signoff-7` |

![routed core_slice partition of stepping B0](doc/images/core_slice_b0.png)

Stepping B0, figures from the same runs:

| target | specification | measured, B0 | run |
|---|---|---|---|
| cells added or moved by the ECO | at most 300 a partition | 97 added, 0 moved, 50 removed | `b0-signoff-4` |
| macros, grid, clock tree, pins, outline | frozen | frozen check passes against the base database | `b0-signoff-4` |
| spike clock, setup | 850 MHz at SS | +79.1 ps (`core_slice`), +44.6 ps (`spike_hub`, views) | `b0-signoff-4`, `b0-top-signoff-4` |
| hold | met at FF | +12.0 ps (`core_slice`), +13.7 ps (`spike_hub`) | same |
| static IR drop | 1.0% partition, 2.0% top | 0.52% VDD, 0.68% VSS (`core_slice`); 1.11% VDD, 1.26% VSS at the top's cells (`spike_hub`) | `b0-signoff-4`, `b0-top-signoff-4` |
| DRC, LVS | clean | clean at both levels | same |
| equivalence | ECO netlist equal to the patched RTL | sign-off's equivalence check (routed netlist against the synthesized patched RTL) and RTL check pass, and so does the own `equiv-core_slice-b0` (routed B0 netlist against the patched RTL, `scan_en` held at 0) | `b0-signoff-4`, `release-4` |
| workload figures | unchanged | `egress_rate`, `filter_rate`, `mesh_rate` 1.000, `mesh_latency` 4, equal to base | `b0-signoff-4`, `b0-top-signoff-4` |
| own checks | as base | scan shift, four-state, flat timing (+39.4 ps), clock skew, boundary (inputs and outputs), floorplan, SLVT pass | `release-4` |

## Release

Release 1.2 ships both revisions at both levels from the layouts that the
flow of commit `c2cc15d` builds (run record `release-4`). One
`make signoff SIGNOFF_ARGS=--record` in a clean checkout with an empty
`build/` rebuilt every level; its first pass, at commit `97e8956`, stopped
when the top's sign-off failed its placement check (repair buffers inside
the queues' regions), and the second pass in the same checkout, after commit
`c2cc15d` removed the regions once they have steered the placement, passed
end to end: four SIGNOFF PASS and every own check of both revisions.
Then one `make signoff SIGNOFF_ARGS=--release` in the same checkout, on the
recorded layouts, passed end to end in 69.3 minutes: every configuration's
release run, which compares its figures with `runs/signoff.csv` and allows
nothing open, and every own check of both revisions. It laid the top out
again from its floorplan, since the partition's views are written anew, and
every figure equals the record's. `make handoff` then wrote the hand-off
views of both revisions and passed at every level.

| configuration | recorded run | release run |
|---|---|---|
| `signoff/core_slice.toml` | `signoff-12`: SIGNOFF PASS | SIGNOFF PASS, 29 checks |
| `signoff/spike_hub.toml` | `top-signoff-7`: SIGNOFF PASS | SIGNOFF PASS, 30 checks |
| `signoff/core_slice-b0.toml` | `b0-signoff-4`: SIGNOFF PASS | SIGNOFF PASS, 30 checks |
| `signoff/spike_hub-b0.toml` | `b0-top-signoff-4`: SIGNOFF PASS | SIGNOFF PASS, 31 checks |

Release 1.1 stays buildable from commit `d4c8771`, whose flow builds the
layouts of release 1.1 (those of commit `7d694c9`, run record `release-3`);
one `make signoff` from a clean checkout of `ecde292` built them again byte
for byte (run record `clean-build-1`).

### Release 1.1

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
equal to the RTL (15.2 minutes at commit `97e8956` in a fresh clone with an
empty `HOME`, two steps at a time, 7 threads each, while the build of run
`release-4` ran beside it; 12.4 minutes at commit `bc5c802` with nothing else
running). `make signoff` rebuilds every level to GDS, runs both whole sign-off
runs and the project's own checks on the final layouts, then makes B0 by ECO
and does the same for it (70.8 minutes for the second pass of run
`release-4`, with the partition already built; 79.4 minutes from a clean
checkout of commit `ecde292` with an empty `build/`, run `clean-build-1`).
`make cell-accounting` counts the top's cells by origin at each stage and
splits sign-off's power by the same classes. `make handoff` writes the hand-off views of both revisions into
`build/handoff`. `make model` runs the protocol models.
