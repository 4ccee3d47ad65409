set routed_block_views 1
source flow/load.tcl
source flow/$level.backend.cfg.tcl
read_db $out_dir/5_eco.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# FILL
# Every row is filled. Decap cells are left out because their M1 would land beside routed wires.
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins

# DATABASE, DEF AND NETLIST
# These are written before extraction, which drops the detailed router's patches.
write_db $out_dir/final.odb
write_def $out_dir/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out_dir/final.v

# PARASITICS
# The platform has one set of extraction rules, so every corner gets the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS TT FF} {
    write_spef $out_dir/final_$corner.spef
}

# FINAL TIMING
foreach corner $corners {
    read_spef -corner $corner $out_dir/final_$corner.spef
}
foreach corner $corners {
    report_checks -path_delay max -corner $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
        > $out_dir/final_paths_max_$corner.txt
    report_checks -path_delay min -corner $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
        > $out_dir/final_paths_min_$corner.txt
    foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
        puts [format "final: worst slack %s %s %.1f" $side $corner [get_property $path slack]]
    }
}
report_tns -max -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_design_area
