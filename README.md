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

The partition `core_slice` is signed off (run `signoff-4`). The top
`spike_hub` is routed without router violations and streamed with the
partitions' GDS merged in (run `top-route-1`). Its sign-off is not yet
passed. Open items are listed in `signoff/pending`, and the run records in
`runs/` give the figures.

| target | specification | measured | run |
|---|---|---|---|
| spike clock | 850 MHz at SS, 5% OCV | setup slack +259.6 ps (`core_slice`), +98.2 ps (`spike_hub`) | `signoff-4`, `top-signoff-2` |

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
| `doc/` | specification, interface, budgets, design review |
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

It checks the specification's limits, runs the benches of both levels with coverage and
mutants, takes the partition through global placement with its flow checks
and floorplan check, proves that netlist equal to the RTL, and runs the early
constraint checks. `make signoff` rebuilds every level to GDS and runs the
whole sign-off.
