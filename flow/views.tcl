source flow/load.tcl
set corner $::env(CORNER)

# The views are written without port drivers, which write_timing_model would count into every arc.
set ::timing_model_views 1

# Views of the placed bank serve the top's floorplan and placement, and those of the routed bank every later stage.
if {$::env(VIEW_SOURCE) eq "routed"} {
    read_db $out_dir/final.odb
    source $platform/setRC.tcl
    set ::clock_tree_built 1
    read_sdc constraints/$design.func.sdc
    unset_case_analysis [get_ports scan_en]  ;# its arcs time it into the bank in the top's shift mode
    set_propagated_clock [all_clocks]
    read_spef $out_dir/final_$corner.spef
    set view_dir $out_dir/views
    set name ${design}_[dict get {SS slow TT typical FF fast} $corner]
} else {
    read_db $out_dir/3_place.odb
    source $platform/setRC.tcl
    read_sdc constraints/$design.func.sdc
    unset_case_analysis [get_ports scan_en]  ;# its arcs time it into the bank in the top's shift mode
    estimate_parasitics -placement
    set view_dir $out_dir
    set name ${design}_$corner
}

# OBSTRUCTIONS
# The abstract bloats only what each layer holds, which differs between the placed and the routed bank and left the
# top's router a strip along the bank's upper edge. Both views obstruct the whole outline on every layer that the
# bank may use, so that the placed and routed LEFs are the same.
proc whole_obstructions {lef} {
    set die [[ord::get_db_block] getDieArea]
    set outline [format "0 0 %g %g" [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
    set block [list "  OBS"]
    foreach layer {LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5} {
        lappend block "    LAYER $layer ;" "     RECT  $outline ;"
    }
    lappend block "  END"

    set file [open $lef]
    set text [read $file]
    close $file
    set end [string first "\nEND $::design\n" $text]
    set start [string first "\n  OBS\n" $text]
    if {$end < 0} { error "$lef has no end of macro $::design" }
    if {$start < 0 || $start > $end} { set start $end }
    set text "[string range $text 0 $start][join $block \n][string range $text $end end]"
    set file [open $lef w]
    puts -nonewline $file $text
    close $file
}

file mkdir $view_dir
write_timing_model -library_name $name $view_dir/$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    whole_obstructions $view_dir/$design.lef
}
