set routed_block_views 1
source flow/load.tcl
source flow/$level.backend.cfg.tcl
read_db $out_dir/3_stitch.odb
source $platform/setRC.tcl
read_sdc constraints/$design.func.sdc
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well apart from the registers. Their clock
# pins are taken off here and hung on the register tree once it is built.
# A hardened block's clock pin is handled the same way, hung where the tree reaches it early by the block's own
# insertion delay, so that the block's registers are clocked with the top's.
set macro_clocks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $level_macros} {
        set advance $macro_clock_advance
    } elseif {$master in $level_blocks} {
        set advance $block_clock_advance
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
        lappend macro_clocks [list $iterm [$iterm getNet] $advance]
        $iterm disconnect
    }
}

# CLOCK TREE
# Clock wires are routed on the upper layers only. They are estimated on one of them, whose resistance is well below
# the platform's default for clock nets, or by a level's own values across and up and down (clock_wire_rc).
if {[info exists clock_wire_rc]} {
    lassign $clock_wire_rc h_resistance h_capacitance v_resistance v_capacitance
    set_wire_rc -clock -h_resistance $h_resistance -h_capacitance $h_capacitance -v_resistance $v_resistance \
        -v_capacitance $v_capacitance
} else {
    set_wire_rc -clock -layer $clock_wire_layer
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -balance_levels -repair_clock_nets
estimate_parasitics -placement
detailed_placement {*}$legalize_options

# Each macro clock pin gets a buffer of its own beside the pin, fed from the net of the ungated tree whose clock
# reaches the macro about macro_clock_advance ahead of the registers' mean. That early edge gives the macro
# inputs the hold time that the macros ask for (50 ps) without a chain of hold buffers on every pin, and the macro
# outputs, which leave late (240 ps at SS), a head start. The buffer keeps the macro's load off the register tree.
# The wire to the buffer adds delay that is only known once it is placed, so the choice is made a second time.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc tree_nets {root} {
    set found {}
    set nets [list $root]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            lappend found $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} continue
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend next $output }
            }
        }
        set nets $next
    }
    return $found
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc clock_arrival {iterm} {
    return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

# A clock wire longer than about 50 um is far slower once routed than its estimate at placement (r12: 170 um from
# the root took 260 ps at global route against about 150 ps estimated), so a net farther than macro_clock_reach from
# the pin reaches it through repeaters placed every macro_clock_reach.
proc repeater_count {driver x y} {
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    return [expr {max(0, int(ceil(double($distance) / [ord::microns_to_dbu $::macro_clock_reach])) - 1)}]
}

proc nearest_net {candidates target x y} {
    set best ""
    foreach candidate $candidates {
        lassign $candidate net arrival driver
        set repeaters [repeater_count $driver $x $y]
        set error [expr {abs($arrival + $repeaters * $::macro_clock_repeater_delay - $target) + $repeaters}]
        if {$best eq "" || $error < $best_error} {
            set best [list $net $driver]
            set best_error $error
        }
    }
    return $best
}

proc feed {buffer choice x y name} {
    global block clock_root_buffer
    lassign $choice net driver
    lassign [$driver getLocation] driver_x driver_y
    set count [repeater_count $driver $x $y]
    set repeaters {}
    for {set index 1} {$index <= $count} {incr index} {
        set fraction [expr {double($index) / ($count + 1)}]
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] ${name}_$index]
        set output [odb::dbNet_create $block ${name}_net_$index]
        $output setSigType CLOCK
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $output
        $repeater setLocation [expr {int($driver_x + ($x - $driver_x) * $fraction)}] \
            [expr {int($driver_y + ($y - $driver_y) * $fraction)}]
        $repeater setPlacementStatus PLACED
        lappend repeaters $repeater $output
        set net $output
    }
    [$buffer findITerm A] connect $net
    return $repeaters
}

