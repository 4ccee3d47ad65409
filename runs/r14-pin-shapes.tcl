# Run r14: turns the top's west and east pins along their horizontal layers on a database placed with the floor plan
# of commit a8bb786, whose pins there stood across the tracks.
# Usage: openroad -exit runs/r14-pin-shapes.tcl (IN and OUT set to .odb files)
read_db $::env(IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set turned 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set boxes [$bpin getBoxes]
        if {[llength $boxes] != 1} { error "[$bterm getName] has [llength $boxes] shapes" }
        set box [lindex $boxes 0]
        set layer [$box getTechLayer]
        if {[$layer getDirection] ne "HORIZONTAL"} continue
        set width [$layer getWidth]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] == [$die xMin]} {
            set x1 [$die xMin]
            set x2 [expr {$x1 + 4 * $width}]
        } elseif {[$box xMax] == [$die xMax]} {
            set x2 [$die xMax]
            set x1 [expr {$x2 - 4 * $width}]
        } else {
            error "[$bterm getName] is not on the west or east edge"
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set new [odb::dbBPin_create $bterm]
        odb::dbBox_create $new $layer $x1 [expr {$middle - $width / 2}] $x2 [expr {$middle + $width / 2}]
        $new setPlacementStatus $status
        incr turned
    }
}
puts "pins turned: $turned"
write_db $::env(OUT)
