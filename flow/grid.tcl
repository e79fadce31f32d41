source flow/common.tcl
source flow/tile_grid.tcl
source flow/tile_pdn.tcl
load_stage 2_floorplan.odb
build_tile_grid
save_stage 3_grid.odb
