# Pincoya-FGE

Pincoya-FGE is one force-gather cluster of a molecular dynamics accelerator.
It takes atoms and grid configuration on one 128-bit AXI4-Stream, grid nodes
on a second, and returns one 160-bit force record per atom. Eight hardened
tiles (`fge_tile`) each interpolate the potential and its gradient at one
atom at a time, tricubic Hermite over the eight corners of the atom's grid
cell, from eight 256x64 SRAMs, and scale them by the atom's charge. The top
(`fge_cluster`) decodes configuration, turns positions into grid coordinates,
hands atoms and grid writes to the tiles and collects their records. The kit
is ASAP7 and the clock 1.125 GHz at SS, 0.63 V, 100 C.

![placed tile](runs/fge_tile_place.png)

The picture is the placed tile of the run "tile, aspect 1.6"
(runs/index.rst): SRAM stacks against the west and east edges, logic in the
centre channel and the north band, M5 straps and M6 via rows of the grid.

**Status: not signed off.** Both levels are synthesized and placed on their
designed floorplans, and the testbench passes with mutants at both levels.
The tile misses its placed timing target, and the clock trees, routing, GDS,
power, IR drop and the whole sign-off run have not been made yet.

## Targets

Figures come from commit `3c384e4` and later, from the run named in the last
column (the runs are in runs/index.rst, the bench runs in tb/).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Cycles per atom per tile, sustained | at most 20 | 20.0 | bench run workload, `signoff --only bench` |
| Atom input to force output, idle | at most 56 cycles | 54 | bench run latency |
| Mutants caught, tile / cluster | 26 of 30 and 14 of 20 | 29/30, 19/20 and 27/30, 18/20 | `signoff --only mutants` |
| Tile cells | 26,000 planned, locked 52,000 | 64,756 placed (65,152 synthesized) | run "tile, two-stage basis" |
| Top cells | 15,000 planned, locked 30,000 | 44,525 synthesized | cluster synthesis |
| Tile outline | about 1.6:1, 52% | 128.7 x 206.6 um, 1.60:1, 52.5% | floorplan check |
| Tile pins | all on the north edge | 442 on M3 and M5 | floorplan check |
| Scan chains per tile | 4, within 10% | 1,404 to 1,405 flops | floorplan check |
| Scan chains per cluster | 16, within 10%, each a top segment and two tile chains | 3,303 to 3,305 flops, top segments 494 to 495 | scan flush trace, run "cluster, scan stitched" |
| M6 reservation | every third track over the tile | 1,075 of 1,075 tracks blocked (placed) | floorplan check |
| Tile setup at SS, placed | slack at least -44 ps (placement target) | -347 ps | run "tile, two-stage basis" |
| Tile hold at FF, placed estimate | met | -13.8 ps | same run |
| SLVT share | at most 25% | 0% | same run |
| Cluster channels | at most 12 um | 10.4 um | cluster floorplan |
| Setup and hold, both modes, SS and FF, extracted | met | not run | |
| Static IR drop at workload power | 2.0% cluster, 0.4% tile | not run | |
| Peak-workload power per level | from the bench's workload | not run | |
| DRC, LVS, antennas | clean | not run | |

## Using it

The tools the project needs are the `signoff` command (the project's
sign-off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the ASAP7 platform of OpenROAD flow
scripts under `$FLOW_HOME`.

The test command, run by CI on every landing, is:

    make ci

It runs the model's own checks, `signoff run --only lock,design,bench,mutants`
at both levels, the tile flow through global placement with its checks, the
early sign-off of the placed tile and of the synthesized top, and the tile
floorplan check, once on the placed tile and once on a copy with one SRAM
turned, which it must reject. It ends with one line of totals.

Other targets:

| Target | What it builds |
|---|---|
| `make tile` | tile synthesis, floorplan, grid, placement, picture and views |
| `make cluster` | top synthesis, floorplan with eight tiles, grid, placement |
| `make place-all` | both levels through placement, tile first |
| `make cases` | the bench's test cases, from the reference model |

`build/` is scratch space and can be a link to a cache folder. Every stage
keeps a hash of its inputs and runs again only when they change.

## Open

- Tile timing at placement misses by 347 ps at SS (target -44 ps). The
  misses are register-to-register paths in the basis unit's shared
  multiplier (25 levels), the columns' multiply stages and the charge
  scaler, and need RTL pipelining (runs/tile-place-scan-enable.rst).
- The tile is 2.5 times and the top 3 times its planned cell count
  (runs/tile-place-outline.rst). Both are under the synthesized-netlist
  ceiling of 1.5 times the locked figure.
- The cluster placement in runs/ rests on an abstract of an earlier tile
  written outside the flow; the flow now writes its own views
  (`make tile-views`).
- Mutants pass their bars, but seven survive without a better test yet.
  Four change only the clock-gate wake of the tile (`wake | reset` and the
  wake register stuck at 1), which shows only in power or from a random
  start state. One inverts a stage-register bit of tile 5
  (`stage_regs.y_results[98]`), which suggests a y-result bit that no later
  step reads at ten columns and needs checking in the RTL. One lets the
  grid write queue load its free entry on every cycle, and one changes a
  pending-write compare in the grid broadcast unit.
- Clock trees, routing, fill, GDS, the hand-off views (LEF, Liberty,
  netlist, SPEF, SDC of a routed tile), power, IR drop and the full
  `signoff run` of both levels are not done. The project's own scripts for
  the scan flush, the four-state reset simulation, flat timing, clock skew
  and the mirrored-row rules are not written yet.

Documents: doc/plan.rst (the specification), doc/interface.rst (ports,
formats, ordering and reset), doc/design_review.rst (the review table).
