Cluster global route
====================

Overflow in the 18 um spine
---------------------------

The first global route of the top ran on the clock-tree database of the
run "cluster, tile branch" (``flow/cluster_global_route.tcl``), with signals
on M2 to M7, the clock on M4 to M7 and the platform's adjustment of 0.25 on
every layer. Over the tiles the abstract leaves M7 and the reserved M6
tracks open. The router could not remove the overflow of its first pass::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 1/100
    ...
    [INFO GRT-0102] Start extra iteration 4/100

Each extra iteration took about two minutes on the loaded machine, so the
run was stopped after eight minutes. A second run with
``-allow_congestion`` and 5 extra iterations, to get the congestion report,
then disabled the non-default rules of the clock nets one by one and
restarted its iterations each time::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: tile_clock_trunk14216
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk

That run was stopped after 26 minutes, still in its extra iterations with
six clock nets stripped of their rules, so neither run wrote a final
overflow table or a congestion report. The overflow figure of the runs
table stays open.

Cause, as far as this run showed it: the spine is 18.0 um tall and holds
48,745 placed cells at 61.2% before the tree, and 3,428 hold buffers,
1,000 clock buffers and 750 dummy loads of the tree builder after it. Every tile has 442 pins on its edge
facing the spine, so 3,536 tile pins and the row buses meet in that band,
while over the tiles only M7 and a third of M6 are free to the top.

The next steps were: take the global route's congestion map and judge
layer adjustments at global route only (detailed routing starts only with
no overflow); lower the spine's density (the spine at 24 um, as the plan
first set it, or fewer hold buffers once the tile's routed views are in);
and route the row buses over the tiles on M6 and M7 by giving those layers
a lower adjustment than M2 and M3.

Not reached in that run: detailed route, fill, the final database, the GDS
merge with the tile's GDS (the routed tile and its GDS did not exist yet),
the picture of the routed top, power, IR drop and the whole sign-off run.

The 35 um spine and the tile's M6 tracks
----------------------------------------

This run took the smaller tile (117.9 x 189.3 um) and the first spine of at
least 24 um that the floorplan now takes. The routed tile did not exist
yet, so its views were written from the tile's clock-tree database, and
every timing figure below is an estimate. The outline is 502.8 x 414.2 um,
with 10.4 um channels and a 35.3 um spine.

From ``place_report.txt`` and ``cts_report.txt``::

    spine utilization 37.2%, all rows 26.0%
    setup worst slack -81.2 ps, total negative slack -784.9 ps at SS, ideal clocks
    [INFO RSZ-0046] Found 2240 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5337 hold buffers.
    setup worst slack -108.0 ps, total negative slack -4960.0 ps
    hold worst slack 3.2 ps

The tile registers stood within 1.3 ps of the spine's mean arrival at SS and
13 to 14 ps late at FF.

With the platform's adjustment of 0.25 on every layer, the first pass and
one extra iteration left this overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              828873        384136           46.34%             8 /  1 / 16949
    M4              765038        363460           47.51%             8 /  0 / 19627
    M6              437203        162723           37.22%            11 /  0 / 16947
    M7              534577          4514            0.84%             0 /  3 / 50
    Total          4203298       1218819           29.00%            29 / 23 / 57560

The congestion report puts the overflow on horizontal edges only. Half of it
lies in the spine between x = 75 and 225 um, over tiles 0 and 1, spread over
the whole spine height, and the other half on gcells over the tiles next to
the spine, every one of them with no capacity at all. The router's guides
cross a vertical cut of the spine there with 1,470 to 1,760 nets on M2, M4
and M6, against about 1,600 tracks that the adjustment leaves.

Two causes were found:

* The global router widens every obstruction of a block by the layer's
  largest spacing. The tile's M6 obstructions are strips on two of every
  three tracks, so the widened strips close the third track that the top
  owns, and the router counted no M7 over the tiles either. Over the tiles
  the top had no horizontal track, which is why those gcells showed no
  capacity. The global route stage now swaps the tiles to a copy of their
  master without M6 obstructions (with a copy of their Liberty views, so
  the swap keeps their timing), cuts M6 over each tile to the owned third,
  and swaps back before the database is written. The detailed router sees
  the real abstract.
* The platform's adjustment takes a quarter of M4 and M6 in the spine,
  where the row buses need them. The stage now sets 0.3 on M2, which
  carries the cells' pins and rails, 0.1 on M3, M5 and M7, and none on M4
  and M6.

From the resource table of ``global_route``::

    before  M6  Horizontal   644024  ...   M7  Vertical   782245
    after   M6  Horizontal  2737934  ...   M7  Vertical  5673810

