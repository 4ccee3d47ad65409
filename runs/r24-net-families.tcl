# Sums the global-route guides of each net family by layer (run r24). A family is a driver that existed before the
# clock-tree stage together with every net behind the buffers that the stage inserted.
# Usage: openroad -exit runs/r24-net-families.tcl, with ODB naming a probe database, STITCH the stitched placement
# (3_stitch.odb) and OUT the output file. Each line gives the driver, the family's class, its net count and its
# guide length per layer in um.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stitch_db [odb::dbDatabase_create]
odb::read_db $stitch_db $::env(STITCH)
set old [dict create]
foreach inst [[[$stitch_db getChip] getBlock] getInsts] {
    dict set old [$inst getName] 1
}

proc kind {inst} {
    set name [$inst getName]
    if {[dict exists $::old $name]} { return old }
    if {[string match hold* $name]} { return hold }
    if {[string match wire* $name]} { return wire }
    if {[string match clk* $name]} { return clock }
    return buffer
}

# A guide box n gcells long stands for about n - 1 gcells of wire.
proc guide_length {net} {
    set lengths [dict create]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {abs(([$box xMax] - [$box xMin]) - ([$box yMax] - [$box yMin])) / double($::dbu)}]
        set layer [[$guide getLayer] getName]
        dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0) + $length}]
    }
    return $lengths
}

set out [open $::env(OUT) w]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [kind [$driver getInst]] ne "old"} continue
    if {$driver eq ""} {
        set key port:[$net getName]
    } else {
        set key [[$driver getInst] getName]/[[$driver getMTerm] getName]
    }

    # FAMILY
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set kinds {}
    set scan 0
    set members {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        lappend members $current
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} { set scan 1 }
            if {$pin in {CLK clk rclk wclk}} { set clock 1 }
            set inst [$iterm getInst]
            set kind [kind $inst]
            if {$kind eq "old" || [$inst findITerm Y] eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} continue
            lappend kinds $kind
            lappend queue [[$inst findITerm Y] getNet]
        }
    }

    # CLASS
    if {$clock || "clock" in $kinds} {
        set class clock
    } elseif {"wire" in $kinds} {
        set class long_wire
    } elseif {"hold" in $kinds} {
        set class [expr {$scan ? "hold_scan" : "hold_other"}]
    } elseif {"buffer" in $kinds} {
        set class buffered_other
    } elseif {$scan} {
        set class scan_link
    } else {
        set class other
    }

    set total [dict create]
    foreach member $members {
        dict for {layer length} [guide_length $member] {
            dict set total $layer [expr {([dict exists $total $layer] ? [dict get $total $layer] : 0) + $length}]
        }
    }
    puts $out "$key $class [llength $members] [list $total]"
}
close $out
