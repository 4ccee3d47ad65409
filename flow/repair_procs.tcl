# The database keeps the brackets of instance names escaped, so a pin is found through the timer's name.
proc find_iterm {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "no pin $name" }
    return [sta::sta_to_db_pin $pin]
}

proc pin_name_of {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# THRESHOLD SWAPS
# The cells of the three thresholds share their layout but for the implant layers, so a swap moves no pin and needs
# no new wire.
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

# Faster cells on setup paths below setup_slack at SS, while the SLVT share stays under a fifth. Returns the count.
proc swap_for_setup {setup_slack} {
    set swapped 0
    for {set round 0} {$round < 6} {incr round} {
        set paths [find_timing_paths -path_delay max -corner SS -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max $setup_slack]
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
        incr swapped $count
    }
    return $swapped
}

# Slower cells on failing hold paths where setup has setup_room. Returns the count.
proc swap_for_hold {corners setup_room} {
    set swapped 0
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
            if {$output ne "" && [get_property $output slack_max] >= $setup_room} { lappend room $inst }
        }
        set count 0
        foreach inst $room {
            incr count [swap_threshold $inst R]
        }
        if {!$count} break
        incr swapped $count
    }
    return $swapped
}

# NEW CELLS
# Each chooser returns entries of the form {kind cell ...}, which insert_repair_cells makes.

# A delay cell in front of each hold endpoint within margin, where setup has setup_room at SS. Where the endpoint has
# too little, the cell goes in front of the last pin on the hold path that has the room, so that a long path into
# the same endpoint is not slowed. Returns the entries.
proc choose_hold_cells {label corners margin setup_room} {
    set endpoints {}
    foreach corner $corners {
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $margin] {
            set name [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $endpoints $name] || $slack < [lindex [dict get $endpoints $name] 0]} {
                # The path's cell inputs from the endpoint back, the launching clock pin left out.
                set inputs {}
                foreach point [lrange [get_property $path points] 1 end-1] {
                    set pin [get_property $point pin]
                    if {[get_property $pin direction] eq "input"} { set inputs [linsert $inputs 0 $pin] }
                }
                dict set endpoints $name [list $slack $inputs]
            }
        }
    }
    set entries {}
    set chosen {}
    set left 0
    set upstream 0
    dict for {name found} $endpoints {
        lassign $found slack inputs
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "$label: hold at port $name ([format %.1f $slack] ps) left"
            incr left
            continue
        }
        # Delay cells by their delay at FF (about 14, 21, 29 and 38 ps into a small load).
        set need [expr {$margin - $slack}]
        set cell [expr {$need <= 12 ? "HB1xp67" : $need <= 19 ? "HB2xp67" : $need <= 27 ? "HB3xp67" : "HB4xp67"}]
        set setup [get_property $pin slack_max]
        if {$setup < $setup_room} {
            set target ""
            foreach input $inputs {
                if {[get_property $input slack_max] >= $setup_room} {
                    set target [get_full_name $input]
                    break
                }
            }
            if {$target eq ""} {
                puts "$label: hold at $name ([format %.1f $slack] ps) left, setup slack [format %.1f $setup] ps"
                incr left
                continue
            }
            set name $target
            incr upstream
        }
        if {[dict exists $chosen $name]} continue
        dict set chosen $name 1
        lappend entries [list hold ${cell}_ASAP7_75t_R $name]
    }
    puts "$label: [dict size $endpoints] hold endpoints within [format %.1f $margin] ps, $upstream of them mended on\
        the path, $left left without a delay cell"
    return $entries
}

# Buffers near the far loads of each net over the slew limit, one for each group of loads along the longer side of
# their spread. A tie cell's net gets more tie cells rather than buffers, which the weak tie could not drive either.
# With a span (um), a group also ends where its loads would spread further along that side, and a buffer whose group
# lies further than the span from the driver goes halfway between them, so that a rerun splits long nets again.
proc choose_slew_cells {label limit group_size buffer {span ""}} {
    set slew_nets {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit} continue
        set net [get_full_name [get_nets -of_objects $pin]]
        dict lappend slew_nets $net [get_full_name $pin]
    }
    set span_dbu [expr {$span eq "" ? "" : [ord::microns_to_dbu $span]}]
    set entries {}
    dict for {net loads} $slew_nets {
        set db_net [[find_iterm [lindex $loads 0]] getNet]
        set driver ""
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            puts "$label: slew on $net left, no driving cell"
            continue
        }
        set master [[$driver getInst] getMaster]
        set kind [expr {[string match TIE* [$master getName]] ? "tie" : "slew"}]
        set cell [expr {$kind eq "tie" ? [$master getName] : $buffer}]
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
        set groups {}
        set group {}
        foreach entry $placed {
            if {[llength $group] == $group_size || ($span_dbu ne "" && [llength $group] &&
                    [lindex $entry $axis] - [lindex $group 0 $axis] > $span_dbu)} {
                lappend groups $group
                set group {}
            }
            lappend group $entry
        }
        lappend groups $group
        set driver_box [$driver getBBox]
        set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
        set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
        foreach group $groups {
            set count [llength $group]
            set mid_x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / $count}]
            set mid_y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / $count}]
            if {$span_dbu ne "" && abs($mid_x - $driver_x) + abs($mid_y - $driver_y) > $span_dbu} {
                set mid_x [expr {($mid_x + $driver_x) / 2}]
                set mid_y [expr {($mid_y + $driver_y) / 2}]
            }
            lappend entries [list $kind $cell $net [lmap entry $group {lindex $entry 0}] $mid_x $mid_y]
        }
    }
    puts "$label: [dict size $slew_nets] nets over the slew limit of [format %.0f $limit] ps"
    return $entries
}

