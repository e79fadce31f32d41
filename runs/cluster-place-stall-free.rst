Cluster placement: the stall-free distributor
=============================================

In the run "cluster, tile views" every one of the worst paths started at the
distributor's brick-match register ``hit4`` and ended at an enabled register
of the coordinate-transform pipeline (-658.6 ps). The decision whether the
atom at dispatch could leave was the load enable of every pipeline register
and of the decoder's input beat register, several hundred flops behind a
buffer tree with 300 ps slews.

The transform pipeline now advances in every cycle. A dispatch queue of three
entries takes the place of the fourth register, and the distributor takes an
atom only while its three stages and its queue hold fewer than three atoms.
The stall now reaches only the queue pointers, the occupancy and its room
flag, the tile credits, the out-of-range record and the row bus valids. The
decoder's beat register is enabled by the room flag, a register. Latency and
throughput are unchanged in the bench (54 cycles, 20.0 cycles per atom).

The run was made with ``make cluster-place`` on the views of the tile with
one-hot basis selects (-19.7 ps, the run before the last in Tile placement:
register paths in the RTL). The top still has no timing repair, so its slack
shows logic depth and placement alone::

    top cells 44323, area 5935.2 um2 (taps and tiles left out)
    spine utilization 40.4%, all rows 28.1%
    setup worst slack -197.8 ps, total negative slack -55592.3 ps at SS, ideal clocks
    hold worst slack 10.6 ps at SS, ideal clocks

========================== ============== ==============
Figure (SS, ideal clocks)  tile views     stall-free
========================== ============== ==============
worst setup slack          -658.6 ps      -197.8 ps
total negative slack       -156,093 ps    -55,592 ps
top cells, synthesized     44,525         43,758
outline                    546.0 x 431.5  514.9 x 418.2 um
========================== ============== ==============

No path from the tile selection to the pipeline remains among the worst. The
ten worst paths are of two kinds:

* The brick match, from the brick base registers and ``node3`` through a
  13-bit subtraction, the range test and the AND over three axes into the
  queue entry (-197.8 ps and -140.3 ps). Synthesis mapped the subtraction as
  a ripple of MAJ cells and the range test as a chain of six OR cells.
* The configuration barrier, from the tile credits through the idle flag
  and the decoder's consume decision to the enable of its beat register
  (-133.9 ps).

The second is removed in the RTL since this run: the distributor now
registers its idle flag from the next occupancy and credit state. That
change and the later tile change to Booth digits were not placed at the top
again. The brick match needs either a faster mapping (the top's timing
repair) or a split of the range test across stage 3 and the queue write.
