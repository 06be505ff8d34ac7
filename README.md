# Faille-HMA

Faille-HMA is the hybrid scratchpad and INT8 convolution tile of an 8x8 mesh processor, on ASAP7 at 1.4 GHz (714 ps). In scratchpad mode it serves remote READ and WRITE packets from its 288-bit mesh link out of 96 KB held in 48 SRAMs. In accelerator mode each of its six slices runs a 3x3 INT8 convolution on operands held in its own banks, on 8 MAC columns of 8 multiply-accumulate units. It is built in two hardened levels: the tile (`hma_tile`) and the slice (`hma_slice`, placed six times).

![The routed tile: the hub strip on the west edge and six slices in two columns of three, the west column mirrored; each slice row's crossbar buses run east on M6 over the west slice (run tile-final-4)](doc/images/tile_routed.png)

![The routed slice: eight SRAMs in back-to-back pairs along the south edge, with the MAC columns, operand feed and bank control above them (run slice-final-1)](doc/images/slice_layout.png)

## Status: release 1.3

Release 1.3 mends the register block's status crossings (Faille-HMA specification, Release 1.3). STATUS, DROPPED and the acc_done flag follow the core domain across a fabric reset, and DROPPED never reads a value torn by a core reset's clearing step (Faille-HMA interface, Register port). The tile is a patch of the register block's logic on the 1.2 tile, and the slice is the 1.2 base's. The RTL, vector and bench changes are patches in `eco/v1.3`, applied after those of 1.1 and 1.2. Release 1.3 is commit 90d8997, run through `make signoff` from a clean checkout (run release-5, 1 hour 7 minutes): it rebuilt the whole chain from the frozen design to release 1.3, signed off the spared slice and the 1.3 tile, ran the project's checks on the 1.3 tile and built the hand-off of every release. It exited with status 0, and every DEF of the chain equals those of runs release-4 and eco5-1. The commits after it add this run's record, these notes, the port-arc comparisons of the 1.2 and 1.3 sets and the trace of the 1.3 setup path; run release-6 repeated `make signoff` with the 1.2 set's comparison added. A later part of the bench's run `acc` places a COMMIT around each ACC's start (Faille-HMA test plan, Snapshot), with `make bench-snapshot-fault` in CI; it changes no design input, and every release's function checks pass with it (run bench-3). The figures below were measured by run release-5 with the values of development run eco5-1.

| configuration | design | verdict | run |
|---|---|---|---|
| `hma_slice-eco3` | the spared slice (1.2 base), unchanged in 1.3 | SIGNOFF PASS, 30 checks | release-5 |
| `hma_tile-eco5` | release 1.3 tile, on the spared slice | SIGNOFF OPEN, 30 checks pass, only `ir` open on its 'tool:' row `hma_tile-eco5:ir` (4.73% at the slice centres); the stand-in passes | release-5 |

| figure | release 1.3 tile | run |
|---|---|---|
| patch | 176 cells from the synthesized 1.3 netlist (16 flops of the count's third stage), 43 registers rewired (the synchronizers of the in-reset level, the levels and the count, and the quiet window), 95 cells of the old reset gating and read-back removed, three of them spares that 1.2 had taken; no spare taken | eco5-1 |
| cells added, removed, resized, moved | 182, 95, 0, 0, all in the register block's logic | eco5-1 |
| nets rerouted | 1,069 of 62,689 (391 whose wires the round destroyed, the rest rewired by the router) | eco5-1 |
| [frozen] against the 1.2 tile | ports, pins, pin order, outline, M8, M9: unchanged; the project's check: outline, slices, supply wiring, the 60 designed clock cells, clock entry unchanged | eco5-1 |
| setup at SS, hold at FF (sign-off) | +2.6 ps (+5.8 on the 1.2 tile), +1.5 ps | eco5-1 |
| flat across both levels | setup +2.20 ps, hold +1.54 ps; mesh ports +44.4 ps setup, +9.8 ps hold; core clock insertion 636.0 ps, skew 78.4 ps; fabric clock insertion 95.4 ps, skew 20.5 ps | eco5-1 |
| SLVT share | 12.2% | eco5-1 |
| power | 401.16 mW | eco5-1 |
| static drop | sign-off 4.73% at the slice centres ('tool:' row); the tile's cells 1.25% and 1.62%; stand-in 1.70% and 1.68% at the slice pins, 2.13% and 2.09% with the slice's own | eco5-1 |
| equivalence with the 1.3 RTL | proved | eco5-1 |
| scan flush, four-state reset | 9 tile chains shift (99,175 flops; the fabric chain 256); 5 of 5 outputs known on the netlist and the RTL | eco5-1 |
| function (1.3 bench) | 12 runs pass with the status and done parts in `reset_fabric`; coverage 100% of lines and branches; `make eco5-regs-unit` passes (146 misses on the 1.2 block); 10 of 10 mutants of the mend caught | eco5-1 |

Targets: `make signoff` is the release run of 1.3 (the whole chain, the spared slice's and the 1.3 tile's sign-off, `make eco5-checks` and every hand-off set), 1 hour 7 minutes in run release-5. `make signoff-1.2` signs off the 1.2 configurations once the chain is built. `make eco5-tile`, `make eco5-checks`, `make eco5-bench`, `make eco5-regs-unit`, `make eco5-mutants`, `make eco5-picture`, `make eco5-trace`, `make handoff-eco5` and `make handoff-arcs-eco5` build and check release 1.3 alone.

Open for 1.3: the drop analysis on its 'tool:' row, as on every tile; setup at SS fell to +2.6 ps on a scheduler path because new wires of the patch run beside three of its data nets (nets of the count's third stage, and the slew buffers that repair put on the in-reset level's wire), which lengthen it by 3.2 ps in the flow's timing while both its clock ends shift together (`make eco5-trace`, run release-6), and the repair rounds repair only below 0 ps; 155 new cells stand up to 79 um from the register block for lack of free sites; the count's third stage and half the masking are caught only by the unit test's model of a late-resolving first stage (8 of 1,250 phases), and no case at the ports shows the acknowledge synchronizer's reset (Faille-HMA design review, C4); the port-arc comparisons of the 1.2 and 1.3 sets (`make handoff-arcs-eco4`, `make handoff-arcs-eco5`) agree as the frozen set's does (run release-6, a second `make signoff` of 1.3 from a clean checkout with the 1.2 set's comparison added, which drew the same layouts and figures as release-5).

### Release notes 1.3

- The first transfer after a fabric reset reads STATUS and DROPPED as the core domain holds them, and a run whose ACC_DONE head is valid in or after the cycle in which `ahb_hreadyout` rises sets acc_done (Faille-HMA interface, Register port).
- During a core reset DROPPED reads the old count until the register block sees the reset, then 0 until 4 to 6 fabric cycles after the reset ends, then the new count. It never reads a value that the count did not hold.
- The hand-off set `eco5` of `make handoff` holds the 1.3 tile and the spared slice, and is the one that the chip integrates.
- The interface now states the transmit credit timing, the run timing and an idle tile's ACC timeline, the rule for overlapping regions, the order between the response streams (free, with a turn bound of one), and what scan shift does to the SRAMs.

## Status: release 1.2

Release 1.2 adds spare cells to both levels (the 1.2 base) and then the refused-access interrupt as a change of metal and vias alone on the base's tile (Faille-HMA specification, Release 1.2). Release 1.2 is commit f62de14, run through `make signoff` from a clean checkout (run release-4, 1 hour 51 minutes): it rebuilt the whole chain from the frozen design to release 1.2, signed off the three 1.2 configurations with the project's checks on the base and the 1.2 tile, and built the hand-off of every release with the port-arc comparison. It exited with status 0. The commits after it add release 1.3, this run's record and these notes.

| configuration | design | verdict | run |
|---|---|---|---|
| `hma_slice-eco3` | kit-updated slice with 2 spare groups (1.2 base) | SIGNOFF PASS, 30 checks | release-4 |
| `hma_tile-eco3` | 1.1 tile with 55 spare groups, on the spared slice (1.2 base) | SIGNOFF OPEN, 30 checks pass, only `ir` open on its 'tool:' row (4.73% at the slice centres); the stand-in passes | release-4 |
| `hma_tile-eco4` | release 1.2 tile (refused interrupt on 15 spares) | SIGNOFF OPEN, 30 checks pass, only `ir` open on its 'tool:' row; the stand-in passes | release-4 |

Every figure below was measured again by run release-4 with the value of the development runs eco3-1 and eco4-1 that the row names.

| figure | 1.2 base | 1.2 tile | run |
|---|---|---|---|
| spares | slice 2 groups, 22 cells, 2.77 um² (bank control, convolution control); tile 55 groups, 605 cells, 76.18 um², about 1% of its 60,350 own instances (14 groups by the register block with 28 fabric-clock flops, 10 by the scheduler, 31 spread) | 15 taken in the register block's region | eco3-1, eco4-1 |
| utilization | slice 63.00% on the frozen basis (0.6 um² under 63%), 65.1% by the utilization script before and after; tile 34.3% before, 34.5% after | unchanged | eco3-1 |
| cells added, removed, resized, moved | slice 22, 0, 0, 0; tile 605, 0, 0, 0 | 0, 0, 0, 0 (fill included) | eco3-1, eco4-1 |
| nets rerouted | slice 113 of 51,194; tile 1,200 of 62,589 | 33 of 62,602, all of the register block's logic | eco3-1, eco4-1, release-4 |
| [frozen] | slice placement, ports, pins, pin order, outline; tile the same and M8, M9: unchanged | base layers, ports, pins, pin order, outline, M8, M9: unchanged | release-4 |
| setup at SS, hold at FF (sign-off) | slice +10.9, +10.8 ps; tile +5.9, +1.5 ps | +5.8, +1.5 ps | release-4 |
| flat across both levels | setup +4.76 ps, hold +1.55 ps; core clock insertion 637.1 ps (637.0 before), skew 78.3 ps; fabric clock insertion 91.8 ps, skew 19.4 ps | setup +4.76 ps, hold +1.55 ps; insertion 637.1 ps, fabric 92.0 ps | release-4 |
| spare flop clocks | 4 slice and 110 tile spare flops reach their clock port through buffers and inverters alone | the same, with the two taken flops | release-4 |
| SLVT share | slice 4.3%, tile 12.2% | 12.2% | release-4 |
| static drop | sign-off 4.73% at the slice centres ('tool:' row); stand-in 1.70% and 1.68% at the slice pins, 2.13% with the slice's own | the same | release-4 |
| equivalence | slice with the tree's RTL, tile with 1.1's: proved | with the 1.2 RTL: proved; with the taken flops' names swapped, undecided (exit 2), as it must be | release-4 |
| scan flush, four-state reset | 8 slice chains (14,448 flops), 9 tile chains (99,159 flops); 5 of 5 outputs known | the same on the 1.2 netlist and RTL | release-4 |
| function (1.2 bench) | | 12 runs pass, coverage 100% of lines and branches, 23 of 23 mutants of the new logic caught | eco4-1 |

Open for 1.2: the tile's drop analysis on its 'tool:' rows, as on every tile configuration; a tile hold margin of +1.5 ps at FF on a spare flop's new scan link (the hold round repairs only misses); the fabric clock's skew rose from 2.7 to 19.4 ps because the register block's spare flops sit up to 72 um from its leaves, and only 8 of the 28 lie within 15 um of the block, since the hub strip around it has no free sites wide enough for a flop; the slice's room gives two spare groups, not the seven of the first estimate (Faille-HMA design review, S3); the port-arc comparison was run on the frozen set only.

### Release notes 1.2

- IRQ_STATUS bit 1 (`refused`, RW1C) is set by every refused transfer, IRQ_ENABLE bit 1 enables it onto `irq`, and a set wins over a clear in the same cycle (Faille-HMA interface, Interrupt). The 1.1 rules that a refused transfer changes no register and that bit 1 reads 0 are replaced.
- Both levels carry spare cells, named `spare_REGION_NN_KIND` and listed by level, kind and region in the integration notes (Spare cells). The hand-off set `eco4` of `make handoff` holds the 1.2 tile and the spared slice.

## Status: release 1.1

Release 1.1 adds the register port's ERROR response to the kit-updated tile as a functional ECO and leaves release 1.0 as it was: the tree's RTL, bench, constraints and flow scripts are those of 1.0, `make signoff` still rebuilds and signs off the frozen design and the kit-update ECO, and the 1.1 changes are patches in `eco/v1.1` that the build applies to a copy. Release 1.1 is commit 7b05215, run through `make signoff` from a clean checkout (run release-3, which rebuilt all three designs to GDS, signed off the five configurations, ran the project's checks on the three designs and built the hand-off of all three). The commits after it add that run's record and these notes, and change no design, flow or sign-off input.

| configuration | design | verdict | run |
|---|---|---|---|
| `hma_slice` | frozen slice, kit as installed | SIGNOFF PASS, 29 checks | release-3 |
| `hma_tile` | frozen tile, kit as installed | SIGNOFF OPEN, 29 checks pass, only `ir` on its 'tool:' row | release-3 |
| `hma_slice-eco` | kit-updated slice (1.0 and 1.1) | SIGNOFF PASS, 30 checks | release-3 |
| `hma_tile-eco` | kit-updated tile (1.0) | SIGNOFF OPEN, 30 checks pass, only `ir` on its 'tool:' row | release-3 |
| `hma_tile-eco2` | release 1.1 tile | SIGNOFF OPEN, 30 checks pass, only `ir` open on its 'tool:' row (`hma_tile-eco2:ir`, 4.73% at the slice centres); the stand-in passes | release-3 |

The project's checks on the 1.1 tile all pass (run release-3, with the figures of run eco2-1): flat timing across both levels with insertion and skew, SLVT share, the drop at the tile's cells and the stand-in at the slice pins (1.70% at the slice pins, 2.13% with the slice's own drop), scan flush, four-state reset on the netlist and on the patched RTL, no banned cell, the frozen items against the kit-updated layout, and the equivalence of the 1.1 netlist with the patched RTL. The SRAM power miss of 1.0 stands, since 1.1 keeps the slice and its SRAMs: it is the only miss of run release-3, whose `make signoff` therefore exits with an error on it alone. The tile's drop analysis was run again in full in release-3 with sign-off 1.6d and reads as before, so its three 'tool:' rows stay.

Time of each release run of `make signoff` from a clean checkout on 15 cores and 47 GB: release-1 (1.0, commit 684e248) 80 minutes on the machine of that session; a clean clone of eaa20e8 in a folder with no lock file beside it, which gave the same verdicts and figures, 123 minutes on the same core count; release-2 (1.1, commit 1c495e4) stopped unfinished after 2 hours 42 minutes, with the frozen tile's sign-off alone taking 84 minutes at 6 jobs; release-3 (1.1, commit 7b05215) 4 hours 13 minutes, of which the three tile sign-off runs, which take turns at 12 jobs, took 56 to 61 minutes each.

### Release notes 1.1

- A transfer to an offset with no register, a write to STATUS, DROPPED or ID, and a write of any size but a word get the two-cycle AHB-Lite ERROR response and change nothing. An ERROR whose first cycle has shown always ends, even across a fabric reset. From 1.1 on the bridge must pass `ahb_hresp` on (Faille-HMA integration notes, Register port).
- The 1.1 tile is the kit-updated tile with 19 cells added near the register block (17 gates and two scan flops, which join the fabric clock's chain), and no cell of it removed, resized or moved. Its views are the hand-off set `eco2` of `make handoff`; the slice's are those of the kit update. Run release-3 built the hand-off sets of all three designs (18 files each, listed in their MANIFEST) and the port-arc comparison of the integration notes.
- The directed bench run now reads back its O2 lines, and CI compares one MAC column's multiply with the exact product over all 65,536 weight and activation pairs (`make booth-exhaustive`), which shows the surviving Booth-digit mutant equivalent.

## Status: release 1.0

Release 1.0 is commit 684e248, run through `make signoff` from a clean checkout (run release-1, which rebuilt both levels to GDS, the frozen design and then the kit-update ECO). The commits after it add that run's record and these notes, and change no design, flow or sign-off input.

| level | frozen design, kit as installed | ECO'd design, updated kit |
|---|---|---|
| slice (`hma_slice`) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| tile (`hma_tile`) | SIGNOFF OPEN: 29 checks pass, only `ir` open on its 'tool:' row; the stand-in passes | SIGNOFF OPEN: 30 checks pass, only `ir` open on its 'tool:' row; the stand-in passes |

All figures are from run release-1 at commit 684e248 unless a row names another run; release-1 measured every sign-off, flat-timing and project-check figure below with the same value as the earlier run that the row names (slice-final-3, tile-final-4, slice-eco-2, tile-eco-1), and its DEFs are byte-identical to theirs.

What stays open, and why:

- **Tile static drop (`ir`), 'tool:' row.** The sign-off analysis charges each hardened slice's whole current at one node at its centre and reads 4.69% (frozen) and 4.73% (ECO'd) there against 2%. The stand-in check (`make tile-drop-standin`) spreads each slice's current over its supply pins as the slice's own sign-off places it and passes: 1.70% at the slice pins, 0.94% to 0.96% at the tile's cells, 2.11% to 2.13% with the slice's own drop, against 2% and 3%. The analysis was tried again with sign-off 1.6d in release-1 and on all six tile configurations after run release-6, and reads the same.
- **SRAM every-cycle power, missed and listed.** 3.90 mW per SRAM against 3 mW, set by the platform's view (below). It is the one project check that misses, so `make signoff` ends with an error on it alone.
- **DRC is sampled.** Each run checks 47 of 234 windows at the slice and 344 of 1,720 at the tile. Further seeds on the ECO'd layouts found no violation; together they reach 131 of the slice's 234 windows; the tile's distinct count is not known (the counting script can't place windows over the slices) (run release-1).
- **SRAMs are black boxes** in the GDS, DRC and LVS (traced to their LEF pins; the kit has no LVS deck, so no device is extracted).

Known weaknesses: the slice's 63% utilization is met at placement (62.7%) and not after the clock tree and hold repair (64.8%, run slice-final-1); the ECO'd clock insertion is 637.0 ps, 13 ps under its limit; the ECO's setup repair also moved 1,161 cells that it did not resize; one set of RC rules serves the slow and fast corners, so the SPEF per corner is one extraction; one mutant of 30 and one of 20 control mutants survive at each level.

### Release notes 1.0

- Both levels built from RTL to GDS by `make gds`, the frozen design signed off at the slice and open only on the tile's 'tool:' drop row.
- The kit-update ECO (`eco/`): every banned instance replaced (slice 2,021 SLVT minimum-drive and 53 four-input AOI/OAI, tile 2,440 and 4,046, none after), timing, slew and hold repaired on the updated extraction, frozen items unchanged and checked, netlists proved equal to the RTL.
- `make handoff`: the hand-off views of the frozen and the ECO'd design, listed with corner and use in the integration notes (Faille-HMA integration notes, Hand-off views), with the tile's Liberty port arcs compared to flat timing.
- `make signoff` runs the whole flow and every check from a clean checkout in about 80 minutes on 15 cores; the tile-level runs take turns to stay within 47 GB.
- `make drc-reach`: further DRC seeds on the ECO'd layouts.

**Sign-off freeze.** The design is frozen for sign-off at commit 6aff9d5. From there on the RTL, the constraints and the flow scripts stay as they are, so that `make gds` rebuilds the frozen databases, and the kit-update ECO lives in `eco/`. The frozen layouts are those of runs slice-final-3 (the slice's layout of run slice-final-1) and tile-final-4. The kit update's effect on them was measured before the freeze (run kit-study-1).

**RTL freeze.** The RTL was frozen at commit 5846193, with two later changes, each for a reason from a report or a review. The tile's RTL wires the slices' scan chains from `scan_in` through the six slices to `scan_out`, because the sign-off's equivalence of run tile-final-1 found 48 slice scan inputs that the RTL tied to 0 and the layout stitched into the tile's chains (`rtl/hma_tile.sv` alone). The scheduler's write buffer went from two places to one, because its second place never loaded (it was excluded from coverage in run coverage-1) and the scheduler model passes with one place (design review O2). The slice's RTL and netlist are unchanged since the freeze. The outlines are derived in the specification (Faille-HMA specification, Floorplan): the slice is 175.932 x 128.250 um (22,563 um²) and the tile 394.524 x 421.200 um (166,174 um²), one 0.432 um hub step narrower than at the RTL freeze since the scheduler lost its second buffer place.

## Targets

Runs and their commits (records in `runs/`): release-1 684e248; slice-final-1 02a22c5; slice-final-3 and tile-final-4 a4cc8cc; kit-study-1 4fcbd35; slice-eco-1 and slice-eco-2 1e17fe4; tile-eco-1 9767e5d (its ECO at 74c063d); sram-view reads the platform's view and was measured again by release-1 (3.896 mW).

| target | limit | measured | run |
|---|---|---|---|
| cells, tile with six slices | about 290,000 | 288,058 synthesized (36,752 own, 41,895 a slice at `COLUMNS` = 8) | tile-final-4 |
| outline | tile at most 166,356 um², slice at most 22,564 um² | tile 394.524 x 421.200 um (166,174 um²), slice 175.932 x 128.250 um (22,563 um²) | tile-final-4, slice-final-3 |
| core clock, slice | 714 ps at SS, hold at every corner | setup +29.0 ps at SS, hold +7.1 ps at FF (sign-off) | slice-final-3 |
| core clock, tile | 714 ps at SS, hold at every corner | setup +15.2 ps at SS, hold +10.1 ps at FF in both modes (sign-off, the slices timed by their views); flat across both levels, register paths setup +11.1 ps and hold +7.6 ps | tile-final-4 |
| mesh and AHB port budgets | 290 ps, 1.2 ns | met by the tile's sign-off at every corner; in flat timing against the mean of every register, slices included, the mesh ports meet them with +55.3 ps of setup at SS and +10.5 ps of hold at FF in both modes | tile-final-4 |
| remote read | 12 cycles | 11 cycles | tile-final-4 |
| scratchpad throughput | 1.0 flit per cycle per link | 1.0 received, 1.0 sent | tile-final-4 |
| accelerator throughput | 8 MACs per column per cycle | 8.0 | tile-final-4 |
| clock insertion delay | 650 ps | slice 253.4 ps at SS (sign-off); tile 606.8 ps at SS in flat timing across both levels | slice-final-3, tile-final-4 |
| clock skew | 120 ps tile, 60 ps slice | tile 59.3 / 40.7 / 41.8 ps at SS / TT / FF, slices at most 36.6 ps (flat timing) | tile-final-4 |
| SLVT share | 32% per level | slice 8.0%, tile 13.8% of instances | tile-final-4 |
| slice utilization | 63% | 62.7% placed | slice-final-1 |
| top channels | 12 um | 11.958 to 11.976 um | tile-final-4 |
| static IR drop | 1% slice (0.9% at freeze), 2% tile (1.8% at freeze), 3% in all | slice 0.41% (sign-off); tile: the sign-off reads 4.7% at the slice centres, where it charges each slice at one node, **open** with a 'tool:' row; the stand-in check reads 1.70% on VDD and 1.69% on VSS at the slice pins, 0.94% and 1.30% at the tile's cells, and 2.11% with the slice's own drop | slice-final-3, tile-final-4 |
| SRAM power at every-cycle access | 3 mW | 3.90 mW from the view (estimate, typical-only view): **missed**, listed | sram-view |
| coverage | 90% of lines and branches | 100% and 100% at both levels | slice-final-3, tile-final-4 |
| mutants | 26 of 30, 14 of 20 control | 29 of 30 and 19 of 20 at both levels | slice-final-3, tile-final-4 |
| scan | every chain shifts; mesh outputs low in test mode | 8 slice and 9 tile chains shift (99,023 flops); mesh_tx_valid and mesh_rx_credit stay 0 | tile-final-4 |
| reset | no control output unknown after reset | 5 of 5 known, netlist and RTL, from X | tile-final-4 |
| kit update, frozen layouts with the updated kit | timing met after the ECO; drop 1% slice, 2% tile | slice setup +24.7 ps, drop 0.43%; tile setup +5.3 ps at its level, flat -1.1 ps on two ends for the ECO to mend; insertion 615.7 ps; stand-in drop 1.70% at the slice pins; 2,074 banned instances in the slice and 6,486 in the tile's own cells | kit-study-1 |

The SRAM miss comes from the platform view (design review B5). Its clock pin `clk` charges 1.345 pJ in both its `rise_power` and `fall_power` tables, which is 3.77 mW at 714 ps, and the scalar `cell_leakage_power` adds 0.129 mW. Both tables are indexed by `input_transition_time` but hold the same value from 9 to 227 ps, so the clock slew at the SRAMs (31 to 35 ps at TT in run slice-final-2) does not change the figure, and a sharper edge within the 60 ps limit saves nothing. No power table of the view is indexed by output load. No change to the layout or the clock tree moves the figure. `make sram-power` prints every power table of the view and the slew at which it reads the clock tables (run sram-view).

## Kit-update ECO

After the freeze the kit update bans every SLVT cell at the minimum drive of its function, every SLVT sequential cell and every four-input AOI and OAI cell, and raises M1 to M5 wire capacitance by 12%. `make kit-eco` applies it to copies of the frozen databases under `build/eco`, the slice first and then the tile on the ECO'd slice's views, with the updated kit built by `make kit-update` under `build/kit-update` (scripts in `eco/`). Banned SLVT cells become their LVT twins in place, each four-input AOI or OAI is rebuilt from a two-input AND or OR and a three-input gate, and three repair rounds on the updated extraction close timing. `signoff/hma_slice-eco.toml` and `signoff/hma_tile-eco.toml` judge the result with the updated kit's Liberty and extraction rules, the same locked limits and a `[frozen]` table.

| figure | slice | tile | run |
|---|---|---|---|
| verdict | SIGNOFF PASS | SIGNOFF OPEN, only ir open on its 'tool:' row (run tile-eco-1 had failed on two errors of its own making) | release-1 (684e248) |
| banned instances before (SLVT minimum drive, four-input AOI and OAI) | 2,021 and 53 | 2,440 and 4,046 | kit-study-1 |
| banned instances after | 0 | 0 | slice-eco-1, tile-eco-1 |
| cells added, removed, resized, moved; nets rerouted | 311, 53, 2,277, 189; 6,078 | 9,483, 4,046, 4,023, 2,197; 28,655 | slice-eco-1, tile-eco-1 |
| frozen items | ports, pins, pin order, outline, SRAM places, supply wiring, clock entry unchanged | the same, M8 and M9, slice places and the 60 designed clock cells unchanged | slice-eco-1, tile-eco-1 |
| setup at SS, hold at FF (sign-off) | +11.2 ps, +10.8 ps | +6.1 ps, +8.6 ps | slice-eco-2, tile-eco-1 |
| flat across both levels, updated kit | | register paths +4.8 ps setup, +8.6 ps hold; mesh ports +46.1 ps setup, +10.6 ps hold | tile-eco-1 |
| clock insertion and skew (flat) | skew 48.9 ps (limit 60) | insertion 637.0 ps (limit 650), skew 78.7 ps at SS (limit 120) | tile-eco-1 |
| SLVT share | 4.3% | 12.3% | tile-eco-1 |
| power | 59.68 mW | 400.9 mW | slice-eco-2, tile-eco-1 |
| static drop | 0.43% (limit 1%) | sign-off 4.7% at the slice centres, open with its 'tool:' row; stand-in 1.70% on VDD and 1.68% on VSS at the slice pins, 2.13% with the slice's own | slice-eco-2, tile-eco-1 |
| equivalence with the RTL | proved | proved | slice-eco-1, release-1 |
| scan flush, four-state reset | pass | pass | tile-eco-1, release-1 |

## Release 1.1 ECO

`make eco2-tile` builds release 1.1 under `build/eco2`. The patches of `eco/v1.1` are applied to a copy of `rtl`, `tb`, `model` and `tests` (`build/eco2/src`), and the patched RTL is synthesized with the updated kit. `scripts/eco_patch.py` cuts the cone of the two new registers (`u_regs.error_first`, `u_regs.error_second`) and of the outputs `ahb_hreadyout` and `ahb_hresp` out of that netlist, down to the input ports and the synchronized fabric reset. The patch round (`eco/v1.1/hma_tile.tcl`) adds those cells to the kit-updated tile at the centre of the register block's registers, makes the two registers scan flops in the fabric clock's chain behind its nearest flop, legalizes the new cells alone, and routes the nets that they touch. Two repair rounds on the updated extraction follow (`eco/v1.1/repair.tcl`), which repair only where setup or hold misses. `signoff/hma_tile-eco2.toml` judges the result with the updated kit, the same locked limits, the patched RTL and bench, and a `[frozen]` table that starts from the kit-updated tile.

| figure | release 1.1 tile | run |
|---|---|---|
| verdict | SIGNOFF OPEN, 30 checks pass, only `ir` open on its 'tool:' row (29 in eco2-1, which wrote the record with `--record` and so did not run `record`) | release-3 |
| [frozen] (ports, pins, pin order, outline, M8 and M9) | 6 of 6 items unchanged | eco2-1, release-3 |
| frozen items of the project's check against the kit-updated tile | outline, the six slices, supply wiring, the 60 designed clock cells and the clock entry unchanged | eco2-1, release-3 |
| cells added, removed, resized, moved | 19, 0, 0, 0, all in the register block (`u_regs`) | eco2-1, release-3 |
| nets rerouted | 46 of 62,424 (see run eco2-1) | eco2-1, release-3 |
| scan | 9 tile chains shift, 99,025 flops; the fabric chain holds 212 | eco2-1, release-3 |
| setup at SS, hold at FF (sign-off) | +6.1 ps, +8.6 ps | eco2-1, release-3 |
| flat across both levels, updated kit | register paths +4.8 ps setup, +8.6 ps hold; mesh ports +46.4 ps setup, +10.7 ps hold | eco2-1, release-3 |
| clock insertion and skew (flat) | 637.0 ps (limit 650), skew 78.7 ps at SS (limit 120); fabric clock 74.7 ps, skew 2.7 ps | eco2-1, release-3 |
| SLVT share | 12.3% | eco2-1, release-3 |
| power | 400.9 mW | eco2-1, release-3 |
| static drop | sign-off 4.73% at the slice centres, open with its 'tool:' row; stand-in 1.70% on VDD and 1.68% on VSS at the slice pins, 2.13% with the slice's own | eco2-1, release-3 |
| equivalence with the patched RTL | proved | eco2-1, release-3 |
| function (1.1 bench) | 12 runs pass; coverage 100% of lines and branches; mutants 29 of 30 and 19 of 20; 17 of 17 mutants of the new logic caught (`make eco2-mutants`) | eco2-1 |

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, the multiply of one MAC column over every weight and activation pair, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the same checks but the mutants on release 1.1 of the tile (`make eco2-bench`, which outside CI runs the mutants too), the bench's mutants of the release's refused-transfer logic (`make eco2-mutants`), the same function checks and mutants of release 1.2 (`make eco4-bench`, `make eco4-mutants`) and of release 1.3 with its unit test of the register block (`make eco5-bench`, `make eco5-regs-unit`, `make eco5-mutants`), the flow at full size (both levels through detailed routing, the ECO stage and the GDS), the project's floorplan and flow-report checks on the placed, routed and final layouts, `signoff run --early` on each placed level, the equivalence proof of each level's final netlist against the RTL, and the project's own checks: the scan flush and four-state reset simulations, flat timing with clock insertion and skew, the SLVT share, the SRAM every-cycle power and the bump sources. It also feeds a bad input to each project check that CI cannot run in full (the tile's drop checks, the banned-cell count, the bench's write-buffer checks and the ACC's snapshot check, `make bench-write-buffer-fault` and `make bench-snapshot-fault`) and passes only when that check fails. The multiply comparison also runs on a copy of the column whose digits lose their negative mark, which must fail, and on the surviving Booth mutant, which must pass. A project check that misses passes only where `signoff/pending` lists it. It prints a line for each of its 37 steps and closes with `N passed, N failed`.

`make signoff` (outside CI) is the release run of release 1.3. It builds both levels to GDS and the whole chain of ECOs from them (the kit update, 1.1, the 1.2 base and 1.2, and 1.3), signs off the spared slice (`hma_slice-eco3`) while the tiles are drawn, then the 1.3 tile (`hma_tile-eco5`), runs the project's checks on it (`make eco5-checks`: scan flush, four-state reset on the netlist and the RTL, flat timing with insertion and skew, SLVT share, the drop at the tile's cells and the stand-in at the slice pins, banned cells, frozen items, the spare flops' clocks, the changes by unit, the patch's fault and the equivalence with the 1.3 RTL), and ends with the hand-off views of every release and the port arcs of the frozen, the 1.2 and the 1.3 tile (`make handoff handoff-arcs handoff-arcs-eco4 handoff-arcs-eco5`). `make signoff-1.2`, once the chain is built, signs off the 1.2 base and the 1.2 tile with their checks as the release run of 1.2 did, and `make signoff-earlier` signs off releases 1.0 and 1.1 as their release runs did. Every step runs, and any miss fails it. The tile's sign-off runs and check sets take turns, since two side by side outgrew 47 GB. The time of each release run is given under Status with its release. Other targets: `make synth`, `make place`, `make route`, `make eco` (stages per level, redone when the content of their inputs changes), `make gds`, `make hma_slice-views`, `make equiv`, `make simcheck`, `make booth-exhaustive`, `make timing-checks`, `make sram-power`, `make tile-ir`, `make tile-drop-standin`, `make tile-clock-buffers`, `make kit-update` (the updated kit under `build/kit-update`), `make kit-study` (the frozen layouts judged with it), `make banned-cells`, `make kit-eco` (the ECO of both levels), `make kit-eco-checks` (the project's checks on it), `make kit-eco-equiv`, `make kit-eco-frozen`, `make drc-reach` (further DRC seeds on the ECO'd layouts, and the windows checked in all), `make eco2-src`, `make eco2-synth`, `make eco2-tile`, `make eco2-checks`, `make eco2-equiv`, `make eco2-frozen`, `make eco2-changes`, `make eco2-bench`, `make eco2-mutants` (release 1.1), `make eco3`, `make eco4-tile`, `make eco3-checks`, `make eco4-checks`, `make eco4-bench`, `make eco4-mutants` (release 1.2), `make eco5-tile`, `make eco5-checks`, `make eco5-bench`, `make eco5-regs-unit`, `make eco5-mutants`, `make eco5-picture`, `make eco5-trace` (release 1.3), `make handoff` (the hand-off views of every release, listed in the integration notes), `make handoff-arcs`, `make handoff-arcs-eco4`, `make handoff-arcs-eco5` (a set's port arcs against flat timing), and `make model` for the Murphi models (outside CI). `python3 model/gen_vectors.py` regenerates the bench's vectors in `tests/cases/`.

The project needs these installed tools: the sign-off command `signoff`, the synthesis, place-and-route, simulation and equivalence tools listed with their versions in `tools/README.rst` (which also says which tool runs each step), OpenROAD (pictures), KLayout with its Python module (GDS), Verilator, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with pytest, and Debian's `rumur` for `make model`. `.ci/run` installs pytest and make. OpenROAD also extracts the routed layouts (see `tools/README.rst`).

`build/` is scratch and may be a link to a cache folder. Nothing in it is committed.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | self-checking testbench, and the project's SRAM model (the platform's ORs each write into the old word) |
| `model/` | Python reference model and the generator of the bench's vectors |
| `tests/cases/` | bench vectors written by the generator, and the model-checking scenarios |
| `eco/` | the kit-update ECO's scripts, and in `eco/v1.1`, `eco/v1.2` and `eco/v1.3` the patches and scripts of releases 1.1, 1.2 and 1.3 |
| `murphi/` | protocol and scheduler models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, placement, clock, routing and view scripts per level, on a small Tcl library |
| `tools/` | everything specific to the installed tools |
| `scripts/` | the project's own checks and their drivers |
| `checks/` | make targets of the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, floorplan derivations, design review, test plan, model checking |
| `runs/` | run table and run records |
