set routed_block_views 1
source flow/load.tcl
source flow/repair_procs.tcl
source flow/$level.backend.cfg.tcl
source flow/$level.eco.cfg.tcl
# A level whose configuration sets eco_skip takes no ECO, and the reason is printed.
if {[info exists eco_skip]} {
    puts "eco: round $::env(ECO_ROUND) skipped: $eco_skip"
    exit
}
# A level may take fewer rounds than the flow's two (eco_rounds); the rounds after those are skipped.
if {[info exists eco_rounds] && $::env(ECO_ROUND) > $eco_rounds} {
    puts "eco: round $::env(ECO_ROUND) skipped: the level takes $eco_rounds round(s)"
    exit
}
read_db $out_dir/$::env(ECO_FROM).odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]

# PARASITICS OF THE ROUTED WIRES
# Extracted parasitics reach the timer for each corner only through a SPEF file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$::env(ECO_TO).spef
foreach corner $corners {
    read_spef -corner $corner $out_dir/$::env(ECO_TO).spef
}

# Hold is judged with scan enable free, as in the earlier stages.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

proc worst_slacks {label} {
    global corners
    foreach corner $corners {
        foreach side {max min} {
            set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
            puts [format "eco: %s, worst slack %s %s %.1f" $label $side $corner [get_property $path slack]]
        }
    }
}
worst_slacks before

# THRESHOLD SWAPS
# The repair commands cannot read extracted parasitics (EST-0027), so the swaps are chosen here from the routed timing
# itself: faster cells on failing setup paths, slower ones on failing hold paths where setup has room.
set swapped_setup [swap_for_setup 0]
set swapped_hold [swap_for_hold $corners $hold_swap_setup_room]
puts "eco: $swapped_setup cells made faster for setup, $swapped_hold made slower for hold, SLVT share [format %.3f [slvt_share]]"
worst_slacks after
foreach corner $corners {
    report_checks -path_delay min -corner $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
        > $out_dir/eco_paths_min_$corner.txt
}

# HOLD, SLEW AND CLOCK BUFFERS
# What the swaps leave is mended by new cells, which flow/eco_apply.tcl inserts and routes: a delay cell in front of
# each hold endpoint within eco_hold_margin where setup has room for it, buffers near the far loads of each net that
# breaks the slew limit, and a new clock leaf for register clock pins whose slew breaks the clock limit.
set new_cells [open $out_dir/eco_buffers.txt w]
foreach entry [concat [choose_hold_cells eco $corners $eco_hold_margin $eco_hold_setup_room] \
        [choose_slew_cells eco $eco_slew_limit $eco_slew_group $eco_slew_buffer] \
        [choose_clock_cells eco $eco_clock_slew_limit $clock_root_buffer]] {
    puts $new_cells $entry
}
close $new_cells

# Extraction drops the detailed router's patches from the wires in memory, so this session only lists the swaps, and
# flow/eco_apply.tcl makes them on the routed database as it was written.
set swaps [open $out_dir/eco_swaps.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $swaps [list [$inst getName] [[$inst getMaster] getName]]
}
close $swaps
