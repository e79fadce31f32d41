Clean rebuild
=============

Run "clean rebuild" is ``make signoff SIGNOFF_ARGS=--record`` on a fresh
clone of commit ``840c99e`` with an empty build folder, on 28 December from
15:55. It built both levels to GDS and views with the top's first ECO
round, ran the tile's sign-off beside the top's build, then the top's
sign-off and ``make checks``. The clone had no lock beside it, so the
sign-off's ``lock`` group was not applicable in both runs.

The tile
--------

The tile's stages took 58 minutes, and their output is the signed tile of
run "tile, peak grid" byte for byte (``9_final.def`` and ``9_final.v``, as
are ``synth.v`` and the clock stage's ``cts_clock.rpt``). Its sign-off
printed ``SIGNOFF PASS fge_tile: 26 passed`` with the figures of that run:
setup +14.7 ps, hold +1.4 ps, 61.18 mW.

The top
-------

The top's synthesis, floorplan and grid came out identical to run "cluster,
spine pairs" (``synth.v``, ``pdn.def``), and so did its first global
placement, but the placement stage did not. Two runs of the stage on the
same database disagree, because the port registers of one tile that share
an x position (the registers behind one tile output) were set down in the
order of their object handles' strings, which changes from one process to
the next. Of 4,664 port registers, 58 went to other rows in a second run,
and the timing-driven placement took a different course from there. Commit
``f8a38cb`` sets such registers down in name order, and two runs then agree
on every register. That commit has not been laid out.

=================== ============================== ==============================
Stage               run "cluster, spine pairs"     run "clean rebuild"
=================== ============================== ==============================
placement           -11.8 ps (TNS -23.4), +8.0 ps  -5.2 ps (TNS -5.2), +8.0 ps
clock tree          -53.1 ps (-1,306.2), +5.1 ps   -17.2 ps (-446.2), +5.1 ps
global route        +10.2 ps (0), +10.0 ps         -0.1 ps (-0.1), +8.7 ps
detailed route      0 markers, 8 passes, 37 min    0 markers, 8 passes, 45 min
final, extracted    -27.1 ps (-365.5), +2.1 ps     -15.0 ps (-150.0), +0.9 ps
ECO, extracted      +2.3 ps (0), +1.8 ps           -13.1 ps (-104.8), -3.5 ps
top cells, ECO      51,734                         51,980
=================== ============================== ==============================

Setup is at SS and hold at FF (SS with ideal clocks at placement). The
route stage ran on twelve threads beside the tile's sign-off.

The ECO round sized two cells on the fan-out of
``atom_distributor.read_pointer[1]`` and read +3.2 ps of setup before it
routed its 137 nets again. Extracted, the same register's paths to
``atom_distributor.miss_id[15]`` and 17 other endpoints read -13.1 ps, and
a scan path (``rows[0].west_data[0]`` to ``brick_base[264]/SI``) lost its
hold to -3.5 ps. The top's sign-off failed on these alone::

    FAIL  slack        27 of 30 items passed, 659 s
            fail setup/func/SS: -0.013149 ns (at least 0), atom_distributor.read_pointer[1]$_SDFFE_PN0P_/QN to atom_distributor.miss_id[15]$_DFFE_PP_/D; 18 of 18222 endpoints miss, by 0.1048 ns in all
            fail hold/func/FF: -0.003546 ns (at least 0), atom_distributor.rows[0].west_data[0]$_DFF_P_/QN to atom_distributor.brick_base[264]$_SDFFE_PN0P_/SI; 1 of 18222 endpoints miss, by 0.003546 ns in all
    SIGNOFF FAIL fge_cluster (not signed off): 27 passed; failed: slack

Every other group passed, among them routing, DRC, LVS, electrical and the
drop: 1.94% on VDD (13.6 mV) and 1.38% on VSS at 518.1 mW, 0.06 points
under the limit where run "cluster, spine pairs" had 0.12. The twelve
extra spine pairs were placed for that run's placement.

Later ECO rounds
----------------

The next two ECO rounds ran on a copy of the run's build folder, from the
same commit, with ``make cluster CLUSTER_SIGN_STAGE=eco3`` (the stages
before ``eco2`` were taken as built). Each round sizes cells on the failing
endpoints only and routes the changed nets again:

============ ============ ================= ============ ============
Round        nets routed  setup, extracted  hold, FF     markers
============ ============ ================= ============ ============
ECO          137          -13.1 ps (-104.8) -3.5 ps      0
eco2         6            -2.1 ps (-4.3)    +5.5 ps      0
eco3         2            +2.8 ps (0)       +5.5 ps      0
============ ============ ================= ============ ============

The misses moved between the two cones of ``read_pointer[1]``. The first
round mended the ``rows[0].west_data`` endpoints, and once routed the
``miss_id`` ones failed. Eco2 mended those and left ``rows[0].west_data[1]``
at -2.1 ps, and eco3 sized two more cells for it.

The third round's sign-off ran by hand in the copy (``signoff run
signoff/fge_cluster.toml -j 8 -D cluster_stage=eco3 --record``) and
printed ``SIGNOFF PASS fge_cluster: 28 passed`` (fge_cluster-signoff-clean-rebuild-eco3.txt):
setup +2.5 ps at SS and hold +5.5 ps at FF in both modes, routing, DRC, LVS
and slew clean, and the same drop and power as the first round (1.94% on
VDD, 1.38% on VSS at 518.1 mW).

Checks
------

``make checks`` of the run, on the first ECO round, printed::

    PASS scan-flush-cluster
    PASS scan-flush-tile
    PASS reset-x-tile
    PASS reset-x-cluster
    FAIL flat-timing: CHECK FAILED: setup slack -13.1 ps in func at SS
    PASS level-figures-tile
    PASS level-figures-cluster
    FAIL clock-figures-tile: CHECK FAILED: clock skew 76.8 ps over 44 ps
    FAIL clock-figures-cluster: CHECK FAILED: clock skew 55.7 ps over 44 ps
    PASS m6-reservation-tile
    PASS m6-reservation-cluster
    PASS cluster-floorplan-check
    checks: 3 of 12 failed, logs in build/checks/logs

and ``make signoff`` ended with exit status 2. Flat timing read the top's
own paths of its sign-off (hold -3.5 ps at FF as well). ``make checks
CLUSTER_SIGN_STAGE=eco3`` on the third round, in the copy, passed flat
timing in both modes (setup +2.5 ps at SS, hold +21.7 ps at SS and +5.5 ps
at FF) and failed the clock figures of both levels alone
(fge_cluster-checks.txt, fge_tile-checks.txt). The top's flops read
756.1 to 811.8 ps at SS on both rounds, since the ECO rounds leave the
clock tree as it is.

Not run
-------

The placement fix of commit ``f8a38cb`` has not been laid out, so no layout
of the current tree has been signed, and the margins of another placement
are not known. The twelve extra spine pairs were placed for the placement
of run "cluster, spine pairs" and were not checked against this one with
the drop trial; the sign-off's drop (1.94%) stands 0.06 points under the
limit.
