Design review
=============

The plan was reviewed before design work, on the requirements and the plan
alone. The review worked concrete cases through it step by step (areas and pin
counts against the floorplan, budgets across boundaries and corners, the clock
and power plans and the design's own hazards), recomputed its budgets and kept
only faults that could be shown with a failing case. Each fault was then fixed
in the plan or kept with a reason. Tests and run records refer to the rows by
their numbers.

The review also confirmed, for one atom and for a sustained stream, the counts
of 48 dot products and 192 products, the bank-pair mapping, the weight ranges,
the product, sum and accumulator widths and the port widths. A schedule search
made for it met the contraction in 34 cycles at 10 columns and 30 at 12, and
in exactly 35 at 10 with one more register per dot product. At 8 columns it
found no schedule within 35 with that register, which agrees with R10.

All twelve bench runs pass on the RTL, and on the synthesized and final
netlists from random starts, in the whole sign-off runs of run "closure
rounds": the tile's, which printed SIGNOFF PASS on the layout of run
"tile, peak grid", and the top's on its third ECO round, which failed on a
stale pending row alone, and which printed SIGNOFF PASS when signed again
without that row.
Rows covered by a layout run, a sign-off run or a project check name the
run that gave their status.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 25 18 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - With two reset stages ahead of them, the registers behind
       ``atom_in_tready``, ``grid_in_tready`` and ``force_out_tvalid`` clear
       two edges after ``rst_n`` is first sampled low. Transfers complete
       while reset is asserted, one of them on the edge at which the input
       register clears.
     - serious
     - Those registers take ``rst_n`` itself as their reset. Interface
       (Reset) states each port's behaviour in edges from the first low and
       first high sample, and which transfers are dropped.
     - bench runs ``reset_mid`` and ``reset_min``
     - passes (bench)
   * - R2
     - The tile clock gate closes when the port unit's wake register clears,
       so the sequencer, columns and charge scaler never see a reset edge.
       From a random start the first atom meets a stray valid or schedule
       step.
     - serious
     - Every clock gate is held open while its tile's reset stage is
       asserted. The minimum reset length counts the gate.
     - bench run ``reset_min`` (gate-level runs start from random states),
       four-state reset simulation
     - bench runs pass, at gate level too (both sign-offs). The four-state
       simulation passed on the tile's RTL and netlist (run "tile, rail-end
       straps, ECO") and on the cluster's (checks of run "closure
       rounds", 3 control outputs known after reset)
   * - R3
     - A write backs up behind the single-port bank and lands about 10 cycles
       after its handshake. An atom accepted one cycle after the write reaches
       the bank address register first and reads the stale node.
     - serious
     - The order is defined at the cluster ports. The grid broadcast unit
       counts each tile's pending writes, and the distributor holds atoms for
       a tile while its count is not zero.
     - bench run ``order`` (a write, then an atom that reads it in the next
       cycle, single tile and broadcast)
     - passes (bench)
   * - R4
     - The rule "nearest 26,000 cells" could pick 8 columns, whose atom
       interval of 24 cycles misses the locked goal of 20.
     - serious
     - Only 10 or 12 columns are used (see R10).
     - bench run ``workload`` (``tile_cycles_per_atom``)
     - passes (bench)
   * - R5
     - With ``scan_en`` held at 1 every ICG passes no edge in OpenSTA, so the
       flow leaves the scan links behind the gates untimed and sign-off finds
       hold misses in ``shift`` at FF.
     - minor
     - The flow SDC leaves ``scan_en`` free. Case analysis is used only in
       the sign-off modes.
     - sign-off timing, ``shift`` hold at FF, both levels, and flat timing in
       ``shift``
     - met in both modes at every corner, worst hold +1.4 ps (tile
       sign-off) and +5.5 ps (top sign-off, third ECO round of run "clean
       rebuild"). Flat timing meets hold in ``shift``, +21.7 ps at SS and +5.5 ps at FF, on
       their netlists
   * - R6
     - A broadcast load needs equal brick bases, and with first-match routing
       every atom then goes to tile 0.
     - minor
     - Among the tiles whose brick holds the cell, the atom goes to the
       lowest-numbered one with a free atom slot.
     - bench run ``workload``, phases 2 and 3: every tile on one brick
       (``shared_brick_cycles_per_atom``), and tiles 2, 5 and 7 on one brick
       with the others apart (``three_tile_brick_cycles_per_atom``). Each
       must reach 20 cycles per atom per tile of the shared brick, where
       first-match routing gives 160 and 60
     - passes (bench), 20.0 in both phases
   * - R7
     - Records of atoms outside every brick have no path, since the
       collector merges only tile records.
     - minor
     - The final merge takes the distributor's out-of-range records as a
       third input, and the configuration barrier counts them.
     - bench runs ``range`` and ``backpressure``
     - passes (bench)
   * - R8
     - ``cells`` is locked at twice the estimate, three times the plan once
       the usual ratio of 1.5 is applied.
     - minor
     - No change. Synthesis settings alone move the count by half, so the
       ceiling is twice each level's own estimate. The planned size is
       tracked against 26,000 and 15,000 cells, and the outline joins the
       limits at RTL freeze.
     - cell count in each synthesis run record
     - tile 44,814 cells at RTL freeze, top 43,997 in run "cluster,
       peak grid", both within the size check of their sign-offs. No
       outline has joined the limits
   * - R9
     - The SRAM stacks (168 um) leave an 8 um band on a 176 um tile, about
       880 um\ :sup:`2` for some 9,000 cells of ports, queues, basis, y and z
       columns, scaler and sequencer (1,300 to 1,550 um\ :sup:`2`), while the
       centre channel is a fifth full.
     - serious
     - The band holds only the pin registers and queues. Everything else
       goes in the upper part of the centre channel.
     - placed utilization map of the tile placement run, floorplan check
       script
     - tile placed at 52.5% and routed with no marker (run "tile, rail-end
       straps"), its band grown to about 21 um with the cell count. The
       floorplan check passed on the placed tile in CI but does not look at
       the band. No utilization map of the band was recorded
   * - R10
     - At 8 columns every column is busy for the whole 24-cycle interval and
       the dependent step is 7 cycles, so the z stage waits for a slot at
       cycle 40 or later and the contraction takes 36 to 47 cycles.
     - serious
     - ``COLUMNS`` is 10 or 12. The dependent step is held at 7 cycles, with
       rounding and the next operand select in one cycle.
     - bench run ``latency`` (``latency_cycles``) at the chosen count
     - passes (bench)
   * - R11
     - At FF a flop's clock to output is about 28 ps against 50 ps of SRAM
       input hold plus 8 ps of uncertainty. Slack is about -30 ps with
       aligned clocks and worse with a late SRAM clock.
     - serious
     - The SRAM clock pins are taken about 50 ps early, from a tap ahead of
       the flop leaves. The read path (about 240 ps) has the time.
     - sign-off timing, hold at FF on the SRAM pins, and the hold buffer
       count in the tile's run record
     - hold met at FF, SRAM pins included (tile sign-off, +1.4 ps). SRAM
       clocks 66.9 ps ahead of the flop mean at SS on the parasitics of run
       "tile, rail-end straps, ECO". Hold
       buffers were counted only for the whole tile (3,547 at the tree
       stage of run "tile, clock fixes"), not on the SRAM inputs
   * - R12
     - A mesh of the densest legal M8 and M9 straps fed at one point per bump
       drops 1.54% at workload power against a cluster share of 1.6%, before
       vias and spine, while the tile drops about 0.2% against its 0.8%.
     - serious
     - Each bump feeds every strap of its net under a 16 um pad. The split
       is locked at 2.0% cluster and 0.4% tile at workload power (2.5% and
       0.5% at 1.25 times peak, 3% together). Tile via rows are a few M6
       tracks tall, so the tile keeps most of M6.
     - sign-off ``ir`` at both levels, M6 capacity in the tile's congestion
       report
     - tile met at the peak, 0.35% on VDD and 0.33% on VSS (tile sign-off),
       after its M5 pitch went from 5.376 to 3.36 um (0.50% before, at the
       peak). Cluster met, 1.93% on VDD (13.5 mV) and 1.41% on VSS at
       517.8 mW (top sign-off, third ECO round of run "closure rounds").
       The tile's global route had no
       overflow (run "tile, peak grid")
   * - R13
     - A west tile's record passes four row stages, more than the latency
       table allowed.
     - minor
     - Row registers stand every two tiles on both row buses, so atom hops
       plus collector hops are 3 for every tile. The table was recounted to
       52 cycles.
     - bench run ``latency``, to each of the eight tiles
     - passes (bench)
   * - R14
     - The ``cells`` ceilings admit a tile too large for the cluster
       outline.
     - minor
     - No change, as for R8. The outline goal at RTL freeze bounds the area.
     - outline goal at RTL freeze
     - not set: the locked limits hold no outline. The cluster is 502.8 x
       422.8 um in run "cluster, peak grid"
   * - R15
     - The scaler formed q times inverse spacing times the gradient, which is
       plus q grad phi, in fields named fx, fy and fz. A potential rising
       along x on a positive charge gave a positive fx.
     - minor
     - The distributor sends minus q times inverse spacing as the three force
       scales, so the records hold forces.
     - reference model and bench run ``sign`` (a potential that rises along
       one axis)
     - passes (bench)

Second review
-------------

A second review was made the same way, on the requirements and the revised
plan alone. Its fixes are the credit-based tile ports, the force queue
reservation and the rule for ``grid_in_tready``.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 25 18 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - S1
     - An atom waits in a tile's atom queue while a later write to one of its
       corner nodes reaches the SRAM first. The atom mixes old and new
       corners, although it was accepted before the write.
     - serious
     - ``grid_in_tready`` is high only if, in the cycle before, no accepted
       atom was still waiting to read its nodes and no atom transfer
       completed (Interface, Order of grid writes and atoms).
     - bench run ``order``
     - passes (bench)
   * - S2
     - The sign-off SDC holds ``scan_en`` at 1 in ``shift``, and OpenSTA
       passes no edge through an ICG whose test enable is held at 1. Scan
       paths behind the gates would go unchecked in ``shift``.
     - serious
     - The ``shift`` SDC of each level holds ``scan_en`` at 1 only on the
       scan flops' SE pins and leaves the port and the gates' SE pins free,
       so the gates pass ``scan_clk`` in plain OpenSTA as they do in
       sign-off (the sign-off tool's notes on closing timing, section
       asap7). The flow SDC leaves ``scan_en`` free for hold repair.
     - flat timing in ``shift``, which counts the registers behind the gates
       and fails on a register with no clock or an unconstrained endpoint,
       and its reject run on eight five-cell tiles with ``scan_en`` held at
       the port (``flat-timing-gate-rejects``)
     - closed. On the placed tile (place stage, placement estimates),
       4,265 of its 5,878 scan flops lie behind its 11 clock gates. In
       ``shift`` every one is clocked and their 8,530 endpoints are timed,
       34,120 flops and 68,240 endpoints in the cluster's eight tiles. The
       flat ``shift`` runs on both sign-offs' netlists (final stage of run
       "cluster, peak grid") print the same counts, with no unconstrained
       endpoint
   * - S3
     - Valid and ready registered on both sides of the tile pins let the
       sender act on a ready that is two cycles old, so transfers are lost or
       repeated.
     - serious
     - The tile ports are credit based: 2 atom, 2 grid and 2 force credits
       (Interface, Tile ports).
     - bench runs ``backpressure`` and ``workload`` (every record exactly
       once)
     - passes (bench)
   * - S4
     - Under output back-pressure a two-entry force queue cannot hold the
       records of the atoms that the fixed schedule has already started.
     - serious
     - An atom starts only after reserving an entry in a force queue of 4
       entries.
     - bench run ``backpressure``
     - passes (bench)
