Integration
===========

``fge_cluster`` is a hard block of 502.848 x 422.820 um that the chip places
four times. It has one clock pin, one synchronous reset, the three
AXI4-Stream ports of Interface and sixteen scan chains. Its signal pins
stand on the west and east edges within the spine between the two rows of
tiles, and its supply enters only at bumps over the whole block. Inside it,
eight ``fge_tile`` instances stand in two rows, and the top routes signals
on M2 to M7. M8 and M9 carry only power.

Hand-off views
--------------

``make cluster-views`` writes the views of the top from the stage that
sign-off signs (``CLUSTER_SIGN_STAGE`` in ``flow/cluster.mk``; in ``make
signoff``, the ECO round that ``make cluster-closed`` names), from its
database and the SPEF that the stage extracted. ``make cluster`` and
``make signoff`` build it. The files are written to ``build/fge_cluster``
(``build/fge_cluster/RUN`` with ``RUN=...``):

============================= ====================================================
File                          Content
============================= ====================================================
``fge_cluster.gds``           layout, with the tile's layout merged
``fge_cluster.lef``           abstract: pins, M1 to M8 obstructed over the die,
                              M9 obstructed everywhere but on the supply pins
``fge_cluster_ss.lib``,       timing model at SS, TT and FF, mode ``func``
``fge_cluster_tt.lib``,
``fge_cluster_ff.lib``
``fge_cluster.v``             netlist without fill, with eight ``fge_tile``
                              instances
``fge_cluster.spef``          parasitics of the top, extracted from its wires
``fge_cluster.func.sdc``,     constraints of the two modes, as signed
``fge_cluster.shift.sdc``
============================= ====================================================

Each timing model is written in a session of its own corner, with the tiles
timed through their own Liberty view of that corner, the top's SPEF read
back, propagated clocks and the 5% derate on cells and nets. The model has
no port delays and no driving cells, because the chip's own cells drive and
load the pins. The writer stops if any driver with a load is left without
parasitics. The tile's own views (``fge_tile.lef``, ``fge_tile.v``,
``fge_tile.spef``, ``fge_tile.gds`` and ``fge_tile_ss.lib``, ``_tt.lib``,
``_ff.lib`` in ``build/fge_tile``) are written by ``make views`` and are
needed to read the netlist flat. ``fakeram_256x64`` has no layout in the
platform, so it stays an empty cell in the GDS.

Both mode SDCs source the sign-off tool's ``sdc.tcl``, which places the
port budgets at the registers' mean clock arrival. They must therefore be
read where that tool is installed.

Pins
----

Every signal pin is on the west or east edge, within the spine between
y = 190.344 um and y = 232.472 um, on M4 or M6. The spine is the 44.128 um
between the south row of tiles (y = 0 to 189.344 um) and the mirrored north
row (y = 233.472 to 422.816 um), and the pins keep 1 um clear of both rows.
Placement places the pins again once the cells have settled, and the
abstract gives their final positions.

===== ================================================= =====
Side  Ports                                             Pins
===== ================================================= =====
west  ``clk``, ``rst_n``, ``atom_in_*``, ``grid_in_*``, 293
      ``scan_en``, ``scan_in[15:0]``
east  ``force_out_*``, ``scan_out[15:0]``               178
===== ================================================= =====

The streams come from the charge-spread engine on the west and the forces
go to the integrator on the east.

Port budgets
------------

In ``func`` the clock is 888.9 ps with 25 ps of setup and 8 ps of hold
uncertainty. A budget is the delay outside the cluster that its timing
allows: for an input, from the clock edge to the pin, and for an output,
from the pin to the next capturing edge. Both are counted from the mean
clock arrival at the cluster's registers, and the minimum outside delay is
0 ps for hold. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and every output
sees 10 fF. The derivation is in Design plan, Timing budgets.

