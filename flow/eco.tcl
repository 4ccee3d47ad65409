set routed_block_views 1
source flow/load.tcl
source flow/eco_procs.tcl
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
# The cells of the three thresholds share their layout but for the implant layers, so a swap moves no pin and needs
# no new wire. The repair commands cannot read extracted parasitics (EST-0027), so the swaps are chosen here from the
# routed timing itself: faster cells on failing setup paths, slower ones on failing hold paths where setup has room.
proc swap_threshold {inst to} {
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> base from]} { return 0 }
    if {$from eq $to || [$master getType] ne "CORE"} { return 0 }
    set target [[ord::get_db] findMaster $base$to]
    if {$target eq "NULL"} { return 0 }
    $inst swapMaster $target
    return 1
}

proc path_instances {path} {
    set found {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        if {$inst ne "NULL" && $inst ni $found} { lappend found $inst }
    }
    return $found
}

proc slvt_share {} {
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} continue
        incr total
        if {$vt eq "SL"} { incr slvt }
    }
    return [expr {double($slvt) / $total}]
}

set swapped_setup 0
for {set round 0} {$round < 6} {incr round} {
    set paths [find_timing_paths -path_delay max -corner SS -group_path_count 2000 -endpoint_path_count 1 -slack_max 0]
    if {![llength $paths] || [slvt_share] > 0.2} break
    # Every path is read before the first swap, which invalidates the timer's paths.
    set candidates {}
    foreach path $paths {
        lappend candidates {*}[path_instances $path]
    }
    set count 0
    foreach inst [lsort -unique $candidates] {
        incr count [swap_threshold $inst SL]
    }
    if {!$count} break
    incr swapped_setup $count
}

set swapped_hold 0
for {set round 0} {$round < 6} {incr round} {
    # Each search frees the paths of the one before, so a corner's paths are read before the next search.
    set candidates {}
    foreach corner $corners {
        set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max 0]
        foreach path $paths {
            lappend candidates {*}[path_instances $path]
        }
    }
    set room {}
    foreach inst [lsort -unique $candidates] {
        set output [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
        if {$output ne "" && [get_property $output slack_max] >= $hold_swap_setup_room} { lappend room $inst }
    }
    set count 0
    foreach inst $room {
        incr count [swap_threshold $inst R]
    }
    if {!$count} break
    incr swapped_hold $count
}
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
set block [ord::get_db_block]
set hold_endpoints {}
foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $eco_hold_margin] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $hold_endpoints $name] || $slack < [dict get $hold_endpoints $name]} {
            dict set hold_endpoints $name $slack
        }
    }
}

set new_cells [open $out_dir/eco_buffers.txt w]
set hold_left 0
dict for {name slack} $hold_endpoints {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts "eco: hold at port $name ([format %.1f $slack] ps) left"
        incr hold_left
        continue
    }
    # Delay cells by their delay at FF (about 14, 21, 29 and 38 ps into a small load).
    set need [expr {$eco_hold_margin - $slack}]
    set cell [expr {$need <= 12 ? "HB1xp67" : $need <= 19 ? "HB2xp67" : $need <= 27 ? "HB3xp67" : "HB4xp67"}]
    set setup [get_property $pin slack_max]
    if {$setup < $eco_hold_setup_room} {
        puts "eco: hold at $name ([format %.1f $slack] ps) left, setup slack [format %.1f $setup] ps"
        incr hold_left
        continue
    }
    puts $new_cells [list hold ${cell}_ASAP7_75t_R $name]
}