# A clock leaf whose register pins break the clock slew limit is split in two along the longer side of its spread,
# its registers only. The half that reaches farther from the leaf buffer gets a buffer of its own at its middle, fed
# from the leaf buffer's input net, so that it keeps about the leaf's arrival (r12: 152 ps of slew at TT and 55 ps of
# skew at two pins 30 um from their leaf buffer).
proc choose_clock_cells {label limit buffer} {
    set block [ord::get_db_block]
    set clock_leaves {}
    foreach inst [$block getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$inst findITerm SI] eq "NULL"} continue
        set slew [get_property [get_pins [pin_name_of $clock]] slew_max]
        if {$slew eq "" || $slew <= $limit} continue
        dict set clock_leaves [[$clock getNet] getName] 1
    }
    set entries {}
    set left 0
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
            puts "$label: clock slew on $leaf left, [expr {$parent eq "" ? "its driver is no buffer" : "no register on it"}]"
            incr left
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
        lappend entries [list clock $buffer [$parent getName] $leaf $pins $mid_x $mid_y]
    }
    puts "$label: [dict size $clock_leaves] clock leaves with pins over [format %.0f $limit] ps of slew, $left of them left"
    return $entries
}

# Makes the entries, named PREFIX_KIND_TAG_INDEX with nets PREFIX_KIND_net_TAG_INDEX, and legalizes the new cells
# with every other cell locked. Returns the nets that the new cells touch, the split clock leaves included, as a
# dict by name.
proc insert_repair_cells {entries prefix tag legalize_options} {
    set block [ord::get_db_block]
    set old_insts [$block getInsts]
    foreach inst $old_insts {
        set old_names([$inst getName]) 1
    }

    set index 0
    set moved_leaves {}
    foreach entry $entries {
        if {[lindex $entry 0] in {clock tie}} {
            if {[lindex $entry 0] eq "clock"} {
                lassign $entry kind cell parent leaf pins x y
            } else {
                lassign $entry kind cell leaf pins x y
            }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${prefix}_${kind}_${tag}_$index]
            set output [odb::dbNet_create $block ${prefix}_${kind}_net_${tag}_$index]
            if {$kind eq "clock"} {
                $output setSigType CLOCK
                [$buffer findITerm A] connect [$block findNet $parent]
                [$buffer findITerm Y] connect $output
            } else {
                [$buffer findITerm [expr {[$buffer findITerm L] ne "NULL" ? "L" : "H"}]] connect $output
            }
            foreach pin_name $pins {
                set iterm [find_iterm $pin_name]
                $iterm disconnect
                $iterm connect $output
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend moved_leaves $leaf
            incr index
            continue
        }
        switch [lindex $entry 0] {
            hold {
                lassign $entry kind cell pin_name
                set iterm [find_iterm $pin_name]
                lassign [[$iterm getInst] getLocation] x y
                set net [[$iterm getNet] getName]
                set loads [list $pin_name]
            }
            slew {
                lassign $entry kind cell net loads x y
            }
        }
        insert_buffer -buffer_cell $cell -net $net -load_pins $loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ${prefix}_${kind}_${tag}_$index -net_name ${prefix}_${kind}_net_${tag}_$index
        incr index
    }

    # The new cells take unique suffixes, so they and their nets are found by difference.
    set touched {}
    foreach inst [$block getInsts] {
        if {[info exists old_names([$inst getName])]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
        }
    }

    foreach inst $old_insts {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement {*}$legalize_options
    foreach inst $old_insts {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    foreach leaf $moved_leaves {
        dict set touched $leaf [$block findNet $leaf]
    }
    return $touched
}