============================================= ===== ===========
Ports                                         Dir   ``func``
============================================= ===== ===========
``atom_in_tdata``, ``atom_in_tvalid``         in    400 ps
``atom_in_tready``                            out   400 ps
``grid_in_tdata``, ``grid_in_tuser``,         in    350 ps
``grid_in_tdest``, ``grid_in_tvalid``
``grid_in_tready``                            out   350 ps
``force_out_tdata``, ``force_out_tvalid``     out   440 ps
``force_out_tready``                          in    440 ps
``rst_n``, ``scan_en``, ``scan_in``           in    400 ps
``scan_out``                                  out   440 ps
============================================= ===== ===========

In ``shift`` the same pin carries ``scan_clk`` at 10 ns and every other
port has 4.0 ns outside in both directions. ``scan_en`` is held at 0 in
``func`` and at 1 in ``shift``.

Clock
-----

The chip's tree must treat the cluster's ``clk`` pin as a sink that is
early by the cluster's own insertion, so that the chip's registers on
these ports are clocked together with the cluster's registers. On the
third ECO round of run "closure rounds", at SS on the sign-off's extracted
parasitics, the top's 7,991 registers see the clock 736.5 to 801.7 ps
after the ``clk`` pin, 774.6 ps on average (project checks of that run).
The tiles' ``clk`` pins stand 407.8 to 424.5 ps before that mean, and the
tile's registers 309.3 to 386.1 ps behind its own pin at SS, 332.7 ps on
average (the tile's own checks).
Each timing model carries the insertion of the layout it was written from
as ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``, for its
own corner.

The switch between the core clock and the scan shift clock is made outside
the cluster with both clocks stopped (Design plan, Clocking).

Reset
-----

``rst_n`` is synchronous and active low. It must be sampled low at no fewer
than 3 consecutive rising edges of ``clk`` (Interface, Reset, derived in
Design plan, Reset). ``atom_in_tready`` and ``grid_in_tready`` rise again
at the second edge after the first high sample, so the first transfer can
complete at the third.

Atom order and the sustained rate
---------------------------------

An atom goes to the lowest-numbered tile whose brick holds its cell and
that has a free atom queue entry. If none has, the atom waits and holds the
atoms behind it (Interface, Tile selection). The sustained rate of one atom
per 20 cycles in every tile therefore holds only when consecutive atoms are
spread over the eight bricks. A source that keeps one queue per brick and
takes from them in turn meets it.

The figures come from the workload case with only the brick order of its
first phase changed (runs/atom-order.txt).

=============================== ======================= ========================
Order of atoms                  Cycles per atom per     Cycles per atom at the
                                tile                    cluster
=============================== ======================= ========================
bricks in strict rotation       20.0                    2.5
bricks in random order          33.5 and 33.9 (two      4.2
                                seeds)
runs of 50 atoms per brick      152.0                   19.0, one tile's rate
=============================== ======================= ========================

Supply bumps
------------

Supply enters only at bumps on a 50 um pitch, 10 columns by 9 rows, 45 for
each rail, VDD and VSS in a checkerboard. The array is centred on the die,
so the bump centres are at x = 26.424 + 50 i um and y = 11.410 + 50 j um
(i = 0 to 9, j = 0 to 8), and a bump is VDD where i + j is even, VSS
elsewhere. Each bump has a 16 um square pad, which lands on the three M9
straps of its net beneath it. The M9 straps are 2.0 um wide on a 6.25 um
pitch for each net, VDD and VSS alternating.

The abstract's VDD and VSS pins are the M9 strap pieces under the pads,
135 for each rail, 2.0 um wide and 16 um tall. The VDD straps end under the
pads of the south and north rows of bumps, where the pieces are 11.75 um
tall. Sign-off feeds the grid at one point on each of these straps, at the
bump's height, and the drop limits of the cluster and the tile are counted
from there (Design plan, Bumps and cluster grid, and IR drop budget). Any
drop in the bumps and the package is the chip's.