================================== ============= ============= ============= ==============
Figure, first pass and one         platform      adjustments   adjustments,  as before,
extra iteration                    0.25                        tile copy     density 0.45
================================== ============= ============= ============= ==============
overflow M2                        16,949        1,929         1,060         3,343
overflow M4                        19,627        3,385         2,925         5,969
overflow M6                        16,947        8,595         8,534         17,471
overflow, all layers               57,560        14,310        12,549        26,825
gcells over the tiles, no capacity 28,464        1,678         0             0
wire length                        815,379 um    793,685 um    794,045 um    841,988 um
================================== ============= ============= ============= ==============

The last column placed the spine at a density of 0.45 in place of 0.6, to
spread the distributor. Placement setup improved (-69.5 ps, TNS -192.1 ps)
and hold repair needed 3,824 buffers in place of 5,337, but the cells moved
out along the spine and into the channels, the wire grew by 6%, and the
overflow doubled, with its peak moved east to x = 200 to 250 um. The flow
keeps 0.6.

With the tile copy, the router still put only 204 guides on M6 and M7 over
the tiles after one extra iteration. A route over a tile costs a detour on
M7 into the tile row and back, which the first pass does not take while the
spine is merely full. An earlier run with the platform's adjustments and 15
extra iterations did not converge: at about two minutes an iteration it
removed the clock nets' non-default rules and started its iterations again
(``GRT-0273`` on ``clk``), and was stopped after 27 minutes.

Not reached: a global route of the top without overflow, and so detailed
route, fill, the final database, the GDS merge, the picture of the routed
top, power, IR drop and the sign-off run. The stage now allows 30 extra
iterations and stops with the router's error when overflow is left. Not
checked: whether 30 iterations clear the 12,549 left after the first, and
whether the router's M6 over the tiles honours the region adjustment (the
resource table shows none, and at most five guides shared a gcell row over
a tile, where three tracks are the top's).

The spine then needs either more horizontal tracks or fewer nets along it.
A spine one row step taller (60.3 um, 25 um more die height) exceeds the
floorplan's bound of 50 um and the plan's spine of about 24 um. The nets
that cross the hot cut are mostly the distributor's and collector's logic
and their repair buffers, together with the per-tile force data, and the
plan's row buses (registers every two tiles) would carry fewer of them.

The same stages on the routed tile's views, with the scan flops and chains
of the top, reached the clock tree and were stopped at the start of the
global route for lack of time. From ``place_report.txt`` and
``cts_report.txt``::

    top cells 44613, area 6670.0 um2 (taps and tiles left out)
    spine utilization 41.5%, all rows 29.3%
    setup worst slack -52.4 ps, total negative slack -354.0 ps at SS, ideal clocks
    [INFO RSZ-0032] Inserted 2238 hold buffers.
    setup worst slack -62.2 ps, total negative slack -4941.2 ps
    hold worst slack 4.1 ps

The routed tile's views give the same clock insertion as those of its
clock-tree database (239.1 ps at SS, 133.9 ps at FF), which was not looked
into.

The 44 um spine
---------------

The tile's new grid (runs/tile-ir-trial.rst) halved the via row pitch, so
the rows now stand a whole number of 12.288 um steps apart, and the floorplan
takes the first spine of at least 40 um: 44.1 um, the last step under the
bound of 50 um. The outline is 502.8 x 422.8 um with 10.4 um channels. This
run took the tile abstract written from the new grid database (pins and
obstructions as the views stage writes them) and the Liberty views of the
previous routed tile, whose clock tree the new one matches within 0.2 ps at
both corners (``cts_clock.rpt``). Its figures are estimates for that reason.

From ``place_report.txt`` and ``cts_report.txt``::

    top cells 44097, area 6503.3 um2 (taps and tiles left out)
    spine utilization 32.1%, all rows 23.8%
    setup worst slack -55.5 ps, total negative slack -241.9 ps at SS, ideal clocks
    [INFO RSZ-0032] Inserted 5341 hold buffers.
    setup worst slack -72.6 ps, total negative slack -8542.1 ps

The global route stage, with 30 extra iterations, was stopped after 37
minutes: from iteration 25 on each took over two minutes, and the router
then removed the non-default rule of ``clk`` and began its iterations again
(``GRT-0273``). Probes of the same database with three extra iterations and
``-allow_congestion`` gave the overflow and its place:

============================ =========== =========== =========== ===========
Figure, three extra          M2 0.3      M2 0.2      M2 0.15     M2 0.1
iterations
============================ =========== =========== =========== ===========
overflow M2                  58          25          19          -
overflow M4                  131         70          33          -
overflow M6                  167         50          17          -
overflow, all layers         358         146         69          116
============================ =========== =========== =========== ===========

All of it lies on horizontal edges between x = 100 and 125 um, over the
whole height of the spine, where the pins of tiles 0 and 4 end and their
force data turn east. A cut of the spine at x = 128 um crosses 1,687 nets,
the most of any cut (780 at x = 64 um, 1,089 at x = 384 um), against about
2,400 horizontal tracks of M2, M4 and M6 in the spine. A lower M2
adjustment over the channel crossings alone (0.1 there, 0.2 elsewhere) gave
524. The stage now takes 0.15 on M2.

