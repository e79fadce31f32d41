Tile: rail-end straps and the routed ECO
========================================

Runs "tile, rail-end straps" and "tile, rail-end straps, ECO"
(``make tile RUN=r4``, build folder ``build/fge_tile/r4``; the ECO, GDS,
picture and views by ``build/fge_tile/r4/run_eco.sh``, the commands of the
make stages that joined the chain afterwards).

Cause
-----

The whole sign-off of run "tile, clock fixes" read 0.531% of static drop
on VSS (3.72 mV against 2.8 mV) at the clock buffer
``clkbuf_4_3_0_clk_regs`` (21.1, 108.8 um). The 43 instances over 2.8 mV
all sat on one rail at y = 108.81 um between x = 18.8 and 22.1 um. The M1
and M2 rails beside the west SRAM column start at the halo (18.74 um), and
the first core strap pair lies at 22.76 and 22.96 um, so that stub is fed
from one side through a single M2-to-M5 via stack. Read along the rail,
the drop fell from 3.71 mV at the stub's dead end to 2.1 mV at the strap,
while the rails above and below read 1.3 mV there: the buffer's current
went through that one stack. VDD's worst points (2.78 mV) were on the same
stubs. On the east side the last core pair lies 1.0 um from the rail end.

Fix
---

``flow/tile_pdn.tcl`` adds a strap pair where a rail end lies more than
2 um from the first core strap: at the first position of the 1.344 um grid
of the extra SRAM straps at least 1 um inside the end (VDD 20.076 um, VSS
20.268 um), over the span of the SRAM column, with the via stack copied
from a core strap at each of its 316 rails. V5 cuts from the via rows rose
from 9,264 to 9,488. The first try reused the variable that held VIA56
for the copied stack, so the via rows got VIA45 cuts; the global
placement stage's ``check_power_grid`` failed on both nets and stopped it.

Results
-------

Placement and the clock tree came out as in run "tile, clock fixes"
(the straps change no placement input): flop insertion 345.0 to 410.6 ps
at SS (spread 65.7 ps), setup +24.1 ps, hold +12.5 ps after the tree.
Global route read -38.7 ps setup (-27.3 ps before); detailed routing
ended with 0 markers.

Whole sign-off on the final stage (runs/fge_tile-signoff.txt):
SIGNOFF FAIL with 25 groups passed. The drop passed: 0.346% on VDD
(2.42 mV at ``clkbuf_leaf_98_clk_regs``, 41.5, 187.9 um) and 0.342% on
VSS (2.39 mV at ``clkbuf_4_8_0_clk_regs``, 33.1, 168.8 um). Hold failed by
0.5 ps at FF in both modes on one endpoint, the port register of
``grid_data[97]``; setup +13.4 ps at SS, power 42.9 mW.

ECO
---

The final stage's own report read port hold misses of -21.8 ps that
sign-off did not: the SDC places port budgets at the registers' mean clock
arrival, measured when the SDC is read, and the stage read it before the
parasitics. The ECO stage reads it again after the SPEF; it then read
hold +0.9 ps, and with a 10 ps margin inserted 19 hold buffers. 38 nets
were routed again, to 0 markers. On its own extraction: setup +13.4 ps at
SS, hold +10.0 ps at FF, 49,263 cells. The abstract is unchanged.

Whole sign-off of the ECO database (runs/fge_tile-signoff-eco.txt, with
``--record``): 27 groups passed, slack 36 of 36 items, drop, DRC and LVS
included; record failed only because the project's pending row for the
tile's record still stood, and the run wrote its figures to
runs/signoff.csv. The row is removed; the run has not been repeated.
