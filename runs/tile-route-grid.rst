Tile on the new grid
====================

Run "tile, new grid" took the frozen netlist through the grid of
runs/tile-ir-trial.rst (via rows every 6.144 um, three extra M5 pairs over
each SRAM), the clock-leaf split in place of ``repair_clock_nets``, and a
hold margin of 15 ps, to GDS and a whole sign-off run.

The first try of the clock stage ran ``repair_clock_nets -max_wire_length
35`` after the tree. It buffered 25 nets, the trunks among them, and spread
the flop insertion at SS from 86 to 225 ps (``cts_clock.rpt``), with 4,902
hold buffers and -41.8 ps of setup. The run was stopped in detailed routing.
The stage now splits only leaves whose registers span more than 40 um (two
in this tile, 12 and 16 registers over 55.9 and 60.8 um), each half behind a
BUFx8 at its centre; the spread is 112 ps and the hold repair 3,550 buffers.

================================ ================= =================
Figure                           run "tile,        run "tile,
                                 routed"           new grid"
================================ ================= =================
cells after fill left out        47,756            49,115
utilization, routed              54.2%             54.7%
router markers                   0                 0
setup, SS, sign-off              +5.8 ps           -19.8 ps (6 endpoints)
hold, FF, sign-off               -3.2 ps           met
clock slew at TT                 68.7 ps           met
port skew, SS                    47.3 ps           48.5 ps (1 register)
slew, SS                         322.6 ps, 2 pins  323 ps, 23 pins
static drop VDD / VSS            2.31% / 1.98%     0.50% / 0.58%
power at the workload            67.1 mW           42.9 mW
SRAMs' share                     56.3 mW           32.0 mW
================================ ================= =================

The sign-off run of this tile ended ``SIGNOFF OPEN fge_tile (not signed
off): 23 passed; open: ir, slack, clocks, electrical, record``. The power
now counts each SRAM at 4.0 mW, as the specification asks.

The setup misses are reset paths from the port register ``port.reset_n``,
which sits behind four delay buffers at the root of the ungated tree, to
registers behind the column gates: the launch clock arrives 42 ps after the
capture clock, and the reset fans out through BUFx2 trees with slews up to
0.2 ns. The flow's own extraction put these paths above 100 ps of slack. The
clock stage now repairs with a slew margin of 20% and a setup margin of
20 ps.

The drop is worst at the buffers beside the west SRAMs' clock pins
(``sram_clock_west2`` at 19.17, 126.36 um, 3.51 mV): the drop rises along
the M1 and M2 rails by 0.55 mV/um over the 4 um from the nearest M5 strap,
which is the rail resistance times the buffer's own 26 uA. The trial had no
such buffers. The clock stage now puts each of them on the first strap pair
past the SRAM halo, and gives a clock buffer to every port register whose
clock arrives more than 30 ps before the mean leaf, ahead of hold repair.

The ECO stage (``make tile-eco``) on this tile repaired hold on its own
extraction from -24.6 to -3.3 ps, but its detailed route of 275 changed nets
reported 442,692 markers at 30% of the first pass and had grown to 18 GB, so
it was stopped. That run extracted parasitics on the routed database before
the repair, which drops the router's patches, so every patch of the tile
would have come back as a marker. The ECO now reads the SPEF that the final
stage writes after saving its database. It stays out of the flow's chain,
and views and sign-off take ``9_final``; the corrected stage has not run.
