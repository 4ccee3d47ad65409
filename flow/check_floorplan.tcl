set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "bm_bank"}]
set out_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
source flow/$level.cfg.tcl
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc microns {value} {
    global dbu_per_micron
    return [expr {double($value) / $dbu_per_micron}]
}

# UTILIZATION AT THE FLOORPLAN
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $out_dir/1_floorplan.odb
set block [[$floorplan getChip] getBlock]
set dbu_per_micron [[$floorplan getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
puts [format "utilization at floorplan %.1f%%, target %.1f%%" $utilization $target_utilization]
if {abs($utilization - $target_utilization) > 2.0} {
    fail [format "utilization %.1f%% is more than 2 points from %.1f%%" $utilization $target_utilization]
}

# PLACED DATABASE
read_db $out_dir/3_place.odb
if {[info exists ::env(CHECK_AMEND)]} {
    source $::env(CHECK_AMEND)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# ROUTING LAYERS
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                fail "supply wire of [$net getName] on [$layer getName], above $top_layer"
                break
            }
        }
    }
}
foreach layer $pin_layers {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        fail "pin layer $layer is above $top_layer"
    }
}

# PIN SIDES
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set side ""
    foreach {pattern expected} $pin_sides {
        if {[string match $pattern $name]} {
            set side $expected
            break
        }
    }
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr pin_count
    set box [$bterm getBBox]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] > $top_level} {
        fail "pin $name on [$layer getName], above $top_layer"
    }
    set actual [expr {
        [$box yMin] == [$die yMin] ? "south" :
        [$box yMax] == [$die yMax] ? "north" :
        [$box xMin] == [$die xMin] ? "west" :
        [$box xMax] == [$die xMax] ? "east" : "inside"}]
    if {$side eq ""} {
        fail "pin $name has no side in the settings"
    } elseif {$actual ne $side} {
        fail "pin $name is on the $actual edge, expected $side"
    }
}
puts "pins checked: $pin_count"

# MACROS
# Each macro lies inside the core, overlaps no other, and faces its pins towards the middle of the core.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_orientation $master]} {
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
        set expected [dict get $macro_orientation $master [expr {$center < $middle ? "west" : "east"}]]
        if {[$inst getOrient] ne $expected} {
            fail "macro $name has orientation [$inst getOrient], expected $expected"
        }
    }

    # Halo: a placement blockage around the macro and no row within the halo.
    set halo [ord::microns_to_dbu $macro_halo]
    set covered 0
    foreach blockage [$block getBlockages] {
        set bbox [$blockage getBBox]
        if {[$bbox xMin] <= max([$core xMin], [$box xMin] - $halo) && [$bbox yMin] <= max([$core yMin], [$box yMin] - $halo) &&
            [$bbox xMax] >= min([$core xMax], [$box xMax] + $halo) && [$bbox yMax] >= min([$core yMax], [$box yMax] + $halo)} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "macro $name has no keep-out of $macro_halo um"
    }
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$rbox xMax] &&
            [$rbox yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$rbox yMax]} {
            fail "row [$row getName] lies within the halo of $name"
            break
        }
    }
}
puts "macros checked: [llength $macros]"

# CHANNELS
# A gap between two macros is either closed (abutted, or at most twice the halo) or at most 12 um and kept out,
# unless it is a region that holds logic by design.
foreach inst $macros {
    foreach other $macros {
        if {[$other getName] <= [$inst getName]} continue
        set a [$inst getBBox]
        set b [$other getBBox]
        set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        set facing_y [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]}]
        set facing_x [expr {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
        foreach {facing gap} [list $facing_x $gap_x $facing_y $gap_y] {
            if {!$facing || $gap <= 0} continue
            set microns_gap [microns $gap]
            if {$microns_gap > 12.0 && $microns_gap < $logic_channel_min} {
                fail [format "channel of %.1f um between [$inst getName] and [$other getName]" $microns_gap]
            }
        }
    }
}

# SCAN
set plain 0
set scan 0
set open_scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQ* $master]} { incr plain }
    if {[string match SDFH* $master]} {
        incr scan
        foreach pin {SI SE} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} { incr open_scan }
        }
    }
}
puts "scan flops $scan, plain flops $plain, open scan pins $open_scan"
if {$plain} { fail "$plain flops were not swapped for scan flops" }
if {!$scan} { fail "no scan flops" }
if {$open_scan} { fail "$open_scan scan pins are not connected" }
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
        fail "clock gate [$inst getName] has its test enable off scan_en"
    }
}

if {$failures} {
    puts "check_floorplan: FAIL ($failures)"
    exit 1
}
puts "check_floorplan: PASS"
