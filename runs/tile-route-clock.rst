Tile clock stage fixes
======================

Run "tile, clock fixes" took the placed database of run "tile, new grid"
(the placement stage had not changed) through the clock stage as it now
stands, routing, fill, GDS and views, each stage by the flow's own script in
a folder of its own, and then through a whole sign-off run. Three changes
came from the sign-off of run "tile, new grid" (runs/tile-route-grid.rst):

* repair after the tree with a slew margin of 20% and a setup margin of
  20 ps (``repair_design -slew_margin 20``, ``repair_timing -setup
  -setup_margin 20``);
* each buffer beside an SRAM clock pin on the first M5 strap pair past the
  halo, in place of 2 um from the pin;
* a clock buffer in front of each port register whose clock comes more than
  30 ps before the mean leaf at SS, ahead of hold repair (one of 433 port
  registers in this tile).

From ``cts_clock.rpt`` and the stage summaries::

    ss flop leaves  5878  insertion min 345.0 mean 361.2 max 410.6 ps, spread 65.7 ps
    ss SRAM clocks  8  min 288.7 mean 291.0 max 293.3 ps, 70.1 ps ahead of the flop mean
    ff SRAM clocks  8  min 161.4 mean 163.6 max 165.8 ps, 45.9 ps ahead of the flop mean
    [INFO RSZ-0032] Inserted 3547 hold buffers.
    detailed route: 0 violations left

The flop spread at SS fell from 112 ps to 65.7 ps. Detailed routing took
49 minutes on six threads (peak 17.0 GB). The tile has 49,244 cells at
54.8%, 129 more than run "tile, new grid".

The whole sign-off run (runs/fge_tile-signoff.txt) ended ``SIGNOFF OPEN
fge_tile (not signed off): 26 passed; open: ir, record``. Against run
"tile, new grid":

================================ ================= =================
Figure, sign-off                 run "tile, new    run "tile, clock
                                 grid"             fixes"
================================ ================= =================
setup, SS                        -19.8 ps          +11.5 ps
hold, FF                         met               +0.8 ps
slew, SS                         323 ps, 23 pins   268 ps
port skew, SS                    48.5 ps           12.8 ps
clock slew, TT                   41.7 ps           41.0 ps
static drop VDD / VSS            0.50% / 0.58%     0.398% / 0.531%
power                            42.9 mW           42.9 mW
================================ ================= =================

The drop on VSS is worst at the clock buffer ``clkbuf_4_3_0_clk_regs``
(21.1, 108.8 um), 4 um east of the west SRAM halo, where the rails are fed
only from the strap pair at 22.8 um. Not done: a strap pair at the halo edge,
or clock buffers placed on strap pairs as the SRAM clock buffers now are.
