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

The routed tile of run "tile, peak grid", its signed final stage, with SRAM
stacks at the west and east edges, M5 straps red and M6 via rows green.

## Status

**The design is not signed off.** The top's sign-off fails on routing,
DRC, LVS, slack and slew, and of the project's twelve checks flat timing and
the clock figures of both levels fail (below). The other nine pass on both
sign-offs' layouts, netlists and parasitics, the cluster scan flush among
them (16 chains of 3,438 to 3,439 flops).

`make signoff SIGNOFF_ARGS=--record` ran on 27 December from commit
`8b1a8d4`, on the build folder of the runs below, where `make tile` and
`make cluster` found every stage up to date but the top's GDS, pictures and
hand-off views, which it wrote. It ran the two sign-offs side by side, and
the top's counted each tile at 0 W, because its power group read the
tile's folder while the tile's run had emptied it. That top run was
stopped, `make signoff` now runs the tile's sign-off whole before the
top's, and the top's sign-off (`signoff run signoff/fge_cluster.toml -j 8
-D cluster_stage=final --record`) and `make checks` then ran by hand on the
same build from commit `d51e9b1`, the checks beside the sign-off once its
netlist and parasitics were written.

Power and static drop are signed over the workload's saturated phase
(bench FIGUREs `peak_from_ns` to `peak_to_ns`, 14,878.9 to 17,010.1 ns),
and the workload run fails below eight atoms per 20 cycles there. Each SRAM
counts 4 mW in that window, and each tile at the top the power of the
tile's own sign-off run.

