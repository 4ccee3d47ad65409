set routed_block_views 1
source flow/load.tcl
source flow/repair_procs.tcl
source flow/$level.eco.cfg.tcl
if {[info exists eco_skip] || ([info exists eco_rounds] && $::env(ECO_ROUND) > $eco_rounds)} {
    # A copy keeps its source's date, which make would take for a stale stage.
    file copy -force $out_dir/$::env(ECO_FROM).odb $out_dir/$::env(ECO_TO).odb
    file mtime $out_dir/$::env(ECO_TO).odb [clock seconds]
    puts "eco: round $::env(ECO_ROUND) skipped, $::env(ECO_TO).odb is a copy of $::env(ECO_FROM).odb"
    exit
}
read_db $out_dir/$::env(ECO_FROM).odb

# THRESHOLD SWAPS
# Every cell takes the master that flow/eco.tcl chose for it, and only a change of threshold flavour is accepted.
set block [ord::get_db_block]
set round $::env(ECO_ROUND)
set changed 0
set swaps [open $out_dir/eco_swaps.txt]
while {[gets $swaps line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: $name is not in the routed database" }
    set master [$inst getMaster]
    if {[$master getName] eq $master_name} continue
    regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} from
    regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} to
    if {$from ne $to} { error "eco: $name would change from [$master getName] to $master_name" }
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    incr changed
}
close $swaps
puts "eco: $changed threshold swaps applied"

# NEW CELLS
# The routed wires stay, and only the nets that new cells cut are routed again. Every other cell is locked while the
# new ones are legalized.
set new_cells {}
set cells_file [open $out_dir/eco_buffers.txt]
while {[gets $cells_file line] >= 0} {
    lappend new_cells $line
}
close $cells_file

if {[llength $new_cells]} {
    source flow/$level.backend.cfg.tcl
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set congestion_options {}
    if {[info exists grt_allow_congestion] && $grt_allow_congestion} {
        lappend congestion_options -allow_congestion
    }
    if {[info exists grt_resistance_aware] && $grt_resistance_aware} {
        lappend congestion_options -resistance_aware
    }
    # A level may cap the incremental route's congestion iterations (eco_grt_iterations); the router's default is 50.
    # The router takes its settings when the incremental route starts, so both calls get the same options.
    if {[info exists eco_grt_iterations]} {
        lappend congestion_options -congestion_iterations $eco_grt_iterations
    }
    global_route -start_incremental {*}$congestion_options

    set touched [insert_repair_cells $new_cells eco $round $legalize_options]
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental {*}$congestion_options
    # A level may cap the router's passes (eco_route_end_iteration), since each pass at the top takes tens of minutes.
    set route_options {}
    if {[info exists eco_route_end_iteration]} {
        lappend route_options -droute_end_iter $eco_route_end_iteration
    }
    # An incremental detailed route can stop with DRT-1231, a pin without an access point, on a net whose wires were
    # kept (r30 at the top: the scan pins of two return FIFO registers, ten minutes into the first pass). The wires
    # of the named pins' nets are then destroyed too and the route runs again, at most twice more.
    set route_log $out_dir/eco${round}_route.log
    for {set attempt 1} {1} {incr attempt} {
        set failed [catch {tee -file $route_log \
            [list detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1 {*}$route_options]} message]
        if {!$failed} break
        set file [open $route_log]
        set found [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
        close $file
        if {$attempt == 3 || ![llength $found]} { error "eco: detailed route stopped: $message" }
        set cleared 0
        foreach {line pin} $found {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} { error "eco: $pin is not in the database" }
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        puts "eco: detailed route attempt $attempt stopped on [expr {[llength $found] / 2}] pins without an access point,\
            the wires of $cleared of their nets destroyed"
    }
    set markers 0
    if {[file exists $out_dir/eco_drc.rpt]} {
        set report [open $out_dir/eco_drc.rpt]
        set markers [regexp -all -line {^\s*violation type:} [read $report]]
        close $report
    }
    puts "eco: [llength $new_cells] cells inserted, $markers detailed route violations"
}
check_placement -verbose
write_db $out_dir/$::env(ECO_TO).odb
