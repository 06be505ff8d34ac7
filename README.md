# Faille-HMA

Faille-HMA is the hybrid scratchpad and INT8 convolution tile of an 8x8 mesh processor, on ASAP7 at 1.4 GHz (714 ps). In scratchpad mode it serves remote READ and WRITE packets from its 288-bit mesh link out of 96 KB held in 48 SRAMs. In accelerator mode each of its six slices runs a 3x3 INT8 convolution on operands held in its own banks, on 8 MAC columns of 8 multiply-accumulate units. It is built in two hardened levels: the tile (`hma_tile`) and the slice (`hma_slice`, placed six times).

![The placed tile: the hub strip on the west edge and six slices in two columns of three, the west column mirrored (placement density, run tile-place-3)](doc/images/tile_placed.png)

**Status: not signed off.** The design stands at its trial netlist. The RTL, the testbench, the constraints and both levels placed at full size are done, and the slice is also routed, with its views and GDS. The tile's clock and route stages have run once in a scratch build (run tile-clock-1), with one path 36.5 ps short, but are not yet in the make flow. The tile's GDS and the full sign-off runs at both levels are not done yet. Open items stand in `signoff/pending`, and the figures below are from the runs named in `runs/`.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| cells, tile with six slices | about 290,000 | 286,247 synthesized (34,829 own, 41,903 a slice at `COLUMNS` = 8) | tile-place-3 |
| core clock, slice, routed | 714 ps at SS, hold at FF | setup +28.0 ps at SS, hold +5.1 ps at FF (sign-off slack check) | slice-c8-2 |
| core clock, tile, placed | WNS no worse than -36 ps at placement | WNS 0 (worst +28.3 ps) | tile-place-3 |
| mesh and AHB port budgets | 290 ps, 1.2 ns | in the constraints, accepted by sign-off's early run; not yet timed on a routed tile | tile-place-3 |
| remote read | 12 cycles | 11 cycles | bench-2 |
| scratchpad throughput | 1.0 flit per cycle per link | 1.0 received, 1.0 sent | bench-2 |
| accelerator throughput | 8 MACs per column per cycle | 8.0 | bench-2 |
| clock insertion delay | 650 ps | slice 253 ps at SS; tile 570.5 ps at SS (routed in a scratch build, flow estimate) | slice-c8-2, tile-clock-1 |
| clock skew | 120 ps tile, 60 ps slice | slice 37.6 ps; tile 99.7 ps at SS, 106.5 ps at FF (scratch build) | slice-c8-2, tile-clock-1 |
| SLVT share | 32% per level | slice 8.1% (routed), tile 10.3% (placed) | slice-c8-2, tile-place-3 |
| slice utilization | 63% | 62.7% placed | slice-c8-2 |
| top channels | 12 um | 11.958 to 11.976 um | tile-place-3 |
| static IR drop | 1% slice (0.9% at freeze), 2% tile | not run | |
| SRAM power at every-cycle access | 3 mW | 3.90 mW from the view (estimate, typical-only view): **missed**, listed | sram-view |
| mutants | 26 of 30, 14 of 20 control | tile 29 of 30 and 19 of 20, slice passes | mutants-2, bench-2 |

The SRAM miss comes from the platform view, which charges 1.345 pJ on each clock edge. The design review (B5) covers it.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,mutants` at both levels, the flow at full size (the slice through routing, the tile through placement), the project's floorplan and flow-report checks, `signoff run --early` on each placed level, and the equivalence proof of each level's last netlist against the RTL. It prints a line for each step and closes with `N passed, N failed`.

Other targets: `make synth`, `make place`, `make route` (stages per level, rebuilt when their inputs change), `make hma_slice-views`, `make hma_slice-gds`, `make equiv`, and `make model` for the Murphi models (outside CI). `python3 model/gen_vectors.py` regenerates the bench's vectors in `tests/cases/`.

The project needs these installed tools: the sign-off command `signoff`, the synthesis, place-and-route, simulation and equivalence tools listed with their versions in `tools/README.rst` (which also says which tool runs each step), OpenROAD (pictures), KLayout with its Python module (GDS), Verilator, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with pytest, and Debian's `rumur` for `make model`. `.ci/run` installs pytest and make.

`build/` is scratch and may be a link to a cache folder. Nothing in it is committed.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | self-checking testbench, and the project's SRAM model (the platform's ORs each write into the old word) |
| `model/` | Python reference model and the generator of the bench's vectors |
| `tests/cases/` | bench vectors written by the generator, and the model-checking scenarios |
| `murphi/` | protocol and scheduler models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, placement, clock, routing and view scripts per level, on a small Tcl library |
| `tools/` | everything specific to the installed tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, floorplan derivations, design review, test plan, model checking |
| `runs/` | run table and run records |
