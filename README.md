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

![routed tile](runs/fge_tile_route.png)

The picture is the routed tile of the run "tile, routed" (runs/index.rst):
SRAM stacks against the west and east edges, logic in the centre channel
and the north band, M5 straps (red) and the M6 via rows of the grid (green).

**Status: not signed off.** The RTL is frozen (doc/plan.rst, RTL freeze).
The tile is routed to GDS with no router marker, and its whole sign-off run
has been made once, with the misses listed below and in signoff/pending.
The top is placed with its scan chains stitched and its clock tree built,
but it has not been routed: its GDS, power, IR drop and whole sign-off run
are not made yet.

## Targets

Figures come from commit `7ac30bb` and its parents, from the run named in
the last column (the runs are in runs/index.rst, the bench runs in tb/).
"Sign-off" is the run of `signoff run signoff/fge_tile.toml` on the routed
tile (runs/fge_tile-signoff.txt).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Cycles per atom per tile, sustained | at most 20 | 20.0 | bench run workload, `signoff --only bench` |
| Cycles per atom per tile, tiles on one brick | at most 20 | 20.0 (eight tiles), 20.0 (three tiles) | bench run workload |
| Atom input to force output, idle | at most 56 cycles | 54 | bench run latency |
| Mutants caught, tile / cluster | 26 of 30 and 14 of 20 | 28/30, 18/20 and 27/30, 18/20 | `signoff --only mutants` |
| RTL coverage, lines and branches | at least 90% | 100% and 100% at both levels | `signoff --only coverage` |
| Tile cells | 26,000 planned, locked 52,000 | 44,814 synthesized, 47,756 routed | run "tile, routed" |
| Top cells | 15,000 planned, locked 30,000 | 43,758 synthesized | cluster synthesis |
| Tile outline | about 1.6:1, 52% | 117.9 x 189.3 um, 1.61:1, 52.5% placed, 54.2% routed | run "tile, routed" |
| Tile pins | all on the north edge | 442 on M3 and M5 | floorplan check |
| Scan chains per tile | 4, within 10% | 1,469 to 1,470 flops | floorplan check |
| Scan chains per cluster | 16, within 10%, each a top segment and two tile chains | 3,303 to 3,305 flops, top segments 494 to 495 | scan flush trace, run "cluster, scan stitched" (older tile views) |
| M6 reservation | every third track over the tile | 987 of 987 tracks blocked | floorplan check |
| Tile setup, both modes, SS/TT/FF, extracted | met | met | sign-off |
| Tile hold, both modes, SS/TT/FF, extracted | met | -3.2 ps at FF (8 of 12,359 endpoints), -0.2 ps at TT | sign-off |
| Tile clocks: port skew, clock slew at TT | 5% of the period, 60 ps | 47.3 ps (1 of 451 port registers), 68.7 ps (8 of 5,878 pins) | sign-off |
| Tile slew | Liberty's 320 ps | 322.6 ps on 2 pins | sign-off |
| Tile routing, LVS | clean | clean (0 markers) | sign-off |
| SLVT share | at most 25% | 0% | run "tile, routed" |
| Cluster channels | at most 12 um | 10.4 um | cluster floorplan check |
| Cluster setup and hold | met | not routed | |
| Tile static IR drop at workload power | 0.4% | 2.31% VDD, 1.98% VSS (worst at the west SRAMs) | sign-off |
| Tile power at the workload | from the bench's workload, 4 mW an SRAM | 67.1 mW, of which SRAMs 56.3 mW (7.0 mW each, see Open) | sign-off |
| Cluster IR drop and power | 2.0% cluster | not routed | |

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
| `make tile` | tile synthesis, floorplan, grid, placement, clock tree, routing, fill, GDS, picture |
| `make views` | the tile's hand-off views: abstract LEF, Liberty at SS, TT and FF (one session a corner), netlist, SPEF, SDC of both modes, GDS |
| `make tile-eco` | repair of the routed tile with the parasitics of its last sign-off run |
| `make cluster` | top synthesis, floorplan with eight tiles, grid, supply sources, placement with scan, clock tree, routing, fill, GDS |
| `make checks` | the project's own checks (below); `make checks-rejects` shows each one failing on a spoiled input |
| `make signoff` | both levels to GDS, `signoff run` of each, and the project's checks (hours, outside CI) |
| `make cases` | the bench's test cases, from the reference model |

`build/` is scratch space and can be a link to a cache folder. Every stage
keeps a hash of its inputs and runs again only when they change.

## Project checks

Beside `signoff`, the project runs its own checks of what signoff does not
measure. `make checks` runs them in turn and prints one line each, with the
logs in `build/checks/logs`. Each check reads the latest stage in
`build/fge_tile` and `build/fge_cluster`, or the final netlist and SPEF of
a sign-off run under `build/signoff/` once one exists. Until then a
netlist and an estimated SPEF are written from the latest database, and the
check says so.