Two causes of the timing were found at the same time. The scan outputs
were driven straight from the tiles' scan_out pins across the die, which
missed setup by 55.5 ps at placement: each chain now ends on the last flop
of its top segment, which sits next to the tile's scan pins. And the tiles'
registers were balanced against the spine's at SS, which left them 20 ps
after the spine's at FF, so hold repair put 5,341 buffers on the paths into
the tiles: the tree now balances them at FF.

On the database of the top's own run (chains ending on the flop nearest
their port, tiles balanced at FF, setup repair after the tree), with M2 at
0.1 and 20 extra iterations, the router took 14 minutes and left 47
overflow (M2 3, M4 27, M6 17) in 24 gcells, every one of them in the gcell
column at x = 115.7 to 116.3 um, at the east edge of tile 0, over the
height of the spine. The router had first stripped the clock's non-default
rules one at a time and restarted its iterations after each (``GRT-0273``
on ``clk`` after 20 minutes); the stage now takes the 22 rules off before it
starts. Up to 30 congested gcells now go on to detailed routing, which must
finish with no marker; this departs from the rule of routing in detail only
with no overflow, because the overflow is one gcell column wide with free
tracks beside it, and a larger spine is outside the floorplan bound.

The stage then wrote its database with 24 congested gcells (47 overflow)
and the global route estimate of the timing::

    global route: setup worst slack -142.6 ps, total negative slack -11748.7 ps at SS,
      hold worst slack -21.3 ps at FF, 24 congested cells

Its repair step was dropped on the way. Hold repair on global route
parasitics ran 20 minutes on 1,584 endpoints without finishing its first
pass, and the incremental route after a repair on placement parasitics
crashed in ``detailed_placement`` (``GRouteDbCbk::instItermsDirty``). The
hold misses at this stage are on scan-in pins between top flops.

Detailed routing of the top started at 06:55 on eight threads. When the
figures were taken it was in its first pass, 70% done with 47,759 markers
after about 30 minutes, and it was stopped with the session, so the top has
no routed database, fill, GDS, picture or sign-off run from this run.

In the next session the same detailed route was run again from the
global route database: its first pass ended with 68,865 markers after
45.8 minutes, and it was stopped in its second pass in favour of run
"cluster, brick compares".

Brick match by compares (run "cluster, brick compares")
-------------------------------------------------------

After the clock tree of run "cluster, 44 um spine, own" the worst setup
paths went from the distributor's ``node3`` to the dispatch queue entries
through 925 ps of logic: the 13-bit difference to each tile's brick base,
then the reduction of its high bits through four OR gates in series. The
skew between the two leaves (87 ps) was smaller than the logic's excess,
so no clock fix could close it. The RTL now compares the node with the
brick's first and last node on each axis and uses only the two carries
(doc/plan.rst, RTL freeze, changes after the freeze); Yosys proved it
equivalent to the former distributor.

The whole top flow ran again from synthesis on the views of run "tile,
clock fixes" (identical to those of run "tile, rail-end straps"), in a
build folder of its own:

=============== ============ =========== =========== ========================
Stage           Setup (ps)   TNS (ps)    Hold (ps)   Other
=============== ============ =========== =========== ========================
placement       -4.5 (SS)    -4.5        -8.8 (SS)   44,354 top cells, ideal clocks
clock tree      -14.6        -60.0       -47.8 (FF)  tile registers 26 ps before the mean at SS
global route    -79.4        -15,762     -56.6 (FF)  0 congested gcells
=============== ============ =========== =========== ========================

Global route now had no overflow (47 in one column before), with the same
settings. Its worst setup paths run from ``force_collector``'s row valid
flops to the head data registers, with slews of 120 to 170 ps on the
path's gates at global route parasitics, which the ECO stage's repair is
meant to take. The worst hold paths are inputs (``scan_in``, ``grid_in``)
at the registers' mean clock arrival, timed against flops up to 53 ps
later in the tree; the clock tree stage's hold repair left them.

Detailed routing did not converge in the session: markers after each
pass were 61,282, 29,909, 26,025, 12,415, 8,645, 7,116 and 6,200, and the
eighth pass was 90% done with 5,718 after 5.9 hours on eight threads, when
the session ended. So the top again has no routed database, GDS, picture
or sign-off run. The marker types were not read.

Marker types of the first pass
------------------------------

The route log of run "cluster, brick compares" tabulates the markers of
each pass. After its first pass (61,282 in 46.0 minutes on eight threads)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1480      0    586      0    100      0     45      0
    EOL                  0   2678      0   1320      0   1274      0     97      0     40      0      1
    Metal Spacing      118   1656      0   3310      0   2402      0     99      0    464      0     10
    Recheck             13   3724      0   2549      0    898      0    139      0     35      0      4
    Short                0   7464    377   2900     55   4337     34    130     12    421      9     13
    eolKeepOut           0  11004      0   4079      0   6763      0    504      0    134      0      3

