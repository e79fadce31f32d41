include = ["signoff/fge_cluster.limits.toml", "flow/cluster_power_sources.toml"]
design = "design.json"

# the tile flow's output folder, whose views the top takes
[vars]
tile_out = "build/fge_tile"
# the top's stage whose database and GDS are signed: the ECO stage's, or
# the final stage's (-D cluster_stage=final, its GDS from make
# CLUSTER_SIGN_STAGE=final cluster-gds)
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

[[mode]]
name = "func"
sdc = ["constraints/fge_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fge_cluster.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
