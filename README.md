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

## Status

Not signed off. The partition `core_slice` is signed off (SIGNOFF PASS, run
`signoff-4`). The top `spike_hub` is routed with no router violations and
streamed with the partitions' GDS merged in (run `top-route-1`), and its
whole sign-off run (`top-signoff-2`) ends OPEN: static IR drop at the
partitions' supply nodes and two DRC rules at the top's strap stacks and
channels are listed in `signoff/pending`. The RTL is frozen (see the
specification, section RTL freeze). The B0 change has not been started.

Figures are from commit `80f345d` and the runs named beside them; the run
records in `runs/` hold the report excerpts.

| target | specification | measured | run |
|---|---|---|---|
| spike clock, setup | 850 MHz at SS, 5% OCV, 35 ps | +259.6 ps (`core_slice`), +98.2 ps (`spike_hub`, views), +52.7 ps (flat) | `signoff-4`, `top-signoff-2`, `flat-timing` |
| hold | met at SS and FF, 8 ps | +12.0 ps (`core_slice`), +9.9 ps (`spike_hub`), +12.3 ps (flat, FF) | same |
| fabric clock, scan shift | 400 MHz, 100 MHz | met in the top's run, both modes | `top-signoff-2` |
| port budgets | mesh 640 ps, core 470 ps, AHB 1,250 ps | sdc and slack checks pass | `top-signoff-2` |
| mesh and egress rates | at least 1.0 per cycle | `mesh_rate` 1.000, `egress_rate` 1.000, `filter_rate` 1.000 | benches |
| mesh port to port | at most 5 cycles | 4 (`mesh_latency`) | hub bench |
| SLVT share | at most 35% of cells | 0.8% (`core_slice`), 10.2% (`spike_hub`) | final layouts |
| partition outline | near 1:2, 52% | 63.882 x 128.52 um, 51.7% | `signoff-4` |
| top outline | near square | 302.778 x 305.640 um | `top-signoff-2` |
| channels | at most 12 um | 11.718 and 11.896 um | `top-route-1` |
| keep-out | a tenth of the height, southeast | 30.764 um square (at least 30.564) | `top-route-1` |
| static IR drop | 1.0% partition, 2.0% top | 0.79% (`core_slice`); **9.05% VDD, 7.03% VSS** (`spike_hub`, open) | `signoff-4`, `top-signoff-2` |
| DRC, LVS | clean | `core_slice` clean; `spike_hub` LVS clean, **DRC M6.W.2 and V1.S.3 open** | same |
| cells | about 185,000 planned | 58,862 synthesized over all levels; planned size corrected | `top-signoff-2` |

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
coverage and mutants, the mesh pair test and the four-state reset test, takes
the partition through global placement with its flow, floorplan, scan and
SLVT checks, runs the early constraint checks of both levels, and proves the
placed partition and the synthesized top equal to the RTL. `make signoff`
rebuilds every level to GDS, runs both whole sign-off runs and then the
project's own checks on the final layouts (about 90 minutes). `make model`
runs the protocol models.
