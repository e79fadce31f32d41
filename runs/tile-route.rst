Tile clock tree and routing
===========================

The tile was taken from its placed database (run "tile, two-stage basis",
setup -347 ps at SS with ideal clocks) through the clock tree, global and
detailed routing, fill and GDS with ``make tile-gds``. The RTL is the one
of that run, so the setup misses of the basis unit, the columns and the
charge scaler remain. Every stage ran at six threads.

Clock tree
----------

The tree runs through the tile clock gate and the ten column gates in one
build (``clock_tree_synthesis`` with BUFx12 at the root, BUFx4 to BUFx12
below, clock wires estimated on M5). The eight SRAM clock pins are taken
off ``clk`` before the build and hung afterwards on a buffer at the tile
centre and one buffer beside each SRAM column. Their input is the net of
the ungated tree whose arrival at FF lies nearest 50 ps ahead of the mean
flop leaf, less the measured delay of those buffers::

    8 SRAM clock pins taken off clk
    SRAM clock tap delaynet_1_clk at 59.1 ps (ff), target 51.1 ps, own delay 123.0 ps, flop leaf mean 224.1 ps

After timing repair and legalization the tree measured as follows
(``reports/cts_clock.rpt``)::

    ss flop leaves  5619  insertion min 369.8 mean 383.2 max 400.8 ps, spread 31.0 ps
    ss SRAM clocks  8  min 281.9 mean 302.5 max 322.0 ps, 80.7 ps ahead of the flop mean
    ff flop leaves  5619  insertion min 213.7 mean 223.0 max 234.3 ps, spread 20.6 ps
    ff SRAM clocks  8  min 170.7 mean 190.0 max 208.2 ps, 33.0 ps ahead of the flop mean

The SRAM clocks came out 33 ps ahead at FF rather than 50, and they spread
over 38 ps, because one buffer drives the four SRAMs of a column along
126 um of wire. The same wire gave the SRAM clock pins 150 to 215 ps of
slew at SS, where sign-off allows 60 ps at TT::

     4  122.5  149.2   50.0  207.0 ^ sram_clock_west/Y (BUFx12_ASAP7_75t_L)
               215.3   81.1  288.2 ^ gen_bank[0].sram.memory/clk (fakeram_256x64)

The clock tree script now puts a BUFx8 beside each SRAM clock pin, fed by
the column buffer. Rebuilt on this tree in a session of its own, the SRAM
clock pins had 36 to 37 ps of slew at SS and arrived 46 to 52 ps ahead of
the flop leaf mean at FF (170.6 to 176.1 ps against 222.6 ps). The routed
database below still has the single column buffers, because detailed
routing had already started. Hold repair at both corners with a 10 ps margin then
inserted 1,801 hold buffers. The worst hold miss before it was at an input
pin register (``port.atom_pin_data[131]``, -52.4 ps at FF), because the
port budgets allow 0 ps outside for hold.

Global route
------------

The first global route held back half of M2 and a quarter of every other
layer. It had no overflow, but M2 and M3 carried most of the wire::

    M2              361051        151371           41.93%             0 /  0 /  0
    M3              665620        317141           47.65%             0 /  0 /  0
    M4              557182        109619           19.67%             0 /  0 /  0
    M5              597759         74706           12.50%             0 /  0 /  0
    M6              312704           858            0.27%             0 /  0 /  0

Crowded lower layers make detailed routing slow, so M2 and M3 give more
capacity back (0.65 and 0.5) and M4 to M6 less (0.2, 0.2 and 0.15). The
second route still had no overflow and moved a quarter of the M2 and M3
demand up::

    M2              236735        114473           48.35%             0 /  0 /  0
    M3              481451        261503           54.32%             0 /  0 /  0
    M4              562870        145548           25.86%             0 /  0 /  0
    M5              604611        132012           21.83%             0 /  0 /  0
    M6              372960          2865            0.77%             0 /  0 /  0

M6 has 454,048 track units before reduction, a third of them reserved for
the top and blocked at the floorplan, and the tile's signals use under 1%
of the rest.

Detailed route
--------------

Detailed routing at six threads took 6 minutes of pin access, 22 minutes
for the first pass and 30 for the second, and peaked at 22.6 GB::

    [INFO DRT-0199]   Number of violations = 10372.
    [INFO DRT-0199]   Number of violations = 786.
    [INFO DRT-0199]   Number of violations = 331.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 6.

From the fifth pass on, six M4 spacing markers stayed, and the router
repeated its passes up to its limit of 64 at about a minute each::

    Viol/Layer          M4
    Metal Spacing        6

The six markers are the same miss at each of the six SRAM joints of the
two stacks (``reports/route_drc.rpt``)::

    violation type: Metal Spacing
        srcs: inst:gen_bank\[0\].sram.memory net:gen_bank\[2\].sram.read_data\[0\]
        bbox = (16.6960, 42.2880) - (16.7200, 42.3360) on Layer M4

The SRAMs of a stack abut, and the lowest read data pin of each upper
SRAM (``rd_out[0]``) lies one M4 track above the edge of the SRAM below,
so its wire cannot keep M4 spacing to that SRAM. The floorplan needs a gap
of at least one M4 track between stacked SRAMs, kept on the 0.048 um grid
so that the pins stay on tracks. That change reruns the whole flow and is
not made yet. Twenty of the 64 passes would have sufficed here, which
would save about 40 minutes.

Final stage
-----------

The final stage filled the rows (404,848 filler instances), wrote the
database, DEF and netlist, and timed the design on extracted parasitics
(``reports/final_summary.rpt``). The GDS (106 MB) was streamed with the
platform's layer map and cell library. The platform has no layout of
fakeram_256x64, so its LEF pins stand in for it. No signal wire, patch or
via lies on a reserved M6 track::

    m6 reservation: 3917 M6 wires and vias checked, 0 on reserved tracks

Because the clock tree script had changed by then, the final stage and
the GDS were run by hand on this routed database rather than through make.

========================== ============ ============ ============ ============
Figure                     clock tree   global route detail route extracted
                           (estimate)   (adjusted)   (router)     final
========================== ============ ============ ============ ============
setup WNS at SS            -174.1 ps    -220.3 ps    -            -61.8 ps
setup TNS at SS            -10,341 ps   -21,116 ps   -            -351 ps
hold WNS at FF             +7.3 ps      +3.8 ps      -            -34.4 ps
hold TNS at FF             0            0            -            -6,945 ps
overflow                   -            0            -            -
router markers             -            -            6            -
========================== ============ ============ ============ ============

On extracted wires the worst hold misses are the input pin registers
(``grid_data[118]`` to ``port.grid_pin_data[118]``, -34.4 ps at FF), which
the ECO stage is meant to repair from the sign-off parasitics. The worst
setup path still starts at ``port.atom_queue.read_pointer`` and ends in
the basis unit, which the new RTL pipelines.

Not done
--------

The ECO stage (``make tile-eco``) and the views (``make views``) were not
run. The whole sign-off run of this database was started but had not
finished when this record was written, so its figures are not here.