set roots {}
foreach macro_clock $macro_clocks {
    lassign $macro_clock iterm root advance
    if {[dict exists $roots [$root getName]]} continue
    set register_arrivals {}
    set candidates {}
    foreach net [tree_nets $root] {
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[$load getInst] findITerm SI] ne "NULL"} {
                lappend register_arrivals [clock_arrival $load]
            }
            if {[$load isOutputSignal] && [[$load getInst] findITerm A] ne "NULL"} {
                lappend candidates [list $net [clock_arrival $load] [$load getInst]]
            }
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
    dict set roots [$root getName] [list $mean $candidates]
}

set macro_buffers {}
foreach macro_clock $macro_clocks {
    lassign $macro_clock iterm root advance
    lassign [dict get $roots [$root getName]] mean candidates
    set target [expr {$mean - $advance}]
    set x [[$iterm getBBox] xMin]
    set y [[$iterm getBBox] yMin]
    set index [llength $macro_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_macro_$index]
    set output [odb::dbNet_create $block clknet_macro_$index]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set repeaters [feed $buffer [nearest_net $candidates $target $x $y] $x $y clkrep_macro_${index}_a]
    lappend macro_buffers [list $iterm $buffer $target $candidates $repeaters]
}
detailed_placement {*}$legalize_options
estimate_parasitics -placement

set index 0
foreach entry $macro_buffers {
    lassign $entry iterm buffer target candidates repeaters
    set error [expr {[clock_arrival $iterm] - $target}]
    incr index
    if {abs($error) <= $macro_clock_window} continue
    [$buffer findITerm A] disconnect
    foreach {repeater net} $repeaters {
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $net
    }
    lassign [$buffer getLocation] x y
    feed $buffer [nearest_net $candidates [expr {$target - $error}] $x $y] $x $y clkrep_macro_[expr {$index - 1}]_b
}
detailed_placement {*}$legalize_options
estimate_parasitics -placement
foreach entry $macro_buffers {
    lassign $entry iterm buffer target
    puts [format "cts: %s clocked at %.1f ps, aimed at %.1f ps" [pin_name $iterm] [clock_arrival $iterm] $target]
}

