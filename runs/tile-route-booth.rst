Tile to GDS on the frozen RTL
=============================

Two runs took the frozen tile (Booth-digit weights, carry-save multipliers,
44,288 placed cells) from placement to GDS with the stages of
``flow/cts.tcl``, ``flow/global_route.tcl``, ``flow/detail_route.tcl`` and
``flow/final.tcl``. Both have the outline 117.936 x 189.344 um.

Stacked SRAMs
-------------

The run "tile, abutted SRAMs" placed the four SRAMs of each stack
edge to edge. Detailed routing converged to six markers and held them for the
remaining iterations, which took 1 h 45 min in all::

    [INFO DRT-0199]   Number of violations = 6.
    Viol/Layer          M4
    Metal Spacing        6

All six stand at the joints between stacked SRAMs. The lowest pin of the
upper SRAM (``rd_out[0]``) lies one M4 track above the lower SRAM's top
edge, and its access via cannot keep the spacing to the lower SRAM's
metal. ``flow/floorplan.tcl`` now stands the SRAMs of a stack four M4 tracks
(0.192 um) apart. The outline does not change, because the north band
absorbs the 0.576 um.

The run "tile, routed" with that gap converged to no marker in 46 minutes
of detailed routing (peak 16.5 GB at 6 threads)::

    [INFO DRT-0199]   Number of violations = 0.
    detailed route: 0 violations left

Figures
-------

=================== ======== ======== ========= ======== ===== ========================
Stage               WNS (ps) TNS (ps) Hold (ps) Overflow DRC   Cells
=================== ======== ======== ========= ======== ===== ========================
placement           -13.6    -164.8   -11.3     not run  -     44,288
clock tree          +1.5     0        +7.8      -        -     47,756 (5,084 buffers)
global route        -40.5    -1,731   +4.8      0        -     same
routed, extracted   +135.8   0        -21.2     0        0     same, 54.2% with taps
=================== ======== ======== ========= ======== ===== ========================

Setup is at SS and hold at FF, from the flow's own reports
(``reports/*_summary.rpt``). The routed row uses OpenROAD's extraction with
the platform's rules and the flow SDC, whose input hold budget is 0 ps. The
clock tree puts the 5,878 flops at 302 to 389 ps of insertion at SS (spread
86 ps) and the SRAM clock pins 115 ps ahead of the flop mean at SS and 66 ps
at FF (``reports/cts_clock.rpt``). Global routing used 27.4% of the
resources with no overflow, and the routed wire length is 286 mm with
443,108 vias.

Sign-off of the routed tile
---------------------------

The sign-off run on this database is summarized in ``fge_tile-signoff.txt``.
Its timing differs from the flow's report above: setup is met in every
mode and corner, and hold misses at FF by 3.2 ps on eight port registers
(``rst_n`` and ``grid_data`` inputs) and at TT by 0.2 ps on one. Two pins
exceed the 320 ps slew limit by 3 ps. The ECO stage (``flow/eco.tcl``,
``make tile-eco``) repairs slew, setup and hold on the routed database with
the sign-off parasitics and routes the changed nets again.

The whole run ended in SIGNOFF FAIL with 23 checks passed. Besides the
timing items above, the static drop is 2.31% on VDD and 1.98% on VSS
against the tile's 0.4%, worst at the west SRAMs, with each SRAM counted at
7.0 mW (the configuration added 3.87 mW to a Liberty share of 3.16 mW, where
4 mW in all was meant). Routing, LVS, DRC (46 of 228 windows), grid,
equivalence, gate simulation and mutants pass. Power at the workload is
67.1 mW, of which 56.3 mW are the SRAMs.

=================== ==================== ======================
Item                Sign-off             Limit
=================== ==================== ======================
setup, SS           +5.8 ps              0
hold, FF            -3.2 ps (8 ends)     0
hold, TT            -0.2 ps (1 end)      0
clock slew, TT      68.7 ps              60 ps
port skew           47.3 ps              44.4 ps
drop, VDD / VSS     2.31% / 1.98%        0.4%
router markers      0                    0
=================== ==================== ======================

Not run at landing: the ECO stage had placed 321 hold buffers and was
routing 638 nets again when these figures were taken, and its database
has not been signed off.
