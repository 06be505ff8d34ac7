# Faille-HMA

Faille-HMA is the hybrid scratchpad and INT8 convolution tile of an 8x8 mesh processor, on ASAP7 at 1.4 GHz (714 ps). In scratchpad mode it serves remote READ and WRITE packets from its 288-bit mesh link out of 96 KB held in 48 SRAMs. In accelerator mode each of its six slices runs a 3x3 INT8 convolution on operands held in its own banks, on 8 MAC columns of 8 multiply-accumulate units. It is built in two hardened levels: the tile (`hma_tile`) and the slice (`hma_slice`, placed six times).

![The routed tile: the hub strip on the west edge and six slices in two columns of three, the west column mirrored; each slice row's crossbar buses run east on M6 over the west slice (run tile-final-2)](doc/images/tile_routed.png)

![The routed slice: eight SRAMs in back-to-back pairs along the south edge, with the MAC columns, operand feed and bank control above them (run slice-final-1)](doc/images/slice_layout.png)

**Status: not signed off.** Both levels are built to GDS by the make flow, and the sign-off command has run in full, in both modes, at both levels. The slice signs off (SIGNOFF PASS, run slice-final-1, and again on the same layout in run slice-final-2). The tile ends SIGNOFF OPEN (run tile-final-3, on the layout of run tile-final-2): 28 checks pass, and the drop analysis is open. The first full run on this layout (tile-final-2) failed `levels` alone, because the slice's report was older than the tile's RTL change. The slice's sign-off then ran again on the same layout (slice-final-2). That analysis reads 6.88% on VDD and 7.25% on VSS against 2% at the slice centres, because it charges each hardened slice's whole current at one node at the slice's centre. It stands open in `signoff/pending` with a reason that starts with 'tool:'. The project's own check on the sign-off's voltage files stands in for the tile's own cells (1.37% and 1.73%, `make tile-ir`). The place-and-route tool's own drop analysis of the same layout, bumps and charges reads 1.43% on VDD and 1.95% on VSS with the slices whole, and 1.55% and 1.97% with each slice cut into 4 x 8 parts (`make tile-drop-estimate`, an estimate that judges nothing). Open items stand in `signoff/pending`, and every figure below names the run that made it (records in `runs/`).

**RTL freeze.** The RTL is frozen at commit 5846193. From the freeze on, an RTL change needs a reason from a report, a review or a failing test. Two changes have been made since. The tile's RTL wires the slices' scan chains from `scan_in` through the six slices to `scan_out`, because the sign-off's equivalence of run tile-final-1 found 48 slice scan inputs that the RTL tied to 0 and the layout stitched into the tile's chains (`rtl/hma_tile.sv` alone; the slice's RTL and netlist are unchanged). The scheduler's write buffer went from two places to one, because its second place never loaded (it was excluded from coverage in run coverage-1) and the scheduler model passes with one place (design review O2). The outlines that the freeze fixes are derived in `doc/spec.rst` (Floorplan): the slice is 175.932 x 128.250 um (22,563 um²) and the tile 394.956 x 421.200 um (166,355 um²).

## Targets

| target | limit | measured | run |
|---|---|---|---|
| cells, tile with six slices | about 290,000 | 286,163 synthesized (34,793 own, 41,895 a slice at `COLUMNS` = 8) | tile-final-2 |
| core clock, slice | 714 ps at SS, hold at every corner | setup +29.0 ps at SS, hold +7.1 ps at FF (sign-off) | slice-final-1 |
| core clock, tile | 714 ps at SS, hold at every corner | setup +18.5 ps at SS, hold +5.1 ps at FF in shift and +7.5 ps in func (sign-off, the slices timed by their views); flat across both levels, register paths setup +18.4 ps and hold +7.6 ps | tile-final-2 |
| mesh and AHB port budgets | 290 ps, 1.2 ns | timed by the tile's sign-off against its own registers (met at every corner); in flat timing the mesh ports miss by 1.2 to 4.4 ps against the mean of all registers, slices included, **listed** | tile-final-2 |
| remote read | 12 cycles | 11 cycles | slice-final-1 |
| scratchpad throughput | 1.0 flit per cycle per link | 1.0 received, 1.0 sent | slice-final-1 |
| accelerator throughput | 8 MACs per column per cycle | 8.0 | slice-final-1 |
| clock insertion delay | 650 ps | slice 253.4 ps at SS (sign-off); tile 605.7 ps at SS in flat timing across both levels | slice-final-1, tile-final-2 |
| clock skew | 120 ps tile, 60 ps slice | tile 48.3 / 40.0 / 49.1 ps at SS / TT / FF, slices at most 36.6 ps (flat timing) | tile-final-2 |
| SLVT share | 32% per level | slice 8.0%, tile 13.9% of instances | tile-final-2 |
| slice utilization | 63% | 62.7% placed | slice-final-1 |
| top channels | 12 um | 11.958 to 11.976 um | tile-final-2 |
| static IR drop | 1% slice (0.9% at freeze), 2% tile | slice 0.41%, each SRAM charged 3.9 mW more; tile: the sign-off reads 6.88% on VDD and 7.25% on VSS at the slice centres, where it charges each slice's 90.5 mW at one node, **open** with a 'tool:' row; the tile's own cells 1.37% and 1.73% (own check on the sign-off's voltage files); the place-and-route tool's analysis, slices included, 1.43% to 1.55% and 1.95% to 1.97% (estimate) | slice-final-1, tile-final-2 |
| SRAM power at every-cycle access | 3 mW | 3.90 mW from the view (estimate, typical-only view): **missed**, listed | sram-view |
| coverage | 90% of lines and branches | 100% and 100% at both levels | coverage-1, tile-final-2 |
| mutants | 26 of 30, 14 of 20 control | 29 of 30 and 19 of 20 at both levels | slice-final-2, tile-final-2 |
| scan | every chain shifts; mesh outputs low in test mode | 8 slice and 9 tile chains shift 320 bits each; mesh_tx_valid and mesh_rx_credit stay 0 | tile-final-2 |
| reset | no control output unknown after reset | 5 of 5 known, netlist and RTL, from X | tile-final-2 |

The SRAM miss comes from the platform view (design review B5). Its clock pin `clk` charges 1.345 pJ in both its `rise_power` and `fall_power` tables, which is 3.77 mW at 714 ps, and the scalar `cell_leakage_power` adds 0.129 mW. Both tables are indexed by `input_transition_time` but hold the same value from 9 to 227 ps, so the clock slew at the SRAMs (31 to 35 ps at TT in run slice-final-2) does not change the figure, and a sharper edge within the 60 ps limit saves nothing. No power table of the view is indexed by output load. No change to the layout or the clock tree moves the figure. `make sram-power` prints every power table of the view and the slew at which it reads the clock tables (run sram-view).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow at full size (both levels through detailed routing, the ECO stage and the GDS), the project's floorplan and flow-report checks on the placed, routed and final layouts, `signoff run --early` on each placed level, the equivalence proof of each level's final netlist against the RTL, and the project's own checks: the scan flush and four-state reset simulations, flat timing with clock insertion and skew, the SLVT share, the SRAM every-cycle power, the bad inputs of the tile's drop check, and the bump sources, each with its bad input. A project check that misses passes only where `signoff/pending` lists it. It prints a line for each step and closes with `N passed, N failed`. In a clean clone with an empty HOME it passed all 23 steps in 46 minutes on this machine (commit ce5d993; later commits change documents, records, the pending list and a drop-estimate target outside CI).

`make signoff` (outside CI) builds both levels to GDS, runs the sign-off command in full at the slice and then at the tile, and the project's own checks. Other targets: `make synth`, `make place`, `make route`, `make eco` (stages per level, redone when the content of their inputs changes), `make gds`, `make hma_slice-views`, `make equiv`, `make simcheck`, `make timing-checks`, `make sram-power`, `make tile-ir` (the drop at the tile's own cells, from the last sign-off run's voltage files), `make tile-clock-buffers`, and `make model` for the Murphi models (outside CI). `python3 model/gen_vectors.py` regenerates the bench's vectors in `tests/cases/`.

The project needs these installed tools: the sign-off command `signoff`, the synthesis, place-and-route, simulation and equivalence tools listed with their versions in `tools/README.rst` (which also says which tool runs each step), OpenROAD (pictures), KLayout with its Python module (GDS), Verilator, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with pytest, and Debian's `rumur` for `make model`. `.ci/run` installs pytest and make. OpenROAD also extracts the routed layouts (see `tools/README.rst`).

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
| `scripts/` | the project's own checks and their drivers |
| `checks/` | make targets of the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, floorplan derivations, design review, test plan, model checking |
| `runs/` | run table and run records |