# SCAN ORDER BY CLOCK LEAF
# A chain link between two clock leaves sees their skew and the derate on both branches below their common buffer.
# After run r18's tree, 9,114 of the 15,131 links between leaves took a hold buffer, against 3 of the 4,007 links
# within a leaf. The top's chains are therefore cut again here so that each walks one leaf after another, the leaves
# in strips as tall as a leaf cluster.
# A level asks for it with scan_order_by_leaf, since the bank's chains were cut at stitching and are signed off.
if {[info exists scan_order_by_leaf] && $scan_order_by_leaf} {
    proc is_scan_flop {inst} {
        return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}]
    }

    proc output_net {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { return [$iterm getNet] }
        }
        return NULL
    }

    proc center {inst} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    proc pin_center {name} {
        set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    proc distance {a b} {
        return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }

    proc snake_key {point height} {
        lassign $point x y
        set row [expr {$y / $height}]
        return [list $row [expr {$row % 2 ? -$x : $x}]]
    }

    # Each scan input is traced back through buffers to the flop or scan_in bit that feeds it.
    set link_buffers {}
    set successor [dict create]
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        set net [[$inst findITerm SI] getNet]
        while {$net ne "NULL"} {
            if {[llength [$net getBTerms]]} {
                dict set successor [[lindex [$net getBTerms] 0] getName] $inst
                break
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            if {[is_scan_flop $driver]} {
                dict set successor [$driver getName] $inst
                break
            }
            if {![string match BUF* [[$driver getMaster] getName]]} break
            lappend link_buffers [$driver getName]
            set net [[$driver findITerm A] getNet]
        }
    }

    set leaf_strip [ord::microns_to_dbu $clock_cluster_diameter]
    set lengths {}
    set crossings_before 0
    set crossings_after 0
    dict for {clock chains} $scan_chains {
        # units in the present chain order, a synchronizer first stage together with its follower
        set units {}
        foreach index $chains {
            set key "scan_in\[$index\]"
            set pending {}
            set previous ""
            while {[dict exists $successor $key]} {
                set inst [dict get $successor $key]
                if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
                    incr crossings_before
                }
                set previous $inst
                lappend pending $inst
                if {![string match $sync_first_stage [$inst getName]]} {
                    lappend units $pending
                    set pending {}
                }
                set key [$inst getName]
            }
            if {[llength $pending]} { error "scan_in\[$index\] chain ends on [[lindex $pending end] getName]" }
        }

        set leaves [dict create]
        foreach unit $units {
            dict lappend leaves [[[lindex $unit end] findITerm CLK] getNet] $unit
        }
        set ordered_leaves {}
        dict for {leaf members} $leaves {
            set x 0
            set y 0
            foreach unit $members {
                lassign [center [lindex $unit end]] ux uy
                incr x $ux
                incr y $uy
            }
            set point [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
            lappend ordered_leaves [list {*}[snake_key $point $leaf_strip] $members]
        }
        set ordered_leaves [lsort -integer -index 1 $ordered_leaves]
        set ordered_leaves [lsort -integer -index 0 $ordered_leaves]

        # Within a leaf each next unit is the one nearest to the last, starting from the one nearest to the last unit
        # of the leaf before.
        set units {}
        set last ""
        foreach entry $ordered_leaves {
            set remaining [lindex $entry 2]
            if {$last eq ""} { set last [center [lindex $remaining 0 0]] }
            while {[llength $remaining]} {
                set position 0
                set nearest_gap ""
                foreach unit $remaining {
                    set gap [distance $last [center [lindex $unit 0]]]
                    if {$nearest_gap eq "" || $gap < $nearest_gap} {
                        set nearest_gap $gap
                        set nearest $position
                    }
                    incr position
                }
                set unit [lindex $remaining $nearest]
                set remaining [lreplace $remaining $nearest $nearest]
                lappend units $unit
                set last [center [lindex $unit end]]
            }
        }

        set total [llength [concat {*}$units]]
        set segments {}
        set segment {}
        set placed 0
        foreach unit $units {
            lappend segment $unit
            incr placed [llength $unit]
            if {$placed >= $total * ([llength $segments] + 1) / [llength $chains]} {
                lappend segments $segment
                set segment {}
            }
        }
        if {[llength $segments] != [llength $chains]} {
            error "$clock gives [llength $segments] chains, expected [llength $chains]"
        }

        # Each chain runs in whichever direction is shorter, reversed by units, as at stitching.
        foreach index $chains segment $segments {
            set in_pin [pin_center "scan_in\[$index\]"]
            set out_pin [pin_center "scan_out\[$index\]"]
            set head [center [lindex $segment 0 0]]
            set tail [center [lindex $segment end end]]
            if {[distance $in_pin $tail] + [distance $head $out_pin] < [distance $in_pin $head] + [distance $tail $out_pin]} {
                set segment [lreverse $segment]
            }
            set segment [concat {*}$segment]

            set net [[$block findBTerm "scan_in\[$index\]"] getNet]
            set previous ""
            foreach inst $segment {
                set si [$inst findITerm SI]
                $si disconnect
                $si connect $net
                if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
                    incr crossings_after
                }
                set previous $inst
                set net [output_net $inst]
            }

            set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
            set buffer ""
            foreach iterm [$port_net getITerms] {
                if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
            }
            if {$buffer eq "" || [$buffer findITerm A] eq "NULL"} { error "scan_out\[$index\] is not driven by a buffer" }
            foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
                if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    lappend link_buffers [[$iterm getInst] getName]
                }
            }
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $net
            lappend lengths [llength $segment]
        }
    }

    set flops 0
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} { incr flops }
    }
    if {[tcl::mathop::+ {*}$lengths] != $flops} {
        error "the chains hold [tcl::mathop::+ {*}$lengths] of $flops scan flops"
    }

    # Buffers that served only the old links are left without a load.
    set removed 0
    set link_buffers [lsort -unique $link_buffers]
    set pass 1
    while {$pass} {
        set pass 0
        foreach name $link_buffers {
            set buffer [$block findInst $name]
            if {$buffer eq "NULL"} continue
            set net [output_net $buffer]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            odb::dbInst_destroy $buffer
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
            set pass 1
        }
    }
    puts "cts: scan chains by clock leaf, lengths [join $lengths { }], links between leaves $crossings_before before and\
        $crossings_after after, $removed link buffers removed"
}