set slew_nets {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $eco_slew_limit} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend slew_nets $net [get_full_name $pin]
}
dict for {net loads} $slew_nets {
    # The database keeps the brackets of names escaped, so the net is found through a load's pin.
    set db_net [[find_iterm [lindex $loads 0]] getNet]
    set driver ""
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
        puts "eco: slew on $net left, no driving cell"
        continue
    }
    # A tie cell's net gets more tie cells rather than buffers, which the weak tie could not drive either.
    set master [[$driver getInst] getMaster]
    set kind [expr {[string match TIE* [$master getName]] ? "tie" : "slew"}]
    set cell [expr {$kind eq "tie" ? [$master getName] : $eco_slew_buffer}]
    # The failing loads are taken in groups of eco_slew_group along the longer side of their spread, each group with
    # a buffer at its middle.
    set placed {}
    foreach load $loads {
        set box [[find_iterm $load] getBBox]
        lappend placed [list $load [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lmap entry $placed {lindex $entry 1}]
    set ys [lmap entry $placed {lindex $entry 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set placed [lsort -integer -index $axis $placed]
    for {set first 0} {$first < [llength $placed]} {incr first $eco_slew_group} {
        set group [lrange $placed $first [expr {$first + $eco_slew_group - 1}]]
        set count [llength $group]
        set mid_x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / $count}]
        set mid_y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / $count}]
        puts $new_cells [list $kind $cell $net [lmap entry $group {lindex $entry 0}] $mid_x $mid_y]
    }
}

# A clock leaf whose register pins break the clock slew limit is split in two along the longer side of its spread,
# its registers only.
# The half that reaches farther from the leaf buffer gets a buffer of its own at its middle, fed from the leaf buffer's input net,
# so that it keeps about the leaf's arrival (r12: 152 ps of slew at TT and 55 ps of skew at two pins 30 um from
# their leaf buffer).
set clock_leaves {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm SI] eq "NULL"} continue
    set slew [get_property [get_pins [pin_name_of $clock]] slew_max]
    if {$slew eq "" || $slew <= $eco_clock_slew_limit} continue
    dict set clock_leaves [[$clock getNet] getName] 1
}
set clock_left 0
foreach leaf [dict keys $clock_leaves] {
    set leaf_net [$block findNet $leaf]
    set parent ""
    set sinks {}
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[$driver findITerm A] ne "NULL"} { set parent [[$driver findITerm A] getNet] }
            continue
        }
        if {[[$iterm getInst] findITerm SI] eq "NULL"} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list [pin_name_of $iterm] $x $y]
    }
    if {$parent eq "" || ![llength $sinks]} {
        puts "eco: clock slew on $leaf left, [expr {$parent eq "" ? "its driver is no buffer" : "no register on it"}]"
        incr clock_left
        continue
    }
    set xs [lmap entry $sinks {lindex $entry 1}]
    set ys [lmap entry $sinks {lindex $entry 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set halves [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]]
    lassign [$driver getLocation] driver_x driver_y
    set best ""
    foreach group $halves {
        # A single register is moved on its own.
        set count [llength $group]
        if {!$count} continue
        set mid_x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / $count}]
        set mid_y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / $count}]
        set distance [tcl::mathfunc::max {*}[lmap entry $group {
            expr {abs([lindex $entry 1] - $driver_x) + abs([lindex $entry 2] - $driver_y)}
        }]]
        if {$best eq "" || $distance > $best_distance} {
            set best [list [lmap entry $group {lindex $entry 0}] $mid_x $mid_y]
            set best_distance $distance
        }
    }
    lassign $best pins mid_x mid_y
    puts $new_cells [list clock $clock_root_buffer [$parent getName] $leaf $pins $mid_x $mid_y]
}
close $new_cells
puts "eco: [dict size $hold_endpoints] hold endpoints within the margin after the swaps, $hold_left left without a\
    delay cell, [dict size $slew_nets] nets over the slew limit, [dict size $clock_leaves] clock leaves with pins over\
    the clock slew limit, $clock_left of them left"

# Extraction drops the detailed router's patches from the wires in memory, so this session only lists the swaps, and
# flow/eco_apply.tcl makes them on the routed database as it was written.
set swaps [open $out_dir/eco_swaps.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $swaps [list [$inst getName] [[$inst getMaster] getName]]
}
close $swaps
