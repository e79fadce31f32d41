Design plan
===========

The force-gather cluster ``fge_cluster`` interpolates the long-range
electrostatic potential of a molecular dynamics step at each atom and returns
the atom's energy and force. It contains eight copies of the hardened tile
``fge_tile`` under one top level. A tile holds one brick of the potential grid
in eight SRAMs and works on one atom at a time. It interpolates the potential
and its gradient by tricubic Hermite interpolation over the eight corners of
the atom's grid cell and scales them by the atom's charge. The top decodes
configuration, turns positions into grid coordinates, hands atoms and grid
writes to the tiles and collects their force records.

The ports, packet formats, tile credits, ordering rules and reset behaviour
are specified in Interface and are cited here by section. The design is built
in ASAP7 for a core clock of 1.125 GHz (888.9 ps) at the slow corner (SS,
0.63 V, 100 C). Both levels have been synthesized, routed and taken through
whole sign-off runs. Figures below that come from a run say so or name the
run, every other cell count, area, power and drop figure is planned, and
Checks gives the result of each check with the run that gave it. Figures
that rest on the typical-only SRAM model or on a tile abstract are marked
as estimates.

Levels
------

========= ================ ========= ============= ========== ===========================
Level     Module           Instances Planned cells Cell limit Sign-off configuration
========= ================ ========= ============= ========== ===========================
tile      ``fge_tile``     8         26,000        52,000     ``signoff/fge_tile.toml``
top       ``fge_cluster``  1         15,000 (own)  30,000     ``signoff/fge_cluster.toml``
========= ================ ========= ============= ========== ===========================

The cluster holds about 223,000 cells and 64 SRAM macros. The cell limits are
twice each level's own estimate, because synthesis settings alone can move the
count by half. The planned size is tracked against 26,000 and 15,000 cells in
each synthesis record, and the outline joins the limits at RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the tile with Booth-digit weights and carry-save
multipliers and the top with the stall-free distributor. Later RTL changes
need a reason from a report, a review or a failing test. The figures at
freeze are:

