Cluster clock trials
====================

The top's register tree clocks 7,991 scan flops in the spine and the
channels from the ``clk`` port on the west edge. The top has no clock gate,
and every flop is 20 cells from the port: the nine BUFx4 balance stages,
the two repeaters that the tree builder put on the 250 um from the port to
its root, the root of its H in the middle of the spine, seven more levels
of the H and a BUFx8 leaf buffer. The
tile branch drives the eight tile ``clk`` pins by a separate H
(cluster-clock-tree.rst). The project bounds the flops' skew to 44 ps and
their insertion to 400 ps at SS. The ECO stage of run "cluster, spine
pairs" reads 725.8 to 790.8 ps on the sign-off's SS parasitics (skew
65.0 ps).

The runs below took the placed database of run "cluster, spine pairs"
through the clock stage with one change each, by
``flow/cluster_clock_trial.tcl`` with ``CLOCK_TRIAL`` set to the trial's
name, each in ``build/clock_cluster/NAME`` and on three threads. Without
``CLOCK_TRIAL`` the script runs the clock stage as it stands. Run so on the
same placed database (``CLUSTER_BUILD=build/clock_cluster/baseline``), it
wrote a database identical to the signed run's ``cts.odb``, and its
``cts_report.txt`` line for line with one more line for the flops'
arrivals (725.3 to 763.8 ps). Arrivals are the flops' late rising arrival
at SS with the functional constraints, read as ``make
clock-figures-cluster`` reads them.

Cause of the spread
-------------------

The clock netlist is the same from the clock stage to the signed ECO stage:
the placement estimate with the clock wires on M5 (the clock stage's own
setting) reads 725.3 to 763.8 ps on the clock stage, global route and ECO
databases alike. Against the sign-off extraction of the ECO stage, grouped
by where the flops stand:

============================== ========= ===================== =====================
Flops                          Count     estimate (ps)         sign-off SPEF (ps)
                                         min / mean / max      min / mean / max
============================== ========= ===================== =====================
spine by tile 3 (east, south)  555       725.3 / 734.4 / 744.4 725.8 / 734.1 / 745.3
spine by tile 7 (east, north)  578       732.5 / 739.4 / 745.5 733.7 / 739.4 / 745.4
spine by tile 2                858       730.9 / 740.8 / 751.2 730.1 / 738.8 / 748.8
spine by tile 6                857       730.5 / 736.9 / 745.8 736.3 / 745.8 / 756.4
east port registers            341       732.8 / 739.4 / 747.2 733.9 / 740.4 / 748.8
channels and their spine ends  396       726.7 / 740.1 / 755.3 731.8 / 752.1 / 775.8
spine by tile 4                816       731.8 / 742.4 / 755.0 744.6 / 760.0 / 779.5
west port registers            275       745.5 / 747.7 / 756.0 762.6 / 766.6 / 774.6
spine by tile 0                755       738.1 / 750.0 / 761.7 752.2 / 767.6 / 779.9
spine by tile 1                1,491     733.2 / 745.3 / 763.8 746.3 / 769.1 / 790.8
spine by tile 5                1,069     733.6 / 750.9 / 760.6 753.6 / 774.3 / 787.2
all                            7,991     725.3 / 743.2 / 763.8 725.8 / 756.2 / 790.8
============================== ========= ===================== =====================

The earliest flops are at the east end of the spine by tile 3 and the
latest under the atom distributor by tiles 1 and 5. Every flop has the same
depth and buffer count, so the spread is in the stage delays. The two
extreme paths, each stage counted from the previous cell's output (wire
and cell, ps, on the SPEF), and the latest path's lead on the estimate and
on the SPEF::

    stage                      earliest path          latest path            estimate  SPEF
    third cell of level 1      clkbuf_1_1_2    38.8   clkbuf_1_0_2    45.2   +0.3      +6.5
    level 3                    clkbuf_3_5_0    36.1   clkbuf_3_1_0    42.2   +0.9      +6.1
    level 3, second            clkbuf_3_5_1    38.2   clkbuf_3_1_1    45.7   +0.8      +7.5
    last level                 clkbuf_6_43__f  32.0   clkbuf_6_12__f  49.4   +16.9     +17.4
    leaf buffer                clkbuf_leaf_619 32.0   clkbuf_leaf_145 53.6   +18.8     +21.6
    total, latest - earliest                                                 +38.5     +65.0

