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

The picture is the routed tile of run "tile, rail-end straps, ECO" (runs/index.rst):
SRAM stacks against the west and east edges, logic in the centre channel
and the north band, M5 straps (red) and the M6 via rows of the grid (green).

**Status: not signed off.** The RTL is frozen (doc/plan.rst, RTL freeze;
one change since, the distributor's brick match, proven equivalent).
The tile is signed off: the whole sign-off run of run "tile, rail-end
straps, ECO" printed `SIGNOFF PASS fge_tile` with 27 groups passed, timing
in both modes at every corner, drop, DRC and LVS among them
(runs/fge_tile-signoff-eco.txt). The project's own tile checks passed but
one: the tile clock skew is 62.7 ps against the project's bound of 44 ps
(runs/fge_tile-checks.txt).
The tile's timing views had no wire parasitics until the views of run r4
were written again: the
views stage extracted the routed tile but wrote the views before reading
the SPEF back, and `extract_parasitics` alone annotates no timing, so the
tile's clock insertion read 248.1 ps at SS where its wires give 340.7 ps
(runs/cluster-clock-tree.rst, The tile views' wires). The views now read
their SPEF back and stop on any loaded driver left without parasitics.
Every run of the top before run r12 was balanced and timed on the old
views. Run r12 ("cluster, wired tile views") took the top again from
synthesis on the new views; its router left 1,842 markers after six
passes, 1,269 of them within 10 um of the west ports, on rows that hold
repair had filled: each west input needs 60 to 80 ps of hold delay under
5% OCV against its port budget, which came to five or six BUFx2 a port.
Runs r14 to r17 took the top from placement again on the same synthesis:
r14 ("cluster, scan enable tree") with hold repair on the kit's hold
buffer and a scan enable tree (376 router markers after ten passes), r16
("cluster, pin-edge straps") with the spine's M5 pairs on the tile's own
strap places and a padded legalizer (214), and r17 ("cluster, strap step
2") with a pair on every second of those places: its ten router passes
ended with no marker (runs/cluster-route.rst, Packed patches, Straps on the
pin edge, Strap stacks). The whole sign-off run of r17's final stage (no
ECO) found the layout clean in routing, DRC (on the 439 of the die's 2,193
windows that the deck draws) and LVS, and printed SIGNOFF FAIL
on four counts (runs/fge_cluster-signoff.txt): the drop, 2.14% on VDD and
2.34% on VSS against the cluster's 2.0% (r16's grid: 1.79% and 1.64%),
worst midway between the halved pairs where the top's clock buffers draw
most (runs/cluster-ir.rst, Strap pairs on every second place), and three
pending rows that no longer fail and must go; open are setup (-94.7 ps),
hold (-27.0 ps), slew (1,507 pins) and the record. The ECO stage on r17
is described in runs/cluster-route.rst, ECO of r17. The top is not signed
off.

![top, final stage](runs/fge_cluster_route.png)

The top's final stage of run "cluster, strap step 2" (r17), the first
route of the top with no router marker: eight tiles (blue) in two rows, the
spine between them filled with the top's wires (M6 green), few of them over
the tiles, and a little logic in the channels beside the spine.

## Targets

Figures come from the run named in the last column (the runs are in
runs/index.rst, the bench runs in tb/). "Sign-off" is the whole run of
`signoff run signoff/fge_tile.toml` on the ECO stage of run "tile,
rail-end straps, ECO" (runs/fge_tile-signoff-eco.txt).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Cycles per atom per tile, sustained | at most 20 | 20.0 | bench run workload, sign-off |
| Cycles per atom per tile, tiles on one brick | at most 20 | 20.0 (eight tiles), 20.0 (three tiles) | bench run workload |
| Atom input to force output, idle | at most 56 cycles | 54 | bench run latency |
| Mutants caught, tile / cluster | 26 of 30 and 14 of 20 | 28/30, 18/20 and 27/30, 18/20 | `signoff --only mutants` |
| RTL coverage, lines and branches | at least 90% | 100% and 100% at both levels | `signoff --only coverage` |
| Tile cells | 26,000 planned, locked 52,000 | 44,814 synthesized, 49,244 routed, 49,263 after the ECO | run "tile, rail-end straps", ECO |
| Top cells | 15,000 planned, locked 30,000 (ceiling 1.5 times) | 43,997 synthesized, 45,944 placed, 49,046 routed with fill left out | run "cluster, strap step 2" (r17) |
| Tile outline | about 1.6:1, 52% | 117.9 x 189.3 um, 1.61:1, 52.5% placed, 54.8% routed | run "tile, rail-end straps" |
| Tile pins | all on the north edge | 442 on M3 and M5 | floorplan check |
| Scan chains per tile | 4, within 10% | 1,469 to 1,470 flops | floorplan check |
| Scan chains per cluster | 16, within 10%, each a top segment and two tile chains | top segments of 498 to 499 flops and one end flop beside the scan_out port | place log of the top |
| M6 reservation | every third track over the tile | 987 of 987 tracks blocked, no tile wire on them | floorplan check, `m6-reservation-tile` |
| Tile setup, both modes, SS/TT/FF, extracted | met | met, +13.2 ps | sign-off |
| Tile hold, both modes, SS/TT/FF, extracted | met | met, +8.3 ps after the ECO; 0.5 ps short before it (runs/fge_tile-signoff.txt) | sign-off |
| Tile clocks: port skew, clock slew at TT | 5% of the period, 60 ps | 13.5 ps, 41.7 ps | sign-off |
| Tile slew | Liberty's 320 ps | 268 ps at SS | sign-off of run "tile, clock fixes" (passed again on run "tile, rail-end straps") |
| Tile routing, LVS, DRC | clean | clean (0 markers) | sign-off |
| SLVT share | at most 25% | 0% | `level-figures-tile` |
| Cluster channels, spine | at most 12 um | 10.4 um, spine 44.1 um | `cluster-floorplan-check` on run "cluster, spine straps 5.4" |
| Cluster setup and hold | met | setup -94.7 ps at SS (396 endpoints), hold -27.0 ps at FF (134 endpoints), on the final stage of r17 with no router marker and no ECO; not met | sign-off of run "cluster, strap step 2" (r17) (runs/fge_cluster-signoff.txt); flat timing last on r14 (runs/fge_cluster-checks.txt) |
| Cluster routing, LVS, DRC | clean | clean: no router marker, no short, no judged DRC error on the deck's 439 of 2,193 windows | sign-off of the final stage of run "cluster, strap step 2" (r17) (runs/fge_cluster-signoff.txt) |
| Tile static IR drop at workload power | 0.4% | 0.346% (2.42 mV worst, VDD 0.35%, VSS 0.34%) | sign-off |
| Tile power at the workload | from the bench's workload, 4 mW an SRAM | 42.9 mW, of which SRAMs 32.0 mW and clock 4.4 mW | 42.9 mW in the sign-off; the split from run "tile, clock fixes" |
| Cluster IR drop and power | 2.0% cluster | 2.14% VDD (15.0 mV), 2.34% VSS (16.4 mV), 367.6 mW; not met. r16's grid, every tile strap place: 1.79% / 1.64% | sign-off of the final stage of run "cluster, strap step 2" (r17) (runs/fge_cluster-signoff.txt); r16: runs/fge_cluster-signoff-r16.txt |

## Using it

The tools the project needs are the `signoff` command (the project's
sign-off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the ASAP7 platform of OpenROAD flow
scripts under `$FLOW_HOME`.

The test command, run by CI on every landing, is:

    make ci

It runs the reference model's self-test,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
tile flow through global placement with its checks, the early sign-off of the
placed tile and of the synthesized top, and the tile floorplan check, once on
the placed tile and once on a copy with one SRAM turned, which it must reject.
It ends with one line of totals. On a clean clone of commit `3b96413`, with
an empty HOME, it printed `ci: 8 passed, 0 failed` on this machine, beside
the top's ECO stage (the later commits change documents, the sign-off's
pending rows and the ECO stage's router reports, none of which CI runs).

Other targets:

| Target | What it builds |
|---|---|
| `make tile` | tile synthesis, floorplan, grid, placement, clock tree, routing, fill, ECO, GDS, picture |
| `make views` | the tile's hand-off views: abstract LEF, Liberty at SS, TT and FF (one session a corner), netlist, SPEF, SDC of both modes, GDS |
| `make tile-ir-trial` | the project's own static-drop trial of a tile grid on the placed tile (runs/tile-ir-trial.rst) |
| `make cluster-ir-trial` | the project's own static-drop trial of the cluster grid on a cluster database, tiles at their sign-off power (runs/cluster-ir.rst) |
| `make cluster` | top synthesis, floorplan with eight tiles, grid, supply sources, placement with scan, clock tree, routing, fill, ECO, GDS |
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

- The top is not signed off. The whole sign-off run of r17's final stage
  (runs/fge_cluster-signoff.txt, 8,663 s on three jobs) printed SIGNOFF
  FAIL: `ir` fails (2.14% VDD, 2.34% VSS against 2.0%) with no pending row
  for it when it ran, and `routing`, `drc` and `lvs` failed only on their
  pending rows, under which nothing failed any more; open: `slack` (setup
  -94.7 ps on 396 endpoints, the distributor's `grid_sum2` paths; hold
  -27.0 ps at FF, `rst_n` into `config_decoder`, 134 endpoints),
  `electrical` (slew over 320 ps on 1,507 pins at SS, the worst 512 ps) and
  `record`. Power 367.6 mW. Of the project's own checks, the M6
  reservation and the floorplan check passed on r17's final stage, flat
  timing and the clock figures failed on it (below;
  runs/fge_cluster-checks.txt); the scan flush was not run on r17.
- The drop: r17's grid (spine pairs on every second tile strap place)
  routes clean and fails the drop; r16's (every place) held the drop
  (1.79% / 1.64%) and left 214 router markers at the pairs' stacks. The
  worst nodes stand midway between pairs at the top's clock spots: the
  nine balance stages of the register tree side by side at x = 71 to
  74 um, and the collector's `tail_data` leaf buffers and flops on the
  spine's top row (runs/cluster-ir.rst, Strap pairs on every second place).
  The sign-off's drop needs a routed database (on r17's placed database it
  stopped: "extraction found no routed net"), and the project's own trial
  under-reads it by 0.36 to 1.29 points, so a grid change is judged only
  after a route. Not tried yet: the balance stages spread along the trunk
  instead of side by side, and pairs on every place only over the spine's
  clock spots and top and bottom rows.
- The ECO stage on r17 (runs/cluster-route.rst, ECO of r17): the first run
  stopped in its router's first pass with DRT-1231, where a wire kept from
  the route stage ended on a scan flop's pin strip at a worker edge, 9 nm
  from the pin's access point; the stage now routes every signal net again.
  It also put two more repeaters and four balance stages on the tiles'
  clock trunk, which the tree stage had already buffered; it now leaves a
  buffered trunk alone. Its third run routed every net from the
  database's guides and was stopped after six router passes (45,899 to
  4,216 markers, 25 minutes a pass, most markers on M2), with no
  database: r17 has no ECO stage, GDS of one or sign-off of one. The
  repairs' estimate before routing: 935 buffers, hold +5.0 ps, setup
  -46.8 ps.
