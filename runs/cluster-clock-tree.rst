Cluster clock tree: the tile branch
==================================

The top's tree must clock the spine's registers together with the tile
registers beside them, which sit behind the tile's own tree. The tile's
timing view gives that insertion as ``max_clock_tree_path`` on its ``clk``
pin, and its clock-to-output and setup arcs include it when the view is
written with propagated clocks. These runs used views written from the
tile's clock-tree database (``6_cts.odb`` of the tile flow), because the
routed tile did not exist yet. The placement under them was made on the
views of the placed tile.

First run: the tree builder's own macro tree
--------------------------------------------

With the tiles on the clock net, ``clock_tree_synthesis`` splits them onto a
macro tree and balances it against the register tree from the views'
insertion (403 ps at SS, 281 ps at FF, the mean of rise and fall)::

    [INFO CTS-0011]  Clock net "clk" for macros has 8 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 7909 sinks.
    [INFO CTS-0036]  inserted 7 delay buffers

The macro tree stopped after one level, with one buffer beside tile 1
driving tiles 0, 1, 4 and 5 and one beside tile 2 driving the rest. The
outer tiles' pins are 128 um from their buffer and the inner ones 11 um, so
their clock arrived 156 ps later (one leaf wire alone took 187 ps at SS).
Against the registers' mean arrival the tiles were -30 ps (inner) and
+123 ps (outer) at SS, and +22 and +176 ps at FF. Hold repair then needed
9,583 buffers for 2,099 endpoints on the outer tiles' pins, and detailed
placement could not place them (DPL-0036). Clustering the macros one to a
group (``-macro_clustering_size 1``) built the same tree.

Fix: a tile branch drawn by the flow
------------------------------------

The tile ``clk`` pins are taken off the clock net while the tree builder
builds the register tree, then hung on an H of BUFx12f cells: a root in the
middle of the spine, one buffer between each pair of tile columns and one
per column between the two rows. Every pin then has the same path, and the
eight arrivals lie within 1.3 ps of each other at SS.

The branch and the register tree are then balanced at SS by BUFx12 stages
at the root of whichever is early, placed beside its load and added one at
a time until the offset is within half a stage. A fixed stage count from
the first offset overshot, because the stages were placed at the branch
root and drove a long wire to the register tree (+141 ps became -163 ps).

Result
------

From ``build/fge_cluster/cts_report.txt``::

    tile registers +141.2 ps against the spine's at SS, -6.3 ps after 6 stages
    ss: registers' mean clock arrival 793.0 ps, tile insertion 403.2 ps, tile registers
        against the mean (tiles 0 to 7) -6.6 -7.6 -7.2 -7.5 -6.9 -7.9 -7.5 -7.8 ps
    ff: registers' mean clock arrival 500.3 ps, tile insertion 280.6 ps, tile registers
        against the mean (tiles 0 to 7) +43.5 +42.6 +43.0 +42.6 +43.2 +42.3 +42.7 +42.4 ps

==================================== ================= =================
Figure                               macro tree        tile branch
==================================== ================= =================
tile registers against mean, SS      -30 to +123 ps    -7.9 to -6.6 ps
tile registers against mean, FF      +22 to +176 ps    +42.3 to +43.5 ps
endpoints with hold misses at FF     2,099             1,368
hold buffers                         9,583 (not legal) 3,428
hold worst slack after repair, FF    -2.0 ps           -2.3 ps
==================================== ================= =================

The tiles stand 43 ps late at FF because their insertion scales less from
SS to FF (0.70) than the spine's tree (0.63). That costs hold at the tile
inputs and is what the FF hold repair saw. The registers' own tree is deep
(12 BUFx12 levels and 6 balance stages, 793 ps at SS), because it spans the
spine and the channels over the whole die width.

The hold buffers crowd the spine next to the input ports, and the
legalizer's default reach (500 sites, 100 rows) left 102 cells unplaced
(DPL-0036). The stage now legalizes with a reach of 2,000 by 400 um.

Setup after the tree is -233.6 ps (TNS -37,686 ps) at SS on placement
parasitics. The worst paths are in the distributor's transform pipeline
(``axes[2].grid_sum2`` to ``node3``), and the scan ports. Setup repair after
the tree was tried and dropped, because after 15 minutes it had spent its
passes on ``tiles[7].tile/scan_in[0]`` and ``scan_out[*]``, which no resizing
of the top can mend. The tile's scan outputs reach the east edge
unregistered through about 450 um of wire (tile 4 to ``scan_out[8]``:
about -290 ps against the 440 ps output budget in ``func``), and the scan inputs
reach the tiles the same way. The planned top scan segments would put a
register at each end.

Not checked: the tile views came from the tile's clock-tree database with
placement parasitics, so every figure here is an estimate until the routed
tile's views exist. The views must be written with propagated clocks, or
their arcs leave out the insertion that this branch is balanced against.

The trunk from the clock port
-----------------------------

The sign-off run of the final stage of run "cluster, pin bands" ended its
worst hold paths at tile data inputs (-61.4 ps at FF) and put the worst
slew of the top at the input of the branch root (634 ps at SS). Both came
from one net. The tree stage hung the branch root (``tile_clock_root``)
in the middle of the spine, at x = 267.7 um, straight on the clock port,
which stands on the west edge (0, 231.5 um); nothing buffered that net.
Read in one session a corner on the final stage's extraction (OpenSTA with
the flow SDC), against the placement estimate with the clock wires on M5
that the tree stage balanced on:

