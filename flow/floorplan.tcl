source flow/load.tcl

read_verilog $out_dir/synth.v
link_design $design
source $platform/setRC.tcl
read_sdc constraints/$design.func.sdc

# DIE AND CORE
# The top's core is sized around its row of banks, its spine and its two edge columns.
if {$design eq "burin_bm"} {
    set bank [[ord::get_db] findMaster bm_bank]
    set core_width [expr {2 * $column_width + 4 * [ord::dbu_to_microns [$bank getWidth]] + 3 * $bank_channel}]
    set core_width [expr {ceil($core_width / 0.054) * 0.054}]
    set core_height [expr {$spine_height + [ord::dbu_to_microns [$bank getHeight]] + $macro_halo}]
    set core_height [expr {ceil($core_height / 0.27) * 0.27}]
}
set llx $core_margin
set lly $core_margin
set urx [expr {$core_margin + $core_width}]
set ury [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$urx + $core_margin}] [expr {$ury + $core_margin}]] \
    -core_area [list $llx $lly $urx $ury]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]

proc find_instance {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances of $master match $pattern, expected one"
    }
    return [lindex $found 0]
}

proc keep_out {name x1 y1 x2 y2} {
    set block [ord::get_db_block]
    odb::dbBlockage_create $block \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
    puts "keep-out $name: $x1 $y1 $x2 $y2"
}

# Every macro gets a keep-out of its halo, clipped to the core.
proc macro_halos {llx lly urx ury halo} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        keep_out "[$inst getName] halo" \
            [expr {max($llx, [ord::dbu_to_microns [$box xMin]] - $halo)}] \
            [expr {max($lly, [ord::dbu_to_microns [$box yMin]] - $halo)}] \
            [expr {min($urx, [ord::dbu_to_microns [$box xMax]] + $halo)}] \
            [expr {min($ury, [ord::dbu_to_microns [$box yMax]] + $halo)}]
    }
}

# Pins are spread evenly along one side between two coordinates, in the order given, alternating between the
# layers, each on its own layer's track.
proc place_edge_pins {pins side layers from to} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set count [llength $pins]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
        set tracks [expr {$side in {bottom top} ? [$grid getGridX] : [$grid getGridY]}]
        set origin [lindex $tracks 0]
        set pitch [expr {[lindex $tracks 1] - $origin}]
        set position [expr {[ord::microns_to_dbu [expr {$from + ($index + 0.5) * $step}]]}]
        set position [expr {$origin + round(double($position - $origin) / $pitch) * $pitch}]
        set position [ord::dbu_to_microns $position]
        set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
        switch $side {
            bottom { set location [list $position [ord::dbu_to_microns [$die yMin]]] }
            top    { set location [list $position [ord::dbu_to_microns [$die yMax]]] }
            left   { set location [list [ord::dbu_to_microns [$die xMin]] $position] }
            right  { set location [list [ord::dbu_to_microns [$die xMax]] $position] }
        }
        # A pin runs along its layer's direction, into the die.
        set size [list $width [expr {4 * $width}]]
        if {$side in {left right}} { set size [lreverse $size] }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Pin names of each group, in the order given by the patterns, bits in ascending order.
proc pin_groups {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        lappend names [$bterm getName]
    }
    set ordered {}
    foreach pattern $patterns {
        set group [lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
        if {![llength $group]} { error "no pin matches $pattern" }
        foreach name $group { lappend ordered $name }
        set names [lsearch -all -inline -not -glob $names $pattern]
    }
    return $ordered
}

# MACROS AND PINS
suppress_message PPL 70
source flow/$design.floorplan.tcl

foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { error "pin [$bterm getName] has no place" }
}

# ROWS AND TAPS
# Rows left inside a keep-out are removed, so that no tap or end cap lands where the legalizer sees no row.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach blockage [$block getBlockages] {
        set keep_out [$blockage getBBox]
        if {[$box xMin] >= [$keep_out xMin] && [$box xMax] <= [$keep_out xMax] &&
            [$box yMin] >= [$keep_out yMin] && [$box yMax] <= [$keep_out yMax]} {
            odb::dbRow_destroy $row
            break
        }
    }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHECKS
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
report_design_area
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $core_width $core_height $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

write_db $out_dir/1_floorplan.odb