| Check | Target | Reads |
|---|---|---|
| Scan flush, 4 tile chains | `scan-flush-tile` | tile netlist with scan flops, ASAP7 cell and fakeram models |
| Scan flush, 16 cluster chains | `scan-flush-cluster` | cluster and tile netlists |
| Four-state reset, tile | `reset-x-tile` | tile RTL and synthesized netlist |
| Four-state reset, cluster | `reset-x-cluster` | cluster RTL, synthesized cluster with the tile's netlist |
| Flat timing, func and shift at SS and FF | `flat-timing` | both netlists and SPEFs, the cluster's mode SDCs |
| Utilization and SLVT share | `level-figures-tile`, `level-figures-cluster` | latest database of each level |
| Clock skew and insertion delay | `clock-figures-tile`, `clock-figures-cluster` | latest database, func SDC, SPEF once extracted |
| M6 reservation | `m6-reservation-tile`, `m6-reservation-cluster` | routed databases, the tile abstract |
| Rows, mirroring, channels, track grid | `cluster-floorplan-check` | latest cluster database |

The scan flush traces each chain from `scan_out` back to `scan_in`,
counting flops and inversions (SDFH has only QN), then shifts a random
pattern 100 bits longer than the longest chain with `scan_en` at 1 in
Icarus. Each chain must deliver the pattern after exactly its traced
length, with the traced polarity, and at the cluster each chain must hold a
segment of top flops. The four-state simulation starts with every register
and memory unknown, samples `rst_n` low at 3 edges (the specification's
minimum) and holds the inputs idle with data unknown for 200 cycles, in
which no valid, ready or busy output may be unknown. Flat timing reads both
levels' netlists in OpenSTA with the top's SPEF and one tile SPEF for each
instance, one session for each mode and corner, and fails on negative
slack.

The SLVT bound (25% of cells) and the 12 um channel limit are the
specification's. The tile utilization band of 48% to 56% surrounds its 52%
target. Where the specification gives no figure the project sets its own
bounds: the spine at most 70% full, clock skew at most 44 ps (5% of the
period) and insertion at most 400 ps. The count of top wires on the
reserved tracks over the tiles is reported without a bound.

## Open

- The routed tile misses sign-off on hold (-3.2 ps at FF on eight port
  registers, -0.2 ps at TT on one), clock slew at TT (68.7 ps on eight clock
  pins of column 7, against 60), the skew of one port register (47.3 ps
  against 44.4) and the Liberty slew on two pins (322.6 against 320 ps).
  The ECO stage (`make tile-eco`) repairs slew and hold on the routed
  database; its result had not been signed off when these figures were
  taken. The figures are in runs/fge_tile-signoff.txt.
- The tile's static drop is 2.31% on VDD and 1.98% on VSS against its
  0.4% share, worst at the west SRAMs. Each SRAM counted 7.0 mW there in
  place of the specification's 4 mW: `[power] macro_mw` adds 3.87 mW to a
  Liberty share that the sign-off's power run puts at 3.16 mW, not the
  0.13 mW estimated from the tables (power/instances.tsv of that run). The
  grid feeds VDD over 28 and VSS over 32 M6 pin shapes. The addition must
  come down to 0.84 mW, and the M6 via rows and the M5 straps over the
  SRAMs must carry more current before the tile meets its share.
- The sign-off's SRAM figures are estimates: fakeram_256x64 has a typical
  Liberty view only and no GDS (the tile's GDS holds its LEF pins, and LVS
  takes it as a black box).
- The top is not routed. Its last global route overflowed in an 18 um spine
  (runs/cluster-route.rst). The floorplan now takes the first spine of at
  least 24 um, 35.3 um with the frozen tile, and the top has not been run
  through routing with it. The cluster's scan chains were traced on views
  of an older tile. Power, IR drop and the whole sign-off of the top are
  not made, so the cluster grid's drop is not yet measured against its
  2.0% share.
- The project's checks that read routed databases or final netlists of
  the top (flat timing, the cluster's clock figures and M6 count, the
  cluster scan flush) have not run on a routed top. The cluster scan flush
  in Icarus takes over an hour at about 530,000 cells.
- The tile and the top are 1.7 and 2.9 times their planned cell counts
  (doc/plan.rst, Column count). Both are under the synthesized-netlist
  ceiling of 1.5 times the locked figure.
- The carry-save compression of `fge_carry_save_multiplier` repeats the
  one in `fge_row_compressor` line for line; the RTL was frozen before the
  two were made to share one module. Two GDS streaming scripts
  (`flow/gds.py` for the tile and `flow/stream_gds.py` for the top) do
  the same work.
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
- Still open in doc/design_review.rst: S2 (shift-mode
  timing behind the clock gates) waits for the top's sign-off in the shift
  mode; the tile's sign-off timed the shift mode with every setup check met.

Documents: doc/plan.rst (the specification), doc/interface.rst (ports,
formats, ordering and reset), doc/design_review.rst (the review table).