Two causes add up. First, the load of the last level. The tree builder
splits the sinks at each branch point by place and lets one side take up
to 60% of them, so the third-level branches hold 600 (east end) to 1,537
(distributor) flops. Under the distributor the last-level buffers drive 17
to 23 leaf buffers over 45 to 55 um, at the east end 5 to 7 over 14 to
30 um. The heavy stage is up to 17 ps slower, and its slow edge makes its
leaf buffers up to 19 ps slower again. These two stages give 35.7 ps of
the clock stage's 38.5 ps. Second, the routed wires of the west half. On
the sign-off extraction four of the west half's upper stages read 3.5 to
7.5 ps slower than on the estimate, and the east half's do not:
``clknet_1_0_2_clk`` extracts to 16.0 fF and 1,635 ohm, its east twin
``clknet_1_1_2_clk`` to 11.1 fF and 1,539 ohm. The same resistance with
more capacitance points to coupling in the crowded west spine rather than
to longer routes (the global route stage takes the clock nets' spacing
rules off). That adds the other 26.5 ps, and it also makes the west port
registers and the flops by tiles 0 and 4 late.

The insertion bound
-------------------

The 400 ps bound cannot be met with this floorplan. The die is 502.8 um
wide and the clock port is on its west edge. Tile 3's ``clk`` pin is at
x = 460.1 um on the spine edge, about 490 um from the port. The tile
branch reaches the pins at 331 ps on the estimate (357 to 369 ps on the
sign-off SPEF): 44 ps on the port's own net (the SDC's BUFx4 driving
cell) and 0.58 ps/um after it, close to the rate of the branch's best
stage (0.61 ps/um, a BUFx16f repeater over 94 um). The tile's registers sit
348.2 ps behind the pin in its SS view (``max_clock_tree_path``, mean of
rise and fall), so they are clocked at about 680 ps, and the top's flops,
balanced to them at FF, follow. Without the balance stages the top's own
tree would still read 479 ps on average (the trunk to the H root 178 ps,
the H and leaves 300 ps). A top whose flops all came within 400 ps would
clock every tile about 280 ps after the registers next to its pins, which
is a third of the period on every path across the tile edge. Run "cluster
clock trial, strong_tree" below shows how far insertion comes down with the
balance kept: 733.2 ps.

Trials
------

``balanced_split`` gives the tree builder an unbalance ratio of 0.5, so
that every branch point splits the sinks evenly and the dense distributor
gets as many last-level buffers as its flops need. It did: every third-level
branch holds 971 to 1,024 flops and every last-level buffer drives 12 leaf
buffers. But the even split spreads some last-level groups over sparse
parts of the spine, and their nets grow to 100 to 119 um
(``clkbuf_6_40__f_clk`` and ``clkbuf_6_41__f_clk`` at the east end, 761 ps
mean). The skew stayed at 38.3 ps, and on the platform's wire estimate it
read 66.4 ps.

``leaf_sizing`` keeps the tree and sizes its last two levels by arrival:
each round, every last-level and leaf buffer that clocks a flop within
5 ps of the latest takes the next larger buffer, and a round that widens
the spread is undone. The sizes of rounds 0 and 1 were kept, 52 leaf
buffers (BUFx8 to BUFx10, one to BUFx12) and 9 last-level buffers (BUFx12
to BUFx16f, one to BUFx24). The last line below is the check at the start
of round 3, which undid the sizes of round 2::

    leaf sizing round 0: registers 558.2 to 596.7 ps, spread 38.5 ps
    leaf sizing round 1: registers 558.2 to 591.2 ps, spread 33.0 ps
    leaf sizing round 2: registers 558.2 to 589.4 ps, spread 31.2 ps
    leaf sizing round 3: registers 558.2 to 590.2 ps, spread 32.0 ps
    leaf sizing round 3 undone

A first version also stepped the early buffers one size down. Its first
round made the earliest flops 6 ps earlier (558.2 to 552.1 ps), since a
smaller buffer is no slower at these loads and unloads the level above, so
the trial sizes upward only. Before that, the sizing had stopped the stage
with EST-0104 (inconsistent parasitics state) at the next
``insert_buffer``, because the resized cells left the estimate out of
date. The stage now estimates again after sizing.

``strong_tree`` gives the tree builder BUFx16f and BUFx24 beside BUFx4 to
BUFx12, with a BUFx24 root, so that a stage depends less on its wire and
the west half's extra capacitance costs less. The builder then made 334
leaf clusters of up to 32 flops (741 of up to 14 before) and 389 buffers,
one level fewer. The insertion fell by 30 ps and the tiles came out balanced
at both corners, but the large leaf clusters spread to 61.4 ps
(``clkbuf_leaf_331_clk``, 99 ps for its stage).

