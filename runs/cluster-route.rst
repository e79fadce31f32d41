Cluster global route: overflow in the spine
===========================================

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

Cause, as far as this run shows it: the spine is 18.0 um tall and holds
48,745 placed cells at 61.2% before the tree, and 3,428 hold buffers,
1,000 clock buffers and 750 dummy loads of the tree builder after it. Every tile has 442 pins on its edge
facing the spine, so 3,536 tile pins and the row buses meet in that band,
while over the tiles only M7 and a third of M6 are free to the top.

Next steps, in order: take the global route's congestion map and judge
layer adjustments at global route only (detailed routing starts only with
no overflow); lower the spine's density (the spine at 24 um, as the plan
first set it, or fewer hold buffers once the tile's routed views are in);
and route the row buses over the tiles on M6 and M7 by giving those layers
a lower adjustment than M2 and M3.

Not reached in this run: detailed route, fill, the final database, the GDS
merge with the tile's GDS (the routed tile and its GDS did not exist yet),
the picture of the routed top, power, IR drop and the whole sign-off run.