# TIMING REPAIR
# The SDC is read again with the tree in place, so that the port budgets count from the registers' mean clock
# arrival.
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]

# CONSTRAINT CHECKS
# The chains are stitched, so a scan output is no longer let pass.
check_setup -verbose
set problems 0
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    incr problems [expr {[llength [lrange $problem 1 end]] ? 1 : 0}]
}
if {$problems} {
    error "check_setup found unconstrained or unclocked timing"
}

# Hold is repaired with scan enable free, so that the shift paths into SI and scan enable itself get their hold
# buffers. Its setup is judged in the shift mode, at 10 ns, by sign-off.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SETUP WIRE ESTIMATE
# A level may repair slew and setup at the slow corner on heavier signal wires than the platform's (tree_setup_wire_rc,
# resistance and capacitance a micron), since the extracted route reads slower than the placement estimate. Hold is
# repaired on the platform's wires, so that the slow corner's heavier wires add no delay that hold would count on.
proc setup_wires {on} {
    global tree_setup_wire_rc
    if {![info exists tree_setup_wire_rc]} return
    if {$on} {
        lassign $tree_setup_wire_rc resistance capacitance
    } else {
        set fast [sta::find_scene FF]
        set resistance [expr {[est::wire_signal_resistance $fast] * 1e-9}]
        set capacitance [expr {[est::wire_signal_capacitance $fast] * 1e9}]
    }
    set_wire_rc -corner SS -signal -resistance $resistance -capacitance $capacitance
    estimate_parasitics -placement
}

# Wires longer than max_wire_length are split here, where it is cheap; once routed on the lower layers such a wire
# reached 531 ps of slew (r08). scan_mode is constant in both modes, and repair skips a constant net, but sign-off
# still limits its slew (1.44 ns at SS on r34's route).
set held_inputs [get_ports -quiet scan_mode]
if {[llength $held_inputs]} { unset_case_analysis $held_inputs }
setup_wires 1
repair_design -max_wire_length $max_wire_length
setup_wires 0
if {[llength $held_inputs]} { set_case_analysis 0 $held_inputs }

# The new buffers land on sites that are mostly taken, and the legalizer moves them off their nets. Detailed
# improvement then takes back much of the wire (run r18's legal placement of this stage: 8.3% of the HPWL, 14.8% of
# its vertical part, in three minutes). A level asks for it with improve_after_split.
if {[info exists improve_after_split] && $improve_after_split} {
    detailed_placement {*}$legalize_options
    improve_placement
    estimate_parasitics -placement
}

# Buffer outputs of the clk tree that can feed a new clock buffer, with their arrival and driver.
proc feed_candidates {block} {
    set candidates {}
    foreach net [tree_nets [[$block findBTerm clk] getNet]] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
                lappend candidates [list $net [clock_arrival $iterm] [$iterm getInst]]
            }
        }
    }
    return $candidates
}

# Mean late and early arrival of the clk registers, gates and macros left out.
proc register_means {} {
    set late 0.0
    set early 0.0
    set count 0
    foreach pin [all_registers -clock clk -clock_pins] {
        set master [[[$pin instance] cell] name]
        if {$master in [concat $::level_macros $::level_blocks] || [string match ICG* $master]} continue
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
        incr count
    }
    return [list [expr {$late / $count}] [expr {$early / $count}]]
}

