include = ["signoff/fge_cluster.limits.toml", "flow/cluster_power_sources.toml"]
design = "design.json"

# the tile flow's output folder, whose views the top takes
[vars]
tile_out = "build/fge_tile"
# the top's stage whose database and GDS are signed: make's
# CLUSTER_SIGN_STAGE, the first ECO round's, or another stage's
# (-D cluster_stage=final, its GDS from make CLUSTER_SIGN_STAGE=final
# cluster-gds)
cluster_stage = "eco"
# the top flow's output folder (build/fge_cluster/RUN for make RUN=...)
cluster_out = "build/fge_cluster"

[files]
synth = "$cluster_out/synth.v"
odb = "$cluster_out/$cluster_stage.odb"
gds = "$cluster_out/$cluster_stage.gds"

[[macro]]
name = "fakeram_256x64"

# the tile's own views, built by the tile flow before the top
[[macro]]
name = "fge_tile"
lef = "$tile_out/fge_tile.lef"
gds = "$tile_out/fge_tile.gds"
lib = { slow = "$tile_out/fge_tile_ss.lib", typical = "$tile_out/fge_tile_tt.lib", fast = "$tile_out/fge_tile_ff.lib" }

# power and drop over the workload's saturated phase, as at the tile
[power]
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/fge_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fge_cluster.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "tiles*.tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan. The top's own flops then stand in each chain between its scan_in port and the first tile on it, so the tiles' scan inputs take a top flop's output in the layout and the port in the RTL; with scan_en at 0 the tiles' scan flops take their functional inputs, and the chains through the tiles are checked by the cluster scan flush"

[[allow]]
what = "constant_output"
names = ["force_out_tdata[152]", "force_out_tdata[153]", "force_out_tdata[154]", "force_out_tdata[155]",
         "force_out_tdata[156]", "force_out_tdata[157]", "force_out_tdata[158]"]
reason = "interface specification, Force records: bits 158:152 of every force record are zero"

[[allow]]
what = "unread_input"
names = ["atom_in_tdata[112]", "atom_in_tdata[113]", "atom_in_tdata[114]", "atom_in_tdata[115]",
         "atom_in_tdata[116]", "atom_in_tdata[117]", "atom_in_tdata[118]", "atom_in_tdata[119]",
         "atom_in_tdata[120]", "atom_in_tdata[121]", "atom_in_tdata[122]", "atom_in_tdata[123]"]
reason = "interface specification, Packets on atom_in: bits 123:112 belong to no field of any packet type, so they are reserved, written as zero and ignored"
