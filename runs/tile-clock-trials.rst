Tile clock trials
=================

The tile clocks 5,878 flops through three kinds of branch: ungated (the
port unit, 1,613 flops), behind the tile gate alone (2,450) and behind the
tile gate and one of the ten column gates (1,815). The project bounds the
skew over these flops at 44 ps at SS. The signed tile of run "tile, peak
grid" reads 76.8 ps on its sign-off SS parasitics (309.3 to 386.1 ps) and
81.2 ps in its own clock stage (``cts_clock.rpt``, placement parasitics).

Cause
-----

The register arrivals at SS were grouped by branch on ``6_cts.odb`` with
placement parasitics and on ``9_final.odb`` with the sign-off SS SPEF
(``9_final.spef`` is the same extraction, byte for byte past its header).
Grouping by buffer count and by location shows nothing beyond the branches:
every branch has the same number of cells to the root, and each branch
spreads 16 to 22 ps on its own.

============================ ===== ======================= =======================
Branch                       Flops Placement, min/mean/max Sign-off, min/mean/max
============================ ===== ======================= =======================
ungated                      1,613 335.3 / 345.9 / 357.0   309.3 / 319.0 / 330.6
tile gate only               2,450 365.1 / 372.9 / 381.0   333.0 / 341.9 / 350.8
columns 0 to 6, 8, 9         1,632 351.9 / 359.2 / 373.7   323.1 / 331.0 / 345.5
column 7, other leaves         173 361.8 / 369.3 / 380.5   334.5 / 340.9 / 354.4
column 7, behind clock_split    10 411.8 / 413.0 / 416.5   382.5 / 384.6 / 386.1
============================ ===== ======================= =======================

The maximum is set by the ten registers that ``split_long_leaves`` put
behind ``clock_split_0`` and ``clock_split_1``, 31.7 ps after every other
register at sign-off. The split adds a BUFx8 level to those registers only::

    split clock leaf clknet_4_1__leaf_gen_column\[7\].mac.column_clk: 10 registers over 56.2 um

Without them the spread would still be 45.1 ps. The minimum is set by the
ungated branch (the port unit's force queue at 65, 166 um and write queue at
26, 108 um), 23 ps ahead of the tile gate's mean at sign-off. The tree
builder balances that branch on its own delay estimate, and its four BUFx12
delay buffers (``delaybuf_0_clk`` to ``delaybuf_3_clk``) fall short::

    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 4 delay buffers

Column 7 is the widest branch. Its registers span 92 um in y, and two of
them sit 15 ps of leaf wire from their buffer.

Trials
------

Each trial is ``flow/tile_clock_trial.tcl`` with ``CLOCK_TRIAL`` set, run
from the signed ``5_place.odb`` on four threads, with its own output folder.
Without ``CLOCK_TRIAL`` the script reproduced the signed stage's
``cts_clock.rpt`` and ``cts_summary.rpt`` exactly, and its global route
matched the signed ``global_route_summary.rpt``.

* tile clock trial, sibling_split: a long leaf is split at its own level.
  The first half stays on the leaf buffer, moved to its centre, and the
  second half gets a copy of that buffer on the same parent net. This keeps
  the clock slew fix and removes the extra level.
* tile clock trial, ungated_delay: sibling_split, then buffers ahead of the
  first buffer of the ungated trunk (BUFx12, else BUFx4) while the register
  that sets the minimum is ungated and the latest register does not move.
  The arrivals are the stage's own SS figures on placement parasitics.
* tile clock trial, branch_delay: the same for every branch (the ungated
  trunk, the tile gate's own subtree and each column gate), always on the
  branch that holds the earliest register. The balance runs again after
  setup repair, because the SRAM clock tap loads a trunk after the first
  balance. In ungated_delay the tap moved onto the ungated trunk
  (``delaynet_1_clk``), which made that branch 10 ps later.

Stage figures, placement parasitics at SS (setup) and FF (hold):

======================== ====== ======================== ============ ====== ============ ======
Run                      Skew   Insertion min to max     Setup WNS /  Hold   Hold buffers Cells
                         (ps)   (mean), ps               TNS (ps)     FF
======================== ====== ======================== ============ ====== ============ ======
tile, peak grid (signed) 81.2   335.3 to 416.5 (361.7)   +7.6 / 0     +12.3  3,596        49,301
sibling_split            62.2   335.3 to 397.5 (361.7)   +7.6 / 0     +12.3  3,600        49,304
ungated_delay            45.6   347.7 to 393.3 (368.4)   +1.8 / 0     +12.8  3,578        49,284
branch_delay             38.8   359.0 to 397.8 (374.6)   +16.7 / 0    +12.8  3,576        49,291
======================== ====== ======================== ============ ====== ============ ======

Global route stage (``flow/global_route.tcl``, global-route parasitics, no
overflow in either run):

======================== ====== ======================== ================ ======
Run                      Skew   Insertion min to max     Setup WNS / TNS  Hold
                         (ps)   (mean), ps               (ps)             FF
======================== ====== ======================== ================ ======
tile, peak grid (signed) 83.4   341.4 to 424.8 (370.3)   -24.2 / -257.0   +4.9
branch_delay             41.7   365.2 to 406.9 (383.0)   -15.8 / -218.2   +6.3
======================== ====== ======================== ================ ======

Sibling_split removed the extra level, but the moved leaf buffer and its
copy lengthened the parent net, so the column 7 leaves below it came up to
17 ps later (380.5 to 397.5 ps) and still set the maximum. Ungated_delay
took one BUFx12 (23.5 ps) and left the column gates setting the minimum
(347.7 ps). Branch_delay put ten
BUFx12 ahead of the ungated trunk and nine column gates, and column 7 then
set both ends (361.6 to 397.5 ps). Its second balance added nothing: the
earliest register was ungated again, and neither a BUFx12 nor a BUFx4 on
that trunk fitted in the 16.5 ps left below the latest register. Branch_delay is the only trial within 44 ps, at
both stages, and setup and hold are better than in the signed stage. At the
clock stage its SRAM clock pins are 58.3 ps ahead of the flops' mean at FF
(65.4 ps in the signed stage).

Each trial and its global route run again with ``make tile-clock-trial
CLOCK_TRIAL=NAME`` (``flow/tile_clock_trial.tcl``, then
``flow/tile_clock_trial_route.tcl``, four threads each), in
``build/clock_tile/NAME``.

Not checked
-----------

No trial was routed, extracted or signed off, so the figure that the
project bounds (sign-off SS parasitics) is not known for any of them. In
the signed run the skew fell from 83.4 ps at global route to 76.8 ps at
sign-off, and the latest arrival from 424.8 to 386.1 ps. Branch_delay's
latest arrival at global route (406.9 ps) is over the project's insertion
bound of 400 ps, which applies at sign-off. Its mean insertion is about
13 ps later than the signed tile's, so the tile's timing views and the
top's clock tree would change with it. Clock slew at TT, port skew, hold
at SS after routing, and drop at the new buffers were not looked at.
