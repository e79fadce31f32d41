# bump array, VDD and VSS in a checkerboard
set bump_pitch 50.0
set bump_pad 16.0

# M9 straps, three of each net under every pad
set m9_width 1.5
set m9_pitch 5.0

# M8 straps, one on each via row of the tile (6.144 um apart, VDD and VSS
# alternating); three to a row pitch no longer fit at 2.0 um
set m8_width 2.0
set m8_per_via_row 1

# Spine straps under the mesh: M5 pairs on the tile's own strap width,
# spacing and pitch (tile_grid, flow/cluster_pdn.tcl). Every M5 strap takes
# a stack of V2 to V4 at each rail of its net, and at 2.16 um those stacks
# stood on every M3 and M4 track crossing of the spine, where the row buses
# run (runs/cluster-route.rst, Spine straps).
set m6_width 0.288

# via stacks onto the tiles, V6 and V7 on the cut pitch of the deck
set stack_columns 2
set stack_cut_pitch 0.078