After the clock stage, on the placement estimate. Skew and insertion are the
flops' late arrivals at SS. The tile pin offset is each tile ``clk`` pin
against the flops' mean, as the project's check prints it. The tile
register offset, setup and hold come from the stage's own ``cts_report.txt``
(mean of early and late arrivals, both corners loaded).

=================================== ========== ======== ========= ============== ============== ================ ==========
Run                                 skew, M5   skew, RC insertion tile pins      tile registers setup WNS / TNS  hold WNS
                                    wires (ps) estimate (ps)      vs flop mean   vs mean, SS /  at SS (ps)       at FF (ps)
                                               (ps)               (ps)           FF (ps)
=================================== ========== ======== ========= ============== ============== ================ ==========
cluster, spine pairs (clock stage)  38.5       45.2     763.8     -413.0..-411.9 -40.1 / -3.8   -53.1 / -1,306.2 +5.1
cluster clock trial, balanced_split 38.3       66.4     767.9     -413.0..-411.9 -40.3 / -4.7   -32.1 / -414.4   +5.1
cluster clock trial, leaf_sizing    31.2       41.7     756.4     -411.4..-410.3 -38.6 / -3.2   -52.0 / -1,566.6 +5.1
cluster clock trial, strong_tree    61.4       135.1    733.2     -368.1..-366.9 +5.8 / +5.0    -28.4 / -1,130.1 +5.0
=================================== ========== ======== ========= ============== ============== ================ ==========

"RC estimate" is the platform's wire estimate (51 ohm/um on the clock
too). The tile register offsets give the worst tile. The clock stage put in
507, 507, 509 and 504 hold buffers behind input ports, 2,313, 2,396, 2,305
and 2,118 behind tile outputs and 82, 143, 88 and 326 by the resizer.

Only ``leaf_sizing`` narrowed the spread, by 7.3 ps, with setup and hold
about as before (WNS -52.0 against -53.1 ps, TNS -1,567 against
-1,306 ps). It went on through the global route stage in its folder
(``flow/cluster_global_route.tcl``, three threads):

================================== ===================== ========================== ===========
Run, global route                  before repair         after repair, SS / FF      congestion
================================== ===================== ========================== ===========
cluster, spine pairs               -68.1 / -5.9 ps       +10.2 ps, TNS 0 / +10.0 ps 0
cluster clock trial, leaf_sizing   -82.5 / -16.0 ps      -0.8 ps, TNS -1.3 / +10.0  0
================================== ===================== ========================== ===========

It put in 2 hold buffers behind input ports and 588 behind tile outputs (5
and 237 on run "cluster, spine pairs"), and no clock buffer for useful
skew. Its clock netlist leaves the stage unchanged (725.3 to 756.4 ps on
the placement estimate).

None of the trials meets either bound. ``leaf_sizing`` meets 44 ps on both
estimates, but the signed layout's estimate also met it (38.5 ps) and
read 65.0 ps once extracted. The routed drift in the west half is not
touched by a change of the clock stage, because the wires are laid out and
stripped of their spacing rule later.

Each trial and its global route run again with ``make cluster-clock-trial
CLOCK_TRIAL=NAME`` (``flow/cluster_clock_trial.tcl``, then
``flow/cluster_clock_trial_route.tcl``, three threads each), in
``build/clock_cluster/NAME``. Only ``leaf_sizing`` was taken through global
route here.

Not checked
-----------

No trial was routed in detail or extracted, so no trial has a sign-off
skew. The global route stage's figures are from its own estimate, which
sees route lengths but no coupling. Keeping the clock nets' spacing rule
through global routing, or routing the upper levels of the H on M7, would
address the routed drift and was not tried. ``leaf_sizing`` was not taken
on to routing, ECO and sign-off, and its setup at global route (-0.8 ps)
was not repaired further. Hold at SS and the ``shift`` mode were not read.

The "RC estimate" column was read on each trial's ``cts.odb`` by a script
of the same libraries, constraints and arrival property as the project's
clock figures check, with the clocks propagated before the estimate. The
check itself estimated first until commit ``fc10801``, which left the clock
nets without wire (502 to 515 ps on the signed clock stage). It now reads
801.2 to 846.4 ps there, skew 45.2 ps, as in the table. On the signed ECO
stage with the sign-off SPEF both read 725.8 to 790.8 ps.