against 7,895 after the first pass of the tile's own route (run "tile,
rail-end straps", 49,244 cells), whose markers sit almost all on M2 and
M3. The top's are on M2 to M4, in the spine, where the top's wire (676 mm
after that pass against the tile's 288 mm) and its supply stacks meet.

Spine straps (run "cluster, spine straps 5.4")
----------------------------------------------

The run "cluster, ECO'd tile views" took the top again from synthesis on
the views of run "tile, rail-end straps, ECO" (placement -12.8 ps, clock
tree -14.6 ps and hold -42.4 ps, global route -64.5 ps and hold -47.8 ps
with no overflow). Its detailed route stopped at its start on the router's
error for its deprecated layer options (``DRT-0509``), which the stage no
longer passes.

The spine's M5 straps stood 2.16 um apart, two and a half times as close
as the platform's grid (5.4 um) and the tile's (5.376 um). Every M5 strap
takes a stack of V2, V3 and V4 at each rail of its net, so the spine held
47,386 of each, a column of M3 and M4 pads every 2.16 um across the M4
tracks that the row buses take. On the platform's pitch it holds 19,521
(``pdn.def`` of both runs). Placement and the clock tree were unchanged
(setup -12.8 ps and -14.6 ps). Global route again had no overflow, with
-84.4 ps setup and -50.1 ps hold on its estimates.

The first pass of detailed routing, now on twelve threads, ended with
47,174 markers in 23.8 minutes::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    778      0    463      0     87      0     25      0
    EOL                  0   2315      0   1069      0    720      0     50      0     29      0      0
    Metal Spacing      106   1443      0   1833      0   1269      0     66      0    294      0      3
    Recheck             12   3908      0   2537      0    650      0    112      0     37      0      5
    Short                0   6696    308   1977     35   2533     12     73      8    273      6      7
    eolKeepOut           0   9849      0   3365      0   3877      0    255      0     87      0      1

The V3 cut spacing markers halved and the M4 shorts fell by 42%; those on
M2 fell by about a tenth. The second pass stood at 27,935 markers at 70%
(29,909 at the end of the second pass before), so the run was on the same
course as the last one and was stopped for the next.

Spine density (run "cluster, padded placement")
-----------------------------------------------

The spine's rows are 32% full on average, but its logic gathers in the
west third, next to the input pins: 47% to 63% of the rows between x = 0
and 160 um in 20 um bins (56% at x = 60 um, 63% at x = 80 um), against 8%
to 41% east of x = 160 um. The tile's placement runs the placer's
routability mode with a site of padding on each side of every cell; the
top's ran neither. With both (``flow/cluster_place.tcl``) the same bins
hold 40% to 54%, the routability mode inflated the cells by 6.8%, and
timing improved at every stage:

=============== ============ =========== =========== ========================
Stage           Setup (ps)   TNS (ps)    Hold (ps)   Other
=============== ============ =========== =========== ========================
placement       -7.4 (SS)    -9.3        -8.8 (SS)   44,733 top cells, ideal clocks
clock tree      -10.7        -41.3       +2.9 (FF)   tile registers 27 ps before the mean at SS
global route    -56.8        -2,618      -20.5 (FF)  0 congested gcells
=============== ============ =========== =========== ========================

The first pass of detailed routing then ended with 49,954 markers in 26.1
minutes (47,174 for run "cluster, spine straps 5.4"), so the spread of the
west third did not ease the router; it was stopped in its second pass
for a route of a fixed number of passes.

Detailed route of three passes (run "cluster, padded placement")
-----------------------------------------------------------------

No top run has converged, and a route that the session ends leaves no
database. The route stage now stops the router after its pass with index
2 (``-droute_end_iter 2``: passes 0, 1 and 2, three in all; the stage's
report line says "after 2 passes", meaning the last index) and writes the
database with the markers that are left, so that the final stage, the GDS
and the sign-off run on a layout that is known to be dirty. Markers after
each pass: 49,954, 23,547 and 21,161 (30.0 minutes for the third, twelve
threads). After the third::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      1      0      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    611      0    425      0     39      0     15      0
    EOL                  0    877      0    553      0    558      0     77      0     28      0      3
    Metal Spacing       66    534      0    998      0    875      0     78      0    315      0      4
    Recheck              5    365      0    261      0     51      0      2      0      0      0      0
    Short                0   2217    129   1097     21   1768     13    110      5    101      0      2
    eolKeepOut           0   3441      0   1772      0   3197      0    395      0    143      0      9

The run "cluster, brick compares" had 26,025 after its third pass and
went on to 5,077 after its ninth, so the shape is the same and about a
fifth lower. (The database of this run was made by the stage at commit
c2d16c9, whose report line reads "after 2 passes", the index of the last
pass.)

Where the markers sit
---------------------

The router writes a marker file after every pass but the first
(``route_drc.rpt-1.rpt``, ``-2.rpt``). In the final one, every marker but
72 lies in the spine, and in the spine they gather in two bands along the
tiles' pin edges: 8,184 at y = 188 to 200 um (the south row's edge is at
189.3 um) and 7,827 at y = 220 to 232 um (the north row's at 233.5 um),
against 5,063 between. Along x they gather in three places: 75 to 150 um
(9,897), 200 to 225 um (5,540) and 325 to 375 um (1,498). The tile's
force_data pins (152 of its 442) lie at x = 78.5 to 116.6 um of its edge,
so these are the force-data pins of tiles 0 and 4, 1 and 5, and 2 and 6,
with their port registers and the collector's merge stages packed against
them. 3,069 markers name a supply net; 9 name a tile. The next step for
the top's routing is that band: the force-data pins spread over more of
the tile edge, or the collector's logic kept off the pin band, or its
chain taken over the tiles on the M6 tracks that the top owns, as the
plan intends.

Final stage of run "cluster, padded placement"
----------------------------------------------

On the route with 21,161 markers, fill, the tile landing check and the
grid check passed, and the extracted timing is (``final_report.txt``)::

    top cells 49272, area 7108.6 um2 (taps, fill and tiles left out)
    setup worst slack -127.8 ps, total negative slack -10096.1 ps, extracted
    hold worst slack -26.3 ps, extracted
    tile landing: 992 M6 strips, every one with V6 cuts, 43648 cuts in all

The ECO stage was not run: its repair reroutes the changed nets with the
detailed router, which on this layout would take up all 21,161 markers
again. The GDS (``final.gds``, with the tile GDS of run "tile, rail-end
straps, ECO" merged) and the picture (runs/fge_cluster_route.png) are of
the final stage, by ``make CLUSTER_SIGN_STAGE=final cluster-gds
cluster-route-image RUN=r7``.

Pin bands
---------

Read again on the last report of run "cluster, padded placement", the
markers do not sit on the tiles' pins: by distance from the nearest tile
edge they number 48 within half a micron and 144 at 1 um, and peak at 3.5
to 9 um (900 to 1,330 in each half-micron step). In 20 x 4 um bins of its
routed database the cells filled 80% to 92% of the rows against the pin
edge at the force-data pins of tiles 0 and 1, where the placement had set
3,754 port registers on the first row against each edge, and detailed
placement had pushed them out into the first six rows.

Run "cluster, pin bands" (r8) takes the same netlist, grid and abstract
but for the supply pins (runs/cluster-ir.rst). Its placement
(``flow/cluster_place.tcl``) puts a partial placement blockage of 45% on
24 rows (6.5 um) along every tile's pin edge for the global placer, takes
it away after, and sets each port register in the band row, from the
second on, where it lands nearest its pin with its own width free before
it, so the registers fill about half of those rows. Every port now has a
buffer (``buffer_ports``). From ``place_report.txt``, ``cts_report.txt``
and ``global_route_report.txt``::

    top cells 45099, area 6624.1 um2 (taps and tiles left out)
    spine utilization 31.6%, all rows 24.3%
    setup worst slack -15.1 ps, total negative slack -15.1 ps at SS, ideal clocks
    setup worst slack -7.1 ps, total negative slack -68.2 ps
    hold worst slack 4.5 ps
    global route: setup worst slack -51.0 ps, total negative slack -1742.0 ps at SS,
      hold worst slack -35.5 ps at FF, 0 congested cells

The pin-band bins now hold 15% to 73% of their rows (the peaks at the
force-data pins of tiles 0 and 1, where two registers serve each pin).

Two other placements were read and not routed. With the band at 30% and
the registers at a third of the rows (r9), no band bin exceeds 57%, and the
global route had no overflow but setup -82.8 ps. With a further blockage
of 35% over the spine's west half between the bands (r10), the
distributor moved east to x = 240 to 440 um, and placement timing fell to
-218.1 ps (TNS -4.3 ns) on its multiplier paths, with 3,358 more cells;
that run was stopped at its clock tree.

The route stage (five passes on 12 threads, 2 h 2 min) left, pass by pass
(``logs/route.log``), against the three passes of run "cluster, padded
placement":

================ ======== ======== ======== ======== ========
Markers          pass 1   pass 2   pass 3   pass 4   pass 5
================ ======== ======== ======== ======== ========
padded placement 49,954   23,547   21,161   -        -
pin bands        35,183   13,280   11,906   4,088    2,518
minutes (r8)     22.9     25.5     22.9     30.0     21.1
================ ======== ======== ======== ======== ========

All 2,518 lie in the spine (``route_drc.rpt``): 1,254 at x = 100 to
150 um, over the channel between tiles 0 and 1 and the first pins of
tile 1, 604 at x = 200 to 250 um, 429 at x = 0 to 50 um beside the west
ports, now each behind a buffer. By type: 944 end-of-line keep-outs, 798
shorts, 355 spacing, 210 end-of-line spacing, 163 cut spacing; 368 name a
supply net. After the second pass they no longer gather at the pin bands
but through the spine's west half, where the distributor's logic stands at
40% to 60% of the rows.

The final stage first stopped on its own landing check: it read every
rectangle of a tile's M6 supply pin as a strip, and the pieces between the
pads carry no cut. It now gathers the rectangles into strips by net and
height (a copy of the route with the 44 V6 cuts of one strip removed still
fails it: VSS of tile 4 at 420.560 um). From ``final_report.txt``::

    top cells 48710, area 7013.9 um2 (taps, fill and tiles left out)
    setup worst slack -83.9 ps, total negative slack -14141.8 ps, extracted
    hold worst slack -61.4 ps, extracted
    tile landing: 992 M6 strips, every one with V6 cuts, 43648 cuts in all

The ECO stage started on that final stage (``logs/eco.log``): its repair
found 2,294 endpoints with hold misses and inserted 11,786 hold buffers,
then took setup from -83.9 ps to -2.7 ps by its own estimate, and left
17,857 nets to route again. Its router's first pass stood at 38,547
markers at half of its work when the stage was stopped, to land this
session, so no ECO database exists. The sign-off run of the final stage
(runs/fge_cluster-signoff.txt) ends its worst hold paths at tile data
inputs (-61.4 ps at FF); how the tile views' input hold compares with the
top's launch there is the first thing to read before the next ECO.

ECO
---

The ECO stage (``flow/cluster_eco.tcl``) ran again on the final stage of
run "cluster, pin bands", with three changes:

* The landing stacks are drawn again by the grid stage's own procedure
  (``flow/landing_stacks.tcl``). The M7 pad of each stack was 78 nm wide
  where the two columns of VIA67 and VIA78 need 110 nm: the pad took the
  cut's half width from the V6 layer, whose width reads 0, so each via's
  M7 shape stuck out 16 nm on both sides, which the deck read as 15,902
  bends (M7.AUX.3) and as many spacing errors (M7.S.2). The pads now take
  the cut and enclosure from the vias. Redrawn on this layout: 5,456
  stacks on 248 via rows, as before.
* Two BUFx16f repeaters on the clock trunk from the west port to the
  tiles' branch root (cluster-clock-tree.rst, The trunk from the clock
  port). On the final stage's extraction with the new nets estimated, the
  tile registers read -19.9 ps against the spine's at FF, within half a
  stage of the aim of -10 ps, so no balance stage was added (``eco.log``:
  -20.4 to -14.9 ps at FF, -27.0 to -16.9 ps at SS).
* The extracted parasitics are read over a placement estimate, so that
  the nets that the repairs make or change get the estimate and not wire
  load (the run before read ``EST-0027``, wire load models, for them).
  Any edit after the estimate stops the repairs with EST-0104, so the
  stacks are redrawn and the fill taken out before it.

The repairs then found 392 slew violations (511 buffers, 86 cells
resized), 1,341 endpoints with hold misses (325 hold buffers, against
11,786 for 2,294 endpoints in the run before the trunk's repeaters), and
left setup at -27.9 ps on 162 endpoints after their ten passes, by their
own estimate; 4,955 nets were to route again. The incremental global
route of those nets took about 45 minutes on one thread, in FastRoute's
maze routing. The router's passes (``logs/eco.log``, 12 threads, 1 h 38 min):

================ ======== ======== ======== ========
Markers          pass 1   pass 2   pass 3   pass 4
================ ======== ======== ======== ========
route stage      35,183   13,280   11,906   4,088
ECO stage        59,694   20,779   16,409   13,352
================ ======== ======== ======== ========

The router's first pass on a routed layout works through every region
again, not only the 4,955 nets without wires, and ends further from clean
than the route stage's own first pass; four passes left 13,352 markers,
five times the 2,518 of the database it started from. The stage then
stopped in its fill: ``check_placement`` found 57 overlaps between cells
that the repairs had resized (86 by slew repair, 46 by setup repair) and
their neighbours. ``eco_round`` had locked every placed cell, resized
ones too, so legalization moved only the new cells. No ECO database was
written, and no sign-off ran on it.

Since then ``eco_round`` frees the resized cells for legalization and the
top's ECO stage writes ``eco_route.odb`` after the router, before fill.
The fix was checked on this layout up to legalization and the placement
check, without routing: the same repairs resized 124 cells, legalization
moved them with the 2,707 new and resized cells (at most 8.4 um), and
``check_placement`` passed after fill. For the next run the ECO's router
has to be given the time of a whole route, or the repairs made before the
route stage (run r11 starts with the trunk's repeaters from its tree
stage, so its hold repair at the tiles' inputs happens there).

Wired tile views
----------------

Run "cluster, wired tile views" (r12) is run r11 again from synthesis on
the tile views with wire parasitics (cluster-clock-tree.rst, The tile
views' wires): the same netlist, floorplan and grid. Run r11's own
detailed route was stopped after two passes for it. The route stage now
stops after six passes (``logs/route.log``, 12 threads, 2 h 15 min):

================ ======== ======== ======== ======== ======== ========
Markers          pass 1   pass 2   pass 3   pass 4   pass 5   pass 6
================ ======== ======== ======== ======== ======== ========
pin bands (r8)   35,183   13,280   11,906   4,088    2,518    -
r11              31,570   9,660    -        -        -        -
r12              33,360   11,669   10,187   3,607    2,403    1,842
minutes (r12)    23.8     26.6     23.1     27.5     19.3     15.2
================ ======== ======== ======== ======== ======== ========

Of the 1,842 markers left (``route_drc.rpt``), 1,269 lie within 10 um of
the west edge, between y = 214.3 and 229.3 um, just north of the band
where most west ports stand (206 to 218 um; 292 west pins on M4 and M6
between 190.4 and 232.4 um); 160 of those name a port net
(``grid_in_tdata`` most often). 400 lie at x = 200 to 250 um and 136 of
all name a supply net (r8: 368 of 2,518). By type: 751 end-of-line
keep-outs, 585 shorts, 177 spacing, 158 end-of-line spacing, 138 cut
spacing. The spine's middle, where the r8 markers gathered, has almost
none left; the knot is now the corner of rows beside the west ports, where
their input buffers and the hold buffers of the tree stage stand.

The final stage (``final_report.txt``)::

    top cells 52093, area 7269.4 um2 (taps, fill and tiles left out)
    setup worst slack -126.1 ps, total negative slack -10086.0 ps, extracted
    hold worst slack -30.5 ps, extracted
    tile landing: 992 M6 strips, every one with V6 cuts, 43648 cuts in all

The worst setup paths run from the ``grid_in_tvalid`` port (350 ps of
input delay after the registers' mean clock arrival) through an AND2 and
a BUFx10 to a BUFx3 that drives 44 of the ``grid_broadcast.beat_data``
enables, 290 ps on that one stage at SS; at global route the same path
read -61.6 ps. The hold report at FF starts with ``rst_n`` into
``config_decoder.spare_valid`` (-26.7 ps) and tile outputs into
``atom_distributor.ready_q`` (-24.3 ps); -30.5 ps is the stage's worst
over both corners. Both are for the ECO stage, which has not run on this
layout.

The port corner
---------------

The 1,269 markers beside the west ports of run "cluster, wired tile views"
(r12) sat on rows that were full. Cell area within 5 um bins of the west
edge, between y = 190 and 234 um (read from ``route.odb``): 100% of the
rows at x = 0 to 5 um from y = 200 to 230 um, 78% over the spine's height
at x = 0 to 5 um and 55% at 5 to 10 um after the tree stage. Within 10 um
of the edge stood 1,331 hold buffers, 242 input buffers and the port logic.
Followed from each of the 291 west input ports, 180 ports had five BUFx2
hold buffers in series and 47 had six.

The cause is the port budget. An input takes 0 ps of minimum delay after
the registers' mean clock arrival (the SDC's ``at_mean_arrival``), the
launch is that reference register's early arrival and the capture the
register's own late arrival, with 5% OCV on each and no common path to
credit. At FF on the final stage's extraction, ``grid_in_tdata[5]`` starts
at 424.0 ps and its register ``grid_broadcast.beat_data[5]`` captures at
491.6 ps; with 8 ps of uncertainty and 5.2 ps of hold time the path needs
81 ps, which took six BUFx2 of about 11 ps each and the AO21 of the enable.
The port registers lie about 10 ps after the mean (461.5 ps against 451.2
ps for the 906 registers at x = 0 to 50 um, midway between early and late),
so most of the need is the derate on about 450 ps of clock path.

Three changes, in run "cluster, port corner" (r13, from placement on the
same synthesis and grid):

* Hold repair takes the kit's hold buffer HB4xp67 (7 sites, about 30 ps at
  FF with a light load) in place of BUFx2 (5 sites, about 11 ps); the
  resizer picks the buffer of the most hold delay per area, which is
  HB4xp67 once it is allowed (``repair_hold_with_delay_cells`` in
  ``flow/cluster_setup.tcl``; a trial on r12's tree stage put in HB4xp67
  only). The other xp cells stay out of use.
* The global placer keeps the spine's first 15 um from the west edge at
  40% (a partial blockage like the pin bands'), so that the port logic
  settles further in and leaves the edge rows to the input buffers and the
  hold buffers.
* Pins are placed at least four tracks apart (one before), which spreads
  the 170 M4 and 123 M6 west pins over the band instead of the 20 um where
  the M6 pins stood.

Row use within 5 um bins of the west edge (spine height, y = 190 to 234 um):

============== ========== ========== ========== ==========
Bin (um)       r12 place  r13 place  r12 tree   r13 tree
============== ========== ========== ========== ==========
0 to 5         47%        25%        78%        41%
5 to 10        39%        21%        55%        26%
10 to 15       39%        23%        46%        26%
15 to 20       37%        33%        41%        36%
============== ========== ========== ========== ==========

The tree stage of r13 put in 1,500 HB4xp67 where r12 had 4,812 BUFx2
(398 within 10 um of the west edge, against 1,331), and its hold repair
finished within its margin (+3.7 ps, against -18.4 ps on r12, which had
run out of passes). Setup after the tree: -36.8 ps (r12: -17.4 ps).

Its global route read -875.3 ps of setup on ``scan_en``: the scan enable
net, about 8,000 loads along the spine, had become one chain of 103
buffers along its Steiner trunk (57.5 ps of slack on the placement
estimate, 7.66 ns of arrival on global route parasitics against its
6.22 ns multicycle budget); on r12 the same commands had made a tree of 12
stages. The net reaches the placement stage's repair already buffered,
since the timing-driven global placer keeps the buffers of its own repair.
Run "cluster, scan enable tree" (r14) builds the tree in the placement
stage (``build_scan_enable_tree`` in ``flow/cluster_scan.tcl``): the
placer's buffers on the net go first (286), then the loads in columns of
48 by x under a BUFx4 at their centre, those in groups of eight under a
BUFx8, and so on to the input buffer (167, 21 and 3 buffers);
repair_design then sizes it and puts repeaters on its long nets. On r14's
placement the path from ``scan_en`` has five stages.

The detailed route of r13 ran two passes on twelve threads before it was
stopped for r14 (``logs/route.log``): 32,421 markers after the first
(r12: 33,360) and 11,248 after the second (r12: 11,669). Of those, 46 lie
within 10 um of the west edge (r12 after its second pass: 2,249) and 316
at x = 0 to 50 um (r12: 2,488); most of the rest stand at x = 100 to
250 um (7,781; r12: 5,856), where r12's later passes cleared most of
theirs.

Run r14, same grid and changes as r13 with the tree (placement, tree and
global route reports of ``build/fge_cluster/r14``):

* placement: 45,861 top cells, spine 31.8%, setup +1.5 ps at SS with ideal
  clocks;
* tree: 1,604 HB4xp67 hold cells (402 within 10 um of the west edge),
  rows at x = 0 to 5 um 41% full, setup -16.3 ps, hold +3.5 ps; tile
  registers -22.9 to -24.0 ps at SS and -1.6 to -2.7 ps at FF against the
  top's mean;
* global route: no congested cell, setup -32.4 ps at SS (r12: -74.6 ps),
  hold -18.2 ps at FF (r12: -32.9 ps).

The route stage of r14 ran its ten passes on twelve threads in 2 h 1 min
(``logs/route.log``):

================ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
Markers          1      2      3      4      5      6      7      8      9      10
================ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
r12              33,360 11,669 10,187 3,607  2,403  1,842  -      -      -      -
r14              30,435 10,018 8,003  1,841  1,096  769    553    456    427    376
minutes (r14)    18.7   23.2   15.9   17.2   10.5   8.5    8.3    7.7    6.9    4.5
================ ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

None of the 376 markers left lies within 10 um of the west edge (r12:
1,269 of 1,842). They stand in a few spots of the spine (``route_drc.rpt``,
5 um bins): x = 110 to 130 um along the spine's south and north edges,
beside the channel between tiles 0 and 1 where the distributor's
coordinate arithmetic is densest (264), x = 215 to 225 um among the
collector's port registers (93), and x = 350 um (8). By type: 133 shorts,
133 end-of-line keep-outs, 54 spacing, 30 end-of-line spacing, 25 cut
spacing; 211 of the 456 after the eighth pass were on M2, and 89 named a
supply net. The router still took 6% to 28% off a pass over its last four
passes when the stage's bound stopped it.

The final stage of r14 (``final_report.txt``)::

    top cells 48961, area 7084.6 um2 (taps, fill and tiles left out)
    setup worst slack -60.3 ps, total negative slack -2062.2 ps, extracted
    hold worst slack -7.1 ps, extracted
    tile landing: 992 M6 strips, every one with V6 cuts, 43648 cuts in all

Against r12's final stage: 3,132 fewer top cells, setup -60.3 ps against
-126.1 ps (the worst path is now inside the distributor, from
``read_pointer`` to ``idle``; the ``grid_in_tvalid`` enables no longer
lead), hold -7.1 ps against -30.5 ps. The whole sign-off run of this final
stage (runs/fge_cluster-signoff.txt, 3,905 s) printed SIGNOFF OPEN with 24
groups passed, IR drop (1.70% VDD, 1.73% VSS) and power (367.6 mW) among
them; open under their pending rows: routing (the 376 markers), DRC (118
judged errors in 10 rule items of M4 to V4, all at the router's marker
spots; r12: 325 in 11), LVS (48 shorts, the router's; r12: 107), slack
(setup -60.3 ps on 214 endpoints, hold -6.3 ps at SS and -4.1 ps at FF on
51 endpoints) and slew (1,447 pins over 320 ps at SS, the worst 521 ps),
with no ECO.
