Tile grid from the drop trial
=============================

The tile's first whole sign-off run (run "tile, routed") read a static drop
of 2.31% on VDD and 1.98% on VSS against the specification's 0.4%, worst at
the SRAMs, with each SRAM counted at 7.0 mW in place of 4 mW
(runs/tile-route-booth.rst). The plan leaves strap widths, via rows and cuts
to the project's own IR runs, so ``flow/ir_trial.tcl`` (``make
tile-ir-trial``) takes the placed tile of that run, replaces its grid with a
candidate built by the flow's own grid code (``flow/tile_pdn.tcl``), gives
each cell its power from the sign-off power table of the routed tile and
each SRAM 4 mW, and solves both rails fed over the M6 supply pins with the
sheet and cut resistances of the sign-off IR run. The placed database has no
clock-tree or hold buffers, so the trial counts 38.4 mW of the routed
tile's power (6.4 mW of cells and 32 mW of SRAMs).

============================================ ======= ======= ============================
Candidate grid                               VDD     VSS     Worst place
============================================ ======= ======= ============================
via rows every 12.48 um (the routed tile)    1.31%   1.12%   SRAM gen_bank[0], 9.2 mV
via rows every 6.24 um                       0.50%   0.51%   SRAMs, 3.5 mV
12.48 um, three extra M5 pairs on each SRAM  0.58%   0.45%   north band of cells, 4.0 mV
6.24 um, one extra M5 pair on each SRAM      0.30%   0.31%   SRAMs, 2.1 mV
6.24 um, three extra M5 pairs on each SRAM   0.19%   0.19%   SRAMs, 1.3 mV
6.144 um, three extra M5 pairs (taken)       0.20%   0.19%   SRAM gen_bank[1], 1.4 mV
============================================ ======= ======= ============================

Two causes were found. The SRAMs draw most of the tile's current (32 of
38 mW in the trial), and each one reached its M4 supply pins through only
three M5 straps of its net; and with a via row of each net every 24.96 um,
the M5 straps carried the current up to 12.5 um to a row, and about 20 um in
the bands above the last VDD row and below the first. The grid now has:

* a via row every 6.144 um (32 reserved M6 tracks, so every row stays
  centred on a reserved track; 6.24 um would put alternate rows between
  tracks), VDD and VSS alternating, 31 rows of four M6 strips and 9,264 V5
  cuts. The M6 strips take 124 of the tile's 2,958 M6 tracks, 4.2%;
* three extra M5 strap pairs over each SRAM, 1.344, 2.688 and 4.032 um east
  of each core pair, each joined to the SRAM's M4 supply pins by the same
  V4 arrays that pdngen uses, 144 straps in all. The tile's pins and the
  cluster's landing stacks stay where they were, since the core straps did
  not move.

The top follows: one M8 strap on each tile via row (``m8_per_via_row`` 1),
since three straps of 2.0 um no longer fit a row pitch, and a row step of
12.288 um between the tile rows.

Not measured by the trial: the clock tree's and hold buffers' share, the
drop of the routed layout, and the top's grid. The figure that counts is
the sign-off run of the routed tile.
