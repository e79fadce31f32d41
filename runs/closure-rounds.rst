Closure rounds
==============

Run "closure rounds" is ``make signoff SIGNOFF_ARGS=--record`` on a fresh
clone of commit ``d394a62`` with an empty build folder, on 28 and 29
December from 22:02. Its make takes the top through ECO rounds until one
closes timing on its own extracted parasitics with 1.0 ps to spare, at
most three (``make cluster-closed``), and signs that round. It ran the
tile's sign-off beside the top's build, the top's views and the cluster's
scan flush beside the top's sign-off, then ``make checks`` for the rest.
The clone had no lock beside it, so the sign-off's ``lock`` group was not
applicable in both runs. The make ended at 02:35 with exit status 2.

The tile
--------

The tile's stages took 51 minutes, and their output is the signed tile of
run "tile, peak grid" byte for byte once more (``9_final.def``,
``fge_tile.v``, its abstract and its three Liberty views; the GDS differs
only in its header's date). Its sign-off printed ``SIGNOFF PASS fge_tile:
26 passed`` with the figures of that run: setup +14.7 ps, hold +1.4 ps,
61.18 mW (fge_tile-signoff-closure-rounds.txt).

The top
-------

The first placement with the port registers set down in name order
(commit ``f8a38cb``):

=================== ============================== ==============================
Stage               run "clean rebuild"            run "closure rounds"
=================== ============================== ==============================
placement           -5.2 ps (TNS -5.2), +8.0 ps    -13.4 ps (TNS -79.0), +8.0 ps
clock tree          -17.2 ps (-446.2), +5.1 ps     -42.3 ps (-1,825.9), +5.0 ps
global route        -0.1 ps (-0.1), +8.7 ps        -26.5 ps (-86.1), +10.0 ps
detailed route      0 markers, 8 passes, 45 min    0 markers, 7 passes, 34 min
final, extracted    -15.0 ps (-150.0), +0.9 ps     -67.7 ps (-828.8), +0.1 ps
ECO, extracted      -13.1 ps (-104.8), -3.5 ps     -11.4 ps (-29.4), -5.7 ps
eco2, extracted     -2.1 ps (-4.3), +5.5 ps        -58.5 ps (-657.9), +5.3 ps
eco3, extracted     +2.8 ps (0), +5.5 ps           +0.5 ps (0), +4.7 ps
top cells, eco3     51,982                         51,644
=================== ============================== ==============================

Setup is at SS and hold at FF (SS with ideal clocks at placement). The
route stage ran on twelve threads beside the tile's sign-off.

The rounds turned on one input. At the global route stage,
``port_hold_delays`` put an HB4xp67 delay cell behind the port buffer of
``grid_in_tdest[1]``, ahead of all six of its loads. It had checked that
the port's setup paths kept 100 ps of slack before the insertion, but the
cell drives 9 fF there, with 159 to 178 ps of slew, and takes 223 to
233 ps at SS: the final stage read -67.7 ps on ``grid_in_tdest[1]`` to
``grid_broadcast.beat_mask[3]``. The first ECO round took the cell out
(hold through it 89.0 ps, its delay 82.6 ps) and then read -5.7 ps of hold
on the same port's paths and -11.4 ps of setup on ``rst_n`` to
``force_collector.skid_valid``. The second round put the same HB4xp67
back for that hold (-58.5 ps of setup), and the third made it a BUFx2
(hold through it 82.2 to 29.4 ps) and sized two more cells: setup +0.5 ps
on ``grid_broadcast.credit[2]`` to ``tile_grid_data[1020]``, hold +4.7 ps.
``make cluster-closed`` found no round closed at its 1.0 ps margin and
named the last, eco3, for the sign-off.

The top's sign-off of eco3 (fge_cluster-signoff-closure-rounds.txt)
passed every group but ``slack``, and that group failed on the pending
row ``fge_cluster:slack`` alone, which had stood for run "clean rebuild"
and had nothing left to fail under it::

    FAIL  slack        30 of 31 items passed, 547 s
            fail pending/*: nothing fails under the pending row fge_cluster:slack: remove the row
    SIGNOFF FAIL fge_cluster (not signed off): 27 passed; failed: slack; ...

Its timing: setup +0.5 ps at SS and hold +4.6 ps at FF, both modes;
drop 1.93% on VDD (13.5 mV) and 1.41% on VSS (9.9 mV) at 517.8 mW;
routing, DRC (54 minutes), LVS, slew and the rest passed.

Commit ``11a5a09`` removed the row, and the same layout was signed again
in the run's clone at that commit (``signoff run signoff/fge_cluster.toml
-j 8 -D cluster_stage=eco3 --record --out
build/signoff/fge_cluster_rerun``; fge_cluster-signoff-closure-rounds-rerun.txt).
It printed ``SIGNOFF PASS fge_cluster: 28 passed``, with the same
slack, drop, power and DRC figures.

Checks
------

The cluster's scan flush ran beside the top's sign-off on the netlist
written from ``eco3.odb``; ``make checks CHECKS_DONE=scan-flush-cluster``
then ran the other eleven on both sign-offs' netlists and parasitics and
printed::

    PASS scan-flush-cluster
    PASS scan-flush-tile
    PASS reset-x-tile
    PASS reset-x-cluster
    PASS flat-timing
    PASS level-figures-tile
    PASS level-figures-cluster
    FAIL clock-figures-tile: CHECK FAILED: clock skew 76.8 ps over 44 ps
    FAIL clock-figures-cluster: CHECK FAILED: clock skew 65.2 ps over 44 ps
    PASS m6-reservation-tile
    PASS m6-reservation-cluster
    PASS cluster-floorplan-check
    checks: 2 of 12 failed, logs in build/checks/logs

Flat timing: setup +0.5 ps at SS, hold +11.5 ps at SS and +4.6 ps at FF,
both modes, no unconstrained endpoint. The top's flops read 736.5 to
801.7 ps at SS (skew 65.2 ps, against 55.7 ps in run "clean rebuild"),
and the tiles' clk pins 407.8 to 424.5 ps before their mean
(fge_cluster-checks.txt, fge_tile-checks.txt).

Not closed
----------

- The margins are a fraction of a ps: setup +0.5 ps, and the closure test
  found no round that closed at 1.0 ps.
- ``port_hold_delays`` checks a port's setup slack before it inserts its
  delay cell, not the slack with the cell in place at the net's real
  load, so a port with several loads can take more delay than its setup
  can bear, and each ECO round undoes the round before it on that port.
  The flow was not changed in this run.
- The twelve extra spine pairs were placed for the placement of run
  "cluster, spine pairs"; the drop here (1.93%) stands 0.07 points under
  the limit.
