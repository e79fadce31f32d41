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

The design is not signed off. One `make signoff` from a clean checkout of
the current flow (run "closure rounds", commit `d394a62`,
runs/closure-rounds.rst) printed `SIGNOFF PASS fge_tile`, and its top
sign-off failed on one item alone: a pending row, `fge_cluster:slack`,
that had stood for the run before and had nothing left to fail under it.
The same layout, signed again after the row was removed (commit
`11a5a09`), printed `SIGNOFF PASS fge_cluster` with 28 groups passed,
but in a second sign-off run by hand, not in one `make signoff`. The
project's clock figures miss their own bounds at both levels, and stand in
signoff/pending with three trials at each level.

That run took the top through three ECO rounds (`make cluster-closed`),
and the third, which it signed, meets setup by 0.5 ps at SS and hold by
4.6 ps at FF; flat timing passed on it, and `make checks` failed only the
clock figures of both levels.

Power and static drop are signed over the workload's saturated phase
(bench FIGUREs `peak_from_ns` to `peak_to_ns`, 14,878.9 to 17,010.1 ns),
and the workload run fails below eight atoms per 20 cycles there. Each SRAM
counts 4 mW in that window, and each tile at the top the power of the
tile's own sign-off run.

**Tile.** Run "tile, peak grid", its final stage (`TILE_SIGN_STAGE=9_final`),
which run "closure rounds" made again byte for byte: `SIGNOFF PASS
fge_tile`, setup +14.7 ps and hold +1.4 ps in both modes at SS, TT and FF,
drop 0.35% on VDD and 0.33% on VSS at the peak's 61.2 mW, routing, LVS and
DRC clean (runs/fge_tile-signoff-closure-rounds.txt). Its M5 straps stand
every 3.36 um, since the previous 5.376 um grid read 0.503% at the peak
against the 0.4% limit (runs/tile-ir-trial.rst, Peak power). Its ECO stage
stopped with DRT-1231 (no access point for a scan flop's SE pin); it was
not run again.

**Top.** Run "closure rounds" on that tile, its third ECO round (`eco3`,
the round that `make cluster-closed` named): `SIGNOFF PASS fge_cluster` with 28 groups passed once the stale row was removed (runs/fge_cluster-signoff-closure-rounds-rerun.txt). Setup +0.5 ps and
hold +4.6 ps in both modes at SS, TT and FF, slew within Liberty's limit,
routing, LVS and DRC clean, drop 1.93% on VDD (13.5 mV) and 1.41% on VSS
(9.9 mV) at the peak's 517.8 mW, eight tiles at 61.18 mW.

Rounds beyond the third stay in the tree outside `make signoff`
(`CLUSTER_SIGN_STAGE=eco4` to `eco9`, each from the one before). The ninth
round of run "cluster, wide M9" (r18) ran at commit `50c259a` and the ECO
of run "cluster, peak grid" at commit `4c35384`, and `make` no longer
builds those layouts.

![top, third ECO round](runs/fge_cluster_route.png)

The top of run "closure rounds" after its third ECO round, with eight tiles
(blue) in two rows and the top's wires in the spine (M6 green, M5 red).

## Targets

"Tile sign-off" is the tile's sign-off in run "closure rounds"
(runs/fge_tile-signoff-closure-rounds.txt), on the layout of run "tile,
peak grid". "Top sign-off" is the sign-off of the third ECO round of run
"closure rounds" after the stale pending row was removed
(runs/fge_cluster-signoff-closure-rounds-rerun.txt); the run's own
sign-off of the same layout differs only in that row
(runs/fge_cluster-signoff-closure-rounds.txt). "Checks" are that run's
`make checks` (runs/fge_tile-checks.txt, runs/fge_cluster-checks.txt).
Every run is listed in runs/index.rst.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Cycles per atom per tile, sustained, bricks in turn | at most 20 | 20.0 | bench, both sign-offs |
| Cycles per atom per tile, tiles on one brick | at most 20 | 20.0 (eight and three tiles) | bench, both sign-offs |
| Atom input to force output, idle | at most 56 cycles | 54 | bench, both sign-offs |
| Mutants caught, tile / cluster | 26 of 30 and 14 of 20 | 28/30, 18/20 and 26/30, 18/20 | mutants group of each sign-off |
| RTL coverage, lines and branches | at least 90% | 100% and 100% at both levels | coverage group |
| Tile cells | 26,000 planned, locked 52,000 | 44,806 synthesized, 49,301 routed | tile sign-off |
| Top cells | 15,000 planned, locked 30,000 (ceiling 1.5 times) | 43,985 synthesized, 46,570 placed, 51,644 in the third ECO round, fill left out | top sign-off, runs/index.rst |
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
| Cluster setup and hold | met | setup +0.5 ps at SS, hold +4.6 ps at FF, on the tile's views. Flat timing: setup +0.5 ps at SS, hold +11.5 ps at SS and +4.6 ps at FF, both modes | top sign-off; flat timing, checks; runs/closure-rounds.rst |
| Cluster clocks: port skew | 5% of the period (44.4 ps) | met | top sign-off |
| Cluster slew | Liberty's 320 ps | met | top sign-off |
| Cluster routing, LVS, DRC | clean | clean (0 markers, no short, no DRC error) | top sign-off |
| Cluster IR drop and power | 2.0% (cluster share), at the peak | 1.93% on VDD (13.5 mV), 1.41% on VSS (9.9 mV); 517.8 mW (eight tiles at 61.18 mW) | top sign-off |

## Using it

The project needs the `signoff` command, OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7
platform of OpenROAD flow scripts under `$FLOW_HOME`. CI runs `make ci` on
every landing. Its ten steps are the reference model's self-test,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
tile flow through global placement with its checks, the early sign-off of
the placed tile and of the synthesized top, the tile floorplan check on the
placed tile and on a copy with one SRAM turned, which it must reject,
`flat-timing-gate-rejects`, and `eco-closure-rejects` (the top's ECO
closure test on four reports in tests/cases/eco_closure: it must close on
one, not on a setup or a hold miss, and stop on a garbled or missing
report). It ends with one line of totals.
On a clean clone of commit `d394a62`, with an empty HOME, `.ci/run`
printed `ci: 10 passed, 0 failed` in 19 minutes on this machine.

| Target | What it builds |
|---|---|
| `make tile` | tile synthesis, floorplan, grid, placement, clock tree, routing, fill, and the GDS, picture and views of the signed stage, the final one (`TILE_SIGN_STAGE=10_eco` adds the ECO stage, which stopped on today's tile with DRT-1231; not run since) |
| `make views` | the tile's hand-off views: abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, GDS |
| `make cluster` | top synthesis, floorplan with eight tiles, grid, supply sources, placement with scan, clock tree, routing, fill, one ECO round, and the GDS, picture and views of the signed stage, that round; `CLUSTER_SIGN_STAGE=final` signs the final stage, and `eco2` to `eco9` add later rounds, each from the one before |
| `make cluster-views` | the top's hand-off views from the signed stage: abstract LEF (signal pins on M4 and M6 on the west and east edges, supply pins on the M9 straps under the bumps, M1 to M8 obstructed), Liberty at SS, TT and FF (one session a corner, the tiles through their own views of that corner), netlist, SPEF, SDC of both modes, GDS |
| `make tile-ir-trial`, `cluster-ir-trial`, `cluster-grid-trial` | the project's own static-drop trials (runs/tile-ir-trial.rst, runs/cluster-ir.rst) |
| `make tile-clock-trial`, `cluster-clock-trial` with `CLOCK_TRIAL=NAME` | trials of the clock stage and its global route on the signed run's placement (runs/tile-clock-trials.rst, runs/cluster-clock-trials.rst) |
| `make checks` | the project's own checks (below); `make checks-rejects` shows each one failing on a spoiled input |
| `make signoff` | both levels to GDS and views: `signoff run` of the tile beside the top's build, the top's ECO rounds until one closes timing with 1.0 ps to spare on its own extracted parasitics (`make cluster-closed`: `eco`, `eco2`, `eco3` at most), the top's sign-off of that round with its views and the cluster's scan flush beside it, and the project's other checks (outside CI; 4 h 33 min in run "closure rounds"); `SIGNOFF_ARGS=--record` writes runs/signoff.csv |
| `make cases` | the bench's test cases, from the reference model |

The top's ECO stage (`flow/cluster_eco.tcl`, `flow/eco_round.tcl`,
`flow/eco_attempts.sh`) runs in `make cluster` (later rounds: `eco2` to
`eco9`). A start whose router stops with DRT-1231 lists the pins' nets and
ends, and the next start, in a new session, takes those nets' wires off
before its first route (at most three starts). In run "closure rounds"
the first start of each of its three rounds routed to no marker. The tile's ECO
runs with `TILE_SIGN_STAGE=10_eco` and stops on DRT-1231 without a
restart.

The top's views of run "closure rounds" were written from its third ECO
round by `make signoff`; no tool has read them back. A stage runs again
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

- The top's rounds work to a fraction of a ps: setup +0.5 ps at SS and
  hold +4.6 ps at FF in run "closure rounds", and `make cluster-closed`
  found no round that closed at its 1.0 ps margin, so it named the last.
  Its placement read -13.4 ps where run "clean rebuild" read -5.2 ps, and
  -67.7 ps at the final stage.
- `port_hold_delays` (flow/cluster_setup.tcl) checks a port's setup slack
  before it inserts its HB4xp67, not with the cell at the net's real load.
  Behind `grid_in_tdest[1]` (six loads, 9 fF) the cell took 223 to 233 ps
  at SS, and the ECO rounds took it out, put it back and made it a BUFx2
  in turn (runs/closure-rounds.rst). The flow was not changed after that
  run.
- The drop stands 0.07 points under the limit on VDD (1.93%). The twelve
  extra spine pairs stand where the drop trial of the placement of run
  "cluster, spine pairs" read over 1.8% (`spine_extra_pairs`), and were
  not placed again for this placement.
- The clock figures miss the project's own bounds: cluster skew 65.2 ps
  and insertion 801.7 ps at SS against 44 ps and 400 ps, and tile skew
  76.8 ps (runs/fge_cluster-checks.txt, runs/fge_tile-checks.txt). With the
  tile's registers 348 ps behind its pin at SS, no tree of the top meets
  the insertion bound. The top's routed clock wires added about 26 ps of
  spread in the west half after the clock stage in run "clean rebuild",
  where the global route stage takes the clock nets' spacing rules off
  (runs/cluster-clock-trials.rst). The tile's trial branch_delay reads
  41.7 ps at global route and has not been routed
  (runs/tile-clock-trials.rst). Both stand in signoff/pending.
- The clock trial scripts are the clock stage scripts with their changes,
  so most of their lines repeat those of `flow/cts.tcl` and
  `flow/cluster_cts.tcl`.
- The global route stage's setup repair runs without buffer removal: with
  it the incremental route stopped at the resizer's first move with
  GRT-0228 (an edge usage wrapped below zero). The cause in the router was
  not traced.
- The tile's views read paths across a tile's edge more kindly than flat
  timing (hold from the outputs up to 10 ps, setup into the control inputs
  20 to 31 ps on run "cluster, peak grid"), and the cause is measured
  (runs/tile-view-gap.rst): write_timing_model sets the views SDC's
  derates aside, the views are written with a perfect edge at every pin,
  and the clk pin is one lumped load. The views in the flow are unchanged,
  so the top's repairs work to margins at the tiles' pins
  (`tile_view_margins`); flat timing passes on the signed layouts, and
  whether the sign-off takes an early and a late view of one corner has
  not been tried.
- `fge_carry_save_multiplier` repeats the carry-save compression of
  `fge_row_compressor`, since the RTL was frozen before they could share a
  module, and `flow/gds.py` and `flow/stream_gds.py` do the same work. The
  `duplicates` tool lists 69 pairs, most in schedule tables that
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