=================================== ============ ============ ============ ============
Figure (ps)                         FF, extracted FF, estimate SS, extracted SS, estimate
=================================== ============ ============ ============ ============
branch root input                   189.7        134.4        228.7        175.4
registers' mean arrival             387.1        372.5        622.3        607.4
tile registers against the mean     +54 to +65   +6           +50 to +59   -8
=================================== ============ ============ ============ ============

The unbuffered 268 um read 55 ps longer extracted than estimated, so the
tiles' registers stood about 60 ps after the top's at both corners: the
paths into the tiles lost 60 ps of hold and the paths out of them as much
of setup (-75.6 ps at SS on ``force_collector.tail_data``). Each corner's
tile view is written in a session of its own, and the FF view's insertion
(138.1 ps) is what the balance read; those views, though, carried no wire
parasitics at all (The tile views' wires, below).

The tree stage now cuts that net into stretches of at most 100 um with
BUFx16f repeaters on the line from the port to the root
(``buffer_tile_trunk`` in ``flow/tile_clock.tcl``) before it balances, so
the estimate's error shrinks with the square of each stretch. On the
placement of run r11 (the same netlist and floorplan as "cluster, pin
bands", with the grid fixes of the same commit) the tree stage put two
repeaters on the trunk and read the tile registers +38.2 ps after the
spine's at FF before balancing and -4.3 ps after three BUFx12 stages on
the registers' side (``cts_report.txt``: -4.2 to -5.1 ps at FF, +0.7 to
+1.7 ps at SS); its global route read setup -49.3 ps and hold -12.6 ps at
FF (the run before: -51.0 ps and -35.5 ps). The ECO stage buffers the
trunk of a layout made before the change (cluster-route.rst, ECO).

The tile views' wires
---------------------

Flat timing of the final stage of run "cluster, pin bands" put tile 0's
``force_valid`` output 424 ps after the output of the column buffer that
drives the tile's ``clk`` pin, at SS and 14.1 fF
(``build/checks_r8final/flat_timing/setup_func_SS.rpt``), where the SS
view gave 341 ps from the pin at that load; its worst path lost 212 ps
where the top's own sign-off lost 84. The views stage (``flow/views.tcl``) extracted
the routed tile and wrote the view straight away, but ``extract_parasitics``
annotates no timing: only a SPEF read back reaches the timer. The views
were therefore timed with no wire at all. On the tile's ECO database at SS,
with the views' constraints and derates, in OpenROAD:

=========================================== =================
Parasitics (rising edge)                    clock latency
=========================================== =================
extracted in the session, not read back     142.6 to 244.2 ps
sign-off's SPEF of the tile, read           194.2 to 342.2 ps
=========================================== =================

Sign-off's SPEF of the tile and the one that the views stage wrote are the
same file but for the date line, so the gap is the read-back alone. The views stage now writes each corner's SPEF, reads it
back and stops unless every driver with a load is annotated (with the SPEF:
502 unannotated, all open outputs of the tree's dummy loads ``clkload*``;
without it, 50,057, of which 49,395 drive loads, and the guard stops). The
views of run "tile, rail-end straps, ECO" were written again from the same
database:

========================================= ========= ========= =========
``clk`` pin, mean of rise and fall (ps)   SS        TT        FF
========================================= ========= ========= =========
max_clock_tree_path, no wires             248.1     177.0     138.1
max_clock_tree_path, wires read back      340.7     258.0     211.4
min_clock_tree_path, no wires             161.7     114.9     89.5
min_clock_tree_path, wires read back      214.4     158.3     126.8
``force_valid`` at 1.44 fF, no wires      307.7     223.7     175.7
``force_valid`` at 1.44 fF, wires         371.8     275.9     221.1
========================================= ========= ========= =========

Every run of the top before this one balanced its tree against the views
without wires, and timed every path across a tile pin on them. Run
"cluster, wired tile views" (r12) took the top again from synthesis on the
new views, with the same RTL, floorplan and grid as r11 (its synthesized
netlist is identical to r11's). The tree stage read the tile registers
+117.7 ps after the spine's at FF and put nine BUFx12 stages on the
registers' side, to -5.1 ps (``cts_report.txt``)::

    ss: registers' mean clock arrival 685.3 ps, tile insertion 340.7 ps, tile registers against the mean (tiles 0 to 7) -31.1 -31.5 -31.7 -32.1 -31.2 -31.6 -31.9 -32.2 ps
    ff: registers' mean clock arrival 423.1 ps, tile insertion 211.4 ps, tile registers against the mean (tiles 0 to 7) -5.7 -6.0 -6.2 -6.6 -5.8 -6.2 -6.4 -6.7 ps
    setup worst slack -17.4 ps, total negative slack -128.1 ps
    hold worst slack -18.4 ps

The tiles stand 31 ps early at SS where they stand 6 ps early at FF: the
tile's insertion grows 1.61 times from FF to SS, the trunk to the tile pins
(long wires and BUFx16f repeaters) 1.52 times. Its global route read setup
-74.6 ps at SS (the distributor's ``grid_sum2`` and the ``grid_in_tvalid``
input into ``grid_broadcast.beat_data``) and hold -32.9 ps at FF (tile
outputs into ``force_collector.tail_data``), 0 congested cells. The top
registers' mean insertion (685.3 ps at SS) is over the project's own bound
of 400 ps, and cannot meet it while the tile's registers sit 340 ps behind
its pin at SS.
