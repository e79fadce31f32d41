set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out $::env(OUT_DIR)
set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)

set_thread_count 6

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef

# One corner a session, because with several loaded every view would get the
# slow corner's clock to output.
foreach group {INVBUF_LVT SIMPLE_LVT AO_LVT OA_LVT} {
    set release [expr {[string match INVBUF* $group] ? "220122" : "211120"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${corner}_nldm_$release.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_db $out/$stage.odb
read_sdc constraints/fge_tile.views.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set name [string tolower $corner]
write_timing_model -library_name fge_tile_$name $out/fge_tile_$name.lib

if {$corner eq "SS"} {
    write_abstract_lef $out/fge_tile.lef
    exec python3 flow/abstract_obstructions.py $out/fge_tile.lef
    write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} $out/fge_tile.v
    write_spef $out/fge_tile.spef
    foreach mode {func shift} {
        file copy -force constraints/fge_tile.$mode.sdc $out/fge_tile.$mode.sdc
    }
}
