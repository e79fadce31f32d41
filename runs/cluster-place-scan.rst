Cluster placement: scan flops and chains at the top
===================================================

The top's 7,909 flops were plain ``DFFHQNx1`` after synthesis, and each
cluster chain ran straight from ``scan_in[i]`` into its tile. The placement
stage now swaps every top flop for its ``SDFH`` twin on the database with the
power grid, and stitches a segment of spine flops ahead of each tile's chain
once the port registers have been moved against their tile pins::

    scan swap: 7909 flops
    scan chain 0: 494 flops in the top, then tiles\[0\].tile scan_in[0]
    ...
    scan chain 15: 495 flops in the top, then tiles\[7\].tile scan_in[2]

The first run stopped in legalization after ``repair_design``::

    [INFO DPL-0035]  _67136_
    [INFO DPL-0035]  load_slew1177
    [ERROR DPL-0036] Detailed placement failed.

``SDFHx1`` is 1.35 um wide against 1.08 um for ``DFFHQNx1``, so the spine
holds about 577 um\ :sup:`2` more, and ``repair_design`` inserted 3,522
buffers where it had inserted 1,623 without scan. The legalizer's default
window of 500 sites by 100 rows found no site for two cells. With the window
opened to the die, every cell was placed and the largest move was 62.6 um.

The chains traced in the placed netlist, with the tile's placed netlist
below it::

    fge_cluster: 7909 scan flops and 0 plain flops in the module itself
    chain 0: scan_in bit scan_in[0], 3303 flops (494 in fge_cluster itself), inverting
    chain 7: scan_in bit scan_in[7], 3305 flops (495 in fge_cluster itself), inverting

The figures without scan are those of the run "cluster, port registers",
on the same tile views.

======================== ====================== ======================
Figure                   without scan scan stitched
======================== ====================== ======================
top cells                48,745                 51,319
cell area                6,535.9 um2            7,532.8 um2
spine utilization        61.2%                  68.3%
setup WNS at SS          -135.8 ps              -348.1 ps
setup TNS at SS          -8,453 ps              -118,377 ps
hold WNS at SS           +11.8 ps               -10.0 ps
cluster chain length     2,809 (tile only)      3,303 to 3,305
======================== ====================== ======================

The worst setup paths are still those of the distributor, from ``hit4`` to
``hit4`` and from ``spacing`` to the scale adders, now about 210 ps worse.
The data input of ``SDFH`` passes its scan multiplexer and the spine is
denser, but the share of each was not measured. The two hold misses
run from ``scan_in[0]`` and ``scan_in[8]`` to the first flop of their
segments, which stand near the west edge. The placement stage repairs no
hold, so they are left to the clock tree stage.

The log of this run ends in a Tcl error on the line that echoes the report,
because the stage script was edited while the run was reading it. The report
and the database were written, but make kept no stamp, so the stage runs
again on the next ``make cluster-place``. The scan flush simulation of the
whole cluster in Icarus (3,405 shift cycles) was stopped after 30 minutes at
cycle 1,927, so only the trace of the chains stands. The early sign-off run
on this database gave ``SIGNOFF PARTIAL`` with lock, placement, exceptions,
constrained and sdc passing.
