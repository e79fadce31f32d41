# bump array, VDD and VSS in a checkerboard
set bump_pitch 50.0
set bump_pad 16.0

# M9 straps, three of each net under every pad. M9 carries the bumps' current
# to the M8 straps, and on 1.5 um straps every 5 um it set most of the
# drop: the project's trial on the sign-off's own database and power of run
# r17 read 2.14% on VDD and 2.34% on VSS (the sign-off's figures), 1.67% on
# VDD with M9's sheet resistance halved and 2.01% with M8's, and 1.85% and
# 1.83% with these straps (runs/cluster-ir.rst, The M9 straps). 2.0 um is
# the kit's widest M9 (deck rule M9.W.5), 1.125 um apart at a 6.25 um pitch
# (wide M9 takes 1 um), and 50 um holds eight pitches.
set m9_width 2.0
set m9_pitch 6.25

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

# Extra spine M5 pairs, the VDD strap's centre in um on one of the tile's
# strap places, where the top's cells draw the most current. On run
# "cluster, held port registers" the project's drop trial read 2.08% on VDD
# at the distributor's row bus stage over tile 1 (x = 160 to 166 um, also
# the worst spot of run "cluster, pin delays") and 1.80% to 1.94% in ten
# other gaps between pairs, mostly clock buffers on the spine's south rows
# in the east (runs/cluster-ir.rst, Extra spine pairs). Each such gap takes
# the place nearest its worst node, the worst gap both.
set spine_extra_pairs {28.14 146.364 156.444 163.164 166.524 176.604 362.028 409.692 443.292 473.532 480.252 493.692}

# via stacks onto the tiles, V6 and V7 on the cut pitch of the deck
set stack_columns 2
set stack_cut_pitch 0.078