- The stages of run r16 ("cluster, pin-edge straps") are stale against
  the grid stage's script since r17's grid became the flow's. Its final
  stage's whole sign-off run (runs/fge_cluster-signoff-r16.txt) printed
  SIGNOFF OPEN with 24 groups passed; open: `routing` (216 markers), `drc`
  (38 errors), `lvs` (28 shorts), `slack`, `electrical` and `record`.
- The hold buffer HB4xp67 is allowed for the top's hold repair only
  (tree and ECO stages); no other xp cell is used. Its pin access was not
  studied apart from the router's result on r14.
- The project's flat timing and cluster clock figures fail on r17's final
  stage (runs/fge_cluster-checks.txt). Flat timing counts the port budgets
  from the top's own registers, as the top's sign-off does, and reads setup
  -94.7 ps at SS and hold -25.9 ps at SS and -27.0 ps at FF, each on the
  same path and with the same figure as the top's sign-off. The top's tree
  balances the tiles against their views' max_clock_tree_path, the latest
  of the tile's registers, so the tile's registers stand earlier on
  average than the top's; that choice is open. The top's register tree
  spreads 738.6 to 822.1 ps at SS (skew 83.5 ps against the project's
  44 ps, insertion 822.1 ps against its 400 ps; r14: 86.0 ps and
  796.3 ps); with the tile's own registers 340.7 ps behind its pin at SS,
  the insertion bound cannot be met by this tree.
