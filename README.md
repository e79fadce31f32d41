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
| Cycles per atom per tile, tiles on one brick | at most 20 | 20.0 (eight tiles), 20.0 (three tiles) | bench run workload |
| Atom input to force output, idle | at most 56 cycles | 54 | bench run latency |
| Mutants caught, tile / cluster | 26 of 30 and 14 of 20 | 28/30, 18/20 and 27/30, 18/20 | `signoff --only mutants` |
| RTL coverage, lines and branches | at least 90% | 100% and 100% at both levels | `signoff --only coverage` |
| Tile cells | 26,000 planned, locked 52,000 | 44,288 placed (44,814 synthesized) | run "tile, Booth carry-save" |
| Top cells | 15,000 planned, locked 30,000 | 43,758 synthesized | cluster synthesis |
| Tile outline | about 1.6:1, 52% | 117.9 x 189.3 um, 1.61:1, 52.5% | run "tile, Booth carry-save" |
| Tile pins | all on the north edge | 442 on M3 and M5 | floorplan check |
| Scan chains per tile | 4, within 10% | 1,404 to 1,405 flops | floorplan check |
| Scan chains per cluster | 16, within 10%, each a top segment and two tile chains | 3,303 to 3,305 flops, top segments 494 to 495 | scan flush trace, run "cluster, scan stitched" |
| M6 reservation | every third track over the tile | 1,075 of 1,075 tracks blocked (placed) | floorplan check |
| Tile setup at SS, placed | slack at least -44 ps (placement target) | -13.6 ps | run "tile, Booth carry-save" |
| Tile hold at FF, placed estimate | met | -11.3 ps | same run |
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

It runs the model's own checks,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
tile flow through global placement with its checks, the early sign-off of the
placed tile and of the synthesized top, and the tile floorplan check, once on
the placed tile and once on a copy with one SRAM turned, which it must reject.
It ends with one line of totals.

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

- Tile timing at placement meets its target of -44 ps with -13.6 ps at SS.
  About 30 endpoints still miss by up to 14 ps, in the basis unit's shared
  multiplier and the grid write queue's load enable
  (runs/tile-place-rtl-paths.rst). The scan chain and M6 figures above are
  from the run "tile, two-stage basis" and were not measured again on the
  smaller tile.
- The tile is 1.7 times and the top 3 times its planned cell count
  (runs/tile-place-outline.rst). Both are under the synthesized-netlist
  ceiling of 1.5 times the locked figure.
- The cluster placement in runs/ rests on an abstract of an earlier tile
  written outside the flow; the flow now writes its own views
  (`make tile-views`).
- Mutants pass their bars, and nine survive at the two levels (numbers as
  in `mutants/mutants.csv` of each level's run). None of them changes a
  record, a ready or a valid under any input that the specification
  allows, so no bench check can catch them:
  - Tile clock-gate wake (cluster 8, 91 and 99). The mutants hold the tile
    gate open in every cycle, or drop or invert the `reset` term of
    `wake | reset`, so that in reset the gate follows the wake register
    alone and opens one edge after the tile's reset stage rises. At the
    minimum reset of 3 edges the gated logic then sees 2 reset edges
    instead of 3, and every gated register clears in one. Extra open
    cycles load nothing that an output reads. They show only in power,
    which is not visible at the ports.
  - Bank term of the tile's activity flag (tile 26). Without the bank
    enables and the write phase, the gate is still held open through every
    bank cycle by the atom queue head, the write queue head, the
    sequencer's own activity and `write_done`.
  - Column accumulator (tile 106 and 108). The extra accumulates, in reset
    or between dot products, add products of zero operands or land in an
    accumulator that the next dot product's first term clears before any
    read.
  - Bit 2 of `y_results[6]` (ydv_z1_k0) in tile 5 (cluster 16). The
    inversion also feeds the register's own hold path, so the bit toggles
    on every edge while held. Its only reader, the gx dot product, takes it
    at a fixed distance from the store at which the bit is back at its
    stored value. An inversion seen only by the reader fails every run.
  - Pending compare of the grid broadcast (cluster 17). Bit 0 of tile 6's
    write credit count is stuck at 0 in `credit != 2`. The count only holds
    0, 1 or 2, for which the compare gives the same answer.
  - Spare entry of the tile's grid write queue (tile 10). A node index bit
    of the spare entry is inverted, and the spare is read only when the
    queue holds two writes. The top sends a tile at most one write every
    two cycles, a write takes two SRAM cycles and never waits, because no
    atom is queued in a tile while a write is pending there. The queue
    therefore never holds two writes. The tile's interface allows two
    writes back to back and writes that yield to atom reads, which only a
    bench on the tile's own ports could reach. The tile is tested in place.
- Clock trees, routing, fill, GDS, the hand-off views (LEF, Liberty,
  netlist, SPEF, SDC of a routed tile), power, IR drop and the full
  `signoff run` of both levels are not done. The project's own scripts for
  the scan flush, the four-state reset simulation, flat timing, clock skew
  and the mirrored-row rules are not written yet.

Documents: doc/plan.rst (the specification), doc/interface.rst (ports,
formats, ordering and reset), doc/design_review.rst (the review table).
