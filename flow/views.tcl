source flow/load.tcl
read_db $out_dir/3_place.odb
source $platform/setRC.tcl

# The views are written without port drivers, which write_timing_model would count into every arc.
set ::timing_model_views 1
read_sdc constraints/$design.func.sdc
estimate_parasitics -placement

set corner $::env(CORNER)
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