- The tile's abstract changed after its sign-off run (the supply strips
  written as pads and pieces, the same metal); the tile's sign-off reads
  its database and GDS, not the abstract.
- The project's clock check (`clock-figures-tile`) fails on the tile: the
  flops' insertion spreads from 314.1 to 376.7 ps, 62.7 ps against the
  project's bound of 44 ps, on the SS parasitics of the tile's sign-off
  (runs/fge_tile-checks.txt). Sign-off's port skew (13.5 ps) and clock
  slew are within their limits. The other tile checks passed on the same
  tile.
- The tile of run "tile, rail-end straps" was built by `make tile RUN=r4`
  (the synthesized netlist copied from `build/fge_tile`, where it was
  unchanged), and its ECO, GDS, picture and views by
  `build/fge_tile/r4/run_eco.sh` with the same commands as the stages that
  then joined the chain; its sign-off runs used
  `-D tile_out=build/fge_tile/r4`. A plain `make tile` rebuilds it.
- The sign-off's SRAM figures are estimates: fakeram_256x64 has a typical
  Liberty view only and no GDS (the tile's GDS holds its LEF pins, and LVS
  takes it as a black box). Each SRAM counts 4.0 mW at the workload, 3.16 mW
  from its Liberty and 0.84 mW added in the configuration.