# A clock buffer left without a load is removed, up to the first one that still drives something.
proc remove_unloaded {net} {
    while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {[$driver findITerm A] eq "NULL"} break
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# PORT CLOCK GATES
# The tree builder clusters clock gates as it does macros, up to the die's width apart, so the gate of a port's output
# registers can hang on a long wire from a leaf in the middle of the die. Such a gate's clock sets two port budgets at
# once, because the ready input must reach its enable before that edge and the outputs leave from registers clocked
# after it. Each listed gate is moved beside the root buffer of its own tree, together with the cell that drives its
# enable alone, and gets a clock buffer of its own, fed from the ungated tree. The net is chosen first for the gate's
# present arrival, then again for the arrival that splits the difference between the enable's slack and the worst
# output slack of the registers behind the gate.
# The port budgets count from the register nearest the mean arrival, and sign-off holds every register on a port path
# within 5% of the period of that mean at each corner. The shift is therefore held so that the gate's registers stay
# within port_clock_window of the mean, late at SS and early at FF, and the SDC is read again afterwards so that the
# reference register is picked on the finished tree.
if {[info exists port_clock_gates]} {
    proc gate_registers {gate} {
        set pins {}
        set nets [list [[$gate findITerm GCLK] getNet]]
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[$inst findITerm SI] ne "NULL"} {
                        lappend pins [get_pins [pin_name $iterm]]
                    } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
                        lappend next [[$inst findITerm Y] getNet]
                    }
                }
            }
            set nets $next
        }
        return $pins
    }

    # Lowest and highest offset of the gate's registers from the means, late then early.
    proc gate_offsets {gate means} {
        lassign $means late_mean early_mean
        set late {}
        set early {}
        foreach pin [gate_registers $gate] {
            lappend late [expr {[get_property $pin arrival_max_rise] - $late_mean}]
            lappend early [expr {[get_property $pin arrival_min_rise] - $early_mean}]
        }
        return [list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] \
            [tcl::mathfunc::max {*}$early]]
    }

    # Each search frees the paths of the one before, so a slack is read as soon as its path is found.
    proc gate_slacks {gate} {
        set path [lindex [find_timing_paths -to [get_pins [$gate getName]/ENA] -path_delay max] 0]
        set enable [get_property $path slack]
        set path [lindex [find_timing_paths -from [gate_registers $gate] -to [all_outputs] -path_delay max \
            -sort_by_slack] 0]
        return [list $enable [get_property $path slack]]
    }

    # The cell that drives the enable alone, with the buffers between it and the gate.
    proc enable_driver {gate} {
        set net [[$gate findITerm ENA] getNet]
        set buffers {}
        while {[llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {[$driver findITerm CLK] ne "NULL"} break
            if {![string match BUF* [[$driver getMaster] getName]]} { return [list $driver $net $buffers] }
            lappend buffers $driver
            set net [[$driver findITerm A] getNet]
        }
        return {}
    }

    set gate_targets {}
    foreach name $port_clock_gates {
        set gate [$block findInst $name]
        if {$gate eq "NULL"} { error "port clock gate $name not found" }
        set clock [$gate findITerm CLK]
        dict set gate_targets $name [clock_arrival $clock]
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} { set root [$iterm getInst] }
        }
        lassign [$gate getLocation] gate_x gate_y
        lassign [$root getLocation] x y
        puts [format "cts: %s moved from (%.1f, %.1f) to (%.1f, %.1f) um, beside %s" $name \
            [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y] [ord::dbu_to_microns $x] \
            [ord::dbu_to_microns $y] [$root getName]]
        $gate setLocation $x $y
        set enable [enable_driver $gate]
        if {[llength $enable]} {
            lassign $enable driver driver_net buffers
            [$gate findITerm ENA] disconnect
            foreach buffer $buffers {
                set net [[$buffer findITerm Y] getNet]
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
            }
            [$gate findITerm ENA] connect $driver_net
            $driver setLocation $x $y
            puts "cts: [$driver getName] moved beside it, [llength $buffers] buffers removed"
        }
        set old_net [$clock getNet]
        $clock disconnect
        remove_unloaded $old_net
    }

    estimate_parasitics -placement
    set candidates [feed_candidates $block]

    proc refeed {entry choice suffix} {
        lassign $entry gate buffer repeaters
        [$buffer findITerm A] disconnect
        foreach {repeater net} $repeaters {
            odb::dbInst_destroy $repeater
            odb::dbNet_destroy $net
        }
        lassign [$buffer getLocation] x y
        return [list $gate $buffer [feed $buffer $choice $x $y [$buffer getName]_$suffix] $choice]
    }

    set gate_buffers {}
    foreach name $port_clock_gates {
        set gate [$block findInst $name]
        lassign [$gate getLocation] x y
        set index [llength $gate_buffers]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_gate_$index]
        set output [odb::dbNet_create $block clknet_gate_$index]
        $output setSigType CLOCK
        [$buffer findITerm Y] connect $output
        [$gate findITerm CLK] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set choice [nearest_net $candidates [dict get $gate_targets $name] $x $y]
        lappend gate_buffers [list $gate $buffer [feed $buffer $choice $x $y clkrep_gate_${index}_0] $choice]
    }

    # The choice is made up to three times, as the wire to a far net is only known once placed, and the best is kept.
    # A shift at the gate moves its registers by less at FF than at SS, in the ratio of the two mean arrivals.
    set current {}
    set best {}
    foreach entry $gate_buffers { dict set current [lindex $entry 0] $entry }
    for {set pass 1} {$pass <= 3 && [llength $gate_buffers]} {incr pass} {
        detailed_placement {*}$legalize_options
        estimate_parasitics -placement
        set means [register_means]
        set ratio [expr {[lindex $means 1] / [lindex $means 0]}]
        set next {}
        foreach entry $gate_buffers {
            lassign $entry gate buffer repeaters choice
            set arrival [clock_arrival [$gate findITerm CLK]]
            lassign [gate_slacks $gate] enable output
            lassign [gate_offsets $gate $means] late_low late_high early_low early_high
            puts [format "cts: %s clocked at %.1f ps, enable slack %.1f ps, output slack %.1f ps, registers %+.1f to\
                %+.1f ps from the mean at SS, %+.1f to %+.1f ps at FF" [$gate getName] $arrival $enable $output \
                $late_low $late_high $early_low $early_high]
            set lowest [expr {max(-$port_clock_window - $late_low, (-$port_clock_window - $early_low) / $ratio)}]
            set highest [expr {min($port_clock_window - $late_high, ($port_clock_window - $early_high) / $ratio)}]
            set outside [expr {max(0.0, $lowest, -$highest)}]
            set worst [expr {min($enable, $output) - 10 * $outside}]
            if {![dict exists $best $gate] || $worst > [lindex [dict get $best $gate] 0]} {
                dict set best $gate [list $worst $choice]
            }
            set shift [expr {($output - $enable) / 2}]
            if {$lowest <= $highest} {
                set shift [expr {min(max($shift, $lowest), $highest)}]
            } else {
                set shift [expr {($lowest + $highest) / 2}]
            }
            if {abs($shift) <= $port_clock_step || $pass == 3} continue
            # The net is aimed at by the error of the present one against its estimate.
            lassign [$buffer getLocation] x y
            lassign $choice net driver
            foreach candidate $candidates {
                if {[lindex $candidate 0] eq $net} { set estimate [lindex $candidate 1] }
            }
            set estimate [expr {$estimate + [repeater_count $driver $x $y] * $macro_clock_repeater_delay}]
            set target [expr {$estimate + $shift}]
            set entry [refeed $entry [nearest_net $candidates $target $x $y] $pass]
            dict set current $gate $entry
            lappend next $entry
        }
        set gate_buffers $next
    }

    set placed_gates {}
    set changed 0
    dict for {gate entry} $current {
        set choice [lindex [dict get $best $gate] 1]
        if {[lindex $entry 3 0] ne [lindex $choice 0]} {
            set entry [refeed $entry $choice best]
            set changed 1
        }
        lassign $entry gate buffer repeaters
        lappend placed_gates $gate $buffer
        foreach {repeater net} $repeaters { lappend placed_gates $repeater }
    }
    if {$changed} {
        detailed_placement {*}$legalize_options
        estimate_parasitics -placement
    }
    set means [register_means]
    dict for {gate entry} $current {
        lassign [gate_slacks $gate] enable output
        lassign [gate_offsets $gate $means] late_low late_high early_low early_high
        puts [format "cts: %s clocked at %.1f ps, enable slack %.1f ps, output slack %.1f ps, registers %+.1f to %+.1f\
            ps at SS, %+.1f to %+.1f ps at FF, kept" [$gate getName] [clock_arrival [$gate findITerm CLK]] $enable \
            $output $late_low $late_high $early_low $early_high]
    }

    # The gates and their feeds stay put through repair and legalization, and are released at the end.
    foreach inst $placed_gates { $inst setPlacementStatus FIRM }
}

