set routed_block_views 1
source flow/load.tcl
source flow/$level.backend.cfg.tcl
if {[file exists flow/$level.route.cfg.tcl]} {
    source flow/$level.route.cfg.tcl
}
read_db $out_dir/5_grt_repair.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

if {![grt::have_routes]} { error "no global routes in 5_grt_repair.odb" }

# DETAILED ROUTE
set route_options {}
if {[info exists route_end_iteration]} {
    lappend route_options -droute_end_iter $route_end_iteration
}
detailed_route -output_drc $out_dir/route_drc.rpt -output_maze $out_dir/route_maze.log -verbose 1 {*}$route_options
set violations [check_antennas -report_file $out_dir/antenna.txt]
if {$violations} { error "$violations nets break the antenna rules" }

set markers 0
if {[file exists $out_dir/route_drc.rpt]} {
    set report [open $out_dir/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "route: $markers detailed route violations"
report_design_area

write_db $out_dir/5_route.odb
