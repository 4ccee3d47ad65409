set routed_block_views 1
source flow/load.tcl
source flow/repair_procs.tcl
source flow/$level.backend.cfg.tcl
if {[file exists flow/$level.grt.cfg.tcl]} {
    source flow/$level.grt.cfg.tcl
}
if {![info exists grt_cell_repair] || !$grt_cell_repair} {
    # A copy keeps its source's date, which make would take for a stale stage.
    file copy -force $out_dir/5_grt.odb $out_dir/5_grt_repair.odb
    file mtime $out_dir/5_grt_repair.odb [clock seconds]
    puts "global route repair: none at this level, 5_grt_repair.odb is a copy of 5_grt.odb"
    exit
}
read_db $out_dir/5_grt.odb
source $platform/setRC.tcl
foreach {layer resistance capacitance} $grt_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {![grt::have_routes]} { error "no global routes in 5_grt.odb" }

# Hold is repaired with scan enable free, as in the earlier stages.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

proc report_global_route {label} {
    global corners
    estimate_parasitics -global_routing
    foreach corner $corners {
        foreach side {max min} {
            set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
            puts [format "global route repair: %s, worst slack %s %s %.1f" $label $side $corner \
                [get_property $path slack]]
        }
    }
    report_tns -max -digits 1
}

# The incremental route takes its settings when it starts, so both calls get the same options.
set incremental_options [list -congestion_iterations $grt_repair_iterations]
if {[info exists grt_allow_congestion] && $grt_allow_congestion} {
    lappend incremental_options -allow_congestion
}
if {[info exists grt_resistance_aware] && $grt_resistance_aware} {
    lappend incremental_options -resistance_aware
}

# insert_buffer refuses to run once cells have been connected outside it (EST-0104), so the tie cells and clock
# leaves, which are connected directly, come last.
proc insert_and_route {entries step} {
    global incremental_options legalize_options out_dir
    if {![llength $entries]} return
    set entries [concat [lsearch -all -inline -not -regexp $entries {^(tie|clock) }] \
        [lsearch -all -inline -regexp $entries {^(tie|clock) }]]
    # Swaps leave the parasitics stale, which insert_buffer refuses too. On global-route parasitics each insert_buffer
    # would also reroute its nets at once, so the cells go in on placement parasitics and are routed together.
    estimate_parasitics -placement
    global_route -start_incremental {*}$incremental_options
    insert_repair_cells $entries grt $step $legalize_options
    file delete $out_dir/congestion_repair_$step.rpt
    global_route -end_incremental {*}$incremental_options -congestion_report_file $out_dir/congestion_repair_$step.rpt
    set overflow 0
    if {[file exists $out_dir/congestion_repair_$step.rpt]} {
        set file [open $out_dir/congestion_repair_$step.rpt]
        set overflow [regexp -all {overflow:\d+} [read $file]]
        close $file
    }
    puts "global route repair: [llength $entries] cells inserted in step $step, $overflow overflowed edges"
}

report_global_route before

# SETUP AND SLEW
# Swaps first, since they move nothing, then buffers for slew and new clock leaves. The second slew step splits the
# nets from the drivers to the first step's buffers. Groups of loads span at most the wire length that the tree stage
# splits at.
puts "global route repair: [swap_for_setup $grt_setup_margin] cells made faster for setup"
insert_and_route [concat [choose_slew_cells "global route repair" $grt_slew_limit $grt_slew_group $eco_slew_buffer \
    $max_wire_length] [choose_clock_cells "global route repair" $grt_clock_slew_limit $clock_root_buffer]] 1
report_global_route "after slew"
insert_and_route [choose_slew_cells "global route repair" $grt_slew_limit $grt_slew_group $eco_slew_buffer \
    $max_wire_length] 2
report_global_route "after second slew"

# HOLD
# After the new clock leaves, so that the delay cells see their arrivals. Each further round mends what one delay
# cell left short.
puts "global route repair: [swap_for_hold $corners $hold_swap_setup_room] cells made slower for hold"
for {set round 1} {$round <= $grt_hold_rounds} {incr round} {
    insert_and_route [choose_hold_cells "global route repair" $corners $grt_hold_margin $eco_hold_setup_room] \
        [expr {$round + 2}]
    report_global_route "after hold round $round"
}
# FULL GLOBAL ROUTE
# A level may route every net again once the cells are in, so that the detailed route gets guides from one route over
# the whole repaired netlist rather than from the incremental ones.
if {[info exists grt_repair_reroute] && $grt_repair_reroute} {
    set congestion_options [list -congestion_iterations $grt_iterations]
    if {[info exists grt_allow_congestion] && $grt_allow_congestion} {
        lappend congestion_options -allow_congestion
    }
    if {[info exists grt_resistance_aware] && $grt_resistance_aware} {
        lappend congestion_options -resistance_aware
    }
    file delete $out_dir/congestion_repair.rpt
    pin_access
    global_route {*}$congestion_options -congestion_report_file $out_dir/congestion_repair.rpt -verbose
    report_global_route "after the full route"
}
report_check_types -max_slew -max_capacitance -violators > $out_dir/grt_repair_electrical.txt
set file [open $out_dir/grt_repair_electrical.txt]
puts "global route repair: [regexp -all {VIOLATED} [read $file]] slew and capacitance misses left"
close $file
puts "global route repair: SLVT share [format %.3f [slvt_share]]"

check_placement -verbose
global_connect
check_supply_pins
write_db $out_dir/5_grt_repair.odb