# PORT INPUT LEAVES
# A leaf of the ungated tree that clocks the capture registers of a port input late makes the input late against the
# reference register, and hold repair then strings delay cells on the input, which are about twice as slow at SS as
# at FF. On r26's tree two lnrx leaves hung 30 to 43 um from clkbuf_5_20_0_clk_regs, 40 ps after the other lnrx leaves
# at SS, and lnrx_data[58] took eight BUFx2 (234 ps at SS) on its 10 um from pin to register. Each leaf whose registers
# are later than port_leaf_late behind the mean is fed again, as the macro clock pins are, from the net of the ungated
# tree that brings them back to the mean.
if {[info exists port_clock_inputs]} {
    set leaves [dict create]
    foreach pin [get_fanout -from [get_ports $port_clock_inputs -filter "direction == input"] -flat -endpoints_only] {
        if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL"} continue
        if {[$inst findITerm SI] eq "NULL"} continue
        set net [[$inst findITerm CLK] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        dict set leaves [$net getName] $driver
    }

    proc leaf_offset {net means} {
        set offsets {}
        foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] findITerm SI] ne "NULL"} {
                lappend offsets [expr {[clock_arrival $iterm] - [lindex $means 0]}]
            }
        }
        return [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    }

    set candidates [feed_candidates $block]

    # A leaf is fed straight from a net of buffers whose driver stands within macro_clock_reach, never from its own
    # net. The arrival is read at the net's load nearest the leaf, so that its wire and slew are allowed for. A repeater
    # on a long, loaded net arrived 65 ps after the estimate that the macro clock pins use.
    proc leaf_choice {candidates target buffer} {
        set output [[$buffer findITerm Y] getNet]
        lassign [$buffer getLocation] x y
        set best ""
        foreach candidate $candidates {
            lassign $candidate net arrival driver
            if {$net eq $output || [repeater_count $driver $x $y] > 0} continue
            set nearest ""
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getInst] findITerm SI] ne "NULL"} {
                    set nearest ""
                    break
                }
                lassign [[$iterm getInst] getLocation] load_x load_y
                set gap [expr {abs($load_x - $x) + abs($load_y - $y)}]
                if {$nearest eq "" || $gap < $nearest} {
                    set nearest $gap
                    set arrival [clock_arrival $iterm]
                }
            }
            if {$nearest eq ""} continue
            set error [expr {abs($arrival - $target)}]
            if {$best eq "" || $error < $best_error} {
                set best [list $net $driver]
                set best_error $error
            }
        }
        if {$best eq ""} { return [nearest_net $candidates $target $x $y] }
        return $best
    }

    proc refeed_leaf {entry choice suffix} {
        lassign $entry name buffer offset target repeaters
        [$buffer findITerm A] disconnect
        foreach {repeater net} $repeaters {
            odb::dbInst_destroy $repeater
            odb::dbNet_destroy $net
        }
        lassign [$buffer getLocation] x y
        return [list $name $buffer $offset $target [feed $buffer $choice $x $y clkrep_leaf_$suffix] $choice]
    }

    set means [register_means]
    set fed_leaves {}
    dict for {name buffer} $leaves {
        set offset [leaf_offset $name $means]
        if {$offset <= $port_leaf_late} continue
        set target [expr {[clock_arrival [$buffer findITerm A]] - $offset}]
        set old_nets($name) [[$buffer findITerm A] getNet]
        [$buffer findITerm A] disconnect
        lassign [$buffer getLocation] x y
        set index [llength $fed_leaves]
        set choice [leaf_choice $candidates $target $buffer]
        lappend fed_leaves [list $name $buffer $offset $target [feed $buffer $choice $x $y clkrep_leaf_${index}_a] \
            $choice]
    }

    # The wire to the new net is only known once placed, so the choice is made a second time. The better one is
    # kept, or the old net where neither brought the leaf nearer the mean.
    detailed_placement {*}$legalize_options
    estimate_parasitics -placement
    set means [register_means]
    set first {}
    set second {}
    set index 0
    foreach entry $fed_leaves {
        lassign $entry name buffer offset target repeaters choice
        set error [leaf_offset $name $means]
        lappend first [list $error $entry]
        if {abs($error) > $port_clock_step} {
            set entry [refeed_leaf $entry [leaf_choice $candidates [expr {$target - $error}] $buffer] ${index}_b]
        }
        lappend second $entry
        incr index
    }
    detailed_placement {*}$legalize_options
    estimate_parasitics -placement
    set means [register_means]
    set changed 0
    set index 0
    set unloaded {}
    foreach entry $second previous $first {
        lassign $previous error entry_first
        lassign $entry name buffer offset
        set now [leaf_offset $name $means]
        if {abs($offset) <= min(abs($error), abs($now))} {
            [$buffer findITerm A] disconnect
            foreach {repeater net} [lindex $entry 4] {
                odb::dbInst_destroy $repeater
                odb::dbNet_destroy $net
            }
            [$buffer findITerm A] connect $old_nets($name)
            set changed 1
            puts [format "cts: %s left on %s, registers %+.1f ps from the mean at SS" $name \
                [$old_nets($name) getName] $offset]
            incr index
            continue
        }
        if {abs($error) < abs($now)} {
            set entry [refeed_leaf $entry [lindex $entry_first 5] ${index}_c]
            set changed 1
            set now $error
        }
        lappend unloaded [$old_nets($name) getName]
        puts [format "cts: %s fed from %s, registers %+.1f ps from the mean at SS, were %+.1f ps" $name \
            [[lindex $entry 5 0] getName] $now $offset]
        incr index
    }

    # Old nets are cleared only now, because two leaves may have shared one.
    foreach name [lsort -unique $unloaded] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { remove_unloaded $net }
    }
    if {$changed} {
        detailed_placement {*}$legalize_options
        estimate_parasitics -placement
    }
}

