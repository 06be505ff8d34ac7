Runs
====

One row per run that decided something. Timing is setup at SS (5% derates, the specification's uncertainties) and hold at FF unless a row says otherwise; area is the standard-cell area of the level. Each run's record is in the file of the same name. ``signoff.csv`` is written by the sign-off command's ``--record`` and holds the figures of runs slice-final-3, tile-final-4, slice-eco-2, tile-eco-1 (whose power figure was added by a later run on the same layout, see its record) eco2-1, eco3-1 and eco4-1 (the 1.2 configurations), and eco5-1 (the 1.3 tile), which later sign-off runs are held to.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um²)
     - cells
   * - trial-synthesis
     - 4b88f6f
     - both
     - synthesis
     - +3 (estimate)
     -
     -
     -
     -
     - 5,424 (slice)
     - 31,491 slice, 30,985 tile's own, at 6 columns
   * - slice-place-1
     - e14c792
     - slice, 6 columns
     - placement
     - 0 (+41.1 worst)
     - 0
     - met (ideal clocks)
     -
     -
     - 6,710
     - 35,006 placed
   * - tile-place-1
     - ac85d24
     - tile
     - placement, global route
     - -107
     - -6,000
     - not judged
     - 0
     -
     - 6,258 (scan netlist)
     - 30,985 synthesized
   * - slice-c8-2
     - a2b2ea7
     - slice, 8 columns
     - detailed route, sign-off slack, clocks, electrical
     - +28.0 (sign-off)
     - 0
     - +5.1
     - 0
     - 0
     - 8,393 (scan netlist)
     - 41,895 synthesized, 46,994 routed
   * - bench-1
     - 3685ec5
     - tile
     - bench
     -
     -
     -
     -
     -
     -
     - 10 of 11 runs pass
   * - tile-place-2
     - a2b2ea7
     - tile
     - placement
     - -112.4
     - -4,957
     - not judged
     -
     -
     - 8,090
     - 44,514 placed
   * - tile-place-3
     - 5846193
     - tile
     - placement
     - 0 (+28.3 worst)
     - 0
     - not judged (ideal clocks)
     -
     -
     - 8,912
     - 34,829 synthesized, 50,464 placed
   * - bench-2
     - 5deaeab
     - both
     - bench, mutants
     -
     -
     -
     -
     -
     -
     - 15 of 15 bench items; mutants pass with 2 and 5 survivors
   * - mutants-2
     - 48d057d
     - tile
     - mutants
     -
     -
     -
     -
     -
     -
     - 29 of 30 and 19 of 20 caught
   * - tile-clock-1
     - b1ad5a4
     - tile
     - detailed route (scratch build)
     - -36.5 (reset pin only)
     - -36.5
     - -1.5
     - 0
     - 0
     -
     -
   * - slice-final-1
     - 02a22c5, again at ee0fa26
     - slice, frozen RTL
     - GDS, full sign-off in both modes: SIGNOFF PASS
     - +29.0 (sign-off)
     - 0
     - +7.1 (sign-off, FF)
     - 0
     - 0
     - 8,966
     - 41,895 synthesized, 47,633 placed
   * - coverage-1
     - e420b44
     - both
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - 100% of lines and branches at both levels; 29 of 30 and 19 of 20 mutants at both
   * - tile-slack-1
     - 3141e76
     - tile
     - sign-off slack only
     - -3.2 (sign-off)
     - -8.9
     - -8.2 (FF)
     - 0
     - 0
     -
     - the flow's extraction read the long crossbar nets up to 71 ps fast
   * - tile-final-1
     - ee0fa26
     - tile, frozen RTL
     - GDS, full sign-off in both modes, not finished at landing (DRC, mutants); 7 checks fail or stop, listed
     - +10.8 (sign-off)
     - 0
     - +10.1 (sign-off, FF)
     - 0
     - 0
     - 8,966 (clock stage)
     - 34,829 synthesized, 52,223 final
   * - tile-clock-2
     - 1cbe890
     - tile
     - GDS, not signed off
     - +1.6 (flow, final)
     - 0
     - met (flow, final)
     - 0
     - 0
     - 8,982 (clock stage)
     - the trunk's buffers held on their sites; the unbuffered hub spine split the hub taps by 60 ps on the extracted wires
   * - slice-final-2
     - 24f88f9
     - slice, layout of slice-final-1
     - full sign-off in both modes again, after the tile's RTL change: SIGNOFF PASS
     - +29.0 (sign-off)
     - 0
     - +7.1 (sign-off, FF)
     - 0
     - 0 (47 of 234 windows)
     - 8,966
     - 41,895 synthesized
   * - tile-final-2
     - 67792f7
     - tile, RTL with the slices' scan chains wired
     - GDS, full sign-off in both modes: SIGNOFF FAIL on levels alone, which passes once the slice's sign-off is run again (slice-final-2); ir open with a 'tool:' row
     - +18.5 (sign-off)
     - 0
     - +5.1 (sign-off, FF, shift)
     - 0
     - 0 (344 of 1,720 windows)
     - 9,019 (clock stage)
     - 34,793 synthesized, 52,618 final
   * - tile-final-3
     - 91353ae
     - tile, layout of tile-final-2
     - full sign-off in both modes again, after slice-final-2: SIGNOFF OPEN, 28 checks pass, ir open with a 'tool:' row
     - +18.5 (sign-off)
     - 0
     - +5.1 (sign-off, FF, shift)
     - 0
     - 0 (344 of 1,720 windows)
     - 9,019 (clock stage)
     - 34,793 synthesized, 52,618 final
   * - tile-drop-1
     - 72cb8c5
     - tile, layout of tile-final-2
     - drop stand-in at the slice pins: slices charged twice for their SRAMs, and no VSS bump over the hub; VSS 2.12% at the slice pins with 19 bump columns, 1.69% with 20
     -
     -
     -
     -
     -
     -
     -
   * - slice-final-3
     - a4cc8cc
     - slice, layout of slice-final-1
     - full sign-off in both modes after the scheduler change: SIGNOFF PASS, die area goal met
     - +29.0 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0 (47 of 234 windows)
     - 8,966
     - 41,895 synthesized
   * - tile-final-4
     - a4cc8cc
     - tile
     - GDS, full sign-off in both modes: SIGNOFF OPEN, 28 checks pass, ir open with a 'tool:' row whose stand-in passes; flat mesh ports met at every corner in both modes
     - +15.2 (sign-off), +11.1 (flat)
     - 0
     - +10.1 (sign-off, FF)
     - 0
     - 0 (344 of 1,720 windows)
     - 8,881
     - 36,752 synthesized, 54,896 final
   * - kit-study-1
     - 4fcbd35
     - both, layouts of slice-final-3 and tile-final-4
     - sign-off timing, power and drop and the project's flat, clock and drop checks with the updated kit: nothing that the frozen items block; flat setup -1.1 ps on two ends, for the ECO
     - +24.7 slice, +5.3 tile (sign-off), -1.1 (flat)
     - -1.6 (flat)
     - +7.4 slice, +10.1 tile
     -
     -
     -
     - banned: 2,074 slice, 6,486 tile's own
   * - slice-eco-1
     - 1e17fe4
     - slice, kit-update ECO
     - ECO and full sign-off with the updated kit: every check passes but record, which had no row yet; no banned instance
     - +11.2 (sign-off)
     - 0
     - +10.8 (sign-off)
     - 0
     - 0 (47 of 234 windows)
     - 9,000
     - 47,891 placed
   * - slice-eco-2
     - 1e17fe4
     - slice, layout of slice-eco-1
     - full sign-off with --record: SIGNOFF PASS
     - +11.2 (sign-off)
     - 0
     - +10.8 (sign-off)
     - 0
     - 0 (47 of 234 windows)
     - 9,000
     - 47,891 placed
   * - tile-eco-1
     - 9767e5d
     - tile, kit-update ECO
     - ECO and full sign-off with the updated kit: SIGNOFF FAIL on power and levels errors (the slice's run was rewritten beside it), both pass when run again; ir open with a 'tool:' row whose stand-in passes; flat timing met
     - +6.1 (sign-off), +4.8 (flat)
     - 0
     - +8.6 (sign-off, FF)
     - 0
     - 0 (344 of 1,720 windows)
     - 9,283
     - 60,333 placed
   * - release-1
     - 684e248
     - both, frozen and ECO'd, from a clean checkout
     - make signoff: slice PASS and tile OPEN (ir on its 'tool:' row) frozen and ECO'd; every project check passes but the listed SRAM power; DRC seeds 2 to 5 (slice) and 2, 3 (tile) pass
     - frozen +29.0 slice, +15.2 tile, +11.1 flat; ECO +11.2 slice, +6.1 tile, +4.8 flat
     - 0
     - frozen +7.1 slice, +10.1 tile; ECO +10.8, +8.6
     - 0
     - 0 (slice 131 of 234 windows over five runs)
     - 8,966 and 8,881 frozen; 9,000 and 9,283 ECO
     - 41,895 and 36,752 synthesized
   * - eco2-1
     - 3f24eba (ECO), 28daa23 (sign-off)
     - tile, release 1.1
     - patch round on the kit-updated tile (19 cells in the register block, two repair rounds with nothing to repair), full sign-off with the 1.1 bench and the updated kit: SIGNOFF OPEN, only ir open on its 'tool:' row; every project check on it passes
     - +6.1 (sign-off), +4.8 (flat)
     - 0
     - +8.6 (sign-off, FF)
     - 0
     - 0 (344 of 1,720 windows)
     - 9,285
     - 60,352 placed, 41,425 synthesized from the patched RTL
   * - release-2
     - 1c495e4
     - all, from a clean checkout
     - make signoff of the frozen design, the kit-update ECO and release 1.1: slice PASS frozen and ECO'd, frozen tile OPEN (ir on its 'tool:' row); stopped after 2 h 42 min in the kit-updated tile's sign-off, so the kit-updated and 1.1 tiles, the project's checks and the hand-off were not reached; every DEF identical to those of run eco2-1's build
     - +29.0 slice, +15.2 tile (frozen); +11.2 slice (ECO)
     - 0
     - +7.1 slice, +10.1 tile (frozen); +10.8 slice (ECO)
     - 0
     - 0 (slice and frozen tile)
     - 8,966 and 8,881 frozen; 9,000 ECO'd slice
     - 41,895 and 36,752 synthesized
   * - release-3
     - 7b05215
     - all, from a clean checkout
     - make signoff of the frozen design, the kit-update ECO and release 1.1 in 4 h 13 min: slice PASS frozen and ECO'd, the three tiles OPEN on ir alone (each on its 'tool:' row, the analysis run again), every project check on the three designs passes but the listed SRAM power; hand-off sets of all three and the port-arc comparison built; every DEF identical to those of runs eco2-1 and release-2
     - frozen +29.0 slice, +15.2 tile, +11.1 flat; ECO +11.2 slice, +6.1 tile, +4.8 flat; 1.1 +6.1 tile, +4.8 flat
     - 0
     - frozen +7.1 slice, +10.1 tile; ECO +10.8, +8.6; 1.1 +8.6
     - 0
     - 0 (47 of 234 windows at the slice, 344 of 1,720 at each tile)
     - 8,966 and 8,881 frozen; 9,000 and 9,283 ECO; 9,285 (1.1 tile)
     - 41,895 and 36,752 synthesized; 41,425 from the patched RTL
   * - eco3-1
     - 4f882ae
     - both, release 1.2 base
     - spare cells in free sites (2 groups at the slice, 55 at the tile), sign-off with the updated kit: slice SIGNOFF PASS; tile 29 passed, only ir failing, which its 'tool:' row, added after the run read the list, makes OPEN; every project check passes
     - slice +10.9, tile +5.9 (sign-off), +4.8 (flat)
     - 0
     - slice +10.8, tile +1.5 (sign-off, FF)
     - 0
     - 0 (47 of 234 and 344 of 1,720 windows)
     - 9,002 slice, 9,361 tile
     - 60,957 tile placed, 605 spares
   * - eco4-1
     - 4f882ae
     - tile, release 1.2
     - the refused interrupt on 15 spares in metal and vias alone, sign-off with the 1.2 bench: 29 passed, only ir failing, which its 'tool:' row, added after the run read the list, makes OPEN; every project check passes, equivalence with the 1.2 RTL proved
     - +5.8 (sign-off), +4.8 (flat)
     - 0
     - +1.5 (sign-off, FF)
     - 0
     - 0 (344 of 1,720 windows)
     - 9,361
     - 60,957 placed, 0 cells changed, 33 nets rerouted
   * - release-4
     - f62de14
     - all, from a clean checkout
     - make signoff, the release run of 1.2, in 1 h 51 min: the chain rebuilt from the frozen design, slice PASS (1.2 base), base tile and 1.2 tile OPEN on ir alone (each on its 'tool:' row, the analysis run again), every project check on both passes, hand-off sets of all four releases' designs and the port-arc comparison built; every figure equal to runs eco3-1 and eco4-1
     - +10.9 slice, +5.9 base tile, +5.8 1.2 tile, +4.8 flat
     - 0
     - +10.8 slice, +1.5 tiles
     - 0
     - 0 (47 of 234 windows at the slice, 344 of 1,720 at each tile)
     - 9,361 (1.2 tile)
     - 60,957 placed (1.2 tile)
   * - eco5-1
     - 78c1d18
     - tile, release 1.3
     - the register block's status crossings as a patch of its logic on the 1.2 tile of run release-4 (176 cells added, 43 registers rewired, 95 cells removed), sign-off with the 1.3 bench: 29 passed, only ir open on its 'tool:' row; every project check passes, equivalence with the 1.3 RTL proved; a first run failed parasitics on 46 nets of the new flops, whose names had bare brackets
     - +2.6 (sign-off), +2.2 (flat)
     - 0
     - +1.5 (sign-off, FF)
     - 0
     - 0 (344 of 1,720 windows)
     - 9,369
     - 61,044 placed; 182 added, 95 removed, 1,069 nets rerouted
   * - release-5
     - 90d8997
     - all, from a clean checkout
     - make signoff, the release run of 1.3, in 1 h 7 min: the chain rebuilt from the frozen design, slice PASS (1.2 base), 1.3 tile OPEN on ir alone (its 'tool:' row, the analysis run again), every project check on the 1.3 tile passes, hand-off sets of all five designs and the port-arc comparison built; every DEF identical to runs release-4 and eco5-1
     - +10.9 slice, +2.6 1.3 tile, +2.2 flat
     - 0
     - +10.8 slice, +1.5 tile
     - 0
     - 0 (47 of 234 windows at the slice, 344 of 1,720 at the tile)
     - 9,369 (1.3 tile)
     - 61,044 placed (1.3 tile)
   * - release-6
     - 337ef18
     - all, from a clean checkout
     - make signoff of release 1.3 with the 1.2 set's port-arc comparison added, in 1 h 5 min: slice PASS (1.2 base), 1.3 tile OPEN on ir alone (its 'tool:' row, the analysis run again), every project check on the 1.3 tile passes, hand-off sets of all five designs and the port arcs of the frozen, 1.2 and 1.3 sets; make eco5-trace on its build after it (4b3bc93): the 1.3 setup loss is 3.2 ps of data path from new neighbours of three nets
     - +10.9 slice, +2.6 1.3 tile, +2.2 flat
     - 0
     - +10.8 slice, +1.5 tile
     - 0
     - 0 (47 of 234 windows at the slice, 344 of 1,720 at the tile)
     - 9,369 (1.3 tile)
     - 61,044 placed (1.3 tile)
   * - bench-3
     - d8bfb5d
     - both, and releases 1.1 to 1.3
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - run acc with a COMMIT around each ACC's start: every bench passes, coverage 100%, mutants 29 of 30 and 19 of 20 at both levels; the fault copy of the snapshot fails acc