- On the final stage of run r14 the M6 reservation check (51 top M6
  shapes over the tiles, all on reserved tracks) and the floorplan check
  passed, and so did the cluster scan flush on its netlist with the
  tile's (16 chains of 3,438 to 3,439 flops, the scan enable tree in)
  (runs/fge_cluster-checks.txt).
- The tile's final and ECO stage stamps are stale against
  `flow/finish.tcl` and `flow/eco_round.tcl` (a procedure split and an
  optional pass bound, which leave the tile's result as it was, and the
  freeing of resized cells in legalization, which the tile's ECO has not
  run with) and against `flow/final.tcl` and `flow/eco.tcl` (their stage
  reports now read the SPEF back), so a plain `make tile` runs those
  stages again.
- The stages of run "cluster, pin bands" (r8) and run r11 were made on
  the tile views without wires and before later flow changes; `make
  cluster RUN=r8` or `RUN=r11` would run them again; run r12 was made
  before the port-corner changes and run r13 before the scan enable tree.
  Run r14 ran under `make` from its floorplan to GDS (`make cluster-final
  cluster-gds cluster-route-image RUN=r14 CLUSTER_SIGN_STAGE=final` with
  the tile of run r4), on the synthesis output of r12's folder, whose
  stage inputs are the same. Run r13's detailed route was stopped after
  two passes and left no database. The tile's views of run r4 were written again by the views stage's commands
  outside `make`, since the tile's ECO stage's stamp is stale (below).
- The tile and the top are 1.7 and 2.9 times their planned cell counts
  (doc/plan.rst, Column count). Both are under the synthesized-netlist
  ceiling of 1.5 times the locked figure.
- The carry-save compression of `fge_carry_save_multiplier` repeats the
  one in `fge_row_compressor` line for line; the RTL was frozen before the
  two were made to share one module. Two GDS streaming scripts
  (`flow/gds.py` for the tile and `flow/stream_gds.py` for the top) do
  the same work. The `duplicates` tool lists 65 pairs in the tree, most of
  them in the schedule tables that `scripts/schedule.py` also computes.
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
  timing behind the clock gates) waits for a signed-off top in the shift
  mode. The tile's sign-off timed the shift mode with every check met; the
  top's sign-off of run r14 met every shift setup check and missed shift
  hold by up to 6.3 ps (SS) before any ECO (run r12: 30.5 ps).

Documents: doc/plan.rst (the specification), doc/interface.rst (ports,
formats, ordering and reset), doc/design_review.rst (the review table).