**Tile.** Run "tile, peak grid", its final stage (`TILE_SIGN_STAGE=9_final`):
`SIGNOFF PASS fge_tile` with 27 groups passed, setup +14.7 ps and hold
+1.4 ps in both modes at SS, TT and FF, drop 0.35% on VDD and 0.33% on VSS
at the peak's 61.2 mW, routing, LVS and DRC clean
(runs/fge_tile-signoff-peak.txt). Its M5 straps stand every 3.36 um, since
the previous 5.376 um grid read 0.503% at the peak against the 0.4% limit
(runs/tile-ir-trial.rst, Peak power). Its ECO stage stopped with DRT-1231
(no access point for a scan flop's SE pin); it was not run again.

**Top.** Run "cluster, peak grid" on that tile, its final stage
(`CLUSTER_SIGN_STAGE=final`): `SIGNOFF FAIL fge_cluster` with 24 groups
passed and routing, DRC, LVS, slack and electrical failed
(runs/fge_cluster-signoff-peak.txt, tree of commit `d51e9b1`). Passed: the
bench, coverage, mutants, equivalence, gate-level simulation, power
(518.2 mW: the top's cells 28.7 mW and eight tiles at 61.18 mW) and the
drop at the peak, 1.94% on VDD (13.6 mV) and 1.51% on VSS against the
cluster's 2.0%, clocks with port skew, constraints, the grid and
placement. Failed: routing (the route stage's 563 router markers, 460 of
them in the collector's rows at x = 200 to 250 um), DRC (74 errors in
eight rules, M4, M5 and M6 spacing, an M4 bend, V3 and V4 spacing, on the
deck's 439 of 2,193 windows, all in the spine at x = 123 to 222 um, where
the router left markers), LVS (70 shorts, VDD to `_05342_` at a router
marker among them), setup -63.1 ps at SS on 105 endpoints (worst
`atom_distributor.read_pointer[1]` to `atom_distributor.idle`, 16 cells
deep), hold -3.4 ps at SS (tile 3's `force_data[23]` to the collector) and
-5.6 ps at FF, and slew on 13 pins (407 ps against 320 ps at
`force_collector.tail_data[614]`). The top's ECO, which was to repair
these, left 18,810 router markers on the west half of the spine after 15
passes, with setup -101.0 ps and hold -38.7 ps extracted
(runs/cluster-route.rst, ECO of run "cluster, peak grid"), so `make` signs
the final stage; the nine ECO rounds stay in the tree outside the default
build (`CLUSTER_SIGN_STAGE=eco` to `eco9`, each round from the one
before).

The earlier top that printed SIGNOFF PASS (ninth ECO round of run
"cluster, wide M9", r18, runs/fge_cluster-signoff-r18-eco9.txt) took power
and drop over the whole workload run on the previous tile grid, and `make`
no longer builds it.

![top, final stage](runs/fge_cluster_route.png)

The top of run "cluster, peak grid", the final stage that `make` signs, with eight
tiles (blue) in two rows and the top's wires in the spine (M6 green).

## Targets

"Tile sign-off" is the whole sign-off run of run "tile, peak grid" in
`make signoff` (runs/fge_tile-signoff-peak.txt), and "top sign-off" the
whole sign-off run of the final stage of run "cluster, peak grid"
(runs/fge_cluster-signoff-peak.txt). "Checks" are the `make checks` run on
both (runs/fge_tile-checks.txt, runs/fge_cluster-checks.txt). Every run is
listed in runs/index.rst.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Cycles per atom per tile, sustained, bricks in turn | at most 20 | 20.0 | bench, both sign-offs |
| Cycles per atom per tile, tiles on one brick | at most 20 | 20.0 (eight and three tiles) | bench, both sign-offs |
| Atom input to force output, idle | at most 56 cycles | 54 | bench, both sign-offs |
| Mutants caught, tile / cluster | 26 of 30 and 14 of 20 | 28/30, 18/20 and 26/30, 18/20 | mutants group of each sign-off |
| RTL coverage, lines and branches | at least 90% | 100% and 100% at both levels | coverage group |
| Tile cells | 26,000 planned, locked 52,000 | 44,806 synthesized, 49,301 routed | tile sign-off |
| Top cells | 15,000 planned, locked 30,000 (ceiling 1.5 times) | 43,997 synthesized, 47,911 placed, 52,319 in the final stage, fill left out | top sign-off, runs/index.rst |
| Tile outline | about 1.6:1, 52% | 117.9 x 189.3 um, 1.61:1, 54.8% routed | tile sign-off |
| Tile pins | all on the north edge | 442 on M3 and M5 | floorplan check, same run |
| Scan chains per tile | 4, within 10% | 1,469 to 1,470 flops | scan flush, signed tile |
| Scan chains per cluster | 16, within 10%, each a top segment and two tile chains | 3,438 to 3,439 flops, 499 to 500 of them in the top | scan flush, checks |
| M6 reservation | every third track over the tile | 987 of 987 tracks blocked, no tile wire on them and no top M6 shape off them | floorplan check, M6 checks on both signed layouts |
| Tile setup, both modes, SS/TT/FF, extracted | met | +14.7 ps | tile sign-off |
| Tile hold, both modes, SS/TT/FF, extracted | met | +1.4 ps (FF) | tile sign-off |
| Tile clocks: port skew, clock slew at TT | 5% of the period, 60 ps | 20.6 ps, 46.9 ps | tile sign-off |
| Tile slew | Liberty's 320 ps | 318.1 ps at SS | tile sign-off |
| Tile routing, LVS, DRC | clean | clean (0 markers) | tile sign-off |
| SLVT share | at most 25% | 0% at both levels | `level-figures-tile`, `level-figures-cluster`, checks |
| Tile static IR drop | 0.4% (tile share) | 0.35% on VDD (2.42 mV), 0.33% on VSS at the peak; the previous grid read 0.47% and 0.50% there | tile sign-off; runs/tile-ir-trial.rst, Peak power |
| Tile power | at the workload's peak, 4 mW an SRAM | 61.2 mW (SRAMs 32.0 mW, clock 9.0 mW) | tile sign-off |
| Cluster channels, spine | at most 12 um | 10.368 um, spine 44.128 um | floorplan check, checks |
| Cluster setup and hold | met | **missed**: setup -63.1 ps at SS (105 endpoints), hold -3.4 ps at SS and -5.6 ps at FF, on the tile's views. Flat timing: setup -63.1 ps, hold -11.0 ps at SS | top sign-off; flat timing, checks |
| Cluster clocks: port skew | 5% of the period (44.4 ps) | met | top sign-off |
| Cluster slew | Liberty's 320 ps | **missed** on 13 pins, worst 407 ps | top sign-off |
| Cluster routing, LVS, DRC | clean | **missed**: 563 router markers, 70 shorts in LVS; 74 judged DRC errors in eight rules on 439 of 2,193 windows | top sign-off |
| Cluster IR drop and power | 2.0% (cluster share), at the peak | 1.94% on VDD (13.6 mV), 1.51% on VSS; 518.2 mW (the top's cells 28.7 mW, eight tiles at 61.18 mW) | top sign-off |

## Using it

The project needs the `signoff` command, OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7
platform of OpenROAD flow scripts under `$FLOW_HOME`. CI runs `make ci` on
every landing. Its nine steps are the reference model's self-test,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
tile flow through global placement with its checks, the early sign-off of
the placed tile and of the synthesized top, the tile floorplan check on the
placed tile and on a copy with one SRAM turned, which it must reject, and
`flat-timing-gate-rejects`. It ends with one line of totals.
On a clean clone of commit `d51e9b1`, with an empty HOME, `.ci/run`
printed `ci: 9 passed, 0 failed` in 20 minutes on this machine (the
commits after it change documents, run records and signoff/pending).

| Target | What it builds |
|---|---|
| `make tile` | tile synthesis, floorplan, grid, placement, clock tree, routing, fill, and the GDS, picture and views of the signed stage, the final one (`TILE_SIGN_STAGE=10_eco` adds the ECO stage, which stopped on today's tile with DRT-1231 before its router took a DRT-1231 pin's net off and ran again; not run since) |
| `make views` | the tile's hand-off views: abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, GDS |
| `make cluster` | top synthesis, floorplan with eight tiles, grid, supply sources, placement with scan, clock tree, routing, fill, and the GDS, picture and views of the signed stage, the final one; `CLUSTER_SIGN_STAGE=eco` to `eco9` adds that many ECO rounds, each from the one before |
| `make cluster-views` | the top's hand-off views from the signed stage: abstract LEF (signal pins on M4 and M6 on the west and east edges, supply pins on the M9 straps under the bumps, M1 to M8 obstructed), Liberty at SS, TT and FF (one session a corner, the tiles through their own views of that corner), netlist, SPEF, SDC of both modes, GDS |
| `make tile-ir-trial`, `cluster-ir-trial`, `cluster-grid-trial` | the project's own static-drop trials (runs/tile-ir-trial.rst, runs/cluster-ir.rst) |
| `make checks` | the project's own checks (below); `make checks-rejects` shows each one failing on a spoiled input |
| `make signoff` | both levels to GDS and views, `signoff run` of the tile and then of the top, and the project's checks (hours, outside CI); `SIGNOFF_ARGS=--record` writes runs/signoff.csv |
| `make cases` | the bench's test cases, from the reference model |

The top's ECO stage (`flow/cluster_eco.tcl`, `flow/eco_round.tcl`) ran
last at commit `4c35384`, on run "cluster, peak grid", and runs unchanged
with `make cluster CLUSTER_SIGN_STAGE=eco` (later rounds: `eco2` to
`eco9`); the tile's with `TILE_SIGN_STAGE=10_eco`, last run before the
DRT-1231 retry in `eco_round` was written.

`make cluster-views` wrote the top's views from the routed final stage of
run "cluster, peak grid"; no tool has read them back. A stage runs again
only when its inputs change.
`build/` is scratch space and can be a link to a cache folder.

## Project checks

`make checks` runs the project's own checks of what signoff does not
measure, one line each (logs in `build/checks/logs`). They read the
netlists and SPEFs of a sign-off run under `build/signoff/`, or else say
that they read estimates written from the latest database.

| Check | Target |
|---|---|
| Scan flush through every chain (Icarus), each chain's pattern after exactly its traced length and polarity | `scan-flush-tile`, `scan-flush-cluster` |
| Four-state reset (Icarus): no valid, ready or busy output unknown in 200 idle cycles after 3 reset edges | `reset-x-tile`, `reset-x-cluster` |
| Flat timing of the cluster, func and shift at SS and FF | `flat-timing` |
| Utilization and SLVT share | `level-figures-tile`, `level-figures-cluster` |
| Clock skew and insertion delay | `clock-figures-tile`, `clock-figures-cluster` |
| M6 reservation in the routed layouts and the tile abstract | `m6-reservation-tile`, `m6-reservation-cluster` |
| Rows, mirroring, channels, track grid | `cluster-floorplan-check` |

Flat timing reads both levels' netlists in OpenSTA with the top's SPEF and
one tile SPEF for each instance, one session for each mode and corner. It
fails on negative slack, on any unconstrained endpoint (as listed by
`check_setup -verbose`) and on a register that no clock edge reaches. In
shift it prints how many registers lie behind the clock gates and how many
of their endpoints are timed. The shift SDCs of both levels hold `scan_en`
at 1 at the scan flops' SE pins, not at the clock gates, so the 34,120
registers behind 88 gates in the eight tiles are clocked, and 68,240 of
their endpoints timed, on both sign-offs' netlists and parasitics at SS and
FF. `flat-timing-gate-rejects` runs the script on eight five-cell
tiles (tests/cases/flat_timing), which it must reject with `scan_en` held
at the port and pass with the shift SDC. It needs only the platform's
Liberty.

The SLVT bound and the 12 um channel limit are the specification's. The
other bounds are the project's: tile utilization 48% to 56%, the spine at
most 70% full, clock skew at most 44 ps (5% of the period) and insertion at
most 400 ps.

## Open

- The top misses sign-off on its final stage: routing (563 markers), DRC
  (74 errors in the spine), LVS (70 shorts), setup (-63.1 ps), hold
  (-3.4 ps at SS, -5.6 ps at FF) and slew (13 pins), each a row of
  signoff/pending. The ECO round that was to mend them left 18,810 router
  markers on the west half of the spine after 15 passes. Its router had
  stopped twice with DRT-1231, on two pins (`force_collector.east_data[282]`
  SI, `head_data[812]` SE) that stop every ECO start on this layout,
  repairs or none, and `eco_round` then routed again in the same session
  after taking those nets' wires off. Trials outside the flow show that
  each such start begins from the markers of the one before (5,584 at the
  first stop, 12,913 at 10% of the third start), so that retry does not
  serve and is left as written, listed here. Without it, a trial without
  useful skew read 4,181 markers at half its first pass, and one without
  repairs 430 at 70% (runs/cluster-route.rst, ECO trials after the
  sign-off). A third trial, with those nets' wires off before its first
  route and no useful skew, did not stop and read 8,057 markers after its
  first pass and 1,126 after its second; it was stopped there, unfinished.
- The route stage left 563 markers after its ten passes (r18: 238), 460 of
  them in the collector's rows at x = 200 to 250 um; the placement of those
  rows has not been studied.
- Flat timing fails: setup -63.1 ps at SS (the top's own path, as in its
  sign-off), hold -11.0 ps at SS and -5.6 ps at FF in func and in shift.
  No endpoint is unconstrained in either mode. The SS hold miss
  is a tile output (`tiles[2].tile/scan_out[3]` to
  `force_collector.tail_data[590]`) that the tile's SS view reads at
  -1.3 ps: through each pin of four tiles the views read hold from the
  outputs up to 10 ps better than flat, and setup into the control inputs
  20 to 31 ps better. The ECO repairs to margins for that gap
  (`tile_view_margins`); its cause inside the views has not been studied.
- The clock figures miss the project's bounds: tile skew 76.8 ps, cluster
  skew 105.2 ps and insertion 863.0 ps at SS (runs/fge_tile-checks.txt,
  runs/fge_cluster-checks.txt). With the tile's registers about 330 ps
  behind its pin at SS, no tree of the top meets the insertion bound. The
  top's tree balances the tiles against their views' max_clock_tree_path,
  the latest of the tile's registers, and that choice is open.
- `fge_carry_save_multiplier` repeats the carry-save compression of
  `fge_row_compressor`, since the RTL was frozen before they could share a
  module, and `flow/gds.py` and `flow/stream_gds.py` do the same work. The
  `duplicates` tool lists 65 pairs, most in schedule tables that
  `scripts/schedule.py` also computes.
- The tile and the top are 1.7 and 2.9 times their planned cell counts
  (Design plan, Column count), both under the synthesized-netlist ceiling
  of 1.5 times the locked figure.
- The SRAM figures are estimates. fakeram_256x64 has a typical Liberty
  view only and no GDS, and LVS takes it as a black box. Each SRAM counts
  4 mW at the peak, 3.168 mW from its Liberty and 0.832 mW added in the
  sign-off configuration.
- HB4xp67 is allowed for the top's hold repair only, and no other xp cell
  is used. Its pin access has not been studied.
- The ECO's resizer stopped with RSZ-0074 on r18's second round, building
  a buffer tree from the global routes on extracted parasitics, and with
  signal 11 without an incremental route, so the ECO's setup repair only
  sizes cells.
- Mutants pass their bars, and ten survive at the two levels (numbers as
  in `mutants/mutants.csv` of each level's run: the tile sign-off for the
  tile, the top sign-off for the cluster). The nine in the table
  change no record, ready or valid under any input that the specification
  allows. The tenth, cluster 26 (`age_valid_next[1]` of tile 1's sequencer
  stuck at 1 in the logic of `gen_select[83].hit`), is listed by the top
  sign-off and has not been studied.

| Survivor | Why no bench check can catch it |
|---|---|
| Tile clock-gate wake (cluster 8, 91 and 99) | The gate is held open in every cycle, or the `reset` term beside `wake` in its enable is dropped or inverted, so that in reset it opens one edge after the tile's reset stage rises. The gated logic then sees 2 of the 3 minimum reset edges, and every gated register clears in one. Extra open cycles show only in power. |
| Sequencer wake vote (tile 30, tile sign-off) | A constant bit inverted in `wake_next \| wake_votes[entry]` holds bit 1 of `wake_next` at 1, so the clock gate that it enables stays open. Extra open cycles show only in power (read from the RTL, not studied by a run). |
| Column accumulator (tile 106 and 108) | The extra accumulates add products of zero operands or land in an accumulator that the next dot product's first term clears before any read. |
| Bit 2 of `y_results[6]` (ydv_z1_k0) in tile 5 (cluster 16) | The inversion also feeds the register's hold path, so the bit toggles on every edge while held and is back at its stored value when its only reader, the gx dot product, takes it. |
| Pending compare of the grid broadcast (cluster 17) | Bit 0 of tile 6's write credit count stuck at 0 in `credit != 2` gives the same answer for the only counts, 0, 1 and 2. |
| Spare entry of the tile's grid write queue (tile 10) | It is read only when the queue holds two writes, which never happens in place. The top sends a tile at most one write every two cycles, and a write takes two SRAM cycles and never waits, because no atom is queued in a tile while a write is pending there. |

Documents: doc/plan.rst (the specification), doc/interface.rst (ports,
formats, ordering and reset), doc/integration.rst (pins, port budgets, clock
insertion, supply bumps, reset, atom order, hand-off files),
doc/design_review.rst (the review table).
