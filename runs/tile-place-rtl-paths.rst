Tile placement: register paths in the RTL
=========================================

The run "tile, two-stage basis" missed placed setup at SS by 347 ps. Its
worst paths ran from the atom queue's read pointer through the head mux, the
basis operand select and the shared 12 x 12 multiplier into its partial
product registers, and the columns' and the charge scaler's partial products
missed by 100 to 260 ps::

    Startpoint: port.atom_queue.read_pointer$_SDFF_PN0_
    Endpoint: basis.partial_high[11]$_DFF_P_
                            -347.1   slack (VIOLATED)
    Startpoint: gen_column[3].mac.weight_operand[11]$_DFF_P_
    Endpoint: gen_column[3].mac.product_high[18]$_DFF_P_
                            -144.8   slack (VIOLATED)

Each multiplier was written as three products of a few multiplier bits, each
with its own carry chain, and synthesis mapped even the 16 x 4 products to
16 levels behind a 300 ps fanout tree. Every multiplier of the tile now forms
radix-4 Booth rows and reduces them to a sum and a carry word in its first
stage, and adds the two in its second (``fge_carry_save_multiplier``). No
stage and no cycle was added. The synthesized tile fell from 65,152 to about
44,000 cells, so the outline, which the floorplan derives from the cell
area, fell from 128.7 x 206.6 um to about 118 x 189 um.

The later runs then removed the selects in front of the multipliers, one
group each:

* The tile queues hold their head in a register, the sequencer decodes the
  column selects from its next phase, and the accumulator starts from the
  rounding bias, so the bypass carries no incrementer.
* The basis x cube is decoded a cycle ahead into its own register, and the
  fraction of each y or z issue is registered a cycle ahead. Synthesis had
  merged equal select registers of columns on both sides of the tile (one
  register, four columns, a 420 ps buffer tree), so each column now
  registers its own selects on its gated clock, and the sequencer wakes the
  column gate a cycle ahead.
* The port registers the next atom's x fraction from the next queue state
  and the pin, and the basis decodes one-hot operand selects next to the
  multiplier.
* The columns and the charge scaler register their multiplier operand as
  Booth digits, so the encoder moves into the operand select stage.

================================ ============ ============ ========== =============
RTL                              WNS (ps)     TNS (ps)     Cells      Worst unit
================================ ============ ============ ========== =============
two-stage basis (before)         -347.1       -18,553.1    64,756     port -> basis
carry-save multipliers           -92.0        -2,043.9     43,265     sequencer -> basis
registered basis and column      -42.3        -347.3       45,589     basis
selects
two-way Booth select             -98.9        -1,701.3     46,352     port -> basis
registered next x fraction       -46.8        -268.4       46,588     sequencer -> basis
one-hot basis selects            -19.7        -28.5        49,003     gen_column[6]
Booth digits in operand          -13.6        -164.8       44,288     basis
registers
================================ ============ ============ ========== =============

The cells are those placed. The two-way select alone made things worse,
because it left the queue's head_valid (48 loads) as the select of the x
fraction. Runs of one RTL differ by some tens of ps from placement, so the
small steps are not all significant.

The run before the last missed by 20 ps on three endpoints, in the Booth
rows of column 6 behind its weight register and of the charge scaler. With
the Booth digits registered, no column or charge scaler path fails. The last
run meets the placement target of -44 ps with 30 ps to spare, and misses on
about 30 endpoints by up to 14 ps::

    Startpoint: basis.select_fraction$_SDFF_PN0_
    Endpoint: basis.partial_carry[15]$_DFF_P_
                             -13.6   slack (VIOLATED)
    Startpoint: port.atom_queue.head_valid$_SDFF_PN0_
    Endpoint: port.write_queue.spare[93]$_DFFE_PP_
                              -9.6   slack (VIOLATED)

The first is the two-way Booth select of the shared basis multiplier, which
still encodes its digits in the multiply stage. The second is the load
enable of the grid write queue's spare entry, which waits for the atom
queue (a write never meets the read of a start cycle). Placed hold at FF is
-11.3 ps before hold repair, as in the earlier runs. Every change kept the
cycle behaviour, and the bench passed after each one (20.0 cycles per atom,
latency 54 cycles).
