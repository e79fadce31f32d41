# Fill only, no decap. Decap cells put after routing can break spacing to
# the wires above them.
#
# Verilog gives the nets and cells of a module one namespace, so a cell
# that shares a net's name (the SRAM clock buffers) is renamed before the
# netlist is written (the clock tree's balance buffers at the top too).
proc finish_layout {} {
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
    check_placement -verbose
    global_connect
    rename_clashing_cells
}

# cells that share a net's name take the suffix _cell
proc rename_clashing_cells {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$block findNet $name] ne "NULL"} {
            $inst rename ${name}_cell
        }
    }
}