========= ================== ================ ==================== ===================
Level     Synthesized cells  Synthesized area Placed cells         Placed cell area
========= ================== ================ ==================== ===================
tile      44,814             11,018 um2 [#]_  44,288               6,003 um2
top       43,758             5,807 um2        not placed at freeze not placed at freeze
========= ================== ================ ==================== ===================

.. [#] With the eight SRAMs (5,618 um2).

The tile outline at freeze is 117.936 by 189.344 um (core 22,258 um2). The
top was not placed on the frozen tile's views before the freeze, so its
outline follows from the floorplan script and the tile's outline.

Changes after the freeze:

* Distributor brick match (top). After the clock tree of run "cluster,
  44 um spine, own", the worst setup paths ran from ``node3`` to the
  dispatch queue entries in 925 ps of logic against the 888.9 ps period
  (-85.7 ps at SS; the reduction of the difference's high bits took four
  OR gates in series). Each axis now compares the node with the brick's
  first and last node, and needs only the two carries. The new RTL is
  equivalent to the former (Yosys ``equiv_simple -seq 2`` and
  ``equiv_induct`` on the distributor, all 34,615 equivalence cells
  proven), so the bench sees the same function. Run
  "cluster, brick compares" reads -14.6 ps after the clock tree, on other
  paths.

Function
--------

Grid nodes and banks
~~~~~~~~~~~~~~~~~~~~

A grid node holds eight 16-bit signed values: the potential f, its first
derivatives fx, fy and fz, the mixed second derivatives fxy, fxz and fyz, and
the mixed third derivative fxyz, all in grid units. Their packing on
``grid_in`` and in the two SRAM words of a node is given in Interface (Grid
load). Word 0 holds the values without a z derivative and word 1 the values
with one. A bank fetch reads word 0 of all eight banks in one cycle and word 1
in the next, so the x dot products that need no z derivative start one cycle
earlier than the others.

A tile holds a brick of 8 by 8 by 16 nodes. The bank of a node is its parity
class and the word address follows from its remaining index bits (Interface,
Tile arithmetic). Each bank holds 128 nodes in 256 words of 64 bits, which is
exactly one ``fakeram_256x64``. The eight corners of a cell differ in at least
one parity bit, so they lie in eight different banks and are read in one
fetch.

For a cell whose origin node has parity (px, py, pz), corner (a, b, c) lies in
bank (a XOR px, b XOR py, c XOR pz). The x dot products of one (b, c) pair
read only the two banks (0, b XOR py, c XOR pz) and (1, b XOR py, c XOR pz).
The x parity of the cell swaps the weights of corners 0 and 1 and moves no
data. The eight banks therefore form four bank pairs, each feeding only its
own eight x dot products. Of the 512 bits read in each fetch, 128 bits stay
within each pair.

Coordinate transform and tile selection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The distributor forms the grid index and the 12-bit fraction of each axis with
three 24 x 16 multipliers (Interface, Coordinate transform), finds the tiles
whose brick holds the cell and picks one by the rule in Interface (Tile
selection). The free-slot rule matters for broadcast grid loads, where every
tile has the same brick base and a first-match rule would send every atom to
tile 0. An atom that lies in no brick never enters a tile. The distributor
hands it to the force collector, whose final merge takes it as a third input
beside the two rows.

Hermite basis
~~~~~~~~~~~~~

The basis unit forms, per axis, the four value weights h00, h10, h01 and h11
and the four derivative weights d00, d10, d01 and d11 from the 12-bit
fraction t (Interface, Tile arithmetic). One 12 x 12 multiplier is shared for
t squared and t cubed of all three axes. Every weight fits the 12-bit signed
format with 10 fractional bits (range -2 to just under 2).

============ ======================= ==========================
Weight       Range over t in [0, 1)  Largest magnitude (counts)
============ ======================= ==========================
h00, h01     0 to 1                  1024
h10          0 to 4/27               152
h11          -4/27 to 0              152
d00          -1.5 to 0               1536
d01          0 to 1.5                1536
d10, d11     -1/3 to 1               1024
============ ======================= ==========================

Contraction
~~~~~~~~~~~

The contraction is separable. The x stage forms 16 lines, each with the value
weights and with the derivative weights, which gives 32 dot products. The y
stage forms 12 dot products and the z stage forms the potential and the three
gradient components. Interface (Tile arithmetic) gives every sum.

===== ============= ======================== ==========================
Stage Dot products  Operands                 Results
===== ============= ======================== ==========================
x     32            node values, x weights   Xv, Xd for each (b, c, j, k)
y     12            x results, y weights     Yvv, Ydv, Yvd for each (c, k)
z     4             y results, z weights     phi, gx, gy, gz
total 48            192 products
===== ============= ======================== ==========================

Each dot product sums four products of a 16-bit value and a 12-bit weight.
A product needs 28 bits and a sum of four needs 30. The column accumulator is
36 bits wide, and its add and clear mux close in one cycle. Every result is
rounded to 16 bits and saturated before it becomes an operand of the next
axis, which removes the 10 fractional bits of the weight.

Saturation is part of the defined result. The magnitudes of the value weights
of one axis add up to at most 1.25 and those of the derivative weights to at
most 4, so full-scale node values can drive a dot product past the 16-bit
range. A grid that needs exact results must keep its values within that
margin.

Charge scaling
~~~~~~~~~~~~~~

The charge scaler multiplies the potential by q and each gradient component
by its force scale, four exact 16 x 16 products per atom on one pipelined
multiplier. The distributor computes the force scales as minus q times the
inverse spacing of the axis (Interface, Coordinate transform), so the sign is
carried by the scale factors and the record holds forces, not gradients. A
potential that rises along x on a positive charge therefore gives a negative
fx.

Tile
----

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - Unit
     - Content
     - Clock
   * - ``fge_tile_port``
     - pin registers, atom queue (2 entries), grid write port, force queue
       (4 entries, reserved at start), force credits, ``busy``, wake-up of
       the tile clock gate
     - ungated
   * - ``fge_bank_addr``
     - corner-to-bank mapping, bank address register, the two word addresses
       of each bank
     - tile gate
   * - ``fge_sram_256x64``
     - wrapper of one ``fakeram_256x64``, eight instances, one per parity
       class
     - tile gate
   * - ``fge_node_regs``
     - capture of each 512-bit fetch, 1,024 bits for one atom
     - tile gate
   * - ``fge_basis``
     - 24 weights from three fractions, one shared 12 x 12 multiplier
     - tile gate
   * - ``fge_mac_column``
     - operand select, 16 x 12 multiplier, 36-bit accumulator, rounding and
       saturation, ``COLUMNS`` instances
     - own gate each
   * - ``fge_stage_regs``
     - the 32 x results and the 12 y results
     - tile gate
   * - ``fge_sequencer``
     - contraction schedule, a table generated by ``scripts/schedule.py``
       and committed with it
     - tile gate
   * - ``fge_charge_scale``
     - one pipelined 16 x 16 multiplier, four products per atom
     - tile gate
   * - ``fge_clock_gate``
     - wrapper of the ASAP7 ICG, test enable on ``scan_en``
     - n/a

Column count
~~~~~~~~~~~~

``COLUMNS`` sets the multiplier columns per tile. A column finishes one dot
product every four cycles, so the atom interval is 4 x ceil(48 / COLUMNS)
cycles. Only 10 and 12 columns are used, with intervals of 20 and 16 cycles.
At 8 and 9 columns the interval is 24 cycles, which misses the goal of 20. At
8 columns every column is also busy for the whole interval, so the z stage
waits for a free slot and the contraction exceeds its 35 cycles. At 11 columns
the interval stays at 20 cycles and the extra column adds cells and no
throughput.

``COLUMNS`` is set after the first synthesis to 10 or 12, whichever brings
the tile nearer 26,000 cells. The planned value is 10, with this estimate:

============================================== ===============
Part                                           Cells (planned)
============================================== ===============
ten multiplier columns                         13,000
node, stage and operand registers and selects  5,500
basis unit and weight distribution             3,500
charge scaling                                 1,200
control, queues and wrappers                   2,800
total                                          26,000
============================================== ===============

At 12 columns the columns alone grow to about 15,600 cells, so 12 is chosen
only if the other parts come out well below this estimate.

The first synthesis of the full tile decided the value. A plain mapping
(``synth -flatten`` and ``abc -D 850``, LVT) gave 33,730 cells at 10 columns
and 37,111 at 12, so ``COLUMNS`` is 10. The flow's synthesis, with the
tile's own carry-save Booth multipliers and prefix adders for speed, gives
44,814 cells (11,000 um\ :sup:`2` with the SRAMs) at 10. The estimate above
missed the cost of registers with a load enable (ASAP7 has no enable flop, so
each bit carries a mux) and of fast adders. The tile holds 5,878 flops. The
planned tile size is therefore corrected to about 45,000 cells, with the same
52% utilization, which gives the outline of 117.9 by 189.3 um (see Tile
outline). The top's
own synthesis gives 43,758 cells against the 15,000 planned, mostly spine
registers at every tile pin (about 3,400 flops), two collector entries per
tile and the six multipliers of the distributor. Both counts lie under the
ceiling of the synthesized netlist (1.5 times the locked figure), and
neither was padded or cut.

Contraction schedule
~~~~~~~~~~~~~~~~~~~~

The sequencer runs a modulo schedule whose period is the atom interval.
Eight columns, two per bank pair, are x columns placed between the SRAMs of
their pair. The other ``COLUMNS`` - 8 columns are placed near the ports and
take the y and z work that the x columns cannot fit. At 10 columns each x
column runs four x dot products and then one y dot product, and the two other
columns take the remaining y work and the whole z stage. At 12 columns the x
columns run only x work and the four others take all of y and z.

Cycles are counted from the first operand select of the atom (cycle 0). The
schedule must meet these rules:

* Word 0 of the nodes can be selected from cycle 0 and word 1 from cycle 1.
* A dot product whose first operand is selected in cycle t gives a rounded
  result that is usable as an operand in cycle t + 7. Rounding and the next
  operand select share that cycle through a bypass. The multiplier may take
  one or two stages within the step, and there is no room for a transport
  register between the x and y columns.
* The four terms of a dot product may be taken in any order, so the operand
  that is ready last is taken last.
* A column starts at most one dot product in any four cycles, counted modulo
  the period.
* No two z results are rounded in the same cycle, because they share the
  charge scaler.
* The weights of one axis are used within one period, so one weight register
  per axis is enough. The x weights are no longer used when the next atom's
  are loaded.
* The contraction, from the first operand select to the last rounded result,
  takes at most 35 cycles.

The generator checks every rule above and stops when no schedule meets them.
Its current tables take 34 cycles at 10 columns and 32 at 12. The latency
table counts the full 35.

Tile pipeline
~~~~~~~~~~~~~

Every multiplier of the tile forms radix-4 Booth rows and reduces them to a
sum and a carry word in its first stage (``fge_carry_save_multiplier``), and
adds the two in its second. The columns and the charge scaler register the
multiplier operand as its Booth digits (``fge_booth_digits``), so the encoder
sits in the select stage. No register stage therefore holds both an operand
select and a carry chain, and no stage was added for it.

================== ================ =============================================
Unit               Stage            Content
================== ================ =============================================
column             operand          value and the digits of the weight, selected
                                    by the column's own select registers
column             rows             16 x 12 Booth rows in carry-save form
column             product          sum of the carry-save pair, 28 bits
column             accumulate       36-bit add and clear mux, one cycle
column             (bypass)         saturation of the accumulator, no register
basis multiplier   rows             operand select, 12 x 12 Booth rows in
                                    carry-save form
basis multiplier   sum              sum of the pair into the square or cube
                                    register
charge scaler      capture          rounded z result and the digits of its scale
                                    factor
charge scaler      rows             16 x 16 Booth rows in carry-save form
charge scaler      sum              sum of the pair, written into the force queue
================== ================ =============================================

A column starts its accumulator from the rounding bias of 512 rather than
zero. The rounded result is then the field ``accumulator[25:10]`` with
saturation from the bits above it, and the bypass to the other columns holds
no incrementer. The bit-exact result is the one given in Interface (Tile
arithmetic).

The sequencer decodes the operand selects from its next phase, and each
column registers its own on its gated clock. Synthesis would merge equal
select registers of columns that run the same phases, and one register would
then drive columns at both sides of the tile. The column gate is woken one
cycle before the column's first select by a register that the sequencer
decodes from the phase after next. No select falls within two cycles of its
atom's start, so that decode does not depend on a start in the next cycle.

Every operand of the basis multiplier comes from a register. The x cube is
decoded one cycle ahead into a register of its own, rather than taken from
``start_window``, which loads every atom register of the tile. The fraction
of a y or z issue is loaded a cycle ahead, and the x fraction of the next
atom is loaded by the port unit from the next state of the atom queue and
the pin. A squared head is always in the queue, so that register also holds
the x fraction of the x cube, and the Booth digits come from a two-way
select. The fraction of each cube is kept for the formation of the weights.
The tile queues hold their head in a register of its own, so their readers
see no pointer mux.

Latency
~~~~~~~

The bound is 56 cycles from the atom's input handshake to its force record's
output handshake, with no other traffic.

================================================== ======
Step                                               Cycles
================================================== ======
cluster input register and type decode             1
coordinate transform and brick match               3
tile atom queue to SRAM address register           2
SRAM read and node capture (word 0)                1
contraction                                        35
charge scaling                                     4
tile force register                                1
row atom bus and row collector chain, together     3
row merge and output register                      2
total                                              52
================================================== ======

The four spare cycles are the only room for extra registers on the
bank-to-column path. Row registers stand every two tiles on both row buses,
at the mouth of the channel between tiles 1 and 2 (and 5 and 6). Tiles 0 and 1
are one atom hop and two collector hops from the cluster ports, and tiles 2
and 3 are two atom hops and one collector hop, so the sum is 3 for every tile.
The north row is the same. The spine registers next to the tile pins are
counted in these hops.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Unit
     - Content
   * - ``fge_config_decoder``
     - type decode of ``atom_in``, grid origin, inverse spacing and brick base
       of each tile, the configuration barrier
   * - ``fge_atom_distributor``
     - coordinate transform (three 24 x 16 multipliers), local cell and
       fractions, force scales, dispatch queue (3 entries), tile selection,
       atom credits, the two row atom buses, out-of-range records
   * - ``fge_grid_broadcast``
     - grid writes to one tile or all eight, grid credits per tile, the
       pending-write count that holds atoms, ``grid_in_tready``
   * - ``fge_force_collector``
     - two entries per tile, round-robin merge stages along each row, the
       final merge of both rows and the out-of-range records, force credits
   * - ``fge_reset_pipe``
     - the two top reset stages

The distributor's coordinate transform and brick match never stall. Their
three register stages advance in every cycle, and the fourth register is a
dispatch queue of three entries, from whose head the tile is selected. An
atom that finds the queue empty is dispatched in the same cycle as it would
be from a plain register, so the queue adds no latency. The distributor takes
an atom from the decoder only while the atoms in its three stages and its
queue number fewer than three, so the queue never overflows. That occupancy
is a register, and the decision whether the head can leave reaches only the
queue pointers, the occupancy, the tile credits, the out-of-range record and
the row bus valids. The row bus data register follows the queue head in every
cycle, because it is read only in the cycle after an issue. Each atom holds
its entry for five cycles, so the distributor takes up to three atoms in five
cycles, against the two in five that eight tiles at one atom in 20 cycles
need for atoms spread evenly over the tiles. The queue keeps only the low
bits of the node index, and the local cell of each tile is formed from them
at the head, beside the tile selection.

Tile ports and credits
~~~~~~~~~~~~~~~~~~~~~~

Every tile input and output is registered inside the tile next to its pin and
again by the top in the spine next to the tile. A valid and ready pair
registered on both sides would let the sender see ready two cycles late and
lose or repeat transfers, so all three tile transfers are credit based
(Interface, Tile ports). No ready signal has to act in the cycle it is seen.

========= ======= ========================== =================================
Transfer  Credits Held by                    Returned by
========= ======= ========================== =================================
atom      2       top, per tile              ``atom_ready`` when the atom
                                             moves to the bank address register
grid      2       top, per tile              ``grid_ready`` when both words are
                                             in the SRAM
force     2       tile                       ``force_ready`` when a collector
                                             entry frees
========= ======= ========================== =================================

Two atom credits are enough because the loop is short. An atom passes the
spine register and the tile pin register into the queue, and its credit comes
back through the tile's output register and the spine register, about eight
cycles with row hops. That is well inside the 16-cycle interval, so the next
atom is always waiting when the previous one starts.

An atom starts only after it has reserved an entry in the tile's force queue
(4 entries). The modulo schedule cannot stop once an atom has started, so the
record must have room when its scaling ends whatever ``force_ready`` does. An
entry is held from the start until the record leaves the tile, about 46
cycles: 3 to the first operand, 35 of contraction, 4 of scaling and about 4
to pass the force register and win a collector credit. At the 16-cycle
interval that needs 3 entries for full rate. The fourth gives room for
round-robin waits at the merge stages. With two entries the schedule would
already hold more atoms than the queue could take under output back-pressure.

``busy`` covers every stage from the atom queue to the output of the charge
scaler. It passes the same two register stages as the credit pulses and
rises before the atom's credit can return, so the top never sees every
credit home and ``busy`` low while an atom is still in the tile.

Ordering
~~~~~~~~

The order between grid writes and atoms is defined at the cluster ports
(Interface, Order of grid writes and atoms). A write and an atom take
different paths to a tile, and at the SRAM a write yields to atom reads.
Without a rule, an atom waiting in a tile's atom queue could meet a later
write to one of its corners that reached the SRAM first, and it would mix old
and new corners. The top enforces the order with three rules:

* The distributor holds atoms for a tile while that tile has a write pending,
  that is while its grid credits are not both home.
* ``grid_in_tready`` is high in a cycle only if, in the cycle before, no
  accepted atom was still waiting to read its nodes (in the input register,
  the distributor, on a row bus or in a tile's atom queue) and no atom
  transfer completed.
* ``atom_in_tready`` is low while a write waits at ``grid_in``, so a stream
  of atoms cannot hold a write back.

An atom leaves the atom queue when it moves to the bank address register, and
its bank reads have priority over writes from then on. The top sees the queue
through the atom credits, two register stages late, which only delays the
write.

A configuration packet waits in the decoder until every earlier atom has
finished its contraction (Interface, Packets on atom_in). The decoder takes
that to be the case when the distributor and both row atom buses are empty,
every tile's atom credits are home and every tile's ``busy`` is low. The
force scales travel with the atom, so a packet may take effect while earlier
records are still being scaled or collected.

Reset
-----

The cluster has one clock domain and one reset, which is synchronous and
active low. ``rst_n`` passes two stages in the top
(``fge_reset_pipe``) and one more inside each tile. The registers behind
``atom_in_tready``, ``grid_in_tready`` and ``force_out_tvalid`` and the input
beat registers take ``rst_n`` itself as their synchronous reset, so no port
accepts a transfer while the logic behind it is in reset.

Edge k is the first rising edge at which ``rst_n`` is sampled low, L is the
number of consecutive low samples and m = k + L is the first edge at which it
is sampled high again.

======================== =================================
Logic                    Edges at which it is reset
======================== =================================
port and beat registers  k to k + L - 1
top logic                k + 2 to k + L + 1
tile logic               k + 3 to k + L + 2
======================== =================================

The minimum length follows from the credit loops. The last credit pulse that
a tile can launch leaves its pin register at edge k + 2, the last edge before
the tile's reset. It is captured in the spine at k + 3 and would be counted
at k + 4. The top must still be in reset at k + 4, so k + L + 1 >= k + 4 and
L >= 3. In the other direction, a pulse or atom that the top launches up to
edge k + 1 reaches the tile pin register at k + 2 and tile logic at k + 3,
inside the tile's reset. After reset the top leaves reset one edge before the
tile, and anything it sends reaches tile logic two edges after the tile's
last reset edge. ``rst_n`` must therefore be sampled low at no fewer than 3
consecutive edges.

Every clock gate is held open while its tile's reset stage is asserted, so
the gated logic sees every reset edge from k + 3 on. The enable comes from a
register that changes at edge k + 2, which the ICG's latch passes in time for
edge k + 3, so the gates add nothing to the minimum length.

The ready registers stay low until top logic is out of reset.
``atom_in_tready`` and ``grid_in_tready`` rise at edge m + 2, and the first
transfer can complete at edge m + 3. What is dropped and what the SRAMs keep
is given in Interface (Reset).

Clocking
--------

One ``clk`` pin per level carries the core clock in mode ``func`` and the
100 MHz scan shift clock in mode ``shift``. The constraints name them
``clk`` (888.9 ps) and ``scan_clk`` (10 ns). The two are never active
together. The switch between them is made outside the cluster with both
clocks stopped, so no path crosses between them and neither mode times the
other's clock.

================ ======================= ============================
Mode             Clock on ``clk``        ``scan_en`` (sign-off SDC)
================ ======================= ============================
``func``         ``clk``, 1.125 GHz      held at 0
``shift``        ``scan_clk``, 100 MHz   held at 1
================ ======================= ============================

Clock gates stand at tile level, over everything but the port unit, and at
column level, one per multiplier column. The port unit stays on the ungated
clock and opens the tile gate when an atom or a grid write arrives. Every
gate is the ASAP7 ICG behind ``fge_clock_gate`` with its test enable on
``scan_en``, so every gate is open in ``shift``.

The flow's own SDC leaves ``scan_en`` free, because an ICG whose test enable
is held at 1 passes no edge in OpenSTA and the flow would then leave the shift
paths behind the gates without hold repair. The sign-off SDC holds
``scan_en`` by case analysis in each mode. The sign-off tool's notes on
closing timing (section asap7) state that it times registers behind an ICG
whose enable or test enable is held at 1. That is to be confirmed in the
first whole sign-off run of ``shift`` by the count of shift endpoints behind
the gates.

The SRAM clock pins are taken about 50 ps early, from a tap ahead of the flop
leaves. The SRAM inputs need 50 ps of hold, and with the 8 ps hold
uncertainty a flop at FF (about 28 ps clock to output, an estimate) would
miss by about 30 ps with aligned clocks. Taken 50 ps early, the SRAM clock
gives about +20 ps before wire delay. The other cure, about five hold buffers
on each of the 592 SRAM inputs of a tile, would add some 3,000 cells in the
most crowded part of the tile. The read path has the time to give. The SRAM's
clock to output is 218 ps in its typical view and about 240 ps with the 10%
derate (an estimate), and the data is captured in a register next to the
macro.

The top's tree drives each tile's ``clk`` pin early by the tile's own
insertion delay, taken from the tile's timing view, so that the tile's pin
registers and the spine registers beside them are clocked together. The tile
insertion delay is an estimate until the tile has been routed.

Scan
----

Every flip-flop is a scan flip-flop. Synthesis maps flops to plain cells and
``scan_replace`` fails on ASAP7, so the project's own script swaps them for
``SDFH`` cells and stitches the chains by placement. The ``SDFH`` cells have
only an inverted output, so a chain inverts at every stage and the scan flush
must expect it.

======================= ========= ==========================================
Level                   Chains    Content
======================= ========= ==========================================
tile                    4         tile flops, stitched by placement
cluster                 16        cluster chain i runs through a top segment
                                  and chains 2(i mod 2) and 2(i mod 2) + 1
                                  of tile i / 2
======================= ========= ==========================================

Cluster chains must be balanced within 10%. The tile chains are equal across
tiles, so the balance is set by the top segments, which the stitch script
cuts to equal length. The planned lengths are about 1,300 flops per tile
chain, 400 per top segment and 3,000 per cluster chain, which shifts in about
30 us at 100 MHz (estimates).

At the top the flops are swapped on the database with the power grid, ahead
of global placement, and the chains are stitched once the port registers
stand against their tile pins. The spine's flops are split by x into four
groups of equal count, one under each column of tiles, and each group by y
into a south half for the tile below and a north half for the mirrored tile
above. Each half is cut by x into the two segments of its tile, the western
one for the chain whose tile pin lies further west. A segment is walked in
vertical stripes 2 um wide towards its tile pin, so that its last flop stands
next to the pin. The net from ``scan_in[i]``, with any buffers that placement
has put on it, feeds the first flop of the segment, and the last flop drives
the tile's ``scan_in`` pin. Every cluster chain ends in a tile chain, so no
chain ends on the first stage of the reset pipeline.

Floorplan
---------

Tile outline
~~~~~~~~~~~~

The tile core is sized for 52% utilization counting macros. The eight SRAMs
take 8 x 16.72 x 42.0 = 5,618 um\ :sup:`2`. At about 0.171 um\ :sup:`2` a
cell, 26,000 cells take about 4,450 um\ :sup:`2` (an estimate). The sum of
10,068 um\ :sup:`2` at 52% needs 19,360 um\ :sup:`2`, which at 1.6:1 is
110 by 176 um.

With the measured 45,000 cells (6,000 um\ :sup:`2` placed) and the SRAMs,
the core needs 22,260 um\ :sup:`2` at 52%, and at 1.6:1 the outline is
117.9 by 189.3 um. The flow derives the height from the area and the aspect,
so the band above the SRAM stacks grows to about 21 um. The figures in the
table below are the original plan at 26,000 cells.

The outline is then fitted to the track grids. The width is a multiple of
0.144 um, the common pitch of M3 (36 nm) and M5 (48 nm), which carry the
pins. The height is 32 nm plus a multiple of 192 nm (three M6 tracks), so
that the tile's M6 tracks and the reserved third map onto themselves when the
tile is mirrored about x (see Routing layers).

================================= ====================================
Item                              Figure
================================= ====================================
outline                           110.016 x 175.904 um (1.60:1)
area                              19,352 um\ :sup:`2`
utilization, macros counted       52.0% at 26,000 cells (planned)
SRAM stacks                       4 x 42.0 = 168.0 um tall, 16.72 um wide
centre channel                    76.58 um wide, 168.0 um tall
north band                        7.90 um (28 full rows)
pins                              442, north edge, M5 and M3
================================= ====================================

The SRAMs (16.72 by 42.0 um, signal pins along one long edge on M4) stand in
two stacks of four, against the west and the east edge from the south edge
up. The west ones are flipped about y, so every pin edge faces the centre. A
bank pair is the west and the east SRAM at one height. Its two x columns and
its node registers are placed between them, so its reads cross only the
centre channel. At each pair 2 x (64 + 74) = 276 signal wires leave the SRAM
edges toward the centre, against about 875 M4 tracks and 430 tile-owned M6
tracks over the pair's 42 um.

The north band above the stacks holds only the pin registers and the queues
of the port unit. These are about 1,450 flops, some 530 um\ :sup:`2` of
``SDFH`` cells, or 64% of the band's 830 um\ :sup:`2` before their muxes and
control (an estimate). The band is therefore the densest part of the tile.
The basis unit, the y and z columns, the charge scaler and the sequencer are
placed in the upper part of the centre channel, directly below the band. The
placed utilization map of the first tile placement run is planned to confirm
that the band holds its cells. If it does not, the storage of the force queue
(608 flops, about 220 um\ :sup:`2`) moves to the top rows of the centre
channel.

Cluster outline
~~~~~~~~~~~~~~~

Two rows of four tiles face each other across the spine. Tiles 0 to 3 form
the south row from west to east, placed as drawn, with their pins facing
north. Tiles 4 to 7 form the north row, mirrored about x so that their pins
face south onto the spine. Tile origins lie on a 0.144 um grid in x and a
0.192 um grid in y, so the tiles' pins and reserved M6 tracks fall on the
cluster's own tracks in both orientations.

============================ ================================================
Item                         Figure
============================ ================================================
outline                      480.096 x 380.000 um
tile columns (x origin)      4.896, 124.992, 245.088, 365.184 um
south row (y origin)         1.920 um
spine                        23.968 um, from 177.824 to 201.792 um
north row (lower edge)       201.792 um, mirrored about x
channels between tiles       10.080 um (70 x 0.144 um)
edge margins                 4.896 um west and east, 1.920 um south,
                             2.304 um north
============================ ================================================

The table is the original plan at 26,000 tile cells. The built floorplan
(``flow/cluster_floorplan.tcl``) takes the 117.936 x 189.344 um tile,
10.368 um channels and a spine of 44.128 um, the first whole number of
12.288 um via-row steps between the rows that reaches 40 um, for an outline
of 502.848 x 422.820 um. A spine of 35.3 um left 12,549 overflow at global
route, and 44.1 um left 47 (runs/cluster-route.rst).

The width is 4 x 110.016 + 3 x 10.080 + 2 x 4.896 = 480.096 um and the height
2 x 175.904 + 23.968 + 1.920 + 2.304 = 380.000 um. The channels are within
the specification's 12 um. The channel between tiles 1 and 2 (and 5 and 6)
holds the row register stage at its spine end, and every channel keeps the
tiles' edge rails and straps apart.

The spine holds the top's cells and the spine registers along every tile's
pin edge. Its height is set by the west edge, where the atom, grid, clock,
reset and scan inputs arrive (charge-spread engine to the west). These are
293 pins. In 23.968 um the spine has 499 M4 tracks and 374 M6 tracks, about
one pin every third track, which leaves room for the top's own wiring between
pins.
The 178 force and scan output pins are on the east edge within the spine
(integrator to the east).

Routing layers
--------------

===== ===== ====== ====================================== ================================
Layer Dir   Pitch  Tile                                   Top
===== ===== ====== ====================================== ================================
M1    V     36 nm  cell pins, rails                       spine rails
M2    H     36 nm  signals, rails                         signals, spine rails
M3    V     36 nm  signals, north pins                    signals
M4    H     48 nm  signals, SRAM pins                     signals, west and east pins
M5    V     48 nm  signals, north pins, straps            signals, spine straps
M6    H     64 nm  signals on two tracks of three,        every third track over the
                   landing pads                           tiles, spine, west and east pins
M7    V     64 nm  none                                   signals, stack pads
M8    H     80 nm  none                                   power straps
M9    V     80 nm  none                                   power straps, bump pads
===== ===== ====== ====================================== ================================

The tile routes signals on M2 to M6 and the top on M2 to M7. M8 and M9 carry
only power.

Over each tile the top owns every third M6 track of the cluster's M6 grid.
The tile has 2,749 M6 tracks (175.904 um at 64 nm, the first at 16 nm), of
which 917 are reserved and 1,832 are the tile's. The tile flow blocks the
reserved tracks, its abstract leaves them open, and the height rule above
keeps them aligned in both orientations. The tile's power landing pads use
about 130 of its own tracks (see Power grid), which leaves about 1,700, or 62%
of all M6 tracks, for its signals. Each row of tiles carries the top's atom
bus (135 wires), grid bus (139) and collector chain (153), 427 wires, which
take about half of the 917 reserved tracks.

Power grid
----------

Power and current
~~~~~~~~~~~~~~~~~

The peak load is the sustained workload with all eight tiles saturated and
every column busy. Each SRAM counts 4 mW at full read rate, and the sign-off
configuration brings the macro's power to that figure because its Liberty is
typical only. Power and drop are computed at the typical corner, 0.7 V.

=================== ================ ======= =========
Item                Each             Count   Total
=================== ================ ======= =========
tile logic          20 mW            8       160 mW
SRAM                4 mW             64      256 mW
top logic           15 mW            1       15 mW
peak                                         431 mW
1.25 x peak                                  539 mW
=================== ================ ======= =========

These are planned estimates. The measured figure comes from the workload's
activity on the final netlists, taken over the saturated phase of the
workload run (its ``peak_from_ns`` to ``peak_to_ns`` window, in which the
run fails below eight atoms per 20 cycles). The tile sign-off of run
"tile, peak grid" reads 61.2 mW there (32.0 mW of SRAMs, 9.0 mW of clock),
against 42.9 mW over the whole run on the earlier grid, and the top
sign-off of run "cluster, peak grid" 518.2 mW for the cluster: the top's
cells 28.7 mW and eight tiles at 61.18 mW. At 1.25 times that peak each
rail carries 648 mW / 0.7 V = 0.93 A. A tile takes 77 mW, 109 mA a rail,
and an SRAM 7.1 mA.

Bumps and cluster grid
~~~~~~~~~~~~~~~~~~~~~~

Supply enters only at bumps on a 50 um pitch over the whole cluster, VDD and
VSS in a checkerboard. The outline holds 10 by 8 sites, 40 a rail, so a bump
carries about 19 mA at 1.25 times peak.

The cluster grid has vertical M9 and horizontal M8 straps, VDD and VSS
alternating. Each bump feeds the M9 straps of its net under a 16 um square
pad centred on it, and ``power.sources`` holds one point on each such strap,
generated from the outline by script. A single point per bump is not used,
because it concentrates the current and overstates the drop in M9. Over the
tiles the M8 straps run along fixed rows. Where a VDD or VSS M8 strap crosses
a tile M5 strap of the same net, a stack of V7, an M7 pad and V6 lands on the
tile's M6 pad. The spine has its own M1 and M2 rails and M5 and M6 straps
under the M8 mesh.

Tile grid
~~~~~~~~~

The tile grid has M1 and M2 rails, vertical M5 straps and M6 landing pads.
The pads lie only on tracks that the top leaves to the tile, in via rows
centred under the top's M8 straps, and they are the tile's supply pins, so
the tile's own drop is counted from the points where the top feeds it. The
SRAMs' M4 supply pins are joined by the M5 straps that cross them.

A via row is only a few M6 tracks tall, because the tile needs most of M6 for
its signals. A stack of V6 and V7 is about 16 ohm (about 8 ohm a cut in the
platform's RC values, an estimate), so at about 50 uA a stack it drops
0.8 mV, about a twentieth of the cluster's share. A tile therefore needs about
93 mA / 50 uA = 1,860 stacks a rail. The first IR runs start from the values
below, and the strap widths, via-row pitch and cut counts are then set by
those runs against the M6 capacity the tile needs for its signals.

====================== ==================================================
Item                   Starting value (planned)
====================== ==================================================
M9 straps              2.0 um wide, VDD and VSS alternating at 4 um, so a
                       16 um pad covers two straps of its own net
M8 straps              2.0 um wide, VDD and VSS alternating at 4 um
via rows per tile      44 (22 a net), 3 tile tracks each, 132 M6 tracks
tile M5 straps         VDD and VSS pairs, 4.8 um apart per net
stacks per crossing    4, about 2,000 a rail per tile, about 46 uA each
====================== ==================================================

The project's drop trial on the placed tile (runs/tile-ir-trial.rst) set the
built grid. A via row every 12.48 um left 1.31% at 4 mW an SRAM, most of it
between the SRAMs' M4 pins and the three M5 straps of each net that crossed
them. The tile now has a via row every 6.144 um (32 reserved tracks, VDD and
VSS alternating, 31 rows of four M6 strips, 124 M6 tracks). At the peak the
M1 and M2 rails set the drop, since each cell's current ran up to 2.7 um to
an M5 strap of its net: 0.50% on the 5.376 um pitch in a partial sign-off
run. The M5 pairs therefore stand every 3.36 um, with two extra pairs over
each SRAM between the core pairs, which the trial on that routed tile and
its peak power put at 0.30% (runs/tile-ir-trial.rst, Peak power). The top
carries one 2.0 um M8 strap on each via row. The top sign-off of run
"cluster, peak grid" reads 1.94% on VDD and 1.51% on VSS at the peak (its
own trial with each tile at 61.1 mW and no top cells had read 1.56% on VDD,
runs/cluster-ir.rst, At the peak).

IR drop budget
~~~~~~~~~~~~~~

The static drop is limited to 3% per rail at 1.25 times peak. The drops of
the two levels add, so the limit is shared between them. The tile grid is
short and fed from above at every via row, so it takes the small share. The
sign-off configuration takes power and drop over the workload's saturated
phase, which is the peak, so the locked limits are the shares divided by
1.25.

======================= ==================== ========================
Share                   At 1.25 x peak       Locked, at workload power
======================= ==================== ========================
cluster grid            2.5%, 17.5 mV        2.0%, 14.0 mV
tile grid               0.5%, 3.5 mV         0.4%, 2.8 mV
sum                     3.0%, 21.0 mV        2.4%, 16.8 mV
======================= ==================== ========================

The cluster share covers the bumps' straps, the stacks and the spine grid, and
the tile share runs from the tile's M6 pads to its cell pins. Sign-off ``ir``
runs at both levels, with each tile counted at its own run's power.

Timing budgets
--------------

================================= ===================== =================
Item                              ``func``              ``shift``
================================= ===================== =================
clock period                      888.9 ps              10 ns
setup uncertainty                 25 ps                 25 ps
hold uncertainty                  8 ps                  8 ps
derate, cells and nets            5% early and late     5% early and late
derate, SRAM (typical view only)  10%                   10%
cluster ``atom_in_*``             400 ps                4.0 ns
cluster ``grid_in_*``             350 ps                4.0 ns
cluster ``force_out_*``           440 ps                4.0 ns
tile, every input and output      500 ps                4.0 ns
SLVT share                        at most 25% of cells
================================= ===================== =================

Port budgets are external delays, counted from the mean clock arrival at the
port registers, and apply to both directions of each handshake. Setup and
hold are met at SS and FF in both modes. A cluster input therefore has
888.9 - 400 - 25 = 464 ps inside the cluster (514 ps for ``grid_in``), and
``force_out`` has 424 ps from the clock to the pin. In ``shift`` every port
has 5.975 ns inside.

The tile budget of 500 ps leaves 364 ps inside the tile for each side. Both
sides are a register next to the pin, so the budget leaves room for the
difference between the top's clock at the tile pin and the tile's own
insertion delay. Flat timing of the cluster in both modes at SS and FF checks
that the two levels' budgets fit together, and a hold margin of a few ps is
kept inside the tile for it.

Checks
------

The design is not signed off. One ``make signoff`` from a clean checkout
of the current flow (run "closure rounds") printed SIGNOFF PASS for the
tile; its top sign-off failed only on a stale pending row, and the same
layout signed again once the row was removed printed SIGNOFF
PASS, in a second sign-off run by hand. The clock
figures of both levels miss the project's own bounds. Each result below
names its run. The tile sign-off is the tile's sign-off in run "closure
rounds", on the layout of run "tile, peak grid" made again byte for byte,
with power and drop taken over the workload's saturated phase. The top
sign-off is the sign-off of the third ECO round of run "closure rounds",
the round that its make signed. The project's checks of that run ran on
both.

.. list-table::
   :header-rows: 1
   :widths: 20 13 20 47

   * - Target
     - Limit
     - Measured by
     - Result, with its run
   * - atom interval per tile
     - 20 cycles
     - bench run ``workload`` (``tile_cycles_per_atom``)
     - 20.0, met in both sign-offs
   * - same, over tiles that share a brick
     - 20 cycles
     - bench run ``workload`` (``shared_brick_cycles_per_atom``,
       ``three_tile_brick_cycles_per_atom``)
     - 20.0 and 20.0, met in both sign-offs
   * - latency, each of the eight tiles
     - 56 cycles
     - bench run ``latency`` (``latency_cycles``)
     - 54, met in both sign-offs
   * - setup, hold, port budgets
     - as above
     - sign-off timing, per mode and corner, both levels
     - tile met in both modes at SS, TT and FF, setup +14.7 ps and hold
       +1.4 ps (tile sign-off). Top met, with the tiles timed on their
       Liberty views: setup +0.5 ps at SS, hold +4.6 ps at FF in both modes
       (top sign-off)
   * - flat timing of the cluster
     - no negative slack
     - project script, both modes at SS and FF
     - passes on the third ECO round of run "closure rounds": setup
       +0.5 ps at SS, hold +11.5 ps at SS and +4.6 ps at FF in both modes;
       no unconstrained endpoint, on the netlists and parasitics of both
       sign-offs
   * - clock skew and insertion delay
     - the project's own bounds
     - project script
     - fails at both levels. Tile skew 76.8 ps on the tile sign-off's SS
       parasitics. Top skew 65.2 ps and insertion 801.7 ps on the top
       sign-off's SS parasitics
   * - static drop
     - 2.0% cluster, 0.4% tile
     - sign-off ``ir``, both levels
     - tile met at the peak, 0.35% on VDD and 0.33% on VSS at 61.2 mW (tile
       sign-off; 0.50% on the previous grid). Cluster met, 1.93% on VDD
       and 1.41% on VSS at 517.8 mW, with each tile at the 61.18 mW of its own run
       (top sign-off)
   * - SLVT share
     - 25% of cells
     - project script
     - 0% at both levels (project checks on both sign-offs)
   * - tile utilization, aspect, pin side
     - 52%, 1.6:1, north
     - floorplan check script
     - 52.5% placed and 54.8% routed, 1.61:1, 442 pins on the north edge
       (run "tile, rail-end straps" and its ECO). The floorplan check passed
       on the placed tile in CI
   * - channels, mirrored row, M6 tracks
     - 12 um, every third
     - floorplan check script
     - channels 10.368 um, rows, mirroring and track grid passed, and M6
       reservation passed in the tile and the top (project checks on both
       sign-offs)
   * - scan chains
     - 4 and 16, within 10%
     - floorplan check script, scan flush
     - passed at both levels: tile 4 chains of 1,469 to 1,470 flops on its
       sign-off's netlist, cluster 16 chains of 3,438 to 3,439 flops, 499
       to 500 of them in the top, on the netlist written from the signed
       database beside the top's sign-off (project checks of run "closure
       rounds")
   * - no unknown control output
     - after reset
     - four-state reset simulation (Icarus)
     - passed on the RTL and synthesized netlist of both levels (project
       checks on both sign-offs)
