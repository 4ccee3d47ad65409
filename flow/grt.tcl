set routed_block_views 1
source flow/load.tcl
source flow/$level.backend.cfg.tcl
read_db $out_dir/4_cts.odb

# CLOCK RULES
# Where overflow remains after its iterations, the router drops the rule of one congested clock net and starts its
# iterations again, which never ended at the top. A level may route its clock nets at the default rule instead.
if {[info exists clock_default_rule] && $clock_default_rule} {
    set released 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr released
        }
    }
    puts "global route: $released clock nets at the default rule"
}
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# ROUTING LAYERS
# Reserving part of M2 for pin access keeps the detailed router from crowding the cells' M1 pins.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The router stops with an error if overflow remains after its congestion iterations, unless the level allows
# overflow, which the detailed router then has to clear.
proc overflow_total {report} {
    if {![file exists $report]} { return 0 }
    set file [open $report]
    set total 0
    foreach amount [regexp -all -inline {overflow:(\d+)} [read $file]] {
        if {[string is integer $amount]} { incr total $amount }
    }
    close $file
    return $total
}

set congestion_options [list -congestion_iterations [expr {[info exists grt_iterations] ? $grt_iterations : 50}]]
if {[info exists grt_allow_congestion] && $grt_allow_congestion} {
    lappend congestion_options -allow_congestion
}
# A level may have the router assign layers by wire resistance, so that long nets go up to the thicker layers.
if {[info exists grt_resistance_aware] && $grt_resistance_aware} {
    lappend congestion_options -resistance_aware
}
file delete $out_dir/congestion.rpt $out_dir/congestion_repair.rpt
pin_access
global_route {*}$congestion_options -congestion_report_file $out_dir/congestion.rpt -verbose
puts "global route: overflow [overflow_total $out_dir/congestion.rpt]"

# REPAIR ON GLOBAL ROUTES
# Hold is repaired with scan enable free, as after the clock tree.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $out_dir/grt_electrical.txt
set file [open $out_dir/grt_electrical.txt]
puts "global route: [regexp -all {VIOLATED} [read $file]] slew and capacitance misses before repair"
close $file
# Only setup is repaired here. On global routes every repair move re-legalizes and reroutes, and splitting long wires
# and repairing hold there added about one cell a minute on the bank (r10), so both happen after the clock tree.
# A level may leave these repairs to the routed ECO (grt_repair 0), since each new cell reroutes its nets on the
# whole routing grid.
if {![info exists grt_repair] || $grt_repair} {
    repair_design -slew_margin $slew_margin
    repair_timing -setup -setup_margin $route_setup_margin -repair_tns [expr {[info exists setup_repair_tns] ? $setup_repair_tns : 100}]
    global_route -start_incremental
    detailed_placement {*}$legalize_options
    global_route -end_incremental {*}$congestion_options -congestion_report_file $out_dir/congestion_repair.rpt
    puts "global route: overflow after repair [overflow_total $out_dir/congestion_repair.rpt]"
} else {
    puts "global route: no repair at this level"
}
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -global_routing
foreach corner $corners {
    foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
        puts [format "global route: worst slack %s %s %.1f" $side $corner [get_property $path slack]]
    }
}
report_tns -max -digits 1

# ANTENNAS
# The platform's technology LEF carries no antenna rules, so this finds nothing unless that changes.
if {[check_antennas -report_file $out_dir/antenna_global.txt]} {
    repair_antennas -jumper_only
}

write_db $out_dir/5_grt.odb