# The SDC is read again, so that the port budgets count from the register nearest the mean on the finished tree.
if {[info exists port_clock_gates] || [info exists port_clock_inputs]} {
    read_sdc constraints/$design.func.sdc
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
    puts [format "cts: mean register clock arrival %.1f ps at SS and %.1f ps at FF" {*}[register_means]]
}

setup_wires 1
repair_timing -setup -setup_margin $setup_margin -repair_tns [expr {[info exists setup_repair_tns] ? $setup_repair_tns : 100}] -verbose
setup_wires 0
# The margin covers most of the skew that the routed clock wires add to the estimate here (about 30 ps at FF), so
# that little hold repair is left for the global routes, where it is slow.
repair_timing -hold -hold_margin $clock_tree_hold_margin -max_buffer_percent $hold_buffer_percent -verbose
detailed_placement {*}$legalize_options
if {[info exists placed_gates]} {
    foreach inst $placed_gates { $inst setPlacementStatus PLACED }
}
check_placement -verbose
global_connect
check_supply_pins

# REPORTS
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
foreach corner $corners {
    report_checks -path_delay max -corner $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
        > $out_dir/cts_paths_max_$corner.txt
    report_checks -path_delay min -corner $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
        > $out_dir/cts_paths_min_$corner.txt
}
unset_case_analysis [get_ports scan_en]
foreach corner $corners {
    foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
        puts [format "worst slack %s %s %.1f" $side $corner [get_property $path slack]]
    }
}
report_tns -max -digits 1

# Clock arrival at the scan flops, late at SS and early at FF.
foreach {side property} {late arrival_max_rise early arrival_min_rise} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SI] eq "NULL"} continue
        lappend arrivals [get_property [get_pins [$inst getName]/CLK] $property]
    }
    set arrivals [lsort -real $arrivals]
    puts [format "cts: register clock arrival %s min %.1f mean %.1f max %.1f ps, skew %.1f ps" $side \
        [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end] \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
report_clock_skew -digits 1
report_clock_latency -digits 1 > $out_dir/cts_latency.txt
report_design_area

write_db $out_dir/4_cts.odb
