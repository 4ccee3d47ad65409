set routed_block_views 1
source flow/load.tcl
read_db $out_dir/4_cts.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
proc show {label} {
  estimate_parasitics -placement
  set p [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
  set worst [get_property $p slack]
  set end [get_full_name [get_property $p endpoint]]
  set tns [sta::total_negative_slack_cmd max]
  set n [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]
  puts [format "PROBE %s worst %.1f failing %d tns %s  end %s" $label $worst $n $tns $end]
}
show platform
foreach {r c} {0.0323 0.2080 0.0323 0.2340 0.0388 0.2340 0.0323 0.2600} {
  set_wire_rc -signal -resistance $r -capacitance $c
  show "r=$r c=$c"
}
