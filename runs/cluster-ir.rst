Cluster static drop
===================

The tile's supply pins
----------------------

The sign-off run of the final stage of run "cluster, padded placement" read
a drop of 4.96% on VDD (34.7 mV) and 4.66% on VSS against the cluster's
2.0%, and its voltage table put the worst node of each rail on a tile, not
on a cell of the top: every tile sat 28 to 35 mV down, the spine's cells
9 to 14 mV, the channels' 4 to 10 mV (``ir/VDD.voltage.csv`` of that run,
binned over 50 x 30 um).

A tile is one instance to the grid solver. It draws the tile's power
(42.91 mW, the tile's own sign-off figure) from one node, tied to a
terminal at the middle of every rectangle of the tile's supply pin. The
tile abstract wrote each M6 supply strip as one rectangle across the whole
tile (60 strips of 32 nm by 117.9 um a net), so the tile's current was fed
from the middle of each strip, through up to 2.7 um of 32 nm M6 (about
12 ohm a micron) from the nearest stack of the top. The real tile takes
that current down its M5 straps under each stack.

The plan has it the other way (architecture plan, Power grid): the tile's
M6 pads are its supply pins, so that the tile's own drop is counted from
the points where the top feeds it. The views stage
(``flow/abstract_obstructions.py``) now writes each strip as abutting
rectangles, one pad of 0.192 um over every M5 strap of the strip's net,
where the top's stack lands, and the pieces between. The strip stays whole
pin metal, so routing sees the same abstract, and the top's grid stage finds
the same 5,456 stacks on 248 via rows.

Trials
------

``flow/cluster_ir_trial.tcl`` (``make cluster-ir-trial``) is the project's
own estimate, made while the grid is chosen: it feeds each net at the
points of ``flow/cluster_power_sources.toml``, with the sheet and cut
resistances of the sign-off's IR run, each tile at 42.914 mW and, on a
placed database, every other instance at its figure in a sign-off power
table. The verdict stays with the sign-off run.

================================================= ================ ========================================
Database                                          Power            Drop, worst node
================================================= ================ ========================================
r7 grid stage, strips as one rectangle            343.3 mW, tiles  VDD 4.89% (34.2 mV), a tile
r8 grid stage, pads and pieces                    343.3 mW, tiles  VDD 1.43% (10.0 mV), tile 3
r7 final stage, read again with the new abstract  367.1 mW, all    VDD 1.69% (11.8 mV), a clock buffer in the pin band of tile 0 (85.9, 194.7); VSS 1.70%
r8 placement                                      357.2 mW, all    VDD 1.43%, VSS 1.03%
r11 placement, spine stacks of six cut rows       357.2 mW, all    VDD 1.43%, VSS 1.04%
================================================= ================ ========================================

r7 is run "cluster, padded placement", r8 the next run, "cluster, pin
bands" (the same netlist and grid). The power of all instances is the
sign-off power table of r7's final stage, in the last two rows that of
r8's final stage. r11 ("cluster, trunk repeaters") draws the spine's M5 to
M8 stacks with six cut rows (``-max_rows 6``) instead of 25, whose M6
shapes (1.904 um tall) broke the 0.64 um width limit of M6 at sign-off;
the trial reads 0.01% more drop on VSS for it.

The first two rows are VDD. The first matches the sign-off run's 4.96% within 0.07%, so the trial
stands for the sign-off's solver. With the pads as pins the worst node
moves from the tiles to the spine, where the first rows of the pin bands
hold most of the top's registers. The tiles' nodes read 6.5 to 10.4 mV,
the south row about 3.5 mV below the north row.

Sign-off on databases made with the pad abstract: the final stage of run
"cluster, pin bands" read 1.68% on VDD and 1.60% on VSS, that of run
"cluster, wired tile views" (r12, six-row spine stacks, 52,093 top cells)
1.71% on VDD (11.9 mV) and 1.88% on VSS (13.2 mV), against the cluster's
2.0% (``build/signoff/fge_cluster_r12/ir/*.log``; runs/fge_cluster-signoff.txt).
The VSS figure is 0.28 points over that of "cluster, pin bands"; the
trial above read 0.01 points for the six-row stacks, and the rest is not
traced yet (r12 has 3,383 more top cells).
The drop of a tile's own grid is counted at the
tile's level from its pads (0.346% in the sign-off of run "tile, rail-end
straps, ECO") and adds to the cluster's share, as the requirements' split of
the limit between the levels intends.

Strap pairs on every second place
---------------------------------

Run "cluster, strap step 2" (r17) keeps the spine's M5 pairs on every
second of the tile's strap places (10.752 um pitch against r16's 5.376 um),
which took the router from 214 markers to none (runs/cluster-route.rst,
Strap stacks). The project's own trial read the same drop on r17's
placement as on r16's (1.43% VDD, 1.05% VSS). The sign-off run of r17's
final stage reads more (``build/signoff/fge_cluster_r17/ir/*.log``):

================ ============ ============ ========================================
Final stage      VDD          VSS          Worst nodes
================ ============ ============ ========================================
r16, every place 1.79%, 12.5  1.64%, 11.5  VDD ``clkbuf_6_44__f_clk`` (376.92, 206.55);
                 mV; mean     mV; mean     VSS ``clkbuf_6_29__f_clk`` (203.63, 230.58)
                 8.36 mV      5.75 mV
r17, every       2.14%, 15.0  2.34%, 16.4  VDD ``clock_balance010318`` (72.09, 210.87);
second place     mV; mean     mV; mean     VSS ``clkbuf_leaf_243_clk`` (232.04, 230.58)
                 8.87 mV      6.50 mV
================ ============ ============ ========================================

Both fail the cluster's 2.0% on r17. The mean rises by 0.5 to 0.75 mV and
the worst by 2.5 and 4.9 mV: the worst nodes lie on the M1 rails midway
between two pairs of their net, now 10.75 um apart, at the spots where
the top's clock buffers draw the most current, the nine balance stages of
the top's register tree, placed side by side at x = 71 to 74 um, and the
leaf buffers and flops of the collector's ``tail_data`` along the spine's
top row (y = 230.58 um, x = 229 to 234 um). The own trial, which takes r14's
power table (runs/cluster-ir.rst, Trials), does not see this rise; its
figures under-read the sign-off's by 0.36 to 0.71 points on VDD and 0.60
to 1.29 points on VSS on r16 and r17, so it cannot decide between grids of
this kind. A grid that both routes and holds the drop is open: the pair
density of r16 where the current is drawn, and the stacks' markers where
the router is busy, point to the spine's clock spots and the collector's
top rows.

The M9 straps
-------------

The project's trial (``make cluster-ir-trial``) on the sign-off's own
database and power table of r17's final stage
(``build/signoff/fge_cluster_r17/layout/final.odb`` and
``power/instances.tsv``) reads what the sign-off read: 2.14% on VDD and
2.34% on VSS. Its earlier under-read came from its inputs, placed
databases with r14's power table: a placed database has no clock tree, and
the clock buffers draw the current at every worst node above. The trial
on the sign-off's database then took each layer's sheet or cut resistance
at half, one group at a time:

==================================== =========== ===========
Halved on r17's final stage          VDD         VSS
==================================== =========== ===========
nothing (the sign-off's figures)     2.14%       2.34%
M1, M2 and V1 (the rails)            1.90%       2.13%
V2 to V4 (the rails' stacks)         2.10%       2.28%
M5 (the spine's straps)              2.01%       1.96%
M6, M7 and V5 to V7                  1.98%       2.07%
V7 and V8                            2.06%       2.24%
M8                                   2.01%       2.23%
M9                                   1.67%       2.01%
M8, M9 and V8                        1.57%       1.93%
==================================== =========== ===========

M9 sets most of the drop. A bump feeds the M9 straps under its pad, and
each strap carries the current up to 50 um along the column to the
M8 straps that spread it sideways; at 1.5 um on a 5 um pitch the straps
held 30% of the width for each net. The spine's top rows add the rest on
VSS: the spine's VSS straps on M5 (0.12 um wide) end at the spine's top
edge, 7 um above their last VSS strap on M8, and the median drop of the
spine's cells on VSS rises from about 5 mV in its middle rows to 13.2 mV
on its top row.

The same trial then took r17's database with its supply wires taken off
and the supply stage run again on it with a changed grid, fed at the
points that ``flow/bump_sources.py`` gives for that grid, each a square as
wide as the M9 strap under it, as the sign-off takes them
(``make cluster-grid-trial``, which swaps the supply stage's grid settings
for a copy with other values):

===================================================== =========== ===========
Grid on r17's final stage, r17's power                VDD         VSS
===================================================== =========== ===========
D: M9 2.0 um on a 6.25 um pitch (three straps a pad)  1.85%       1.83%
===================================================== =========== ===========

D's straps are the widest the rules allow: the kit's deck allows M9 no
wider than 2 um (M9.W.5), and wide M9 needs 1 um of spacing. M9 carries
no signal, so D costs the router nothing, and it is the grid of run r18
("cluster, wide M9"), with a margin of about 8% on each rail.

The first trials of this kind, run by hand before the make target
existed, took their feed squares from the project's grid settings file of
the moment rather than from the trial grid's, 4 um squares on straps of
1.5 and 2.0 um, and read too little: 1.36% and 1.72% for D, which the
commit of D and its comment in ``flow/cluster_grid.tcl`` quote, and 1.23%
and 1.18% with three 1.0 um M8 straps to a via row pitch (F). Only the
figures above, from the make target, stand. Read again with their own
grid settings and points (by hand: F's supply stage sets the M6 straps on
a pitch of their own, which the make target's swap of the settings file
does not give), F reads 1.38% and 1.45% on r17's final stage, and D and F
together 1.28% and 1.21%. F puts three times as many stacks from the
spine's M5 straps up to M8, each with an M6 pad across the row buses'
layer, and was not taken for r18. A
first try of 4 um M9 straps on a 10 um pitch (1.51% and 1.69%, with 4 um
squares on 4 um straps) breaks M9.W.5.

Trials on earlier stages
------------------------

The trial now ties every cell to the supply nets and fills a database
that has no fill, as the final stage does. Cells that the stages after the
supply stage put in are tied only by the final stage's global_connect, and
the fill comes there too. Tied and filled, r17's global route database,
with r17's grid settings, supply points and power table, reads 2.14% on
VDD and 2.34% on VSS, the sign-off's figures on r17's final stage
(runs/fge_cluster-ir-trials.txt, r17_gr_ok). The trial can therefore judge a grid on
the global route database, before the router's hours. Trials run in this
session between the generation of r18's supply points and this finding
read r17's databases with r18's points and are not quoted.

On r18's global route database, with the power of r17's cells taken by
name and that of the cells new in r18 (about 6,000) as the mean of r17's
cells of the same master, the trial reads 1.74% on VDD and 1.91% on VSS
(runs/fge_cluster-ir-trials.txt, r18_gr_ok), VSS within 0.09 points of the limit.
The worst VSS nodes lie on the spine's top row (y = 230.04 to 230.58 um),
at leaf clock buffers and the collector's ``tail_data`` flops, as on r17.

Spine jumpers
-------------

The spine's M6 supply straps (0.288 um, one every 6.144 um, each net
alternating) reach the M8 straps only through the spine's M5 straps, whose
stacks up to M8 stand 12.288 um apart for each net. The top row's VSS
current runs up to 7 um along 0.12 um M5 straps to the VSS M8 strap below
it. An M7 jumper from an M6 strap to the M8 strap of its net, 3.072 um
away, with two V6 and two V7 cuts and the landing stacks' M7 pad, gives
that current a way up every few microns. M7 carries almost no signal in
the spine (193 of the 1.29 million units of r18's global route demand).

=================================================== =========== ===========
r18's global route database, estimated power        VDD         VSS
=================================================== =========== ===========
as routed                                           1.74%       1.91%
jumpers every 2.688 um (1,411 drawn, 85 left out)   1.61%       1.47%
=================================================== =========== ===========

The ECO stage draws them (``flow/spine_jumpers.tcl``) after the landing
stacks, where the pad stays 0.2 um clear of every M7 shape, the signal
wires' read from the final stage's DEF. On r17's final stage it drew 1,388
and left 108 places out, and the router's checker found the same 79
markers with and without them in a window of 40 x 47 um of the spine.
Runs after r18 should draw them in the supply stage, before the router.

Sign-off on r18
---------------

The sign-off read what the trial read. The partial sign-off run of r18's
final stage (no jumpers) gave 1.73% on VDD and 1.91% on VSS
(runs/fge_cluster-signoff-r18-final.txt; the trial on r18's global route
database: 1.74% and 1.91%), and that of its ECO stage, with 1,372
jumpers, 1.60% (11.2 mV, at ``clkbuf_leaf_453_clk``, 371.63, 198.99) and
1.47% (10.3 mV, at ``clkbuf_6_29__f_clk``, 190.73, 230.04), both
passed (runs/fge_cluster-signoff-r18-eco.txt; the trial: 1.61% and
1.47%). Power 367.7 mW.

At the peak
-----------

The sign-off now takes power over the workload's saturated phase, where the
rebuilt tile draws 61.1 mW (runs/tile-ir-trial.rst, Peak power). The top
has no power table of that phase yet, so the trial gives each tile
61.115 mW and the top's own cells nothing, on the supply-stage database of
the top built on that tile (previous tile grid, r18's settings, no spine
jumpers, tied and filled by the trial)::

    make cluster-ir-trial CLUSTER_TRIAL_ODB=build/fge_cluster/pdn.odb TILE_MW=61.115
    make cluster-grid-trial CLUSTER_TRIAL_ODB=build/fge_cluster/pdn.odb TILE_MW=61.115

=============================================== ======= =======
Grid                                            VDD     VSS
=============================================== ======= =======
r18's, landing stacks on 5.376 um tile straps   1.57%   0.77%
the same, redrawn on 3.36 um tile straps        1.56%   0.76%
=============================================== ======= =======

The tiles' 489 mW alone leave 0.43 points of the cluster's 2.0% on VDD;
the top's own cells, which drew about 24.4 mW at whole-run activity (367.7 mW less eight tiles at 42.9 mW) and set the
VSS worst node on the spine's top row in r18, are not in these figures.
The grid is kept, and the top's sign-off at the peak has not been run.

Extra spine pairs
-----------------

The sign-off of run "cluster, pin delays" read 2.12% on VDD (14.85 mV at
``place8865``, 155.4, 210.9 um) at the peak's 518.4 mW, where run
"cluster, peak grid" had read 1.94% on the same grid. The trial on the
sign-off's own database and power table read the same figures, and its
current map gives the cause. A patch of the spine over tile 1 (x = 140 to
162 um, y = 207.5 to 214 um) drew 483 uW, 3.4 uW/um2 against 0.75 over the
whole spine: 90 BUFx5 and 31 BUFx3 of the placement's repair, 85 of them
on the outputs of the distributor's row bus stage
(``atom_distributor.rows[*].west_data``), among the tree's leaf buffers.
The hold delays were not the cause (15 HB4xp67 there, 1.1 uW). Halving
one group of layers at a time on VDD:

=================================== ============== ==============
Halved                              Worst (mV)     Spine median (mV)
=================================== ============== ==============
nothing                             14.85          8.83
M1, M2, V1 to V4 (rails, stacks)    12.97          8.67
M5                                  13.81          8.70
M6, M7, V5 to V7                    13.59          7.93
M8                                  14.20          -
M9                                  11.60          -
M8, V8, M9                          11.07          5.28
=================================== ============== ==============

M9 sets the drop over the whole spine and is at the deck's widest; the
rails and the M5 straps, whose pairs stand 10.08 um apart, give the part
that is the patch's own. Trials on that database (``make
cluster-grid-trial``):

================================================== ======= =======
Grid                                               VDD     VSS
================================================== ======= =======
as built                                           2.12%   1.48%
jumpers every 1.344 um and five pairs at the patch 1.91%   1.41%
twelve pairs in the gaps over 1.83%                1.81%   1.47%
================================================== ======= =======

Wider landing stacks (four columns) do not land on the tile's 0.192 um
strips, so the supply stage stopped (PSM-0069).

The placement of run "cluster, held port registers" puts the same row bus
stage at the same spot: its global route database, with the power table
of that sign-off and the cells it does not name at their master's mean
(``TRIAL_MASTER_MEAN=1``, 283,012 instances, 517.6 mW), read 2.08% on VDD
at ``clkbuf_leaf_171_clk`` (163.1, 211.9 um) and 1.60% on VSS, and ten
other gaps between pairs read 1.80% to 1.94%, most of them on the spine's
south rows in the east. The grid therefore takes an extra pair in each of
those gaps, on the tile strap place nearest the gap's worst node, and two
in the worst gap (``spine_extra_pairs``, flow/cluster_grid.tcl): twelve
pairs, about 1,800 more V2 to V4 stacks in the spine. Run "cluster, spine
pairs" is the same placement script on that grid; its global route
database reads 1.87% on VDD (``clkbuf_leaf_128_clk``, 186.3, 200.1 um) and
1.48% on VSS by the same trial.

The sign-off of that run's ECO stage read 1.88% on VDD (13.1 mV) and
1.47% on VSS (10.3 mV) at 517.7 mW, within the cluster's 2.0% on both
rails (runs/fge_cluster-signoff-spine-pairs.txt). The route stage of the
same run reached no marker after eight passes, as the run without the
pairs did after six (runs/cluster-route.rst, Run "cluster, spine pairs").
