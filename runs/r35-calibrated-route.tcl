set routed_block_views 1
source flow/load.tcl
source flow/$level.backend.cfg.tcl
source flow/$level.grt.cfg.tcl
read_db $out_dir/5_grt.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![grt::have_routes]} { error "no global routes" }
proc show {label} {
  estimate_parasitics -global_routing
  foreach c $::corners {
    foreach side {max min} {
      set p [lindex [find_timing_paths -path_delay $side -corner $c -sort_by_slack] 0]
      puts [format "GRTCAL %s %s %s worst %.1f end %s" $label $c $side [get_property $p slack] [get_full_name [get_property $p endpoint]]]
    }
  }
  puts "GRTCAL $label tns max [sta::total_negative_slack_cmd max] min [sta::total_negative_slack_cmd min]"
  set n [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]
  puts "GRTCAL $label failing setup endpoints $n"
  set report $::out_dir/estimate_electrical_$label.txt
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  puts "GRTCAL $label slew/cap misses [regexp -all VIOLATED [read $file]]"
  close $file
}
show platform
foreach {layer resistance capacitance} $grt_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
show calibrated

proc groups {side corner} {
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
  puts "GROUPS $side $corner failing [llength $paths]"
  set groups {}; set worst {}
  foreach p $paths {
    set e [get_full_name [get_property $p endpoint]]
    set s [get_full_name [get_property $p startpoint]]
    regsub {\[[0-9]+\].*$} $e {} eg
    regsub {\.[^.]*$} $eg {} eg
    regsub {\[[0-9]+\].*$} $s {} sg
    regsub {\.[^.]*$} $sg {} sg
    set k "$sg -> $eg"
    dict incr groups $k
    if {![dict exists $worst $k]} {dict set worst $k [get_property $p slack]}
  }
  set i 0
  foreach {k n} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
    puts [format "GROUP %s %s %6d %8.1f %s" $side $corner $n [dict get $worst $k] $k]
    if {[incr i] >= 12} break
  }
}
groups max SS
groups min FF
