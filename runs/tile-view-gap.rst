Tile views against flat timing
==============================

The top is timed through the tile's Liberty views, and the project's flat
timing reads both netlists with their parasitics. On the final stage of run
"cluster, peak grid" the views read hold from the tiles' outputs up to
10 ps better than flat at SS, and setup into the tiles' control inputs 20
to 31 ps better. This record gives the measurement of the cause, at SS in
``func``, on the tile of run "tile, peak grid" and that top.

Extraction
----------

The views' SPEF, the tile's final SPEF and the SS parasitics that the
tile's sign-off wrote (which flat timing reads) are equal but for their
date line, and the netlists differ only by tap cells. Own sessions gave
both sides exactly: hold from ``tiles[2].tile/scan_out[3]`` to
``force_collector.tail_data[590]`` -10.96 ps flat and -1.25 ps on the view.
Extraction plays no part.

Cause
-----

Each view was compared with the tile timed alone at the slew and load that
the top presents at the same pin.

* write_timing_model sets the SDC's derates aside. A view written with the
  views SDC's 0.95 and 1.05 derates and one written after
  ``unset_timing_derate`` are byte for byte the same. The clock-to-output
  arcs therefore hold the late path without derate, which the top derates
  by 0.95 for hold where flat derates the early path, and the setup and
  hold checks carry none of the tile's 5% on its input path and capture
  clock.
* The views are written with a perfect edge at every pin, so each check
  is one number that ignores the slew. The top gives about 62 ps on
  ``clk`` and 166 to 217 ps on ``rst_n`` and ``atom_valid``.
* The top's column clock buffer sees the ``clk`` pin's 15.6 fF as one
  lumped load and is 3.2 to 3.5 ps later than flat.

================ ===================== ========= ======== ========================================================
Pin              Slew, load             View     Flat     View less flat (ps)
================ ===================== ========= ======== ========================================================
scan_out[3] fall clk 62 ps, 9.61 fF     396.6    389.6    +7.0 (late path +17.9, clock edge -10.7), +3.2 top clock
force_data[23]   clk 61 ps, 11.38 fF    373.5    373.8    -0.3 (late path +16.2, clock edge -15.2), +3.5 top clock
atom_valid setup input 217 ps, clk 62   -98.54   -74.23   24.3 (derate 19.2, input slew 20.2, clock slew -15.1)
rst_n setup      input 166 ps, clk 62   -204.17  -185.26  18.9 (derate 14.3, slews 4.6)
================ ===================== ========= ======== ========================================================

Trial of a fix
--------------

A trial wrote two views per corner outside the flow: a late one with
``set_input_transition`` on ``clk`` (62 ps) and on ``rst_n`` and
``atom_valid`` at the top's slews, and with the checks rewritten from the
tile's own slacks with its derates on; and an early one, written after
``unset_timing_derate``, whose clock-to-output tables are the early
arrivals. The top then reads them with ``read_liberty -max`` and ``-min``.
Timed so against flat, through all eight tiles:

================= ============== ============
Pin               Views now      Trial views
================= ============== ============
atom_valid setup  +21 to +25     -3.2 to +0.6
rst_n setup       +17 to +24     -2.3 to +5.0
scan_out[3] hold  +9.5 to +10.4  +2.3 to +3.1
force_data[23]    +5 to +8       +4 to +6.5
================= ============== ============

The views in the flow are unchanged. Not measured: TT and FF, ``shift``,
the slews at any pin other than ``clk``, ``rst_n`` and ``atom_valid``
(``grid_valid`` read +18 to +24 and ``force_ready`` +30 to +38 ps on
tiles 0 and 4, uncorrected in the trial), whether the sign-off takes an
early and a late view of one corner, and the early view's dependence on
load (its arrivals at ``force_data[23]`` did not change between 1.44 and
5.76 fF, which was not explained; the trial shifted each late table by the
difference at 11.52 fF). Two hold paths read worse on the views than flat
and were not traced: ``busy`` of tile 7 (-45 ps) and ``force_data[23]`` of
tiles 0 and 4 (-10 ps). Until the views change, the top's repairs work to
margins at the tiles' pins (``tile_view_margins``, flow/cluster_setup.tcl).
